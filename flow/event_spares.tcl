# ----------------------------------------------------------------------------
# event_spares.tcl
# Spare buffers within reach of the counter events
# ----------------------------------------------------------------------------

# These settings are kept out of the placement settings, which every layout
# stage reads, because the global placer's result changed with the text of
# that file alone.
source $::env(FLOW_DIR)/settings/spares.tcl

# ----------------------------------------------------------------------------
# Liberty at ss
# ----------------------------------------------------------------------------

proc numbers {text} {
  lmap value [split $text ,] {expr {double([string trim $value])}}
}

# Input capacitance in fF, function and transition tables of each pin
proc liberty_cell {master} {
  global liberty_cells liberty_text
  if {[info exists liberty_cells($master)]} {
    return $liberty_cells($master)
  }
  if {![info exists liberty_text]} {
    set channel [open $::env(LIB_SLOW)]
    set liberty_text [read $channel]
    close $channel
  }
  set start [string first "cell (\"$master\")" $liberty_text]
  if {$start < 0} {
    fail "no cell $master in $::env(LIB_SLOW)"
  }
  set end end
  if {[regexp -indices -start [expr {$start + 1}] {\n\s*cell \(} $liberty_text next]} {
    set end [lindex $next 0]
  }
  set body [string range $liberty_text $start $end]

  # A scan flop's test_cell group names its pins again, without their data.
  set cell {}
  set starts [regexp -all -indices -inline {pin \("(\w+)"\)} $body]
  foreach {match name} $starts {following_match following_name} [lrange $starts 2 end] {
    set pin [string range $body {*}$name]
    if {[dict exists $cell $pin]} {
      continue
    }
    set block [string range $body [lindex $match 0] [expr {$following_match eq {} ? "end" : [lindex $following_match 0]}]]
    set capacitance {}
    regexp {\scapacitance : ([0-9.eE+-]+)} [lindex [split $block \{] 1] all capacitance
    set function {}
    regexp {\sfunction : "([^"]*)"} $block all function
    set tables {}
    foreach header [regexp -all -indices -inline {(?:rise|fall)_transition \([^)]*\) \{} $block] {
      set from [lindex $header 1]
      set table [string range $block $from [string first "\}" $block $from]]
      if {![regexp {index_1\s*\("([^"]*)"\)} $table all index_1] || ![regexp {index_2\s*\("([^"]*)"\)} $table all index_2]
          || ![regexp {values\s*\(([^;]*)\);} $table all values]} {
        fail "unparsed transition table of $master/$pin in $::env(LIB_SLOW)"
      }
      set rows [lmap {all row} [regexp -all -inline {"([^"]*)"} $values] {numbers $row}]
      lappend tables [list [numbers $index_1] [numbers $index_2] $rows]
    }
    dict set cell $pin [dict create capacitance [expr {$capacitance eq {} ? {} : 1000.0 * $capacitance}] \
      function [string map {* & + |} $function] tables $tables]
  }
  set liberty_cells($master) $cell
  return $cell
}

proc pin_capacitance {master pin} {
  set cell [liberty_cell $master]
  if {![dict exists $cell $pin] || [dict get $cell $pin capacitance] eq {}} {
    fail "no input capacitance of $master/$pin in $::env(LIB_SLOW)"
  }
  dict get $cell $pin capacitance
}

proc bracket {index value} {
  for {set position 0} {$position < [llength $index] - 2} {incr position} {
    if {$value < [lindex $index [expr {$position + 1}]]} {
      return $position
    }
  }
  expr {[llength $index] - 2}
}

# Bilinear, and linear beyond the table's edges
proc table_value {table slew load} {
  lassign $table index_1 index_2 values
  set row [bracket $index_1 $slew]
  set column [bracket $index_2 $load]
  set x0 [lindex $index_1 $row]
  set x1 [lindex $index_1 $row+1]
  set y0 [lindex $index_2 $column]
  set y1 [lindex $index_2 $column+1]
  set u [expr {($slew - $x0) / ($x1 - $x0)}]
  set v [expr {($load - $y0) / ($y1 - $y0)}]
  expr {(1 - $u) * (1 - $v) * [lindex $values $row $column] + $u * (1 - $v) * [lindex $values $row+1 $column]
        + (1 - $u) * $v * [lindex $values $row $column+1] + $u * $v * [lindex $values $row+1 $column+1]}
}

# Worst output transition in ns at a load in fF, with the planned slew at
# every input of the cell
proc output_slew {master pin load} {
  global spare_planned_slew
  set cell [liberty_cell $master]
  if {![dict exists $cell $pin] || [llength [dict get $cell $pin tables]] == 0} {
    fail "no transition tables of $master/$pin in $::env(LIB_SLOW)"
  }
  set worst 0.0
  foreach table [dict get $cell $pin tables] {
    set worst [expr {max($worst, [table_value $table $spare_planned_slew [expr {$load / 1000.0}]])}]
  }
  return $worst
}

# Routed wire in um that a driver adds to a load before it reaches the
# planned slew
proc wire_reach {master pin load} {
  global spare_planned_slew spare_wire_cap
  if {[output_slew $master $pin $load] >= $spare_planned_slew} {
    return 0.0
  }
  set low 0.0
  set high 10000.0
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[output_slew $master $pin [expr {$load + $middle * $spare_wire_cap}]] < $spare_planned_slew} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $low
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Output function with the operators ! & and |
proc pin_function {master pin} {
  set cell [liberty_cell $master]
  expr {[dict exists $cell $pin] ? [dict get $cell $pin function] : {}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The first net up a chain of buffers and inverters
proc repeater_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    set function [string map {( {} ) {}} [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
    if {![regexp {^!?([A-Za-z_]\w*)$} [string trim $function] all input] || [$inst findITerm $input] eq "NULL"} {
      break
    }
    set source [[$inst findITerm $input] getNet]
    if {$source eq "NULL"} {
      break
    }
    set net $source
  }
  return $net
}

# Value of a net from the values of the cut nets. Any other register,
# port, macro or open input on the way ends the evaluation.
proc cut_value {net values} {
  global cone_values cone_steps
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  if {[info exists cone_values($net)]} {
    return $cone_values($net)
  }
  if {[incr cone_steps] > 5000} {
    return -code error -errorcode {CONE LEAF} "cone too large"
  }
  set driver [net_driver $net]
  if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
    return -code error -errorcode {CONE LEAF} "leaf [$net getName]"
  }
  set inst [$driver getInst]
  set function [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$function eq {} || [regexp {\mIQ} $function]} {
    return -code error -errorcode {CONE LEAF} "leaf [$net getName]"
  }
  foreach input [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]] {
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return -code error -errorcode {CONE LEAF} "open [$inst getName]/$input"
    }
    set value($input) [cut_value [$iterm getNet] $values]
  }
  set expression [regsub -all {[A-Za-z_]\w*} [string map {& && | ||} $function] {$value(&)}]
  set cone_values($net) [expr {[expr $expression] ? 1 : 0}]
}

# Nets up to a depth of logic behind a net
proc cone_nets {net depth} {
  set found [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      set driver [net_driver $current]
      if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set inst [$driver getInst]
      set function [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
      if {$function eq {} || [regexp {\mIQ} $function]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set source [$iterm getNet]
        if {[$iterm isInputSignal] && $source ne "NULL" && $source ni $found} {
          lappend found $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  return $found
}

# A counter bit 0 takes its own value exclusive-or the event. The event is
# the net in the cone of its D pin that, cut there and at the bit's output,
# leaves exactly that function, traced up through buffers and inverters.
proc counter_event {counter_net data_net} {
  global spare_event_depth cone_values cone_steps
  set roots {}
  foreach candidate [cone_nets $data_net $spare_event_depth] {
    if {$candidate eq $counter_net || $candidate eq $data_net} {
      continue
    }
    set table {}
    foreach {own event} {0 0 0 1 1 0 1 1} {
      array unset cone_values
      set cone_steps 0
      if {[catch {cut_value $data_net [dict create $counter_net $own $candidate $event]} value options]} {
        if {[lindex [dict get $options -errorcode] 0] ne "CONE"} {
          return -options $options $value
        }
        set table {}
        break
      }
      lappend table $value
    }
    if {$table in {{0 1 1 0} {1 0 0 1}}} {
      set root [repeater_root $candidate]
      if {$root ni $roots} {
        lappend roots $root
      }
    }
  }
  return $roots
}

# Event net and its driver for each counter, in address order
proc counter_events {} {
  global spare_event_counter spare_events
  set block [ord::get_db_block]
  set prefix "$spare_event_counter\["
  set suffix "\]\[0\]"
  set bits {}
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[string first $prefix $name] == 0 && [string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      set index [string range $name [string length $prefix] end-[string length $suffix]]
      if {[string is digit -strict $index]} {
        dict lappend bits [scan $index %d] $net
      }
    }
  }
  set events {}
  set index 0
  foreach name $spare_events {
    if {![dict exists $bits $index] || [llength [dict get $bits $index]] != 1} {
      fail "event $name: [expr {[dict exists $bits $index] ? [llength [dict get $bits $index]] : 0}] nets named\
        $prefix$index$suffix, not one"
    }
    set counter_net [dict get $bits $index]
    set flop [net_driver $counter_net]
    if {$flop eq {} || [[$flop getInst] findITerm D] eq "NULL" || [[[$flop getInst] findITerm D] getNet] eq "NULL"} {
      fail "event $name: [$counter_net getName] is not driven by a flop with a D input"
    }
    set roots [counter_event $counter_net [[[$flop getInst] findITerm D] getNet]]
    if {[llength $roots] != 1} {
      fail "event $name: [llength $roots] event nets found at [[$flop getInst] getName], not one\
        [lmap net $roots {$net getName}]"
    }
    set net [lindex $roots 0]
    set driver [net_driver $net]
    if {$driver eq {}} {
      fail "event $name: event net [$net getName] has no driving cell"
    }
    lappend events [dict create name $name net $net driver [$driver getInst] pin [[$driver getMTerm] getName]]
    incr index
  }
  return $events
}

# ----------------------------------------------------------------------------
# Reach of the event drivers
# ----------------------------------------------------------------------------

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance_um {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Load in fF of a net as placed, from its pins' bounding box
proc net_load {net} {
  global spare_hop_detour spare_wire_cap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    lassign [centre_um [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set pins [expr {$pins + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) * $spare_hop_detour}]
  expr {$pins + $wire * $spare_wire_cap}
}

# Spare buffers, and those of the clusters and relays that carry a signal on
proc spare_buffers {} {
  global spare_prefix spare_event_buffers
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $spare_prefix [$inst getName]] == 0 && [[$inst getMaster] getName] in $spare_event_buffers} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc network_buffers {} {
  global spare_prefix spare_hop_mix
  lmap inst [spare_buffers] {
    if {[string first ${spare_prefix}event_ [$inst getName]] == 0 || [[$inst getMaster] getName] ne [lindex $spare_hop_mix 0]} {
      continue
    }
    set inst
  }
}

# Global placement leaves some cells over the macros and in the channels,
# which legalization then moves to the nearest free rows. A driver there
# is taken at the nearest point clear of the halos and blockages.
proc clear_point {at} {
  global event_keepouts row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists event_keepouts]} {
    set event_keepouts [macro_halos]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend event_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x [expr {round([lindex $at 0] * $dbu)}]
  set y [expr {round([lindex $at 1] * $dbu)}]
  set margin [expr {round($row_height * $dbu)}]
  for {set step 0} {$step < 10} {incr step} {
    set inside {}
    foreach box $event_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq {}} {
      break
    }
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
      [list [expr {$x1 - $x + $margin}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
      [list [expr {$y1 - $y + $margin}] $x [expr {$y1 + $margin}]]]
    set moves [lsort -integer -index 0 $moves]

    # A column channel abuts the halos beside it, so the shortest move out
    # of one can land in the other. The shortest move that lands clear is
    # taken first.
    set chosen [lindex $moves 0]
    foreach move $moves {
      lassign $move distance to_x to_y
      set clear 1
      foreach box $event_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$to_x > $bx0 && $to_x < $bx1 && $to_y > $by0 && $to_y < $by1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set chosen $move
        break
      }
    }
    lassign $chosen move x y
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# The spare buffer that a tap from the driver loads least, and the slews
# and reach at the driver
proc event_tap {event buffers} {
  global spare_hop_detour spare_wire_cap
  set driver [dict get $event driver]
  set master [[$driver getMaster] getName]
  set pin [dict get $event pin]
  set at [clear_point [centre_um $driver]]
  set load [net_load [dict get $event net]]
  set best {}
  foreach buffer $buffers {
    set distance [distance_um $at [centre_um $buffer]]
    set input [pin_capacitance [[$buffer getMaster] getName] A]
    set slew [output_slew $master $pin [expr {$load + $distance * $spare_hop_detour * $spare_wire_cap + $input}]]
    if {$best eq {} || $slew < [lindex $best 2]} {
      set best [list $buffer $distance $slew $input]
    }
  }
  if {$best eq {}} {
    fail "no spare buffers for the event taps"
  }
  lassign $best buffer distance slew input
  dict merge $event [dict create master $master x [lindex $at 0] y [lindex $at 1] load $load \
    slew [output_slew $master $pin $load] spare $buffer distance $distance tap_slew $slew \
    reach [wire_reach $master $pin [expr {$load + $input}]]]
}

# Planned hop in um of each spare buffer into a network buf_8
proc hop_limits {} {
  global spare_event_buffers spare_hop_mix spare_hop_detour
  set input [pin_capacitance [lindex $spare_hop_mix 0] A]
  set limits {}
  foreach master $spare_event_buffers {
    dict set limits $master [expr {[wire_reach $master X $input] / $spare_hop_detour}]
  }
  return $limits
}

# ----------------------------------------------------------------------------
# Wire paths
# ----------------------------------------------------------------------------

proc path_length {path} {
  set length 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc path_point {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$step > 0 && $distance <= $step} {
      set share [expr {double($distance) / $step}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $step}]
  }
  lrange $path end-1 end
}

# Sites cross the bank rows only in the column channels, and wires pass
# there or round the strip's ends. Returns the middle of each crossing and
# the one nearest the core clock port, which is left to the trunk.
proc wire_crossings {} {
  global vector_banks spare_trunk_port
  set block [ord::get_db_block]
  set columns {}
  foreach bank $vector_banks {
    set box [[$block findInst $bank.u_macro] getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set columns [lsort -unique -integer -index 0 $columns]
  set core [$block getCoreArea]
  set crossings [list [expr {([$core xMin] + [lindex $columns 0 0]) / 2}]]
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend crossings [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  lappend crossings [expr {([lindex $columns end 1] + [$core xMax]) / 2}]
  set port [[$block findBTerm $spare_trunk_port] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set trunk_x [lindex $crossings 0]
  foreach x $crossings {
    if {abs($x - $port_x) < abs($trunk_x - $port_x)} {
      set trunk_x $x
    }
  }
  list $crossings $trunk_x
}

proc macro_halos {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $halos
}

# Shortest path in dbu between two points with one vertical run, in a
# crossing other than the trunk's or at either end, and no run over a macro
proc wire_path {from to} {
  global wire_halos wire_crossings
  if {![info exists wire_halos]} {
    set wire_halos [macro_halos]
    set wire_crossings [wire_crossings]
  }
  lassign $from from_x from_y
  lassign $to to_x to_y
  lassign $wire_crossings crossings trunk_x
  set best {}
  foreach x [concat [lsearch -all -inline -not $crossings $trunk_x] $from_x $to_x] {
    set path [list $from_x $from_y $x $from_y $x $to_y $to_x $to_y]
    if {$best ne {} && [path_length $path] >= [path_length $best]} {
      continue
    }
    set clear 1
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
      set run [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      foreach halo $wire_halos {
        if {[boxes_overlap $run $halo]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set best $path
    }
  }
  return $best
}

# The cluster or relay buf_8 with the shortest path from a point in dbu,
# or one of the other buffers given
proc network_path {at {others {}}} {
  set block [ord::get_db_block]
  set best {}
  foreach buffer [concat [network_buffers] $others] {
    set box [$buffer getBBox]
    set path [wire_path [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $at]
    if {$path ne {} && ($best eq {} || [path_length $path] < [path_length [lindex $best 1]])} {
      set best [list $buffer $path]
    }
  }
  if {$best eq {}} {
    fail "no cluster or relay buffer has a path to ([expr {[lindex $at 0] / double([$block getDbUnitsPerMicron])}],\
      [expr {[lindex $at 1] / double([$block getDbUnitsPerMicron])}]) um"
  }
  return $best
}

proc spare_cluster {inst} {
  global spare_prefix
  regsub "^$spare_prefix" [$inst getName] {} name
  regsub {_[a-z0-9]+_[0-9]+$} $name {} name
  return $name
}

# ----------------------------------------------------------------------------
# Event spares beside the drivers
# ----------------------------------------------------------------------------

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Lower left corner and orientation of the free row span nearest to a
# point, clear of the keep-outs and of fixed cells
proc free_span {x y width keepouts} {
  global spare_event_search
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set search [expr {round($spare_event_search * $dbu)}]
  set window [list [expr {$x - $search - $width}] [expr {$y - $search}] [expr {$x + $search + $width}] [expr {$y + $search}]]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[boxes_overlap $box $window]} {
        lappend fixed $box
      }
    }
  }
  foreach box $keepouts {
    if {[boxes_overlap $box $window]} {
      lappend fixed $box
    }
  }

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $search || ($best ne {} && abs($row_y - $y) >= [lindex $best 0])} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step <= 2 * $search / $site} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set left [expr {$first + $offset}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set span [list [expr {$left - $site}] [$box yMin] [expr {$left + $width + $site}] [$box yMax]]
      if {[lindex $span 0] < [$box xMin] || [lindex $span 2] > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $fixed {
        if {[boxes_overlap $span $other]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $left [$box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lrange $best 1 end
}

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------

# Every event must have a spare buffer within its driver's reach, and every
# event spare a cluster or relay buf_8 within its hop.
proc check_event_spares {file} {
  global spare_prefix spare_planned_slew spare_wire_cap spare_hop_detour spare_hop_mix
  set limits [hop_limits]
  set buffers [spare_buffers]
  set faults {}
  set rows {}
  set events {}
  foreach event [counter_events] {
    set tap [event_tap $event $buffers]
    lappend rows $tap
    dict set events [dict get $event name] 1
    if {[dict get $tap tap_slew] > $spare_planned_slew} {
      lappend faults [format "event %s: %s %.1f um from %s, %.3f ns with the tap" [dict get $event name] \
        [[dict get $tap spare] getName] [dict get $tap distance] [[dict get $tap driver] getName] [dict get $tap tap_slew]]
    }
  }
  set hops {}
  foreach buffer $buffers {
    set name [$buffer getName]
    if {[string first ${spare_prefix}event_ $name] != 0} {
      continue
    }
    set event [string range [spare_cluster $buffer] [string length event_] end]
    if {![dict exists $events $event]} {
      lappend faults "event spare $name serves no event"
    }

    # A buf_2 in front of its event's buf_8 hops to that buf_8.
    set stages {}
    foreach other $buffers {
      if {$other ne $buffer && [spare_cluster $other] eq [spare_cluster $buffer]
          && [[$other getMaster] getName] eq [lindex $spare_hop_mix 0]} {
        lappend stages $other
      }
    }
    set box [$buffer getBBox]
    lassign [network_path [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      $stages] target path
    set hop [expr {[path_length $path] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set limit [dict get $limits [[$buffer getMaster] getName]]
    lappend hops [list [spare_cluster $buffer] [spare_cluster $target] $hop $limit $name [$target getName]]
    if {$hop > $limit} {
      lappend faults [format "event spare %s: %.1f um to %s, over its hop of %.1f um" $name $hop [$target getName] $limit]
    }
  }

  set channel [open $file w]
  puts $channel [format "Taps at ss: %.2f ns at the driver's inputs, %.2f fF/um, Manhattan length times %.1f,\
    limit %.2f ns at the driver" $spare_planned_slew $spare_wire_cap $spare_hop_detour $spare_planned_slew]
  puts $channel "Reach is the routed wire that the driver adds to its net and the spare's input within the limit."
  dict for {master limit} $limits {
    puts $channel [format "%s drives %.1f um into a %s, a planned hop of %.1f um" $master \
      [expr {$limit * $spare_hop_detour}] [lindex $spare_hop_mix 0] $limit]
  }
  puts $channel ""
  set names [lmap buffer $buffers {$buffer getName}]
  puts $channel [format "%-20s %-36s %-44s %-26s %8s %8s %8s %-34s %8s %8s %8s %8s  %s" event net driver master \
    x_um y_um load_ff spare dist_um slew_ns tap_ns reach_um added]
  foreach row $rows {
    set spare [[dict get $row spare] getName]
    puts $channel [format "%-20s %-36s %-44s %-26s %8.1f %8.1f %8.1f %-34s %8.1f %8.3f %8.3f %8.1f  %s" \
      [dict get $row name] [string map {\\ {}} [[dict get $row net] getName]] [string map {\\ {}} [[dict get $row driver] getName]] \
      [dict get $row master] [dict get $row x] [dict get $row y] [dict get $row load] $spare [dict get $row distance] \
      [dict get $row slew] [dict get $row tap_slew] [dict get $row reach] \
      [expr {[lsearch -glob $names ${spare_prefix}event_[dict get $row name]_buf*] >= 0 ? "yes" : "no"}]]
  }
  puts $channel ""
  puts $channel [format "%-28s %-10s %-34s %-34s %9s %9s" from to spare buffer hop_um limit_um]
  foreach hop $hops {
    lassign $hop from to hop_um limit spare target
    puts $channel [format "%-28s %-10s %-34s %-34s %9.1f %9.1f" $from $to $spare $target $hop_um $limit]
  }
  close $channel
  if {[llength $faults] > 0} {
    fail "events out of reach of the spares, see $file:\n[join $faults \n]"
  }
  puts "spares: [llength $rows] events within reach, [llength $hops] event spares"
}
