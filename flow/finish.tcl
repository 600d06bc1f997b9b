# ----------------------------------------------------------------------------
# finish.tcl
# Last slew and load repair on the routed block
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/backend.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)
set block     [ord::get_db_block]

# The ECO's tighter limits
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $eco_max_slew [current_design]
  set_max_transition -clock_path $eco_clock_slew [all_clocks]
}
set_mode func

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------

# Repair buffers in the channel under the tracker bank, 65 um apart, were
# joined by 3.1 mm of wire where the channel's tracks were full. Any net
# whose wire is longer than 4 times its pins' half perimeter, and longer
# than 300 um, is routed again from a new global route.
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set detour_ratio 4.0
set detour_floor 300.0
set dbu [$block getDbUnitsPerMicron]
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set length [[$net getWire] getLength]
  if {$length > $detour_floor * $dbu && $length > $detour_ratio * [half_perimeter $net]} {
    lappend detoured $net
  }
}
puts "finish: [llength $detoured] detoured nets"
if {[llength $detoured] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach net $detoured {
    puts [format "finish: %s, %.0f um of wire for %.0f um between its pins" [$net getName] \
      [expr {[[$net getWire] getLength] / double($dbu)}] [expr {[half_perimeter $net] / double($dbu)}]]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  filler_placement $filler_cells
  global_connect
}

# ----------------------------------------------------------------------------
# Limits on the routed wires
# ----------------------------------------------------------------------------

# The antenna rounds of the ECO put repeaters on long nets after its last
# repair, and one such net read 1.59 ns at ss. Any net over the limits is
# repaired once more here and routed again, and the result is checked.
extract_corners $stage_dir
set misses [limit_violations $test_constants]
puts "finish: $misses slew or load misses"

if {$misses > 0} {
  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_limits $test_constants $repair_slew_margin $repair_cap_margin
  legalize_changed $snapshot
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental -allow_congestion
  puts "finish: $touched nets routed again"

  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  filler_placement $filler_cells
  global_connect
  extract_corners $stage_dir
  set misses [limit_violations $test_constants]
  puts "finish: $misses slew or load misses after the repair"
}

# ----------------------------------------------------------------------------
# Checks and layout
# ----------------------------------------------------------------------------

free_port_names
detailed_route -check_only -output_drc $stage_dir/drc.rpt
check_placement -verbose
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set faults [check_wiring]
set markers [drc_count $stage_dir/drc.rpt]
puts "routing: $markers router violations, $antennas antenna violations, $faults wiring faults"

# The limits here are the ECO's aims, under the constraints' own, so a miss
# left is reported for sign-off's electrical check to judge.
report_slacks $stage_dir/slack.rpt $scenes
report_clocks $stage_dir/clocks.rpt $stage_dir/window.rpt $lanes
set_test_constants $test_constants 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set_test_constants $test_constants 1
if {$markers > 0 || $antennas > 0 || $faults > 0} {
  fail "finish: the layout is not clean"
}
write_db  $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $stage_dir/$top.v
