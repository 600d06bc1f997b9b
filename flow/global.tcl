# ----------------------------------------------------------------------------
# global.tcl
# First timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)

# Repair waits until the cells have spread. Buffers put in at an overflow
# of 0.3 serve nets that are long only while the cells still move, and stay
# when the nets are short again.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0 -pad_left $place_padding -pad_right $place_padding

check_macros $core_polygon $macro_grid {R0 MX}
check_supplies [list $power_net $ground_net] $stage_dir 0
check_constraints $stage_dir/constraints.rpt

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $stage_dir/$top.odb
write_def $stage_dir/$top.def
