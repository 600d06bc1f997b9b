# ----------------------------------------------------------------------------
# csi_aggregator_eco.frozen.toml
# Frozen release 1.3 layout of the ECO
# ----------------------------------------------------------------------------

[frozen]
start  = "build/final/csi_aggregator.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5"]
except = ["spare_registers_sdfxtp_2"]
reason = "The change takes the spare flop spare_registers_sdfxtp_2 of the registers cluster, whose clock pin leaves its tie for the nearest ungated leaf of the core clock tree (clknet_leaf_28, 24 sinks before). It is the one new sink of the tree, and no clock cell is added, moved or resized."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
