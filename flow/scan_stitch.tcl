# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/scan.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set band      [expr {round($chain_band * $dbu)}]

set channel [open $::env(SYNCHRONIZERS)]
set synchronizers [split [string trim [read $channel]] \n]
close $channel

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A first stage is a synchronizer flop whose data does not come from another
# flop of the same synchronizer. A chain that ended there would send its
# unsettled output to a scan port, which the crossing check refuses.
proc is_first_stage {inst synchronizers} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $synchronizers {
    if {[string first "$prefix." $name] != 0} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    set source_name [string map {\\ {}} [$source getName]]
    return [expr {!([is_flop $source] && [string first "$prefix." $source_name] == 0)}]
  }
  return 0
}

# The tie that held a scan output low, and any buffers behind it, drive
# nothing once the chain takes the port.
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    remove_driver $driver
  }
}

proc remove_driver {driver} {
  set inst [$driver getInst]
  $driver disconnect
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unread $input
  }
}

proc good_tail {inst synchronizers} {
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {![is_first_stage $inst $synchronizers]}]
}

# Falling-edge flops are those whose clock pin sees an odd number of
# inversions back to the clock source, counting a CLK_N pin as one.
proc is_falling {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set inverted 1
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(clk)?(buf|inv)_} [$master getName] -> clk kind]} {
      break
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $inverted
}

proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops in serpentine order
# ----------------------------------------------------------------------------

set rising  {}
set falling {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set entry [list $row $key $inst]
  if {[is_falling $inst]} {
    lappend falling $entry
  } else {
    lappend rising $entry
  }
}
set order_rising  {}
set order_falling {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rising]] {
  lappend order_rising [lindex $entry 2]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $falling]] {
  lappend order_falling [lindex $entry 2]
}

# ----------------------------------------------------------------------------
# Falling-edge flops behind a rising partner
# ----------------------------------------------------------------------------

# A falling-edge flop at a chain's head left scan_in half a shift period
# after its budget. Each one follows a rising flop instead, the one that
# captures the same data bit where there is one, so that both steps have
# half a period and the pair stays within one row.
set partners {}
set taken_rising {}
foreach fall $order_falling {
  set partner {}
  foreach iterm [[[$fall findITerm D] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch $order_rising $inst] >= 0 && [lsearch $taken_rising $inst] < 0} {
      set partner $inst
      break
    }
  }
  if {$partner eq {}} {
    lassign [$fall getLocation] fall_x fall_y
    set nearest {}
    foreach rise $order_rising {
      if {[lsearch $taken_rising $rise] >= 0} {
        continue
      }
      lassign [$rise getLocation] x y
      set distance [expr {abs($x - $fall_x) + abs($y - $fall_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set partner $rise
      }
    }
  }
  lappend taken_rising $partner
  lappend partners $partner $fall
}
set unpaired {}
foreach inst $order_rising {
  if {[lsearch $taken_rising $inst] < 0} {
    lappend unpaired $inst
  }
}
set order_rising $unpaired

# ----------------------------------------------------------------------------
# Chains of equal length, pairs at the head
# ----------------------------------------------------------------------------

set total      [expr {[llength $order_rising] + [llength $partners]}]
set pair_count [expr {[llength $partners] / 2}]
set chains     {}
set next_rise  0
set next_pair  0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {$total / $chain_count + ($i < $total % $chain_count)}]
  set pairs  [expr {$pair_count / $chain_count + ($i < $pair_count % $chain_count)}]
  set heads  [expr {2 * $pairs}]
  set chain  [lrange $partners [expr {2 * $next_pair}] [expr {2 * ($next_pair + $pairs) - 1}]]
  set rises  [expr {$length - $heads}]
  lappend chain {*}[lrange $order_rising $next_rise [expr {$next_rise + $rises - 1}]]
  incr next_pair $pairs
  incr next_rise $rises

  set tail [expr {[llength $chain] - 1}]
  while {$tail >= $heads && ![good_tail [lindex $chain $tail] $synchronizers]} {
    incr tail -1
  }
  if {$tail < $heads} {
    fail "chain $i has no flop that may end it"
  }
  set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set test_net [[$block findBTerm $test_mode_port] getNet]
set south    [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$south getBBox] yMin]} {
    set south $row
  }
}
set site  [[$south getSite] getWidth]
set row_x [[$south getBBox] xMin]
set row_y [[$south getBBox] yMin]

# The gates at the scan outputs stand fixed in the bottom row at their pins,
# on sites that no tap or earlier gate takes. Global placement would else
# pull them toward the tail flops, and repair would buffer the ports.
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] == $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

set report [open $stage_dir/chains.txt w]
puts $report [format "%-6s %7s %7s  %-40s %s" chain flops falling head tail]
set order [open $stage_dir/chain_order.txt w]

for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set net [[$block findBTerm "$scan_in_port\[$i\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # The port was tied low. The tie and its buffers go, and a gate at the
  # pin passes the chain only in test mode, as scan_out is 0 in the
  # functional mode and the tail flop may have no reset.
  set port     [$block findBTerm "$scan_out_port\[$i\]"]
  set port_net [$port getNet]
  set driver   [driver_of $port_net]
  if {$driver ne "NULL"} {
    remove_driver $driver
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$i"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $port_net
  set width [[$gate getMaster] getWidth]
  set x [expr {$row_x + ([[$port getBBox] xMin] - $row_x - $width / 2) / $site * $site}]
  while {[overlaps $taken $x [expr {$x + $width}]]} {
    incr x $site
  }
  $gate setOrient [$south getOrient]
  $gate setLocation $x $row_y
  lappend taken [list $x [expr {$x + $width}]]
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1

  set falls 0
  set position 0
  foreach inst $chain {
    set falling [is_falling $inst]
    incr falls $falling
    puts $order "$i $position [$inst getName] [expr {$falling ? "fall" : "rise"}]"
    incr position
  }
  puts $report [format "%-6d %7d %7d  %-40s %s" $i [llength $chain] $falls [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
close $order
global_connect

set channel [open $stage_dir/chains.txt]
puts "chains: [llength $chains] stitched over $total flops"
puts -nonewline [read $channel]
close $channel

write_db  $stage_dir/$top.odb
write_def $stage_dir/$top.def
