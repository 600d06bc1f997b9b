# ----------------------------------------------------------------------------
# flop_unclocked.tcl
# Placed copy with one core flop's clock pin cut off
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/settings/place.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_SRAM)
read_constraints $::env(SDC_FILE)
read_constraints $::env(SCAN_SDC_FILE)

# The placed layout passes, with the spare flops' clock pins waived.
check_constraints $::env(REPORT_DIR)/constraints_good.rpt $spare_prefix

# A counter flop loses its clock, which no waiver may cover.
set block [ord::get_db_block]
set flop [sta::sta_to_db_inst [lindex [get_cells u_registers.counters*] 0]]
puts "flop_unclocked: clock of [$flop getName] cut"
[$flop findITerm CLK] disconnect
check_constraints $::env(REPORT_DIR)/constraints_bad.rpt $spare_prefix
