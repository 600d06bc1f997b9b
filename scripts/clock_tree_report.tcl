# ----------------------------------------------------------------------------
# clock_tree_report.tcl
# Skew and insertion delay of the core and lane clocks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/timing_setup.tcl

# ----------------------------------------------------------------------------
# Insertion delay of a sink
# ----------------------------------------------------------------------------

# Late arrival of the active edge at the pin, counted from the edge at the
# clock's source port. An empty result means that the clock does not reach
# the pin.
proc insertion {pin clock} {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set edge rise
  if {[string match *_N [get_property $pin name]]} {
    set edge fall
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    return {}
  }
  set start [$path start_path]
  if {[get_full_name [$start pin]] ne $source} {
    return {}
  }
  return [expr {([$path arrival] - [$start arrival]) * 1e9}]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Registers are grouped by the clocks that reach them in this mode, so the
# lane flops, which see core_clk only in shift, stay out of the core set.
# The SRAM macros count as registers too, and form a group of their own.
set macros       [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
set macro_clocks [get_pins -of_objects $macros -filter "direction == input && name =~ clk*"]
set macro_names  [lmap pin $macro_clocks {get_full_name $pin}]

# Flip-flops that an ECO added or took from the spares are named.
set added_names [expr {[info exists ::env(ADDED_FLOPS)] ? $::env(ADDED_FLOPS) : {}}]

set clocked [dict create core_clk {} rx_clk0 {} rx_clk1 {}]
# Spare flip-flops have their clock pins tied until a metal change uses
# them, so they are counted apart and must have no clock.
set unclocked {}
set spares {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] in $macro_names} {
    continue
  }
  set clocks [get_property $pin clocks]
  set instance [regsub {/[^/]+$} [get_full_name $pin] {}]
  if {[string match spare_* $instance] && $instance ni $added_names} {
    lappend spares $pin
    if {$clocks ne {}} {
      lappend unclocked "[get_full_name $pin] (a spare on a clock)"
    }
    continue
  }
  if {$clocks eq {}} {
    lappend unclocked "[get_full_name $pin] (no clock)"
  }
  foreach clock $clocks {
    dict lappend clocked [get_name $clock] $pin
  }
}

set groups [list \
  core_clk registers     [dict get $clocked core_clk] \
  core_clk {SRAM clocks} $macro_clocks]

set lanes {rx_clk0 u_lane0 rx_clk1 u_lane1}
foreach {clock lane} $lanes {
  set capture [get_pins -of_objects [get_cells $lane.capture.*_capture*] -filter "is_register_clock"]
  set capture_names [lmap pin $capture {get_full_name $pin}]
  set others {}
  foreach pin [dict get $clocked $clock] {
    if {[get_full_name $pin] ni $capture_names} {
      lappend others $pin
    }
  }
  lappend groups $clock {capture flops} $capture $clock {other registers} $others
}

# Each named flip-flop must be a functional core_clk sink, so that one
# hung on the wrong clock or left unclocked is not lost among the core
# registers.
set core_names [lmap pin [dict get $clocked core_clk] {get_full_name $pin}]
set added {}
set misplaced {}
foreach name $added_names {
  set cell [get_cells -quiet $name]
  set pin [expr {$cell eq {} ? {} : [get_pins -quiet -of_objects $cell -filter "is_register_clock"]}]
  if {[llength $pin] == 1 && [get_full_name $pin] in $core_names} {
    lappend added $pin
  } else {
    lappend misplaced $name
  }
}
if {$added_names ne {}} {
  lappend groups core_clk {added flops} $added
}

# ----------------------------------------------------------------------------
# Insertion of every sink
# ----------------------------------------------------------------------------

set sink_file [open $report_dir/clock_sinks_$corner.csv w]
puts $sink_file "clock,sinks,pin,insertion_ns"

set summary {}
foreach {clock group pins} $groups {
  set values {}
  set earliest {}
  set latest {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set value [insertion $pin $clock]
    puts $sink_file [format {%s,%s,%s,%s} $clock $group $name $value]
    if {$value eq {}} {
      lappend unclocked "$name ($clock)"
      continue
    }
    if {$values eq {} || $value < [lindex $earliest 0]} {
      set earliest [list $value $name]
    }
    if {$values eq {} || $value > [lindex $latest 0]} {
      set latest [list $value $name]
    }
    lappend values $value
  }
  dict set summary $clock $group [list [llength $pins] [llength $values] $earliest $latest]
}
close $sink_file

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set report [open $report_dir/clock_tree_$corner.rpt w]

proc emit {channel line} {
  puts $line
  puts $channel $line
}

emit $report "Clock insertion and skew at $corner, parasitics: $parasitics"
emit $report ""
set columns "%-9s %-16s %6s %8s %8s %8s  %s"
emit $report [format $columns clock sinks count min_ns max_ns skew_ns "latest sink"]
foreach {clock group pins} $groups {
  lassign [dict get $summary $clock $group] count reached earliest latest
  if {$reached == 0} {
    emit $report [format $columns $clock $group $count - - - -]
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  emit $report [format $columns $clock $group $count \
    [format %.3f [lindex $earliest 0]] [format %.3f [lindex $latest 0]] [format %.3f $skew] \
    [lindex $latest 1]]
}
emit $report ""

# ----------------------------------------------------------------------------
# Lane insertion
# ----------------------------------------------------------------------------

set columns "%-9s %-16s %6s %8s %8s"
emit $report [format $columns clock sinks count min_ns max_ns]
foreach {clock lane} $lanes {
  set low {}
  set high {}
  set total 0
  foreach group {{capture flops} {other registers}} {
    lassign [dict get $summary $clock $group] count reached earliest latest
    incr total $count
    if {$reached == 0} {
      continue
    }
    if {$low eq {} || [lindex $earliest 0] < $low} {
      set low [lindex $earliest 0]
    }
    if {$high eq {} || [lindex $latest 0] > $high} {
      set high [lindex $latest 0]
    }
  }
  lassign [dict get $summary $clock {capture flops}] count reached earliest latest
  foreach {group number minimum maximum} [list {every sink} $total $low $high \
      {capture flops} $count [lindex $earliest 0] [lindex $latest 0]] {
    if {$minimum eq {}} {
      emit $report [format $columns $clock $group $number - -]
    } else {
      emit $report [format $columns $clock $group $number [format %.3f $minimum] [format %.3f $maximum]]
    }
  }
}
emit $report ""

# ----------------------------------------------------------------------------
# Core clock branches
# ----------------------------------------------------------------------------

# Each core sink is counted under the planned branch whose buffer it meets
# first on the way back to the pin. The arrival at the branch root's input
# shows what the run took, and the sinks' spread what the tree below took.
proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[regexp {^core_clock_([a-z]+[0-9]*)_} [$driver getName] all branch]} {
      return [list $branch [$driver getName]]
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq {}} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set branches [dict create]
foreach {clock group pins} [lrange $groups 0 5] {
  foreach pin $pins {
    set value [insertion $pin $clock]
    set found [branch_of $pin]
    if {$value eq {} || $found eq {}} {
      continue
    }
    lassign $found branch root
    if {![dict exists $branches $branch]} {
      dict set branches $branch [list 0 $value $value $root]
    }
    lassign [dict get $branches $branch] count low high root
    dict set branches $branch [list [incr count] [expr {min($low, $value)}] [expr {max($high, $value)}] $root]
  }
}

set columns "%-9s %6s %8s %8s %8s %8s"
emit $report [format $columns branch sinks root_ns min_ns max_ns skew_ns]
foreach branch [lsort [dict keys $branches]] {
  lassign [dict get $branches $branch] count low high root
  set root_pin [get_pins $root/A]
  set arrival [expr {[get_property $root_pin arrival_max_rise] + 0.0}]
  emit $report [format $columns $branch $count [format %.3f $arrival] [format %.3f $low] [format %.3f $high] \
    [format %.3f [expr {$high - $low}]]]
}
emit $report ""

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set failures 0

proc judge {channel what value limit} {
  upvar failures failures
  upvar corner corner
  if {$value eq {} || $value > $limit} {
    set verdict FAIL
    incr failures
  } else {
    set verdict PASS
  }
  set shown [expr {$value eq {} ? "none" : [format "%.3f ns" $value]}]
  emit $channel [format "%s %-28s %-10s limit %.2f ns at %s" $verdict $what $shown $limit $corner]
}

# Spread over a list of sink groups of one clock
proc spread {summary clock groups} {
  set low {}
  set high {}
  foreach group $groups {
    lassign [dict get $summary $clock $group] count reached earliest latest
    if {$reached == 0 || $reached != $count} {
      return {}
    }
    if {$low eq {} || [lindex $earliest 0] < $low} {
      set low [lindex $earliest 0]
    }
    if {$high eq {} || [lindex $latest 0] > $high} {
      set high [lindex $latest 0]
    }
  }
  return [list $low $high]
}

set core [spread $summary core_clk {registers {SRAM clocks}}]
judge $report "core_clk skew" [expr {$core eq {} ? {} : [lindex $core 1] - [lindex $core 0]}] \
  $::env(CORE_SKEW_LIMIT)
judge $report "core_clk insertion" [lindex $core 1] $::env(CORE_INSERTION_LIMIT)

# The insertion limit holds over every sink of a lane clock, and the skew
# limit over its capture flops.
foreach {clock lane} $lanes {
  set capture [spread $summary $clock {{capture flops}}]
  set every [spread $summary $clock {{capture flops} {other registers}}]
  judge $report "$clock capture skew" [expr {$capture eq {} ? {} : [lindex $capture 1] - [lindex $capture 0]}] \
    $::env(LANE_SKEW_LIMIT)
  judge $report "$clock insertion" [lindex $every 1] $::env(LANE_INSERTION_LIMIT)
}

# The capture set and the macro clocks are counted, so that a renamed or
# missing flop cannot pass unseen.
foreach {clock lane} $lanes {
  set count [lindex [dict get $summary $clock {capture flops}] 0]
  if {$count != 18} {
    emit $report "FAIL $clock has $count capture flops, not 18"
    incr failures
  }
}
set macro_count [llength $macros]
if {$macro_count == 0 || [llength $macro_clocks] != 2 * $macro_count} {
  emit $report "FAIL [llength $macro_clocks] clock pins on $macro_count SRAM macros"
  incr failures
}
if {$added_names ne {}} {
  set verdict [expr {$misplaced eq {} ? "PASS" : "FAIL"}]
  emit $report [format "%s %-28s %d of %d named flops" $verdict "core_clk added flops" [llength $added] \
    [llength $added_names]]
  foreach name $misplaced {
    emit $report "  $name is not a core_clk register"
  }
  if {$misplaced ne {}} {
    incr failures
  }
}
emit $report "Spare flip-flops with tied clocks, not counted above: [llength $spares]"
if {$unclocked ne {}} {
  emit $report "FAIL [llength $unclocked] sinks not reached by a clock, the first of them:"
  incr failures
}
foreach sink [lrange $unclocked 0 9] {
  emit $report "  $sink"
}
close $report

if {$failures > 0} {
  exit 1
}
