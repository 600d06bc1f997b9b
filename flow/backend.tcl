# ----------------------------------------------------------------------------
# backend.tcl
# Placement procedures and clock reports of the back-end stages
# ----------------------------------------------------------------------------

set db [ord::get_db]

# Cells that the stages from the tree on never add
foreach {old new} $npc_swaps {
  set_dont_use [get_lib_cells $old]
}
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Port that drives a net, directly or through one buffer
proc source_port {net} {
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    return [lindex $ports 0]
  }
  set driver [driver_instance $net]
  if {$driver ne {} && [$driver findITerm A] ne "NULL"} {
    return [lindex [[[$driver findITerm A] getNet] getBTerms] 0]
  }
  return {}
}

proc port_point {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A net that keeps a port's name after the port has moved to a buffer's net
# joins that port again when the DEF is read back, which shorts the buffer's
# output to its input. Such nets are renamed.
proc free_port_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]core
    while {[$block findNet $name] ne "NULL"} {
      append name _
    }
    $net rename $name
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Puts a cell in the row piece nearest to x and y, in the row's orientation,
# and returns the x just past it.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set column_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($column_x - $x) + abs($row_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set column_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set column_x [expr {[$box xMin] + (($column_x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $column_x [$box yMin]
  $inst setPlacementStatus PLACED
  return [expr {($column_x + $width) / double($dbu)}]
}

# The legalizer ignores soft blockages and would fill the column channels
# from the crowded rows at their ends. Hard copies hold them free while it
# runs and go again, since the fixed taps in them must stay legal. An ECO
# leaves them open, as the few cells that it adds drive the SRAM pins on
# the channels' sides.
proc legalize {{hold_channels 1}} {
  set block [ord::get_db_block]
  set copies {}
  foreach blockage [$block getBlockages] {
    if {$hold_channels && [$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend copies [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach copy $copies {
    odb::dbBlockage_destroy $copy
  }
  check_placement -verbose
}

proc fix_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latency of the active (rising) edge at each clock pin, midway between the
# early and late arrival or the late one alone, as {pin latency}.
proc clock_latencies {scene clock pins {kind mid}} {
  set period [get_property [get_clocks $clock] period]
  set latencies {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    foreach {all edge early late} [regexp -all -inline "\\($clock (.)\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text] {
      set offset [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
      set arrival [expr {$kind eq "late" ? $late : ($early + $late) / 2.0}]
      lappend latencies $pin [expr {$arrival - $offset}]
    }
  }
  return $latencies
}

proc latency_range {latencies} {
  set values [dict values $latencies]
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low $high [expr {$high - $low}]
}

# Data delay from a pin to its capture flop, against the clock insertion at
# that flop, at the late and the early edge
proc capture_window {scene clock port flop} {
  with_output_to_variable port_text {report_arrival -scene $scene -digits 4 [get_ports $port]}
  with_output_to_variable data_text {report_arrival -scene $scene -digits 4 [get_pins $flop/D]}
  set pattern "\\($clock .\\) r (-?\[0-9.\]+):(-?\[0-9.\]+) f (-?\[0-9.\]+):(-?\[0-9.\]+)"
  set early {}
  set late {}
  foreach {all port_rise_early port_rise_late port_fall_early port_fall_late} [regexp -all -inline $pattern $port_text] \
          {all data_rise_early data_rise_late data_fall_early data_fall_late} [regexp -all -inline $pattern $data_text] {
    lappend early [expr {$data_rise_early - $port_rise_early}] [expr {$data_fall_early - $port_fall_early}]
    lappend late [expr {$data_rise_late - $port_rise_late}] [expr {$data_fall_late - $port_fall_late}]
  }
  with_output_to_variable clock_text {report_arrival -scene $scene -digits 4 [get_pins $flop/CLK]}
  set period [get_property [get_clocks $clock] period]
  foreach {all edge clock_early clock_late} [regexp -all -inline "\\($clock (.)\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $clock_text] {
    set offset [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
    set clock_early [expr {$clock_early - $offset}]
    set clock_late [expr {$clock_late - $offset}]
  }
  set data_early [tcl::mathfunc::min {*}$early]
  set data_late [tcl::mathfunc::max {*}$late]
  list $data_late $clock_late [expr {$data_late - $clock_late}] $data_early $clock_early [expr {$data_early - $clock_early}]
}

# ----------------------------------------------------------------------------
# Clock runs
# ----------------------------------------------------------------------------

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# Point at a share of the way along a path given as x y pairs
proc point_along {path share} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$share * $length}]
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $step && $step > 0} {
      set part [expr {$left / $step}]
      return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
    }
    set left [expr {$left - $step}]
  }
  lrange $path end-1 end
}

# Buffers at the start of each stage of a path, and one at its end too if
# asked, the last of which drives the loads. Returns them from the first to
# the last, placed.
proc buffer_run {load_pins path cell stage_length name {at_end 0}} {
  set block [ord::get_db_block]
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set stages [expr {max(1, int(ceil($length / $stage_length)))}]
  set run {}
  for {set k [expr {$at_end ? $stages : $stages - 1}]} {$k >= 0} {incr k -1} {
    set point [point_along $path [expr {double($k) / $stages}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $point \
      -buffer_name ${name}_$k -net_name ${name}_$k]
    set inst [$block findInst [get_full_name $buffer]]
    place_in_row $inst {*}$point
    set run [linsert $run 0 $inst]
    set load_pins [list [$inst getName]/A]
  }
  return $run
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

proc report_slacks {file scenes} {
  set channel [open $file w]
  puts $channel [format "%-11s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $scenes {
    set object [get_scenes $scene]
    puts $channel [format "%-11s %10.3f %10.3f %10.3f %10.3f" $scene \
      [expr {[sta::worst_slack_scene $object max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $object max] * 1e9}] \
      [expr {[sta::worst_slack_scene $object min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $object min] * 1e9}]]
  }
  close $channel
}

# Capture flops of a lane with their pins, as {flop edge bit port}
proc capture_flops {lane} {
  set block [ord::get_db_block]
  set flops {}
  foreach flop [get_cells $lane.capture.*_capture*] {
    set name [get_full_name $flop]
    set inst [$block findInst $name]
    set delay [driver_instance [[$inst findITerm D] getNet]]
    if {[$delay findITerm A0] eq "NULL"} {
      set delay [driver_instance [[$delay findITerm A] getNet]]
    }
    set port [[source_port [[$delay findITerm A0] getNet]] getName]
    regexp {\[(\d+)\]} $port all bit
    if {![info exists bit] || [string match *frame* $port]} {
      set bit frame
    }
    lappend flops [list $name [expr {[string match *fall* $name] ? "fall" : "rise"}] $bit $port]
    unset bit
  }
  lsort -index 2 -dictionary $flops
}

# Latency and skew of each clock over its register and macro clock pins,
# and of each lane's capture flops, with the capture window of every bit
proc clock_sinks {} {
  set sinks [lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {get_full_name $pin}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        lappend sinks [get_full_name $pin]
      }
    }
  }
  lsort -unique $sinks
}

proc report_clocks {file window_file lanes} {
  set sinks [clock_sinks]

  # Nominal latencies, and the latest arrival with the late derate
  set channel [open $file w]
  puts $channel [format "%-16s %-10s %6s %9s %9s %9s %9s" clock scene sinks min_ns max_ns skew_ns late_ns]
  foreach scene {func_slow func_fast} {
    set groups {}
    foreach clock {core_clk rx_clk0 rx_clk1} {
      lappend groups $clock $clock $sinks
    }
    foreach lane $lanes {
      set clock rx_clk[string index $lane end]
      lappend groups "$clock capture" $clock [lmap flop [capture_flops $lane] {format %s/CLK [lindex $flop 0]}]
    }
    foreach {label clock pins} $groups {
      lassign [latency_range [clock_latencies $scene $clock $pins]] count low high spread
      set late [lindex [latency_range [clock_latencies $scene $clock $pins late]] 2]
      puts $channel [format "%-16s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $label $scene $count $low $high $spread $late]
    }
  }
  close $channel

  set channel [open $window_file w]
  puts $channel [format "%-8s %-6s %-4s %-10s %8s %8s %8s %8s %8s %8s" lane bit edge scene data_max clock_max diff_max data_min clock_min diff_min]
  set worst 0.0
  foreach lane $lanes {
    set clock rx_clk[string index $lane end]
    foreach flop [capture_flops $lane] {
      lassign $flop name edge bit port
      foreach scene {func_slow func_fast} {
        set window [capture_window $scene $clock $port $name]
        puts $channel [format "%-8s %-6s %-4s %-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $lane $bit $edge $scene {*}$window]
        set worst [expr {max($worst, abs([lindex $window 2]), abs([lindex $window 5]))}]
      }
    }
  }
  puts $channel [format "worst data minus clock %.3f ns" $worst]
  close $channel
}

# ----------------------------------------------------------------------------
# Limits behind the test pins
# ----------------------------------------------------------------------------

# The test pins are held by case analysis in both modes, so the timer gives
# the nets behind them, the scan enable tree among them, no slew. The case
# analysis is lifted while limits are repaired or counted.
proc set_test_constants {constants hold} {
  dict for {mode pins} $constants {
    set_mode $mode
    dict for {port value} $pins {
      if {$hold} {
        set_case_analysis $value [get_ports $port]
      } else {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  set_mode func
}

proc repair_limits {constants slew_margin cap_margin} {
  set_test_constants $constants 0
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
  set_test_constants $constants 1
}

proc limit_violations {constants} {
  set_test_constants $constants 0
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_test_constants $constants 1
  return $count
}

# ----------------------------------------------------------------------------
# Core tree balance
# ----------------------------------------------------------------------------

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Cell just below the trunk on the clock path of a leaf driver, the driver
# of its branch, or the leaf itself outside the branches
proc branch_root {leaf} {
  set inst [[ord::get_db_block] findInst $leaf]
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [driver_instance [$input getNet]]
    if {$driver eq {}} {
      break
    }
    if {[string match core_clock_trunk_* [$driver getName]]} {
      return [$inst getName]
    }
    set inst $driver
  }
  return $leaf
}

# Latest core clock arrival, and the cells of a level (leaf drivers or
# branch drivers) whose sinks arrive earlier than the skew aim allows,
# each with its earliest and latest sink
proc early_groups {skew level} {
  set latencies [clock_latencies func_slow core_clk [clock_sinks] late]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set roots {}
  set groups {}
  dict for {pin latency} $latencies {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    if {$level eq "branch"} {
      if {![dict exists $roots $driver]} {
        dict set roots $driver [branch_root $driver]
      }
      set driver [dict get $roots $driver]
    }
    if {![dict exists $groups $driver]} {
      dict set groups $driver [list $latency $latency]
    }
    lassign [dict get $groups $driver] low high
    dict set groups $driver [list [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
  }
  set early {}
  dict for {driver range} $groups {
    if {[lindex $range 0] < $latest - $skew} {
      lappend early $driver {*}$range
    }
  }
  list $latest $early
}

# One delay cell ahead of each early cell of a level: the shortest that
# lifts its earliest sink to the aim, or else the longest that keeps its
# latest sink no later than the latest of the tree or the target, if earlier
proc balance_clock {skew cells level {target {}} {apply 1}} {
  set block [ord::get_db_block]
  lassign [early_groups $skew $level] latest early
  if {$target ne {}} {
    set latest [expr {min($latest, $target)}]
  }
  set count 0
  foreach {driver low high} $early {
    set need [expr {$latest - $skew - $low}]
    set room [expr {$latest - $high}]
    set chosen {}
    foreach {cell delay} $cells {
      if {$delay <= $room && ($chosen eq {} || [lindex $chosen 1] < $need)} {
        set chosen [list $cell $delay]
      }
    }
    if {$chosen eq {} || !$apply} {
      incr count [expr {$chosen ne {}}]
      continue
    }
    set inst [$block findInst $driver]
    set input [clock_input $inst]
    lassign [pin_point $input] x y
    set held [$inst isDoNotTouch]
    if {$held} {
      unset_dont_touch [get_cells $driver]
    }
    set cell [insert_buffer -buffer_cell [lindex $chosen 0] -load_pins [list [pin_name $input]] \
      -location [list $x $y] -buffer_name clock_balance -net_name clock_balance]
    set_dont_touch [get_cells [get_full_name $cell]]
    if {$held} {
      set_dont_touch [get_cells $driver]
    }
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Routing figures
# ----------------------------------------------------------------------------

proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  regexp -all -line {^violation type:} $text
}

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  regexp -all -line {^\s*violation type:} $text
}

# Parasitics of the routed wires, with the kit's largest rules at the slow
# corner and its smallest at the fast one
proc extract_corners {stage_dir} {
  foreach {corner rules} [list slow $::env(RC_MAX) fast $::env(RC_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $stage_dir/$corner.spef
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $stage_dir/$corner.spef
    }
  }

}

# ----------------------------------------------------------------------------
# Incremental edits of a routed block
# ----------------------------------------------------------------------------

# Master, place and nets of every instance, to find what an edit touched
proc layout_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

proc changed_instances {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $snapshot $name] master location orient nets
    set now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend now [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient] || $nets ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells that an edit left alone stay where they are while the new and
# resized ones are legalized.
proc legalize_changed {snapshot} {
  set locked {}
  set changed {}
  foreach inst [changed_instances $snapshot] {
    dict set changed [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net that has or had a pin on a new, moved or rewired cell
# go, so that the incremental global route and the detailed router rebuild
# them.
proc destroy_touched_wires {snapshot} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [changed_instances $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set names [$net getName] 1
      }
    }
    if {[dict exists $snapshot [$inst getName]]} {
      foreach {pin name} [lindex [dict get $snapshot [$inst getName]] 3] {
        dict set names $name 1
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
