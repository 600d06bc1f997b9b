# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode timing constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_period 40.0

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode high, so the clock muxes put every lane flop on core_clk and
# core_rst_n clears every flop directly
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that the shift cycles, the capture cycles and
# the switch between them are all timed. It is an ordinary input within
# the shift port budget below.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins ask for 0.04 ns, which no cell meets. The
# design limit is the SRAM view's own default for its other pins.
set_max_transition 0.5 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, which stands in at every corner
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Ports, core_clk
# ----------------------------------------------------------------------------

set outside    [at_mean_arrival core_clk]
set test_delay [expr {0.4 * $core_period}]

set_input_delay  {*}$outside -max $test_delay [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0         [all_inputs -no_clocks]
set_output_delay {*}$outside -max $test_delay [all_outputs]
set_output_delay {*}$outside -min 0.0         [all_outputs]
