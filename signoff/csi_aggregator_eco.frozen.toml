# ----------------------------------------------------------------------------
# csi_aggregator_eco.frozen.toml
# Frozen release 1.3 layout of the ECO
# ----------------------------------------------------------------------------

[frozen]
start  = "build/final/csi_aggregator.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5"]
except = ["spare_registers_sdfxtp_0"]
reason = "The change uses a spare flop of the registers cluster, whose clock pin joins an ungated leaf of the core clock tree."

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
