# ----------------------------------------------------------------------------
# spare_moved.tcl
# Layout copy with one spare moved and another resized
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/settings/place.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)

# The unchanged layout must match the record, or the case proves nothing.
set changes [spare_changes $::env(SPARE_RECORD) $spare_prefix]
if {[llength $changes] > 0} {
  puts "spare_moved: the layout differs from the record before the edit:\n[join $changes \n]"
  exit 2
}
puts "spare_moved: the unchanged layout matches the record"

# A status spare moves 20 um east and a channel spare gets a larger size
set block [ord::get_db_block]
set moved [$block findInst ${spare_prefix}status_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$moved setPlacementStatus FIRM
set resized [$block findInst ${spare_prefix}channel1_inv_0]
$resized swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
write_def $::env(BAD_LAYOUT)

check_spares $::env(SPARE_RECORD) $spare_prefix
