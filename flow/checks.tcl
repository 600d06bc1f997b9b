# ----------------------------------------------------------------------------
# checks.tcl
# Checks that stop the flow
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# An SDC command whose query finds nothing is only a warning in the timer,
# so the messages of the read are kept and searched.
proc read_constraints {file} {
  utl::redirectStringBegin
  read_sdc $file
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(not found|does nothing|empty).*$} $messages]
  if {[llength $unmatched] > 0} {
    fail "constraints match nothing:\n[join $unmatched \n]"
  }
}

# A warning whose listed pins all lie on spare cells is waived, as a spare
# flop's clock pin stays tied until a metal-only change uses the flop.
proc check_constraints {report {spare_prefix {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set text [read [set channel [open $report]]]
  close $channel
  set warnings [regexp -all -inline -line {^Warning:.*(?:\n[ \t]+\S.*)*} $text]
  set faults [expr {[regexp -all {Warning} $text] - [llength $warnings]}]
  set waived 0
  foreach warning $warnings {
    set pins [lmap line [lrange [split $warning \n] 1 end] {string trim $line}]
    if {$spare_prefix ne {} && [llength $pins] > 0 && [llength [lsearch -all -not -glob $pins $spare_prefix*]] == 0} {
      incr waived [llength $pins]
    } else {
      incr faults
    }
  }
  if {$faults > 0} {
    fail "unconstrained endpoints or unclocked registers, see $report"
  }
  if {$waived > 0} {
    puts "timing: $waived unclocked pins of spare cells waived"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc point_in_polygon {x y polygon} {
  set inside 0
  set count [expr {[llength $polygon] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    set xi [lindex $polygon [expr {2 * $i}]]
    set yi [lindex $polygon [expr {2 * $i + 1}]]
    set xj [lindex $polygon [expr {2 * $j}]]
    set yj [lindex $polygon [expr {2 * $j + 1}]]
    if {(($yi > $y) != ($yj > $y)) && ($x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# A box lies in the L when its corners and the middle of each side do, as
# every edge of the L is axis parallel and the notch corner points inward.
proc box_in_polygon {box polygon} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1 $xm $y0 $xm $y1 $x0 $ym $x1 $ym] {
    if {![point_in_polygon $x $y $polygon]} {
      return 0
    }
  }
  return 1
}

proc check_macros {core_polygon grid allowed_orients} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[lsearch $allowed_orients [$inst getOrient]] < 0} {
      lappend faults "$name is in [$inst getOrient]"
    }
    if {$x0 % $step != 0 || $y0 % $step != 0} {
      lappend faults "$name is off the $grid um grid"
    }
    set microns [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    if {![box_in_polygon $microns $core_polygon]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults] > 0} {
    fail "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# ----------------------------------------------------------------------------
# Supplies and taps
# ----------------------------------------------------------------------------

# Cells off their rows cannot touch the rails, so an unlegalized placement
# is checked as a floorplan.
proc check_supplies {nets report_dir {legal 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net $nets {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt {*}$options} message]} {
      fail "supply net $net is not connected: $message"
    }
  }
  puts "supplies: every supply pin joined, grids of $nets connected"
}

# Every site of a row piece must have its centre within the distance of a
# tap in its own row or in a row beside it, as tapcell staggers them.
proc check_taps {tap_master distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($distance * $dbu)}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set faults 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs [lsort -integer [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]]
    set neighbours {}
    foreach other [list [expr {$y - [$box dy]}] [expr {$y + [$box dy]}]] {
      if {[dict exists $taps $other]} {
        lappend neighbours {*}[dict get $taps $other]
      }
    }
    set all [lsort -integer [concat $xs $neighbours]]
    set half_site [expr {[[$row getSite] getWidth] / 2}]
    set position [expr {[$box xMin] + $half_site}]
    foreach x $all {
      if {$x - $reach > $position} {
        break
      }
      set position [expr {max($position, $x + $reach)}]
    }
    if {$position < [$box xMax] - $half_site} {
      incr faults
      puts "row [$row getName] has sites beyond $distance um of a tap"
    }
  }
  if {$faults > 0} {
    fail "$faults rows lack taps"
  }
  puts "taps: every row site within $distance um of a tap"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Master, origin, orientation, placement status and the net on each signal
# pin of every spare cell, as a line keyed by its name
proc spare_states {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set states {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [format "%-28s %10.3f %10.3f %-4s %-6s %s" [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]]
  }
  return $states
}

proc write_spares {file prefix} {
  set channel [open $file w]
  puts $channel [format "%-34s %-28s %10s %10s %-4s %-6s %s" spare master x_um y_um orient status pins]
  dict for {name state} [spare_states $prefix] {
    puts $channel [format "%-34s %s" $name $state]
  }
  close $channel
}

# Differences from a record that write_spares made
proc spare_changes {file prefix} {
  set channel [open $file]
  set lines [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set recorded {}
  foreach line $lines {
    regexp {^(\S+)\s+(.*)$} $line all name state
    dict set recorded $name $state
  }
  if {[dict size $recorded] == 0} {
    return [list "$file lists no spare cells"]
  }
  set states [spare_states $prefix]
  set changes {}
  dict for {name state} $recorded {
    if {![dict exists $states $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $states $name] ne $state} {
      lappend changes "$name was: $state"
      lappend changes "$name now: [dict get $states $name]"
    }
  }
  foreach name [dict keys $states] {
    if {![dict exists $recorded $name]} {
      lappend changes "$name added"
    }
  }
  return $changes
}

proc check_spares {file prefix} {
  set changes [spare_changes $file $prefix]
  if {[llength $changes] > 0} {
    fail "spare cells differ from $file:\n[join $changes \n]"
  }
  puts "spares: [dict size [spare_states $prefix]] cells as recorded in $file"
}
