# ----------------------------------------------------------------------------
# new_paths.tcl
# Worst paths and pin slews through the ECO's cells at one corner
# ----------------------------------------------------------------------------

source scripts/timing_setup.tcl

set cells [get_cells $::env(CELLS)]
if {[llength $cells] == 0} {
  puts "new_paths: no cell matches $::env(CELLS)"
  exit 1
}
set pins [get_pins -of_objects $cells]
report_checks -path_delay $::env(PATH_DELAY) -through $pins -group_path_count 5 -format full \
  -fields {fanout capacitance slew} -digits 3

# Slew at each pin of the cells that is not on a tie
puts [format "%-28s %-5s %-44s %8s" cell pin net slew_ns]
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {} || [string match *_low [get_full_name $net]]} {
    continue
  }
  set slew [get_property $pin [expr {$::env(PATH_DELAY) eq "max" ? "slew_max" : "slew_min"}]]
  puts [format "%-28s %-5s %-44s %8.3f" [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] \
    [get_full_name $net] $slew]
}
