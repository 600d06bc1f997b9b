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
read_constraints $::env(SCAN_SDC_FILE)

# The probe cells pass timing as buffers, but the parasitics extraction of
# sign-off wrote a net driven by probe_p_8 without its pins.
set_dont_use [get_lib_cells $dont_use_cells]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
