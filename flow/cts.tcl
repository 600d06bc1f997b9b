# ----------------------------------------------------------------------------
# cts.tcl
# Core and lane clock trees, and repair after them
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/scan.tcl

# The shift constraints are read once the tree is built, after the
# functional ones are read again on it.
set loaded_modes {func}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/backend.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells swapped for their npc
# ----------------------------------------------------------------------------

# and2_0 draws its nitride poly cut taller than most cells, and where it
# steps by less than 0.27 um against a neighbour's the sign-off deck counts
# an npc.2 fault. and2_1 has the same outline and pins with the usual npc,
# and repairs leave and2_0 out from here on.
set swapped 0
foreach {old new} $npc_swaps {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $old} {
      $inst swapMaster [$db findMaster $new]
      incr swapped
    }
  }
}
puts "cells: $swapped swapped for their npc"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching input meets a buffer at its pin, and every output leaves
# from a buffer that feeds nothing else, where a scan link from an output
# register or a fixed gate would otherwise meet the port. The lane pins all
# get the same cell, so that data and clock keep equal delays up to their
# muxes. The core clock pin has the trunk's first buffer.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|bufbuf)_[0-9]+$|__diode_} [[$inst getMaster] getName]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $name eq $core_clock_port} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
      lappend logic [pin_name $iterm]
    }
  }
  if {[llength $logic] == 0} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [port_point $bterm] \
      -buffer_name port_buffer_$label -net_name ${label}_buffered
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $logic -location [port_point $bterm] \
      -buffer_name port_load_$label -net_name ${label}_load
  }
}

# The port moves to the new buffer's net, so that a fixed driver keeps its
# own connection.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver [driver_instance $net]
  if {$driver eq {} || [is_buffer $driver]} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] port_driver_$label]
  set port_net [odb::dbNet_create $block ${label}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_in_row $buffer {*}[port_point $bterm]
}
puts "ports: [free_port_names] nets renamed that kept a moved port's name"
global_connect

# ----------------------------------------------------------------------------
# Lane capture cells at the pins
# ----------------------------------------------------------------------------

# Each bit's delay mux and its two capture flops stand in one row beside
# the bit's pin, and the clock mux beside the clock pin, so that data and
# clock leave the pins over equal wires.
set core_x0       [lindex $core_polygon 0]
set capture_cells {}
set lane_clock_nets {}
foreach lane $lanes {
  set clock_mux [$block findInst $lane.lane_clock_mux.select_cell]
  $clock_mux swapMaster [$db findMaster $lane_mux_cell]
  set mux_master [$clock_mux getMaster]
  set rise_flops [get_cells $lane.capture.rise_capture*]
  set fall_flops [get_cells $lane.capture.fall_capture*]

  foreach rise $rise_flops {
    set rise_inst [$block findInst [get_full_name $rise]]
    set delay_inst [driver_instance [[$rise_inst findITerm D] getNet]]
    set port_buffer [driver_instance [[$delay_inst findITerm A0] getNet]]
    set port [source_port [[$delay_inst findITerm A0] getNet]]
    set fall_inst {}
    foreach fall $fall_flops {
      set candidate [$block findInst [get_full_name $fall]]
      if {[driver_instance [[$candidate findITerm D] getNet]] eq $delay_inst} {
        set fall_inst $candidate
      }
    }
    $delay_inst swapMaster [$db findMaster $capture_delay_cell]

    # The clock reaches the flops through a further buffer or inverter
    # behind its mux, so the data arrived up to 0.58 ns before the clock at
    # ss. A delay cell with equal rise and fall behind the data mux centres
    # the two data edges on the clock edge.
    set data_pins [list [$rise_inst getName]/D [$fall_inst getName]/D]
    set data_buffer [insert_buffer -buffer_cell $capture_data_cell -load_pins $data_pins \
      -location [port_point $port] -buffer_name ${lane}_capture_data -net_name ${lane}_capture_data]
    set data_inst [$block findInst [get_full_name $data_buffer]]

    set y [lindex [port_point $port] 1]
    set x [place_in_row $port_buffer $core_x0 $y]
    set x [place_in_row $delay_inst $x $y]
    set x [place_in_row $data_inst $x $y]
    set x [place_in_row $rise_inst $x $y]
    place_in_row $fall_inst $x $y
    lappend capture_cells $port_buffer $delay_inst $data_inst $rise_inst $fall_inst
  }

  set clock_buffer [driver_instance [[$clock_mux findITerm A0] getNet]]
  set clock_port [source_port [[$clock_mux findITerm A0] getNet]]
  set clock_y [lindex [port_point $clock_port] 1]
  set mux_x [place_in_row $clock_buffer $core_x0 $clock_y]
  place_in_row $clock_mux $mux_x $clock_y
  lappend capture_cells $clock_buffer $clock_mux

  # Capture branch: one buffer for the rising-edge flops and one inverter
  # for the falling-edge flops, both on the clock mux output
  set lane_net [[$clock_mux findITerm X] getNet]
  set rise_clocks [lmap flop $rise_flops {get_full_name [get_pins -of_objects $flop -filter "name == CLK"]}]
  set x_after_mux [expr {$mux_x + [$mux_master getWidth] / double($dbu)}]
  set row_below [expr {$clock_y - $row_height}]
  set row_above [expr {$clock_y + $row_height}]
  set capture_buffer_inst [insert_buffer -buffer_cell $capture_buffer -load_pins $rise_clocks \
    -location [list $x_after_mux $row_above] -buffer_name ${lane}_capture_clock -net_name ${lane}_capture_clock]

  set fall_net [[[$block findInst [get_full_name [lindex $fall_flops 0]]] findITerm CLK] getNet]
  set inverter [driver_instance $fall_net]
  $inverter swapMaster [$db findMaster $capture_inverter]
  lappend capture_cells [$block findInst [get_full_name $capture_buffer_inst]] $inverter
  place_in_row [$block findInst [get_full_name $capture_buffer_inst]] $x_after_mux $row_above
  place_in_row $inverter $x_after_mux $row_below

  # Second branch: a run from the mux to a root at the centroid of the
  # deframer and the FIFO write side, whose tree is built below. Placement
  # puts a lane's logic up to 1,000 um from its clock pin, and a root at the
  # pin spent two heavily loaded levels of its tree on that distance.
  set rest {}
  set sink_x 0.0
  set sink_y 0.0
  foreach iterm [$lane_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $inverter && [$inst getName] ne [get_full_name $capture_buffer_inst]} {
      lappend rest [$inst getName]/[[$iterm getMTerm] getName]
      lassign [pin_point $iterm] x y
      set sink_x [expr {$sink_x + $x}]
      set sink_y [expr {$sink_y + $y}]
    }
  }
  set sink_x [expr {$sink_x / [llength $rest]}]
  set sink_y [expr {$sink_y / [llength $rest]}]
  set path [list $x_after_mux $clock_y $sink_x $clock_y $sink_x $sink_y]
  set run [buffer_run $rest $path $lane_run_cell $run_stage_length ${lane}_clock 1]
  lappend capture_cells {*}$run
  dict set lane_clock_nets $lane [[[lindex $run end] findITerm X] getNet]
  foreach inst $run {
    [[$inst findITerm A] getNet] setSigType CLOCK
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
  puts [format "lane %s: %d sinks, root at %.1f %.1f, %d run buffers" $lane [llength $rest] $sink_x $sink_y \
    [llength $run]]
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# The trunk climbs from the pin in its column channel to the middle of the
# read channel, where one driver for each branch stands.
set clock_port [$block findBTerm $core_clock_port]
lassign [port_point $clock_port] pin_x pin_y
set bank_columns {}
set read_bottom 0
set read_top [lindex $die_polygon end]
set strip_top 0
foreach bank $vector_banks {
  set inst [$block findInst $bank.u_macro]
  set box [$inst getBBox]
  lappend bank_columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[$inst getOrient] eq "R0"} {
    set read_bottom [expr {max($read_bottom, [$box yMax] / double($dbu))}]
  } else {
    set read_top [expr {min($read_top, [$box yMin] / double($dbu))}]
    set strip_top [expr {max($strip_top, [$box yMax] / double($dbu))}]
  }
}

# Channels run north and south west of the banks, between the columns and
# east of them.
set bank_columns [lsort -unique -real -index 0 $bank_columns]
set core_x0 [lindex $core_polygon 0]
set core_x1 [lindex $core_polygon 2]
set channels [list [expr {($core_x0 + [lindex $bank_columns 0 0]) / 2.0}]]
foreach left [lrange $bank_columns 0 end-1] right [lrange $bank_columns 1 end] {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
}
lappend channels [expr {([lindex $bank_columns end 1] + $core_x1) / 2.0}]

set trunk_x [nearest $channels $pin_x]
set hub_y   [expr {($read_bottom + $read_top) / 2.0}]
set trunk_y [expr {[lindex $core_polygon 1] + $trunk_pin_rows * $row_height}]

set test_pins {}
set core_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[lsearch $lanes [lindex [split [[$iterm getInst] getName] .] 0]] >= 0 && [[$iterm getMTerm] getName] eq "A1"} {
    lappend test_pins [pin_name $iterm]
  } else {
    lappend core_pins [pin_name $iterm]
  }
}
set trunk [buffer_run $core_pins [list $trunk_x $trunk_y $trunk_x $hub_y] $trunk_cell $trunk_length core_clock_trunk]
set hub_net [[[lindex $trunk end] findITerm X] getNet]

# ----------------------------------------------------------------------------
# Core clock branches
# ----------------------------------------------------------------------------

# The clock gates of the staging buffers have a branch of their own. Under
# a column's tree each gate stood a whole tree level deep, and the gate's
# own tree came on top, so that every other sink of the column was delayed
# to match it.
#
# Other sinks go to the branch of their region: the lane edge west of the
# banks, the west arm above the strip, split at the middle of the tracker
# bank, which stands between its two clusters, and one branch for each bank
# column of the strip, which holds its two banks and their read registers.
# With the strip's north row in the arm, the arm's trees reached down to
# the read channel and were the latest by 0.15 ns. A branch runs along the
# read channel and then up the channel nearest to its sinks, and ends in a
# buffer at their centre, the root of its tree.
set notch_x [lindex $notch_box 0]
set tracker_box [[$block findInst $tracker_bank.u_macro] getBBox]
set tracker_middle [expr {([$tracker_box xMin] + [$tracker_box xMax]) / 2.0 / $dbu}]
set branch_pins {}
foreach iterm [$hub_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [pin_point $iterm] x y
  if {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
    set branch gates
  } elseif {$x < $lane_edge_width} {
    set branch lanes
  } elseif {$y > $strip_top && $x < $notch_x} {
    set branch [expr {$x < $tracker_middle ? "armwest" : "armeast"}]
  } else {
    set column 0
    foreach channel [lrange $channels 1 end-1] {
      if {$x >= $channel} {
        incr column
      }
    }
    set branch column$column
  }
  dict lappend branch_pins $branch [list [pin_name $iterm] $x $y]
}

set trunk_cells $trunk
set branch_nets {}
set branches [open $stage_dir/branches.rpt w]
puts $branches [format "%-8s %6s %9s %9s %8s" branch sinks x_um y_um buffers]
dict for {branch pins} $branch_pins {
  set count [llength $pins]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / $count}]
  if {$y > $read_bottom && $y < $read_top} {
    set path [list $trunk_x $hub_y $x $hub_y $x $y]
  } else {
    set channel [nearest $channels $x]
    set path [list $trunk_x $hub_y $channel $hub_y $channel $y $x $y]
  }
  set run [buffer_run [lmap pin $pins {lindex $pin 0}] $path $branch_cell $run_stage_length core_clock_$branch 1]
  lappend trunk_cells {*}$run
  lappend branch_nets [[[lindex $run end] findITerm X] getNet]
  puts $branches [format "%-8s %6d %9.1f %9.1f %8d" $branch $count $x $y [llength $run]]
}

# The lane clock muxes take the test clock from the pin by a run of their
# own along the south edge, so that in shift the lane flops, which sit
# behind the mux and their lane's tree, see about the core flops' latency.
# Its buffers are strong, since in shift the lane flops pull the mean clock
# arrival that the port budgets count from, and a late run failed the hold
# of the outputs.
set points [lmap pin $test_pins {pin_point [[$block findInst [file dirname $pin]] findITerm A1]}]
set x [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2.0}]
set y [expr {([lindex $points 0 1] + [lindex $points 1 1]) / 2.0}]
set channel [lindex $channels 0]
set run [buffer_run $test_pins [list $trunk_x $trunk_y $channel $trunk_y $channel $y $x $y] \
  $test_clock_cell $test_run_length core_clock_test]
lappend trunk_cells {*}$run
puts $branches [format "%-8s %6d %9.1f %9.1f %8d" test [llength $test_pins] $x $y [llength $run]]
close $branches

legalize
fix_cells [concat $capture_cells $trunk_cells]
foreach inst [concat $capture_cells $trunk_cells] {
  set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Trees below the branches and the clock gates
# ----------------------------------------------------------------------------

set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  }
}

# The trees behind the clock gates come first, so that the branch trees
# above them start each gate early by the delay of its own tree. Each gate
# drives one level, as its row of flops is spread over the lane or the
# staging area.
clock_tree_synthesis -clk_nets [lmap net $gate_nets {$net getName}] -buf_list $tree_buffers \
  -max_skew $tree_max_skew -sink_clustering_size $gate_cluster_size \
  -sink_clustering_max_diameter $gate_cluster_span -apply_ndr none

# Each branch tree is built in a call of its own, so that it depends on its
# own sinks only. Built together, a change to one branch or to the lane
# trees gave the arm or column3 trees another level (0.1 to 0.15 ns).
foreach net $branch_nets {
  clock_tree_synthesis -clk_nets [list [$net getName]] -buf_list $tree_buffers -max_skew $tree_max_skew \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span -apply_ndr none
}

# The lane trees follow, each in a call of its own as well. Built
# together, lane 1's tree came out 0.38 ns later than alone (3.16 ns at ss,
# over the limit of 3.0), with lane 0's unchanged.
foreach net [dict values $lane_clock_nets] {
  clock_tree_synthesis -clk_nets [list [$net getName]] -buf_list $tree_buffers -max_skew $tree_max_skew \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span -apply_ndr none
}

# A pass on the hub net sizes the branch trees as one. The delay buffers
# that it puts ahead of the branch drivers are taken out again: the branch
# wires come out up to 75% heavier once routed, so a balance on estimates
# delayed every branch but one by 0.4 ns, and the routed tree missed its
# insertion limit. Early branches get their delay on global routes instead.
clock_tree_synthesis -clk_nets [list [$hub_net getName]] -buf_list $tree_buffers -max_skew $tree_max_skew \
  -apply_ndr none

foreach inst $trunk_cells {
  set input [$inst findITerm A]
  if {[string match core_clock_trunk_* [$inst getName]] || [$input getNet] eq $hub_net} {
    continue
  }
  set driver [driver_instance [$input getNet]]
  if {$driver eq {} || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  unset_dont_touch [get_cells [$inst getName]]
  $input disconnect
  $input connect $hub_net
  set_dont_touch [get_cells [$inst getName]]
}

set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*core_clock_trunk_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# The trees are built of clkbuf cells, and the tree builder sizes each level
# for its driver. Each then becomes the buf cell of the same strength, which
# at ss is 0.04 to 0.07 ns faster on either edge at these loads, and has the
# same output slew. Built with buf_16 in its list or on the runs, the tree
# builder made deeper trees. The capture branches keep their cells, since
# the lane window is set against them, and so do the buffers that a clock
# gate drives. A buf input loads the gate 1.8 times as much, and the ECO
# then made the gate's leaves smaller, whose flops passed the typical clock
# slew limit of 150 ps by up to 0.1 ps.
set swapped_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tree_buffer_swaps $master] || [lsearch -exact $capture_cells $inst] >= 0} {
    continue
  }
  set driver [driver_instance [[$inst findITerm A] getNet]]
  if {$driver ne {} && [string match $clock_gate_pattern [[$driver getMaster] getName]]} {
    continue
  }
  set held [expr {[lsearch -exact $trunk_cells $inst] >= 0}]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst swapMaster [$db findMaster [dict get $tree_buffer_swaps $master]]
  if {$held} {
    $inst setDoNotTouch 1
  }
  incr swapped_buffers
}
puts "trees: $swapped_buffers clock buffers swapped for buf cells"
legalize
fix_cells $trunk_cells

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# The netlist ties 42 loads at both ends of the die to one low output, and
# the buffered net behind it came out at 0.61 ns of slew at sign-off, over
# the limit of 0.5. Each load gets a tie of its own once the trees stand.
# Split at placement, the ties moved the trees enough that the shift ports
# missed setup and hold at sign-off, against a lane flop as reference.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/$port
}
legalize

set ::clock_tree_built 1
estimate_parasitics -placement
read_mode func
read_mode shift

source $::env(FLOW_DIR)/scan_enable.tcl

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports
size_scan_enable_delays

# Only the failing paths are changed. A repair that sizes the whole design
# together added 14,000 buffers here for five failing endpoints.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -few_cells
legalize
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros $core_polygon $macro_grid {R0 MX}
check_supplies [list $power_net $ground_net] $stage_dir

report_design_area
report_slacks $stage_dir/slack.rpt $scenes
report_clocks $stage_dir/clocks.rpt $stage_dir/window.rpt $lanes
report_checks -scenes func_slow -path_delay max -group_path_count $report_paths -format full -fields {fanout capacitance slew} \
  > $stage_dir/setup.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_cts -out_file $stage_dir/tree.rpt

write_db      $stage_dir/$top.odb
write_def     $stage_dir/$top.def
write_verilog -remove_cells $tap_master $stage_dir/$top.v
