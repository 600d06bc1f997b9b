# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree and post-tree repair settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core clock trunk and branches
# ----------------------------------------------------------------------------

set core_clock_port     core_clk
set trunk_cell          sky130_fd_sc_hd__clkbuf_16
set branch_cell         sky130_fd_sc_hd__clkbuf_16
set test_clock_cell     sky130_fd_sc_hd__buf_16
set trunk_pin_rows      2
set trunk_length        1000.0
set lane_edge_width     450.0

# A branch run is cut into equal stages of at most this length. The routed
# runs on met3 and met4 carry 0.24 fF and 0.29 ohm per um, so a clkbuf_16 or
# a buf_16 at ss gives 0.40 ns of slew at the end of 1,000 um, against the
# limit of 0.5. The test run and the lane runs are buf_16, whose rise is
# 0.065 ns faster than clkbuf_16's at that load.
set run_stage_length    1000.0

# The test clock run to the lane clock muxes takes three stages of up to
# 1,050 um (0.42 ns of slew). With four, the lane flops reached their shift
# clock 0.8 ns after the core flops, the mean arrival fell between the two
# groups, and sign-off's reference register for the shift ports could lie
# in either.
set test_run_length     1050.0

# ----------------------------------------------------------------------------
# Cells left out from the tree on
# ----------------------------------------------------------------------------

set npc_swaps           {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# ----------------------------------------------------------------------------
# Lane clocks and capture
# ----------------------------------------------------------------------------

set lanes               {u_lane0 u_lane1}
set port_buffer_cell    sky130_fd_sc_hd__buf_4

# The clock mux is sized up from mux2_2, as mux2_8 rises 0.1 ns sooner at
# its load at ss. The data delay muxes become mux2_4, whose fall lags its
# rise by 0.22 ns at ss, the least of the mux2 cells (mux2_8 0.30 ns).
set lane_mux_cell       sky130_fd_sc_hd__mux2_8
set capture_delay_cell  sky130_fd_sc_hd__mux2_4

# Data stage behind each delay mux: rise and fall within 0.01 ns of each
# other, 0.38 ns at ss and 0.15 ns at ff.
set capture_data_cell   sky130_fd_sc_hd__clkdlybuf4s15_1
set capture_buffer      sky130_fd_sc_hd__clkbuf_4
set capture_inverter    sky130_fd_sc_hd__clkinv_4
set lane_run_cell       sky130_fd_sc_hd__buf_16

# ----------------------------------------------------------------------------
# Trees below the branches
# ----------------------------------------------------------------------------

set clock_gate_pattern  sky130_fd_sc_hd__sdlclkp_*
set tree_buffers        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_buffer_swaps {
  sky130_fd_sc_hd__clkbuf_4  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16
}
set tree_max_skew       0.20

# Leaf clusters of 100 um held most leaves to under ten flops, which cost
# the trees a level. At 200 um the tree stage read 0.23 ns less insertion.
set tree_cluster_size   30
set tree_cluster_span   200
set gate_cluster_size   34
set gate_cluster_span   400

# ----------------------------------------------------------------------------
# Scan enable network
# ----------------------------------------------------------------------------

# The falling-edge run is cut into stages of at most 650 um of buf_16, each
# about 0.3 ns at ss, against a budget of about 2.2 ns from the pin. Stages
# of 400 um took 1.5 ns over the 1,270 um run, where the cells' own delay
# outweighs the wire's.
set scan_enable_run_cell      sky130_fd_sc_hd__buf_16
set scan_enable_root_cell     sky130_fd_sc_hd__buf_16
set scan_enable_stage_length  650.0
set scan_enable_pin_offset    10.0

# The lane capture flops of the rising edge are clocked by the one-level
# lane branch, early, so they need no delay.
set scan_enable_early_pattern {u_lane*.capture.rise_capture*}
set scan_enable_delay_cells {
  sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd3_1
}
set scan_enable_delay_limit   4
set scan_enable_hold_margin   0.15

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set setup_margin        0.05
set hold_margin         0.10

# A separation above zero keeps repair from merging the ties again.
set tie_cell            sky130_fd_sc_hd__conb_1
set tie_separation      1.0
