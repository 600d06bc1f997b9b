# ----------------------------------------------------------------------------
# tracker_mutant.ys
# Tracker with one compare inverted, as gate cells
# ----------------------------------------------------------------------------

read_json design.json
script mutation.ys

techmap
opt -fast
setundef -zero
write_verilog -noattr -noexpr inputs/mutant.v
