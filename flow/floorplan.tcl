# ----------------------------------------------------------------------------
# floorplan.tcl
# L outline, macros, pins, power grid, taps and scan cells
# ----------------------------------------------------------------------------

set flow_dir  $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)

source $flow_dir/settings/floorplan.tcl
source $flow_dir/checks.tcl
source $::env(OUTLINE_TCL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_SRAM)
read_verilog $::env(NETLIST)
link_design $top

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]

foreach place $macro_places {
  lassign $place bank x y orient
  set macro [get_cells -filter "ref_name == $macro_master" $bank.*]
  if {[llength $macro] != 1} {
    fail "bank $bank has [llength $macro] macros"
  }
  set name [get_full_name $macro]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

check_macros $core_polygon $macro_grid {R0 MX}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages keep the placer out of the column channels, whose mouths
# overflow in global routing when logic fills them.
set strip {}
foreach place $macro_places {
  lassign $place bank x y orient
  if {[lsearch $vector_banks $bank] >= 0} {
    lappend strip [list $x $y]
  }
}
foreach left $strip {
  lassign $left x0 y0
  foreach right $strip {
    lassign $right x1 y1
    set gap [expr {$x1 - $x0 - $macro_width}]
    if {$y1 == $y0 && $gap > 0 && $gap < 2 * $column_gap} {
      create_blockage -soft -region [list [expr {$x0 + $macro_width}] $y0 $x1 [expr {$y0 + $macro_height}]]
    }
  }
}

# Every wire between the east half and the north arm passes the strip
# between the upper bank row and the notch, at the inside corner. Logic
# placed there took the room of those wires, and a placement with 25% more
# nets across the corner overflowed 455 edges in global routing. The strip
# is kept free from short of the corner to the east side of the channel
# beyond it.
lassign $notch_box notch_x notch_y
set row_top  0.0
set strip_x1 [lindex $notch_box 2]
foreach place $macro_places {
  lassign $place bank x y orient
  if {$y + $macro_height < $notch_y} {
    set row_top [expr {max($row_top, $y + $macro_height)}]
    if {$x > $notch_x} {
      set strip_x1 [expr {min($strip_x1, $x)}]
    }
  }
}
create_blockage -soft -region [list [expr {$notch_x - $corner_strip_reach}] $row_top $strip_x1 $notch_y]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach place $pin_places {
  lassign $place name layer x y
  set size [expr {$layer eq $pin_layer_vertical ? $pin_size_vertical : $pin_size_horizontal}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# The constraints are read on the scan flops, as pin constraints on a
# replaced flop would be lost with it.
read_constraints $::env(SDC_FILE)
read_constraints $::env(SCAN_SDC_FILE)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The macros join the grid where the met5 straps cross their met4 stripes.
define_pdn_grid -name sram_grid -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros $core_polygon $macro_grid {R0 MX}
check_taps $tap_master $tap_distance
check_supplies [list $power_net $ground_net] $stage_dir
check_constraints $stage_dir/constraints.rpt
report_design_area

write_db  $stage_dir/$top.odb
write_def $stage_dir/$top.def
