# ----------------------------------------------------------------------------
# csi_aggregator.toml
# Sign-off configuration of the block
# ----------------------------------------------------------------------------
include = ["signoff/csi_aggregator.limits.toml", "signoff/csi_aggregator.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/csi_aggregator.v"
def   = "build/final/csi_aggregator.def"
gds   = "build/final/csi_aggregator.gds"
