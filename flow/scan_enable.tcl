# ----------------------------------------------------------------------------
# scan_enable.tcl
# Planned scan_en network and its hold delays
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Scan enable and test enable pins behind the port, through any buffers
# and inverter pairs that placement added, with those cells. A pin behind
# an odd number of inverters would take the inverse of scan_en.
proc scan_enable_fanout {net {inverted 0}} {
  set pins {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverter [regexp {__(clk)?inv_} $master]
    if {$inverter || [regexp {__(clk)?buf_} $master]} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_enable_fanout [$output getNet] [expr {$inverted ^ $inverter}]] more_pins more_cells
          lappend pins {*}$more_pins
          lappend cells {*}$more_cells
        }
      }
      continue
    }
    if {$inverted} {
      fail "scan_en: [pin_name $iterm] behind an odd number of inverters"
    }
    lappend pins $iterm
  }
  list $pins $cells
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Every enable pin joins the port's net again, and the cells between go.
# The lane capture flops are held, so they are released while their enable
# pins move.
set enable_term [$block findBTerm $scan_enable_port]
set enable_net  [$enable_term getNet]
lassign [scan_enable_fanout $enable_net] enable_pins old_cells
set held_sinks {}
foreach iterm $enable_pins {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_sinks $inst
  }
}
foreach iterm $enable_pins {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $old_cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
lassign [scan_enable_fanout $enable_net] enable_pins old_cells
if {[llength $old_cells] > 0} {
  fail "scan_en: [llength $old_cells] cells left in the network"
}
puts "scan_en: [llength $enable_pins] enable pins, the placement's cells removed"

# Falling-edge flops are clocked through an inverter. In test mode they
# capture at half the period, so their enable has the shortest budget.
set falling_pins {}
set lane_pins [dict create]
set other_pins {}
foreach iterm $enable_pins {
  set inst [$iterm getInst]
  set clock_term [$inst findITerm CLK]
  set clock_driver {}
  if {$clock_term ne "NULL"} {
    set clock_driver [driver_instance [$clock_term getNet]]
  }
  if {$clock_driver ne {} && [string match *inv* [[$clock_driver getMaster] getName]]} {
    lappend falling_pins $iterm
    continue
  }
  set lane [lindex [split [$inst getName] .] 0]
  if {[lsearch -exact $lanes $lane] >= 0 && ![string match $scan_enable_early_pattern [$inst getName]]} {
    dict lappend lane_pins $lane $iterm
    continue
  }
  lappend other_pins $iterm
}
puts "scan_en: [llength $falling_pins] falling-edge, [llength $other_pins] core and early lane,\
  [join [lmap lane $lanes {format "%d %s" [llength [dict get $lane_pins $lane]] $lane}] {, }]"
if {[llength $falling_pins] == 0} {
  fail "scan_en: no falling-edge flops found"
}

# ----------------------------------------------------------------------------
# Falling-edge branch
# ----------------------------------------------------------------------------

# One run of strong buffers from the pin straight to the falling-edge
# capture flops, ahead of any other load. Its cells and nets are held, so
# that repair adds nothing to it.
lassign [port_point $enable_term] pin_x pin_y
lassign [centroid $falling_pins] falling_x falling_y
set falling_path [list $pin_x [expr {$pin_y + $scan_enable_pin_offset}] $pin_x $falling_y $falling_x $falling_y]
set falling_run [buffer_run [lmap iterm $falling_pins {pin_name $iterm}] $falling_path \
  $scan_enable_run_cell $scan_enable_stage_length scan_enable_falling 1]

# ----------------------------------------------------------------------------
# Root and lane branches
# ----------------------------------------------------------------------------

# Every other pin hangs from one root beside the pin, and the port drives
# only that root and the falling-edge run.
set rest_pins [lmap iterm [concat $other_pins {*}[dict values $lane_pins]] {pin_name $iterm}]
set root_point [list $pin_x [expr {$pin_y + $scan_enable_pin_offset}]]
set root [insert_buffer -buffer_cell $scan_enable_root_cell -load_pins $rest_pins -location $root_point \
  -buffer_name scan_enable_root -net_name scan_enable_root]
set root [$block findInst [get_full_name $root]]
place_in_row $root {*}$root_point

# The lane registers behind the FIFO row gates are clocked up to 0.7 ns
# after the core's mean arrival, where the port's early budget is zero. Each
# lane's enable passes a delay cell at the root of its branch, sized below
# from the timer.
set lane_delays [dict create]
foreach lane $lanes {
  set pins [dict get $lane_pins $lane]
  set point [centroid $pins]
  set delay [insert_buffer -buffer_cell [lindex $scan_enable_delay_cells 0] \
    -load_pins [lmap iterm $pins {pin_name $iterm}] -location $point \
    -buffer_name scan_enable_${lane}_delay_0 -net_name scan_enable_${lane}_delay_0]
  set delay [$block findInst [get_full_name $delay]]
  place_in_row $delay {*}$point
  dict set lane_delays $lane [list $delay]
}

foreach inst [concat $falling_run [list $root]] {
  $inst setDoNotTouch 1
}
foreach inst $falling_run {
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
$enable_net setDoNotTouch 1
foreach inst $held_sinks {
  $inst setDoNotTouch 1
}
legalize
fix_cells [concat $falling_run [list $root]]

# ----------------------------------------------------------------------------
# Hold delays
# ----------------------------------------------------------------------------

# Worst hold slack of a lane's enable pins over the shift scenes, with the
# derates, late clocks and early data that the constraints give
proc lane_enable_hold {pins} {
  set worst 1e9
  foreach iterm $pins {
    set slack [get_property [get_pins [pin_name $iterm]] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each lane's delay is stepped through the delay cells, weakest first, and
# lengthened by one more cell once the strongest is reached, until its pins
# meet the hold margin. Called after the branches are buffered for slew.
proc size_scan_enable_delays {} {
  global lanes lane_pins lane_delays scan_enable_delay_cells scan_enable_hold_margin scan_enable_delay_limit
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_mode shift
  foreach lane $lanes {
    set pins [dict get $lane_pins $lane]
    set step 0
    while {[set slack [lane_enable_hold $pins]] < $scan_enable_hold_margin} {
      set chain [dict get $lane_delays $lane]
      set last [lindex $chain end]
      set index [lsearch -exact $scan_enable_delay_cells [[$last getMaster] getName]]
      if {$index < [llength $scan_enable_delay_cells] - 1} {
        $last swapMaster [$db findMaster [lindex $scan_enable_delay_cells [expr {$index + 1}]]]
      } elseif {[llength $chain] < $scan_enable_delay_limit} {
        set loads {}
        foreach iterm [[[$last findITerm X] getNet] getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads [pin_name $iterm]
          }
        }
        lassign [pin_point [$last findITerm X]] x y
        set name scan_enable_${lane}_delay_[llength $chain]
        set added [insert_buffer -buffer_cell [lindex $scan_enable_delay_cells 0] -load_pins $loads \
          -location [list $x $y] -buffer_name $name -net_name $name]
        set added [$block findInst [get_full_name $added]]
        place_in_row $added $x $y
        dict lappend lane_delays $lane $added
      } else {
        fail "scan_en: $lane hold slack [format %.3f $slack] ns with $scan_enable_delay_limit delay cells"
      }
      incr step
    }
    set chain [dict get $lane_delays $lane]
    puts "scan_en: $lane hold slack [format %.3f $slack] ns behind\
      [join [lmap inst $chain {[$inst getMaster] getName}] { }]"
  }
  set_mode func
  legalize
}
