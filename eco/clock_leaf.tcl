# ----------------------------------------------------------------------------
# clock_leaf.tcl
# Sinks and slew of one clock leaf at one corner
# ----------------------------------------------------------------------------

source scripts/timing_setup.tcl

set net [get_nets $::env(LEAF)]
set driver [get_pins -of_objects $net -filter "direction == output"]
set sinks [get_pins -of_objects $net -filter "direction == input"]
set worst 0.0
foreach pin $sinks {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "leaf %s at %s: %d sinks, driver %s slew %.3f ns, worst sink slew %.3f ns" [get_full_name $net] $corner \
  [llength $sinks] [get_full_name $driver] [get_property $driver slew_max] $worst]
