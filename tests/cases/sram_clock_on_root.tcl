# ----------------------------------------------------------------------------
# sram_clock_on_root.tcl
# Layout copy with one SRAM clock off the tree
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)

# Port 0 of u_bank3 leaves its tree leaf for the core_clk port net
set block [ord::get_db_block]
set clock_pin [[$block findInst u_bank3.u_macro] findITerm clk0]
set root_net [[$block findBTerm core_clk] getNet]
$clock_pin disconnect
$clock_pin connect $root_net

write_def $::env(BAD_LAYOUT)
