# ----------------------------------------------------------------------------
# delay_stage_far.tcl
# Layout copy with one lane delay stage far from its pin
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)

# The delay stage of lane 0 bit 3 moves 2,000 um east of its place
set block [ord::get_db_block]
set distance [expr {2000 * [$block getDbUnitsPerMicron]}]
set delay_cell [sta::sta_to_db_inst [get_cells u_lane0.data_delays?3?.data_delay.delay_cell]]
lassign [$delay_cell getLocation] x y
$delay_cell setPlacementStatus PLACED
$delay_cell setLocation [expr {$x + $distance}] $y

write_def $::env(BAD_LAYOUT)
