# ----------------------------------------------------------------------------
# func.sdc
# Functional mode timing constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The core period is the speed grade's, the one difference between the
# grades: 13.333 ns at 75 MHz and 12.0 ns at 83.3 MHz. Each sign-off
# configuration gives it to the functional mode as CORE_PERIOD, and make
# exports it to every step that reads this file. Every bound below that
# follows the period is written in core_period.
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
    error "func.sdc: CORE_PERIOD gives no core period in ns"
}
set core_period $::env(CORE_PERIOD)
set lane_period 20.0

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode low, so each clock mux passes its lane clock and the resets
# come from their synchronizers
set_case_analysis 0 [get_ports test_mode]

# scan_en low, so every flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]

# The lane window is given against each forwarded-clock edge, so the lane
# clocks are modeled at 50% duty. The 45 to 55% range is covered below.
create_clock -name rx_clk0 -period $lane_period \
    -waveform [list 0 [expr {$lane_period / 2}]] [get_ports rx_clk0]
create_clock -name rx_clk1 -period $lane_period \
    -waveform [list 0 [expr {$lane_period / 2}]] [get_ports rx_clk1]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# A falling-edge capture flop feeds its stage register on the next rising
# edge. At 45 or 55% duty that half period is 9.0 ns, not 10.0 ns, so the
# stage registers carry 1.0 ns more setup uncertainty. It is set on their
# clock pins rather than between clock edges, because the pin window is
# already given against each edge.
set half_cycle_clocks [get_pins -of_objects [get_cells u_lane?.capture.stage1_newer*] \
    -filter "is_register_clock"]
set_clock_uncertainty -setup 1.4  $half_cycle_clocks
set_clock_uncertainty -hold  0.05 $half_cycle_clocks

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
# Receive lanes, rx_clk0 and rx_clk1
# ----------------------------------------------------------------------------

# A byte is launched on each edge. It is valid from 3.0 ns before to 3.0 ns
# after the next edge at the pins, so -max and -min count from the
# launching edge of the clock pin.
foreach lane {0 1} {
    set clock  rx_clk$lane
    set inputs [get_ports [list rx_data$lane* rx_frame$lane]]
    set_input_delay -clock $clock -max 7.0 $inputs
    set_input_delay -clock $clock -min 3.0 $inputs
    set_input_delay -clock $clock -max 7.0 -clock_fall -add_delay $inputs
    set_input_delay -clock $clock -min 3.0 -clock_fall -add_delay $inputs
}

# ----------------------------------------------------------------------------
# Core ports, core_clk
# ----------------------------------------------------------------------------

set outside    [at_mean_arrival core_clk]
set test_delay [expr {0.4 * $core_period}]

# Matrix engine
set_input_delay  {*}$outside -max 5.3 [get_ports me_req_*]
set_input_delay  {*}$outside -min 0.0 [get_ports me_req_*]
set_output_delay {*}$outside -max 6.0 [get_ports me_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports me_out_*]

# Timing unit
set_input_delay  {*}$outside -max 4.7 [get_ports tu_*]
set_input_delay  {*}$outside -min 0.0 [get_ports tu_*]

# Test and reset pins
set test_inputs [get_ports {scan_in* scan_en test_mode core_rst_n rx_rst0_n rx_rst1_n}]
set_input_delay  {*}$outside -max $test_delay $test_inputs
set_input_delay  {*}$outside -min 0.0         $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0         [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Register names below carry the bit indices of their arrays, and ? stands
# for an index bracket, so stage?0?* is the first stage of a synchronizer.

# core_rst_n is asserted at any time and released on core_clk by
# u_core_reset. In functional mode it reaches only the clears of that
# synchronizer, and one core period keeps its arrival at both stages within
# a cycle.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_ports core_rst_n] -to [get_cells u_core_reset.stage*]

# No hold check on core_rst_n, because u_core_reset times its release
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset.stage*]

# rx_rst0_n and rx_rst1_n come from the demodulator, asynchronous to
# core_clk. Each enters the first stage of its core_clk synchronizer in the
# lane reset control, bounded to one core period.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_ports {rx_rst0_n rx_rst1_n}] \
    -to [get_cells u_lane?.reset_control.lane_reset_sync.stage?0?*]

# No hold check on the lane reset pins, which are synchronized
set_false_path -hold -from [get_ports {rx_rst0_n rx_rst1_n}] \
    -to [get_cells u_lane?.reset_control.lane_reset_sync.stage?0?*]

# ----------------------------------------------------------------------------
# Crossings between the lanes and core_clk
# ----------------------------------------------------------------------------

# Each crossing is bounded to one core period from its source register to
# the first stage of its synchronizer, or to the register that samples it,
# so that the skew between bits stays below one core cycle. Hold is not
# checked on these paths, because the clocks have no fixed phase.

# Count of published frames, lane to core. It is Gray coded and steps once
# per frame, so one bit changes at a time.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_lane?.fifo.published_gray*] \
    -to [get_cells u_lane?.fifo.published_sync.stage?0?*]

# No hold check on the published frame count
set_false_path -hold \
    -from [get_cells u_lane?.fifo.published_gray*] \
    -to [get_cells u_lane?.fifo.published_sync.stage?0?*]

# Counts of dropped frames, lane to core. Each is a two-bit Gray count that
# steps once per dropped frame.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_lane?.*_crossing.source_gray*] \
    -to [get_cells u_lane?.*_crossing.gray_sync.stage?0?*]

# No hold check on the dropped frame counts
set_false_path -hold \
    -from [get_cells u_lane?.*_crossing.source_gray*] \
    -to [get_cells u_lane?.*_crossing.gray_sync.stage?0?*]

# Read pointer, core to lane. It is Gray coded and steps one word at a time
# for the full check.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_lane?.fifo.read_gray*] \
    -to [get_cells u_lane?.fifo.read_pointer_sync.stage?0?*]

# No hold check on the returned read pointer
set_false_path -hold \
    -from [get_cells u_lane?.fifo.read_gray*] \
    -to [get_cells u_lane?.fifo.read_pointer_sync.stage?0?*]

# FIFO words, lane to core. A word is written no later than the lane edge
# that steps the frame count publishing it, and the core uses the head
# register two core cycles after that step first reaches its synchronizer.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_lane?.fifo.rows*row_word*] \
    -to [get_cells u_lane?.fifo.read_word*]

# No hold check on the FIFO words, which are held while they are read
set_false_path -hold \
    -from [get_cells u_lane?.fifo.rows*row_word*] \
    -to [get_cells u_lane?.fifo.read_word*]

# Lane clear, core to lane. lane_clear_n is a core_clk register that
# clears the lane's two reset synchronizers, which release it on the lane
# clock, the second from a falling edge. Every stage is cleared, so every
# stage is an endpoint.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells u_lane?.reset_control.lane_clear_n*] \
    -to [get_cells {u_lane?.lane_reset_sync.stage* u_lane?.newer_reset_sync.*stage*}]

# No hold check on the lane clear, whose release is resynchronized
set_false_path -hold \
    -from [get_cells u_lane?.reset_control.lane_clear_n*] \
    -to [get_cells {u_lane?.lane_reset_sync.stage* u_lane?.newer_reset_sync.*stage*}]
