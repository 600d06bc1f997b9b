# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement settings
# ----------------------------------------------------------------------------

set place_density      0.60
set place_seed         1

# Global placement counts two free sites beside each cell, which keeps room
# for wires where the logic crowds the read channel and the inside corner.
set place_padding      2

set repair_slew_margin 10
set repair_cap_margin  10
set report_paths       20
