# ----------------------------------------------------------------------------
# libraries.tcl
# Database, libraries, constraints and wire models of a stage
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(OUTLINE_TCL)

read_db $::env(INPUT_DB)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_SRAM)
read_constraints $::env(SDC_FILE)

# Scan data is not read while scan_en is held low, so the functional mode
# leaves the paths into the scan data pins untimed. The shift mode times them.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data] > 0} {
  set_false_path -to $scan_data
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
