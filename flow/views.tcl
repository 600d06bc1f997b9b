# ----------------------------------------------------------------------------
# views.tcl
# Abstract, netlists and interface constraints of the final block
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/checks.tcl

read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# Every layer is closed over the bounding box here. The outline, the notch
# and the room around the pins are cut out of that afterwards.
write_abstract_lef -bloat_occupied_layers $::env(WORK_DIR)/abstract.lef

write_verilog $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(NETLIST_PG_OUT)

# ----------------------------------------------------------------------------
# Interface constraints
# ----------------------------------------------------------------------------

# Each mode's file is read on the block as it stands, so that a name in it
# which matches nothing stops the step.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_SRAM)
foreach sdc $::env(INTERFACE_SDC_FILES) {
  read_constraints $sdc
}
