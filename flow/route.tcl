# ----------------------------------------------------------------------------
# route.tcl
# Global routing, repair, antennas and detailed routing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/backend.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -critical_nets_percentage $critical_net_share \
  -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_slacks $stage_dir/slack_global.rpt $scenes

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
set branches [balance_clock $route_balance_skew $balance_cells branch $clock_insertion_target]
set leaves [balance_clock $route_balance_skew $balance_cells leaf $clock_insertion_target]
puts "global route: $branches branch and $leaves leaf delay cells in the core tree"
repair_limits $test_constants $route_slew_margin $repair_cap_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -few_cells
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Global routing checks
# ----------------------------------------------------------------------------

# All nets are routed afresh, as the repairs above left local patches. The
# markers of an earlier route stay in the database and would be written into
# this route's report, so they go with the old report.
file delete $stage_dir/congestion.rpt
clear_route_markers
global_route -allow_congestion -critical_nets_percentage $critical_net_share \
  -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
check_antennas -report_file $stage_dir/antenna_global.rpt
report_slacks $stage_dir/slack_repaired.rpt $scenes
report_clocks $stage_dir/clocks_global.rpt $stage_dir/window_global.rpt $lanes
write_db  $stage_dir/global.odb
write_def $stage_dir/global.def

set overflow [overflow_count $stage_dir/congestion.rpt]
if {$overflow > 0} {
  fail "global routing left $overflow overflowing edges, see $stage_dir/congestion.rpt"
}
foreach scene $scenes {
  set object [get_scenes $scene]
  set setup [expr {[sta::worst_slack_scene $object max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $object min] * 1e9}]
  if {$setup < $route_setup_limit || $hold < $route_hold_limit} {
    fail [format "%s misses on global routes, setup %.3f ns, hold %.3f ns" $scene $setup $hold]
  }
}
puts "global route: no overflow, timing within [format %.2f $route_setup_limit] ns of setup"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
filler_placement $filler_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set faults [check_wiring]
set markers [drc_count $stage_dir/drc.rpt]
puts "routing: $markers router violations, $antennas antenna violations, $faults wiring faults"

free_port_names
write_db      $stage_dir/$top.odb
write_def     $stage_dir/$top.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $stage_dir/$top.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_corners $stage_dir
report_slacks $stage_dir/slack.rpt $scenes
report_clocks $stage_dir/clocks.rpt $stage_dir/window.rpt $lanes
report_checks -scenes func_slow -path_delay max -group_path_count $report_paths -format full -fields {fanout capacitance slew} \
  > $stage_dir/setup.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
set_test_constants $test_constants 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set_test_constants $test_constants 1
