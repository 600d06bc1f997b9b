# ----------------------------------------------------------------------------
# scan.tcl
# Scan cells and chains
# ----------------------------------------------------------------------------

set flop_pattern         {^sky130_fd_sc_hd__(df[a-z]+)(_[0-9]+)$}
set scan_prefix          sky130_fd_sc_hd__s
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set chain_count          8
set chain_band           120.0
set scan_out_gate        sky130_fd_sc_hd__and2_2
set scan_out_gate_reach  20.0
set test_mode_port       test_mode
set synchronizer_cells   {bit_synchronizer reset_synchronizer falling_reset_synchronizer}
