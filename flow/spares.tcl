# ----------------------------------------------------------------------------
# spares.tcl
# Spare gates and flops for metal-only changes
# ----------------------------------------------------------------------------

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
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_keepout {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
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
  foreach {candidate prefix} $spare_units {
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
foreach {unit prefix} $spare_units {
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
    foreach {other centre mix} $clusters {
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
  lappend clusters $unit [lrange $best 1 2] $spare_unit_mix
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
  lappend clusters channel$column [list $x $channel_y] $spare_channel_mix
  incr column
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

set report [open $stage_dir/spare_clusters.rpt w]
puts $report [format "%-10s %9s %9s %6s %9s" cluster x_um y_um cells area_um2]
set spares {}
foreach {cluster centre mix} $clusters {
  set cells {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "spare master $master_name not found"
    }
    regsub {^sky130_fd_sc_hd__} $master_name {} kind
    regsub {_[0-9]+$} $kind {} kind
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master ${spare_prefix}${cluster}_${kind}_$i
    }
  }

  # Gate and tie pairs go in rows of about the given width around the
  # centre, with a site free on each side of the tie for its padding.
  set pair_widths {}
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
  lassign $centre centre_x centre_y
  set left [expr {$centre_x - $row_span / 2}]
  set x $left
  set y [expr {$centre_y - $rows * $row_step / 2}]
  set area 0.0
  set count 0
  foreach {master name} $cells {
    set width [expr {[$master getWidth] + [$tie_master getWidth] + 2 * $site}]
    if {$x > $left && $x + $width > $left + $row_span} {
      set x $left
      incr y $row_step
    }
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
    foreach inst [list $gate $tie] {
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
      incr count
    }

    # The flop is left free to change, as a spare flop held untouchable
    # stops the tree builder.
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    if {[$master findMTerm SCD] eq "NULL"} {
      $gate setDoNotTouch 1
    }
    incr x $width
  }
  puts $report [format "%-10s %9.1f %9.1f %6d %9.1f" $cluster [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}] $count $area]
}
close $report
global_connect
puts "spares: [llength $spares] cells in [expr {[llength $clusters] / 3}] clusters"
