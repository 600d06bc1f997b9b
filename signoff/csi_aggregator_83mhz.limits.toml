# ------------------------------------------------------------------
# csi_aggregator_83mhz.limits.toml
# Sign-off limits of the specification, 83.3 MHz speed grade
# ------------------------------------------------------------------
kind  = "block"
kit   = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# clocks, functional mode: core_clk at 83.3 MHz, the lanes as in the
# specification's grade
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["rx_clk0", "rx_clk1"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.4]

# clocks, scan shift
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# receive lanes, window at the pin on both edges
[[timing.port]]
name       = ["rx_data*", "rx_frame*"]
modes      = ["func"]
input_ns   = [3.0, 7.0]
against    = "pin"
both_edges = true
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# matrix engine
[[timing.port]]
name     = ["me_req_*"]
modes    = ["func"]
input_ns = [0.0, 5.3]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

[[timing.port]]
name      = ["me_out_*"]
modes     = ["func"]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# timing unit
[[timing.port]]
name     = ["tu_*"]
modes    = ["func"]
input_ns = [0.0, 4.7]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

# test pins and all other ports
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# throughput of the sustained workload
[[goal]]
figure = "bench_report_kps"
min    = 2650

# outline, fixed at RTL freeze: bounding box 3,602.72 x 2,404.48 um
[[goal]]
figure = "die_area_um2"
min    = 8662600
max    = 8662700
