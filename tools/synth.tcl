# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the block at the slow corner
# ----------------------------------------------------------------------------

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set thread_max $::env(THREADS)

set_thread_count $thread_max

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# The cell library comes first because it sets the time unit.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_SRAM)

set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(DESIGN_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Clock gates are instantiated by hand and must survive even where the
# enable looks constant.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_design_area > $out_dir/area.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/$top.v
