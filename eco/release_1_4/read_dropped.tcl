# ----------------------------------------------------------------------------
# read_dropped.tcl
# READ_DROPPED change on the release 1.3 database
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

# The spares reach the change as the placement left them.
check_spares $::env(SPARE_RECORD) $spare_prefix

# ----------------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------------

set taps {}
set uses {}
set pins {}
set cuts {}
set channel [open $::env(CHANGE_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    tap     { lappend taps [lrange $fields 1 end] }
    use     { lappend uses [lrange $fields 1 end] }
    pin     { lappend pins [lrange $fields 1 end] }
    cut     { lappend cuts [lrange $fields 1 end] }
    default { fail "change file: unread line: $line" }
  }
}
close $channel
puts "change: [llength $uses] spares, [llength $pins] connections, [llength $cuts] moved loads"

# Each tapped net must still have the driver that the mapping found.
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

# Each spare taken must be a spare of that cell with every input on its tie.
set used {}
foreach use $uses {
  lassign $use gate name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string first $spare_prefix $name] != 0 || [[$inst getMaster] getName] ne $master} {
    fail "change file: $gate: $name is not a spare $master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${name}_low"} {
      fail "change file: $gate: [pin_name $iterm] is not on the spare's tie"
    }
  }
  lappend used $name
}

proc change_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      fail "change file: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

set snapshot [layout_snapshot]
global_route -start_incremental

# The spares and their tie nets are dont_touch, which also bars new
# connections, so the flag is lifted for the edit and set again after it.
proc spare_objects {used} {
  set block [ord::get_db_block]
  set objects {}
  foreach name $used {
    set inst [$block findInst $name]
    lappend objects $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend objects [$iterm getNet]
      }
    }
  }
  return [lsort -unique $objects]
}
set held [spare_objects $used]
foreach object $held {
  $object setDoNotTouch 0
}
foreach pin $pins {
  lassign $pin name terminal net_name
  set iterm [[$block findInst $name] findITerm $terminal]
  if {$iterm eq "NULL"} {
    fail "change file: no pin $name/$terminal"
  }
  $iterm disconnect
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
foreach object $held {
  $object setDoNotTouch 1
}

# Nothing is placed, so nothing may differ from the start but connections.
set count [llength [changed_instances $snapshot]]
foreach inst [changed_instances $snapshot] {
  lassign [dict get $snapshot [$inst getName]] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    fail "change: [$inst getName] was placed or resized"
  }
}
puts "change: $count cells with new connections"

# ----------------------------------------------------------------------------
# Estimate before routing
# ----------------------------------------------------------------------------

# Placement parasitics of the changed nets, with the rest as routed
set change_nets {}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set change_nets [[$iterm getNet] getName] 1
    }
  }
}
estimate_parasitics -placement

proc report_change {file used} {
  set channel [open $file w]
  puts $channel [format "%-28s %-6s %-40s %9s %9s %9s" spare pin net slew_ns setup_ns hold_ns]
  foreach name $used {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -of_objects $pin]
      if {$net eq "" || [string match *_low [get_full_name $net]]} {
        continue
      }
      set slew  [get_property $pin slew_max]
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      puts $channel [format "%-28s %-6s %-40s %9.3f %9.3f %9.3f" $name [get_property $pin lib_pin_name] \
        [get_full_name $net] $slew $setup $hold]
    }
  }
  close $channel
}
report_change $stage_dir/estimate.rpt $used

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set touched [destroy_touched_wires $snapshot]
global_route -end_incremental -allow_congestion
puts "change: $touched nets routed again"
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Antennas are cured by metal bridges alone, since a diode is a base-layer
# change.
set antennas [check_antennas -report_file $stage_dir/antenna_routed.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
}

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

# Spares other than those taken are as the placement left them, and those
# taken differ only in their connections.
foreach change [spare_changes $::env(SPARE_RECORD) $spare_prefix] {
  regexp {^(\S+) (was|now): (\S+\s+\S+\s+\S+\s+\S+\s+\S+)} $change all name when place
  if {![info exists name] || $name ni $used} {
    fail "spares: $change"
  }
  unset name
}
check_placement -verbose
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set faults [check_wiring]
set markers [drc_count $stage_dir/drc.rpt]
puts "routing: $markers router violations, $antennas antenna violations, $faults wiring faults"

report_design_area
report_slacks $stage_dir/slack.rpt $scenes
report_clocks $stage_dir/clocks.rpt $stage_dir/window.rpt $lanes
report_change $stage_dir/change.rpt $used
report_checks -scenes func_slow -path_delay max -group_path_count $report_paths -format full -fields {fanout capacitance slew} \
  > $stage_dir/setup.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 > $stage_dir/hold.rpt

# Worst paths through the spares taken, at ss for setup and ff for hold
set change_pins [get_pins -of_objects [get_cells $used]]
report_checks -scenes func_slow -path_delay max -through $change_pins -group_path_count 10 -format full \
  -fields {fanout capacitance slew} > $stage_dir/change_setup.rpt
report_checks -scenes func_fast -path_delay min -through $change_pins -group_path_count 10 -format full \
  -fields {fanout capacitance slew} > $stage_dir/change_hold.rpt
set_test_constants $test_constants 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set_test_constants $test_constants 1
write_verilog -remove_cells [concat $tap_master $filler_cells] $stage_dir/$top.v

if {$markers > 0 || $antennas > 0 || $faults > 0} {
  fail "change: routing left $markers router violations, $antennas antenna violations, $faults wiring faults"
}
