# ----------------------------------------------------------------------------
# antenna_check.tcl
# Antenna check of a layout as sign-off reads it
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)

check_antennas -report_file $::env(REPORT)
