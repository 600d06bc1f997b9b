# ----------------------------------------------------------------------------
# tracker_read.ys
# Tracker as word cells for the mutant proof
# ----------------------------------------------------------------------------

# No opt_merge, so that each register keeps its own case compares as in the
# mutant draw. opt_dff turns the reader's asynchronous loads into resets.
hierarchy -top phase_tracker
proc
flatten
opt_expr -mux_undef -mux_bool
opt_dff -nodffe -nosdff
setundef -zero
opt_clean

# Word cells that the equivalence checker takes
pmuxtree
bmuxmap
demuxmap
bwmuxmap
opt_clean

write_json design.json
write_verilog -noattr -noexpr inputs/golden.v
