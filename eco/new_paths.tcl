# ----------------------------------------------------------------------------
# new_paths.tcl
# Worst paths through the ECO's new cells at one corner
# ----------------------------------------------------------------------------

source scripts/timing_setup.tcl

set new_pins [get_pins -of_objects [get_cells eco_*]]
report_checks -path_delay $::env(PATH_DELAY) -through $new_pins -group_path_count 5 -format full \
  -fields {fanout capacitance slew} -digits 3
