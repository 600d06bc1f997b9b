# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement settings
# ----------------------------------------------------------------------------

set place_density      0.60
set place_seed         1
set repair_slew_margin 10
set repair_cap_margin  10
set report_paths       20
