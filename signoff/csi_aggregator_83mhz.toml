# ----------------------------------------------------------------------------
# csi_aggregator_83mhz.toml
# Sign-off configuration of the block, 83.3 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/csi_aggregator_83mhz.limits.toml", "signoff/csi_aggregator.common.toml"]
design  = "design_83mhz.json"

# The same SDC bodies as the 75 MHz grade, with core_clk at 12.0 ns
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]
vars = { CORE_PERIOD = "12.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The layout of the 75 MHz grade
[files]
synth = "build/synth/csi_aggregator.v"
def   = "build/final/csi_aggregator.def"
gds   = "build/final/csi_aggregator.gds"
