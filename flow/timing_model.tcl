# ----------------------------------------------------------------------------
# timing_model.tcl
# Parasitics and timing model at one corner
# ----------------------------------------------------------------------------

read_db $::env(FINAL_DB)

set corner $::env(CORNER)
read_liberty $::env(CELL_LIB)
read_liberty $::env(LIB_SRAM)

# The model's constraints carry no driving cell, since the model would
# count the clock pin's driver into every arc.
set ::clock_tree_built 1
foreach sdc $::env(MODEL_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A second mode of the same corner reads the parasitics that the first one
# extracted, so that both models rest on the same SPEF view.
if {[info exists ::env(SPEF_IN)]} {
  read_spef $::env(SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF_OUT)
  read_spef $::env(SPEF_OUT)
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_TOP) $::env(MODEL_OUT)
