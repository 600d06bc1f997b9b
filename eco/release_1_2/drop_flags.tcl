# ----------------------------------------------------------------------------
# drop_flags.tcl
# DROP_FLAGS change on the release 1.1 database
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
set dbu       [$block getDbUnitsPerMicron]

# The spares stay as the placement left them, for a later change.
check_spares $::env(SPARE_RECORD) $spare_prefix

# ----------------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------------

set taps    {}
set cells   {}
set fills   {}
set refills {}
set pins    {}
set cuts    {}
set channel [open $::env(CHANGE_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    tap     { lappend taps    [lrange $fields 1 end] }
    cell    { lappend cells   [lrange $fields 1 end] }
    fill    { lappend fills   [lindex $fields 1] }
    refill  { lappend refills [lrange $fields 1 end] }
    pin     { lappend pins    [lrange $fields 1 end] }
    cut     { lappend cuts    [lrange $fields 1 end] }
    default { fail "change file: unread line: $line" }
  }
}
close $channel
puts "change: [llength $cells] cells, [llength $fills] fill cells taken, [llength $refills] put back,\
  [llength $pins] connections, [llength $cuts] moved pins"

# Each tapped net is found by name and must still have the driver that
# the mapping found.
foreach tap $taps {
  lassign $tap key name driver
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "change file: tap $key: no net $name"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [pin_name $iterm]
    }
  }
  if {$found ne $driver} {
    fail "change file: tap $key: $name is driven by '$found', not $driver"
  }
}

proc orient_of {row_orient} {
  return [dict get {N R0 FS MX} $row_orient]
}

proc new_cell {name master_name x y orient} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "change file: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [orient_of $orient]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

set snapshot [layout_snapshot]
global_route -start_incremental

foreach name $fills {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} {
    fail "change file: $name is not a fill cell"
  }
  odb::dbInst_destroy $inst
}
foreach cell $cells {
  new_cell {*}$cell
}
foreach refill $refills {
  new_cell {*}$refill
}

proc change_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      fail "change file: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

foreach pin $pins {
  lassign $pin name terminal net_name
  set iterm [[$block findInst $name] findITerm $terminal]
  if {$iterm eq "NULL"} {
    fail "change file: no pin $name/$terminal"
  }
  $iterm connect [change_net $net_name]
}
foreach cut $cuts {
  lassign $cut name terminal old new
  set iterm [[$block findInst $name] findITerm $terminal]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    fail "change file: $name/$terminal is not on $old"
  }
  $iterm disconnect
  $iterm connect [change_net $new]
}
global_connect

# Every new cell sits on fill that it took, in a row, and overlaps nothing.
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set touched [destroy_touched_wires $snapshot]
global_route -end_incremental -allow_congestion
puts "change: $touched nets routed again"
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
global_connect

proc save_layout {stage_dir top} {
  free_port_names
  detailed_route -check_only -output_drc $stage_dir/drc.rpt
  write_db  $stage_dir/$top.odb
  write_def $stage_dir/$top.def
}
save_layout $stage_dir $top
extract_corners $stage_dir

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_spares $::env(SPARE_RECORD) $spare_prefix
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set faults [check_wiring]
set markers [drc_count $stage_dir/drc.rpt]
puts "routing: $markers router violations, $antennas antenna violations, $faults wiring faults"

report_design_area
report_slacks $stage_dir/slack.rpt $scenes
report_clocks $stage_dir/clocks.rpt $stage_dir/window.rpt $lanes
report_checks -scenes func_slow -path_delay max -group_path_count $report_paths -format full -fields {fanout capacitance slew} \
  > $stage_dir/setup.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 > $stage_dir/hold.rpt

# Worst paths through the new cells, at ss for setup and ff for hold
set new_pins [get_pins -of_objects [get_cells eco_*]]
report_checks -scenes func_slow -path_delay max -through $new_pins -group_path_count 10 -format full \
  -fields {fanout capacitance slew} > $stage_dir/new_setup.rpt
report_checks -scenes func_fast -path_delay min -through $new_pins -group_path_count 10 -format full \
  -fields {fanout capacitance slew} > $stage_dir/new_hold.rpt
set_test_constants $test_constants 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set_test_constants $test_constants 1
write_verilog -remove_cells [concat $tap_master $filler_cells] $stage_dir/$top.v

if {$markers > 0 || $antennas > 0 || $faults > 0} {
  fail "change: routing left $markers router violations, $antennas antenna violations, $faults wiring faults"
}
