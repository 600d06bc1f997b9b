# ----------------------------------------------------------------------------
# csi_aggregator.toml
# Sign-off configuration of the block, 75 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/csi_aggregator.limits.toml", "signoff/csi_aggregator.common.toml"]
design  = "design.json"

# Both grades read one SDC body for each mode. The core period of the
# grade is the only difference between them.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]
vars = { CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/synth/csi_aggregator.v"
def   = "build/final/csi_aggregator.def"
gds   = "build/final/csi_aggregator.gds"
