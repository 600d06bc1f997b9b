# ----------------------------------------------------------------------------
# csi_aggregator_eco.toml
# Sign-off configuration of the READ_DROPPED ECO
# ----------------------------------------------------------------------------
include = ["signoff/csi_aggregator.limits.toml", "signoff/csi_aggregator.common.toml",
           "signoff/csi_aggregator_eco.frozen.toml"]
name    = "csi_aggregator_eco"
design  = "build/read_dropped/source/design.json"

[files]
synth = "build/read_dropped/synth/csi_aggregator.v"
def   = "build/read_dropped/final/csi_aggregator.def"
gds   = "build/read_dropped/final/csi_aggregator.gds"
