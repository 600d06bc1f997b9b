# ----------------------------------------------------------------------------
# spares.tcl
# Spare gates, flops and relay buffers for metal-only changes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/event_spares.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc box_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Global placement leaves some cells over the macros, where no row lies.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The column channels are the soft blockages as tall as a bank row.
set bank_spans {}
foreach bank $vector_banks {
  set box [[$block findInst $bank.u_macro] getBBox]
  lappend bank_spans [list [$box yMin] [$box yMax]]
}
set column_channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft] && [list [$box yMin] [$box yMax]] in $bank_spans} {
    lappend column_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc in_keepout {x y keepouts} {
  foreach box $keepouts {
    if {[in_box $x $y $box]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# A unit's cluster stands at the unit's cell nearest to the centroid of all
# its cells, of those that lie clear of the macros' halos and the blockages
# and away from the clusters before it. The parser spreads around bank 1,
# so its centroid falls on the bank, and its nearest cell beside the bank
# would be next to the register cluster.
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit {}
  set length 0
  foreach {candidate prefix mix} $spare_units {
    if {[string first $prefix $name] == 0 && [string length $prefix] > $length} {
      set unit $candidate
      set length [string length $prefix]
    }
  }
  if {$unit ne {}} {
    dict lappend members $unit $inst
  }
}

set clusters {}
set spacing [expr {round($spare_cluster_spacing * $dbu)}]
foreach {unit prefix mix} $spare_units {
  if {![dict exists $members $unit]} {
    fail "no cells of $prefix for the $unit spares"
  }
  set insts [dict get $members $unit]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [box_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $insts]}]
  set mean_y [expr {$sum_y / [llength $insts]}]
  set best {}
  foreach inst $insts {
    lassign [box_centre $inst] x y
    if {[in_keepout $x $y $keepouts]} {
      continue
    }
    set crowded 0
    foreach {other centre other_mix place} $clusters {
      lassign $centre other_x other_y
      incr crowded [expr {abs($x - $other_x) + abs($y - $other_y) < $spacing}]
    }
    if {$crowded} {
      continue
    }
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {$best eq {}} {
    fail "no cell of $prefix lies clear of the keep-outs and the other clusters"
  }
  lappend clusters $unit [lrange $best 1 2] [set spare_${mix}_mix] rows
}

# Read channel clusters: the middle of each bank column, halfway between
# the south row's top edge and the north row's bottom edge
set channel_bottom {}
set channel_top {}
set columns {}
foreach bank $vector_banks {
  set box [[$block findInst $bank.u_macro] getBBox]
  if {[[$block findInst $bank.u_macro] getOrient] eq "R0"} {
    set channel_bottom [expr {$channel_bottom eq {} ? [$box yMax] : max($channel_bottom, [$box yMax])}]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set channel_top [expr {$channel_top eq {} ? [$box yMin] : min($channel_top, [$box yMin])}]
  }
}
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set column 0
foreach x [lsort -integer $columns] {
  lappend clusters channel$column [list $x $channel_y] $spare_channel_mix rows
  incr column
}

# ----------------------------------------------------------------------------
# Relays between clusters
# ----------------------------------------------------------------------------

# Sites cross the bank rows only in the column channels, and wires pass
# there or round the strip's ends. The channel of the core clock trunk is
# left to the trunk.
lassign [wire_crossings] crossings trunk_x
set clearance [expr {round($spare_trunk_clearance * $dbu)}]

# Clusters in the read channel are linked in a line from west to east, and
# every other cluster to the read channel by its shortest path.
set inside {}
set outside {}
foreach {cluster centre mix place} $clusters {
  lassign $centre x y
  if {$y > $channel_bottom && $y < $channel_top} {
    lappend inside [list $cluster $x $y]
  } else {
    lappend outside [list $cluster $x $y]
  }
}
set inside [lsort -integer -index 1 $inside]
set links {}
foreach from [lrange $inside 0 end-1] to [lrange $inside 1 end] {
  lassign $from from_name from_x from_y
  lassign $to to_name to_x to_y
  lappend links $from_name $to_name [list $from_x $from_y $to_x $from_y $to_x $to_y]
}
foreach to $outside {
  lassign $to to_name to_x to_y
  set best {}
  foreach from $inside {
    lassign $from from_name from_x from_y
    foreach x $crossings {
      if {$x == $trunk_x} {
        continue
      }
      set path [list $from_x $from_y $x $from_y $x $to_y $to_x $to_y]
      if {$best eq {} || [path_length $path] < [path_length [lindex $best 1]]} {
        set best [list $from_name $path]
      }
    }
  }
  lappend links [lindex $best 0] $to_name [lindex $best 1]
}

# A relay in a column channel stands against the channel's west edge, so
# that the clock runs up the middle keep their room. Elsewhere it keeps
# clear of the trunk's channel. Each hop adds the relays' offsets from the
# path to its length along it.
set pair_width [expr {[[$db findMaster [lindex $spare_hop_mix 0]] getWidth] \
  + [[$db findMaster $spare_tie] getWidth] + 2 * round($site_width * $dbu)}]
set limit [expr {round($spare_hop_reach / $spare_hop_detour * $dbu)}]
set hops {}
set relay 0

proc plan_link {from to path} {
  global clusters hops relay limit dbu column_channels halo pair_width trunk_x clearance keepouts spare_hop_mix
  set length [path_length $path]
  set count [expr {int(ceil(double($length) / $limit)) - 1}]
  for {set tries 0} {$tries < 4} {incr tries} {
    set stations [list [list $from [lrange $path 0 1] 0 0 rows]]
    for {set i 1} {$i <= $count} {incr i} {
      set along [expr {$length * $i / ($count + 1)}]
      lassign [path_point $path $along] x y
      set place rows
      set at_x $x
      foreach box $column_channels {
        if {[in_box $x $y $box]} {
          set place channel
          set at_x [expr {[lindex $box 0] + $halo + $pair_width / 2}]
        }
      }
      if {$place eq "rows"} {
        if {abs($x - $trunk_x) < $clearance} {
          set at_x [expr {$x < $trunk_x ? $trunk_x - $clearance : $trunk_x + $clearance}]
        }
        if {[in_keepout $at_x $y $keepouts]} {
          fail "relay $i between $from and $to falls in a keep-out"
        }
      }
      lappend stations [list {} [list $at_x $y] $along [expr {abs($at_x - $x)}] $place]
    }
    lappend stations [list $to [lrange $path end-1 end] $length 0 rows]
    set longest 0
    foreach near [lrange $stations 0 end-1] far [lrange $stations 1 end] {
      set hop [expr {[lindex $far 2] - [lindex $near 2] + [lindex $near 3] + [lindex $far 3]}]
      set longest [expr {max($longest, $hop)}]
    }
    if {$longest <= $limit} {
      break
    }
    incr count
  }
  if {$longest > $limit} {
    fail "no relays keep the hops between $from and $to within [expr {$limit / $dbu}] um"
  }

  for {set i 1} {$i <= $count} {incr i} {
    set station [lindex $stations $i]
    lset stations $i 0 relay$relay
    lappend clusters relay$relay [lindex $station 1] $spare_hop_mix [lindex $station 4]
    incr relay
  }
  foreach near [lrange $stations 0 end-1] far [lrange $stations 1 end] {
    lappend hops [lindex $near 0] [lindex $far 0] \
      [expr {[lindex $far 2] - [lindex $near 2] + [lindex $near 3] + [lindex $far 3]}] $limit
  }
}

foreach {from to path} $links {
  plan_link $from $to $path
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

# Every spare has a tie cell of its own beside it, whose low output holds
# all its inputs, the flop's clock too. A metal-only change then cuts one
# short net to free a spare without touching any other. Outputs stay open.
set tie_master [$db findMaster $spare_tie]
set site       [expr {round($site_width * $dbu)}]
set row_step   [expr {round($row_height * $dbu)}]
set row_span   [expr {round($spare_row_width * $dbu)}]

# Fixed cells in the column channels, the taps among them
set channel_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach channel $column_channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
        lappend channel_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The origin of a flipped cell is not its lower left corner.
proc place_in_row {inst orient} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst setOrient $orient
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
}

proc span_free {x0 x1 y0 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

proc spare_pair {master name x y site} {
  global block tie_master spares
  set gate [odb::dbInst_create $block $master $name]
  set tie  [odb::dbInst_create $block $tie_master ${name}_tie]
  set low  [odb::dbNet_create $block ${name}_low]
  [$tie findITerm LO] connect $low
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      [$gate findITerm [$mterm getName]] connect $low
    }
  }
  $gate setLocation $x $y
  $tie setLocation [expr {$x + [$master getWidth] + $site}] $y

  # The flop is left free to change, as a spare flop held untouchable
  # stops the tree builder.
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  if {[$master findMTerm SCD] eq "NULL"} {
    $gate setDoNotTouch 1
  }
  lappend spares $gate $tie
  list $gate $tie
}

# Gate and tie pairs go in rows of about the given width around the centre,
# with a site free on each side of the tie for its padding. In a column
# channel, where the legalizer may not go, each pair takes the westmost free
# sites of a row of its own and is fixed at once.
proc build_cluster {cluster centre mix place} {
  global db block tie_master site row_step row_span column_channels channel_cells spares halo spare_prefix
  set cells {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "spare master $master_name not found"
    }
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    regexp {^(.*)_([0-9]+)$} $kind all kind drive
    if {$kind eq "buf"} {
      append kind $drive
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master ${spare_prefix}${cluster}_${kind}_$i
    }
  }
  lassign $centre centre_x centre_y

  set slots {}
  if {$place eq "channel"} {
    foreach channel $column_channels {
      if {[in_box $centre_x $centre_y $channel]} {
        lassign $channel x0 y0 x1 y1
      }
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 - $halo && [$box yMax] <= $y1 + $halo} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    set nearest 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      if {abs([lindex $rows $index 0] - $centre_y) < abs([lindex $rows $nearest 0] - $centre_y)} {
        set nearest $index
      }
    }
    set pairs [expr {[llength $cells] / 2}]
    set index [expr {max(0, min($nearest - $pairs / 2, [llength $rows] - $pairs))}]
    foreach {master name} $cells {
      lassign [lindex $rows $index] y row_x0 row_x1 orient
      set width [expr {[$master getWidth] + [$tie_master getWidth] + 2 * $site}]
      set x $row_x0
      while {![span_free $x [expr {$x + $width}] $y [expr {$y + $row_step}] $channel_cells]} {
        incr x $site
        if {$x + $width > ($row_x0 + $row_x1) / 2} {
          fail "no free sites for $name in the west half of the column channel"
        }
      }
      lappend slots $x $y $orient
      incr index
    }
  } else {
    set rows 1
    set row_used 0
    foreach {master name} $cells {
      set width [expr {[$master getWidth] + [$tie_master getWidth] + 2 * $site}]
      if {$row_used > 0 && $row_used + $width > $row_span} {
        incr rows
        set row_used 0
      }
      incr row_used $width
    }
    set left [expr {$centre_x - $row_span / 2}]
    set x $left
    set y [expr {$centre_y - $rows * $row_step / 2}]
    foreach {master name} $cells {
      set width [expr {[$master getWidth] + [$tie_master getWidth] + 2 * $site}]
      if {$x > $left && $x + $width > $left + $row_span} {
        set x $left
        incr y $row_step
      }
      lappend slots $x $y {}
      incr x $width
    }
  }

  foreach {master name} $cells {x y orient} $slots {
    foreach inst [spare_pair $master $name $x $y $site] {
      if {$orient ne {}} {
        place_in_row $inst $orient
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend channel_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# Cells and area of the spares whose names start with a cluster's
proc cluster_size {cluster} {
  global spares spare_prefix dbu
  set count 0
  set area 0.0
  foreach inst $spares {
    if {[regexp "^$spare_prefix${cluster}_\[a-z0-9\]+_\[0-9\]+(_tie)?\$" [$inst getName]]} {
      incr count
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
  }
  list $count $area
}

set spares {}
foreach {cluster centre mix place} $clusters {
  build_cluster $cluster $centre $mix $place
}

# ----------------------------------------------------------------------------
# Event spares
# ----------------------------------------------------------------------------

# Events that no spare buffer serves are taken in the order of their path
# to the spare network, so that a later event can use the relays of an
# earlier one.
# A driver whose net leaves it no reach for a buf_2's input is sized up,
# since no spare could tap it. Repair sizes it by the same rules later.
proc stronger_master {master} {
  global dont_use_cells
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem strength]} {
    return {}
  }
  foreach next {2 4 8} {
    if {$next <= $strength} {
      continue
    }
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL" && [lsearch -glob $dont_use_cells [$candidate getName]] < 0} {
      return $candidate
    }
  }
  return {}
}

set hop_limits [hop_limits]
set search [expr {round($spare_event_search * $dbu)}]
set tap_input [pin_capacitance [lindex $spare_event_buffers 0] A]
set far {}
foreach event [counter_events] {
  set tap [event_tap $event [spare_buffers]]
  while {[wire_reach [dict get $tap master] [dict get $tap pin] [expr {[dict get $tap load] + $tap_input}]] \
           < $spare_event_margin} {
    set driver [dict get $event driver]
    set stronger [stronger_master [$driver getMaster]]
    if {$stronger eq {}} {
      break
    }
    puts "spares: event [dict get $event name] driver [$driver getName] sized from [[$driver getMaster] getName]\
      to [$stronger getName]"
    $driver swapMaster $stronger
    set tap [event_tap $event [spare_buffers]]
  }
  if {[dict get $tap distance] * $spare_hop_detour + $spare_event_margin <= [dict get $tap reach]} {
    continue
  }
  set at [list [expr {round([dict get $tap x] * $dbu)}] [expr {round([dict get $tap y] * $dbu)}]]
  lassign [network_path $at] target path
  lappend far [list [path_length $path] $tap $at]
}

set events_added {}
foreach entry [lsort -integer -index 0 $far] {
  lassign $entry length tap at
  set name [dict get $tap name]
  lassign [network_path $at] target path
  set length [path_length $path]
  set hop_master [lindex $spare_event_buffers end]
  foreach candidate $spare_event_buffers {
    if {$length + $search <= [dict get $hop_limits $candidate] * $dbu} {
      set hop_master $candidate
      break
    }
  }

  # A driver that cannot take the hop buffer's input with the margin to
  # spare drives a buf_2 beside it, and the buf_2 the hop buffer.
  set stages [list $hop_master]
  set input [pin_capacitance $hop_master A]
  if {[wire_reach [dict get $tap master] [dict get $tap pin] [expr {[dict get $tap load] + $input}]] < $spare_event_margin} {
    set stages [lsort -unique [list [lindex $spare_event_buffers 0] $hop_master]]
  }
  set point $at
  foreach master_name $stages {
    set master [$db findMaster $master_name]
    regsub {^sky130_fd_sc_hd__buf_} $master_name buf kind
    set spare ${spare_prefix}event_${name}_${kind}_0
    set slot [free_span {*}$point [expr {[$master getWidth] + $site + [$tie_master getWidth]}] $keepouts]
    if {$slot eq {}} {
      fail "event $name: no free sites for $spare within $spare_event_search um of [[dict get $tap driver] getName]"
    }
    lassign $slot x y orient
    foreach inst [spare_pair $master $spare $x $y $site] {
      place_in_row $inst $orient
      $inst setPlacementStatus FIRM
    }
    set point [box_centre [$block findInst $spare]]
  }

  # A buf_2 serves a hop of its own reach. A buf_8 links to the network as
  # a cluster does, with relays where the path needs them.
  lassign [network_path $point] target path
  set length [path_length $path]
  set hop_limit [expr {round([dict get $hop_limits [$master getName]] * $dbu)}]
  set first [llength $clusters]
  if {[$master getName] ne [lindex $spare_hop_mix 0]} {
    if {$length > $hop_limit} {
      fail "event $name: $spare stands [format %.1f [expr {$length / double($dbu)}]] um from\
        [$target getName], beyond its hop of [format %.1f [expr {$hop_limit / double($dbu)}]] um"
    }
    lappend hops [spare_cluster $target] event_$name $length $hop_limit
  } else {
    plan_link [spare_cluster $target] event_$name $path
  }
  foreach {cluster centre mix place} [lrange $clusters $first end] {
    build_cluster $cluster $centre $mix $place
  }
  lappend events_added event_$name $point
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $stage_dir/spare_clusters.rpt w]
puts $report [format "%-28s %9s %9s %6s %9s  %s" cluster x_um y_um cells area_um2 place]
foreach {cluster centre mix place} [concat $clusters [concat {*}[lmap {cluster centre} $events_added {list $cluster $centre {} event}]]] {
  lassign $centre centre_x centre_y
  lassign [cluster_size $cluster] count area
  puts $report [format "%-28s %9.1f %9.1f %6d %9.1f  %s" $cluster [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}] $count $area $place]
}

puts $report ""
puts $report [format "%-28s %-28s %9s %9s" from to hop_um limit_um]
foreach {near far length hop_limit} $hops {
  puts $report [format "%-28s %-28s %9.1f %9.1f" $near $far [expr {$length / double($dbu)}] [expr {$hop_limit / double($dbu)}]]
}
close $report

check_event_spares $stage_dir/spare_events.rpt
global_connect
puts "spares: [llength $spares] cells in [expr {[llength $clusters] / 4}] clusters and relays and beside\
  [expr {[llength $events_added] / 2}] event drivers, [expr {[llength $hops] / 4}] hops within their limits"
