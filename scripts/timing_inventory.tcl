# ----------------------------------------------------------------------------
# timing_inventory.tcl
# Near-critical setup endpoints and half-cycle hold
# ----------------------------------------------------------------------------

source [file dirname [info script]]/timing_setup.tcl

set report_file $::env(INVENTORY_REPORT)
set slack_limit $::env(SLACK_LIMIT)
set path_limit  100000

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# The period is read back from the clock, so that a report always states
# the period that was timed rather than the one that was asked for.
set core_clock  [get_clocks core_clk]
set core_period [expr {[get_property $core_clock period] + 0.0}]

set annotation [sta::with_output_to_variable text { report_parasitic_annotation }]
if {![regexp {Found (\d+) unannotated drivers} $text - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
  error "timing_inventory: no parasitic annotation summary"
}

set report [open $report_file.new w]
puts $report [join [list corner      $corner] \t]
puts $report [join [list period      [format %.3f $core_period]] \t]
puts $report [join [list parasitics  $parasitics] \t]
puts $report [join [list slack_limit [format %.3f $slack_limit]] \t]
puts $report [join [list unannotated $unannotated $partial] \t]

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

# One line per endpoint: kind, path group, launch and capture clock, check,
# slack in ns, startpoint and endpoint. The path objects do not outlive the
# next search, so each line is written at once.
proc write_ends {report kind group ends} {
  set count 0
  foreach end $ends {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set line [list $kind $group \
      [expr {$launch eq "" ? "none" : [get_name $launch]}] \
      [expr {$capture eq "" ? "none" : [get_name $capture]}] \
      [$end check_role] [format %.4f [expr {[$end slack] * 1e9}]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts $report [join $line \t]
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Setup and recovery
# ----------------------------------------------------------------------------

# Each path group is searched on its own, because a path end does not name
# its group.
set setup_count 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
  incr setup_count [write_ends $report setup $group $ends]
}

# ----------------------------------------------------------------------------
# Half-cycle hold
# ----------------------------------------------------------------------------

# Paths launched by the falling edge of core_clk, the SRAM read data, which
# the macros give after that edge
set hold_count 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set ends [find_timing_paths -path_delay min -fall_from $core_clock -path_group [list $group] \
    -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  incr hold_count [write_ends $report hold $group $ends]
}

# The closing line marks a complete report
puts $report [join [list end $setup_count $hold_count] \t]
close $report
file rename -force $report_file.new $report_file
puts "timing_inventory: $setup_count setup endpoints under $slack_limit ns, $hold_count half-cycle hold endpoints"
