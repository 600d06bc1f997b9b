# ----------------------------------------------------------------------------
# macro_pin_buffers.tcl
# Buffers at the pins that sign-off's antenna check refuses
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
set loaded_modes {}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/backend.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)
set block     [ord::get_db_block]
set db        [ord::get_db]

# ----------------------------------------------------------------------------
# Refused pins
# ----------------------------------------------------------------------------

# The report names each refused net, with the pins of its gates below it.
# A pin counts once one of its layers is marked as violated.
set handle [open $::env(ANTENNA_REPORT)]
set pins {}
set pin {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne {} && [string match {*(VIOLATED)*} $line] && [lsearch -exact $pins $pin] < 0} {
    lappend pins $pin
  }
}
close $handle
puts "macro pins: [llength $pins] refused pins"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Sign-off's check gave one SRAM pin no credit for its driver's diffusion,
# where the router's own check did, because the net reached the pin's met4
# from met3 after a long met4 run elsewhere. A diode beside the pin was
# refused the same way. A buffer beside the pin leaves the long wire on the
# buffer's input and only a short one on the pin.
set macro_pin_buffer sky130_fd_sc_hd__buf_4
if {[llength $pins] > 0} {
  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set count 0
  foreach name $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      fail "macro pins: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [pin_point $iterm] x y
    set buffer [insert_buffer -buffer_cell $macro_pin_buffer -load_pins [list $name] -location [list $x $y] \
      -buffer_name macro_pin_buffer_$count -net_name macro_pin_net_$count]
    place_in_row [$block findInst [get_full_name $buffer]] $x $y
    incr count
  }
  legalize_changed $snapshot
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental -allow_congestion
  puts "macro pins: $count buffers, $touched nets routed again"

  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  filler_placement $filler_cells
  global_connect
}

# ----------------------------------------------------------------------------
# Checks and layout
# ----------------------------------------------------------------------------

free_port_names
detailed_route -check_only -output_drc $stage_dir/drc.rpt
check_placement -verbose
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set faults [check_wiring]
set markers [drc_count $stage_dir/drc.rpt]
puts "routing: $markers router violations, $antennas antenna violations, $faults wiring faults"
if {$markers > 0 || $antennas > 0 || $faults > 0} {
  fail "macro pins: the layout is not clean"
}

write_db  $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $stage_dir/$top.v
