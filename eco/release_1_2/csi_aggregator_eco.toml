# ----------------------------------------------------------------------------
# csi_aggregator_eco.toml
# Sign-off configuration of the DROP_FLAGS ECO
# ----------------------------------------------------------------------------
include = ["signoff/csi_aggregator.limits.toml", "signoff/csi_aggregator.common.toml",
           "signoff/csi_aggregator_eco.frozen.toml"]
name    = "csi_aggregator_eco"
design  = "build/drop_flags/source/design.json"

[files]
synth = "build/drop_flags/synth/csi_aggregator.v"
def   = "build/drop_flags/final/csi_aggregator.def"
gds   = "build/drop_flags/final/csi_aggregator.gds"
