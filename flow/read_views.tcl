# ----------------------------------------------------------------------------
# read_views.tcl
# Abstract and timing models read back
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
  fail "no macro $::env(DESIGN_TOP) in $::env(BLOCK_LEF)"
}
puts "FLOW: abstract [$master getName], [llength [$master getMTerms]] pins, [$master getType]"

foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}
set cells [get_lib_cells */$::env(DESIGN_TOP)]
if {[llength $cells] != [llength $::env(BLOCK_LIBS)]} {
  fail "[llength $cells] timing models of $::env(DESIGN_TOP) read from [llength $::env(BLOCK_LIBS)] files"
}
foreach cell $cells {
  puts "FLOW: timing model [get_full_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
}
