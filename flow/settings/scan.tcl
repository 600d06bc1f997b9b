# ----------------------------------------------------------------------------
# scan.tcl
# Scan cells and chains
# ----------------------------------------------------------------------------

set flop_pattern       {^sky130_fd_sc_hd__(df[a-z]+)(_[0-9]+)$}
set scan_prefix        sky130_fd_sc_hd__s
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_out_clock     core_clk
set chain_count        8
set chain_band         120.0
set scan_out_buffer    sky130_fd_sc_hd__buf_2
set synchronizer_cells {bit_synchronizer reset_synchronizer}
