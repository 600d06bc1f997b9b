# ----------------------------------------------------------------------------
# eco.tcl
# Last timing, limit and antenna repairs on the routed block
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/backend.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)

# The spares must reach the ECO and leave it as the placement left them.
check_spares $::env(SPARE_RECORD) $spare_prefix

foreach mode {func shift} {
  set_mode $mode
  set_max_transition $eco_max_slew [current_design]
  set_max_transition -clock_path $eco_clock_slew [all_clocks]
}
set_mode func

# ----------------------------------------------------------------------------
# Steps of a round
# ----------------------------------------------------------------------------

# The database is written and the router's markers counted before each
# extraction, which drops the router's patches, so the last database
# written is the final layout.
proc save_layout {stage_dir top} {
  free_port_names
  detailed_route -check_only -output_drc $stage_dir/drc.rpt
  write_db  $stage_dir/$top.odb
  write_def $stage_dir/$top.def
}

# Scenes and limits that miss, and antennas
proc misses {scenes constants setup_margin} {
  set found {}
  foreach scene $scenes {
    set object [get_scenes $scene]
    if {[sta::worst_slack_scene $object max] * 1e9 < $setup_margin} {
      lappend found "$scene setup"
    }
    if {[sta::worst_slack_scene $object min] * 1e9 < 0} {
      lappend found "$scene hold"
    }
  }
  set limits [limit_violations $constants]
  if {$limits > 0} {
    lappend found "$limits slew or load"
  }
  set leaves [dict size [slow_clock_leaves]]
  if {$leaves > 0} {
    lappend found "$leaves slow clock leaves"
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    lappend found "$antennas antennas"
  }
  return $found
}

# Leaf nets of a buffer whose slowest clock pin lies over the leaf limit at
# ss. Sign-off holds clock pins to 150 ps at tt, which a leaf of 25 flops
# broke at 0.231 ns at ss, far under the clock path limit.
proc slow_clock_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_instance $net]
    if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] findITerm X] ne "NULL"} {
        set leaf 0
        break
      }
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$leaf && $worst > $::eco_leaf_slew} {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# Clock nets whose driver breaks the slew limit get a second driver of the
# same cell on the same input, which takes the half of the loads beyond the
# middle of their spread, so that neither half gains a level. The repair of
# limits leaves clock nets alone.
set clock_splits 0
proc split_slow_clock_nets {} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set nets [dict merge $nets [slow_clock_leaves]]
  set count 0
  dict for {name net} $nets {
    set driver [driver_instance $net]
    if {$driver eq {}} {
      continue
    }

    # A clock gate cannot be cloned, so its leaf buffers are made smaller,
    # which takes most of the load off its output.
    if {[$driver findITerm A] eq "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $::gate_leaf_sizes [[$load getMaster] getName]]} {
          set held [$load isDoNotTouch]
          $load setDoNotTouch 0
          $load swapMaster [$::db findMaster [dict get $::gate_leaf_sizes [[$load getMaster] getName]]]
          $load setDoNotTouch $held
          incr count
        }
      }
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[pin_point $iterm]]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $index $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    set suffix split[incr ::clock_splits]
    set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_$suffix]
    set clone_net [odb::dbNet_create $block ${name}_$suffix]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    # Clock cells are held from repair, so a held load is let go while it
    # moves to the new driver.
    foreach load $moved {
      set inst [[lindex $load 0] getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [lindex $load 0] disconnect
      [lindex $load 0] connect $clone_net
      $inst setDoNotTouch $held
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
    place_in_row $clone $x $y
    set_dont_touch [get_cells [$clone getName]]
    incr count
  }
  return $count
}

# The router can stop with a few shorts where the channel under the tracker
# bank is full, and extraction then keeps no parasitics. The wires of the
# nets that a violation names are removed and routed again from their
# guides, a few times at most. With a thousand violations left this made
# twenty thousand, so only a few are taken.
proc route_changes {stage_dir} {
  global bottom_layer top_layer eco_route_retries eco_retry_violations
  set block [ord::get_db_block]
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  for {set pass 1} {$pass <= $eco_route_retries && [drc_count $stage_dir/drc.rpt] > 0
                    && [drc_count $stage_dir/drc.rpt] <= $eco_retry_violations} {incr pass} {
    set channel [open $stage_dir/drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    set count 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: [drc_count $stage_dir/drc.rpt] router violations left, $count of their nets routed again"
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -verbose 1
  }
}

# ----------------------------------------------------------------------------
# Timing of the routed block
# ----------------------------------------------------------------------------

save_layout $stage_dir $top
extract_corners $stage_dir
report_slacks $stage_dir/slack_routed.rpt $scenes

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set found [misses $scenes $test_constants $eco_setup_margin]
  set early [balance_clock $balance_skew $balance_cells leaf $clock_insertion_target 0]
  if {$early > 0} {
    lappend found "$early early clock leaves"
  }
  if {[llength $found] == 0} {
    break
  }
  puts "eco round $round: [join $found {, }]"

  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  puts "eco round $round: [split_slow_clock_nets] clock nets split for slew"
  if {$early > 0} {
    set branches [balance_clock $balance_skew $balance_cells branch $clock_insertion_target]
    set leaves [balance_clock $balance_skew $balance_cells leaf $clock_insertion_target]
    puts "eco round $round: $branches branch and $leaves leaf delay cells in the core tree"
  }
  repair_limits $test_constants $repair_slew_margin $repair_cap_margin
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_pin_swap -few_cells
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  legalize_changed $snapshot
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental -allow_congestion
  puts "eco round $round: $touched nets routed again"

  global_connect
  route_changes $stage_dir
  filler_placement $filler_cells
  global_connect

  save_layout $stage_dir $top
  extract_corners $stage_dir
}

# ----------------------------------------------------------------------------
# Antennas on the final wires
# ----------------------------------------------------------------------------

# Sign-off's check read a few nets up to 3% over a ratio that the flow's own
# check passed, so the final wires get diodes within the margin as well.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  legalize_changed $snapshot
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental -allow_congestion
  puts "antenna round $round: $touched nets routed again"
  if {$touched > 0} {
    global_connect
    route_changes $stage_dir
  }
  filler_placement $filler_cells
  global_connect
  if {$touched == 0} {
    break
  }
}
save_layout $stage_dir $top
extract_corners $stage_dir

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_spares $::env(SPARE_RECORD) $spare_prefix
check_placement -verbose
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
set_test_constants $test_constants 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
set_test_constants $test_constants 1
write_verilog -remove_cells [concat $tap_master $filler_cells] $stage_dir/$top.v
