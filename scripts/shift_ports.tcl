# ----------------------------------------------------------------------------
# shift_ports.tcl
# Scan port timing of the shift mode
# ----------------------------------------------------------------------------

source [file dirname [info script]]/timing_setup.tcl

# A driving cell's delay is counted into the net of its port, so no figure
# could start at the pin. The ports take a plain transition instead, which
# is what the timing model's tables are indexed by.
set_input_transition $::env(PORT_SLEW) [all_inputs]

# core_clk has the default waveform, so its falling edge lies at half the
# period
set clock [get_clocks core_clk]
set edge_time [dict create rise 0.0 fall [expr {[get_property $clock period] / 2.0}]]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The end of least slack among those found, or nothing. The path objects
# do not outlive the next search, so the figures are read at once: the
# path's arrival and that of its start, the target clock insertion, the
# library check time and the slack, in ns, then its end and start pins.
proc worst_end {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args] {
    set figures [end_figures $end]
    if {$worst eq {} || [lindex $figures 4] < [lindex $worst 4]} {
      set worst $figures
    }
  }
  return $worst
}

proc end_figures {end} {
  set path [$end path]
  list [expr {[$path arrival] * 1e9}] [expr {[[$path start_path] arrival] * 1e9}] \
    [expr {[$end target_clk_delay] * 1e9}] [expr {[$end margin] * 1e9}] [expr {[$end slack] * 1e9}] \
    [get_full_name [$path pin]] [get_full_name [[$path start_path] pin]]
}

# A search from an input port with a transition (-rise_from, -rise_through)
# did not end in the ff session of this layout, while searches to pins end
# in seconds. The paths of an input port are therefore found from its
# endpoints: the worst path to each endpoint for each transition at the
# endpoint, grouped by the transition at the port and the capture edge.
# This finds the worst path of each group only where every path from the
# port is a chain of buffers and inverters, in which one transition at the
# port gives one at the endpoint, and where no other start reaches those
# endpoints with less slack. Both are checked, and the session stops if
# either fails, since the table would then miss paths.
proc check_port_cone {port ends} {
  set name [get_full_name $port]
  set endpoints [dict create]
  foreach pin $ends {
    dict set endpoints [get_full_name $pin] 1
  }
  foreach pin [get_fanout -from $port] {
    if {[get_full_name $pin] eq $name || [get_property $pin direction] ne "input"
        || [dict exists $endpoints [get_full_name $pin]]} {
      continue
    }
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      error "shift_ports: $name reaches [get_full_name $pin] of [get_full_name $master], neither a buffer nor an inverter"
    }
  }
}

# Figures of the worst path of each group to core_clk, keyed by the delay
# type, the capture edge and the transition at the port
proc port_groups {port} {
  set name [get_full_name $port]
  set ends [get_fanout -from $port -endpoints_only]
  check_port_cone $port $ends
  set groups [dict create]
  set edges {^ rise v fall}
  foreach delay {max min} {
    foreach end_transition {rise fall} {
      foreach end [find_timing_paths -${end_transition}_to $ends -path_delay $delay \
                     -group_path_count [expr {[llength $ends] + 1}] -endpoint_path_count 1] {
        if {[get_name [$end target_clk]] ne [get_name $::clock]} {
          continue
        }
        set start [[$end path] start_path]
        if {[get_full_name [$start pin]] ne $name} {
          error "shift_ports: the worst path to [get_full_name [[$end path] pin]] starts at [get_full_name [$start pin]], not at $name"
        }
        set key [list $delay [dict get $edges [[$end target_clk_edge] transition]] [dict get $edges [$start edge]]]
        set figures [end_figures $end]
        if {![dict exists $groups $key] || [lindex $figures 4] < [lindex [dict get $groups $key] 4]} {
          dict set groups $key $figures
        }
      }
    }
  }
  return $groups
}

proc group_figures {groups delay edge transition} {
  set key [list $delay $edge $transition]
  if {[dict exists $groups $key]} {
    return [dict get $groups $key]
  }
  return {}
}

proc port_slew {port edge} {
  expr {[get_property $port slew_max_$edge] + 0.0}
}

proc figures {values} {
  lmap value $values {
    if {$value eq {}} {list} elseif {[string is double $value]} {format %.4f $value} else {set value}
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Setup and hold are the window that the block needs around a core_clk
# edge at its pins, for each capture edge and each transition of the data
# at the pin, without the constraints' uncertainty. Clock-to-output counts
# from the launching edge at the core_clk pin to the output pin, late and
# early. The slacks are those of the constraints' port budgets. A row with
# no figures means that the run found no path of that kind.
set table [open $report_dir/shift_ports_$corner.csv w]
puts $table [join {
  corner parasitics port check edge transition value_ns slack_ns data_ns clock_ns library_ns
  port_slew_ns clock_slew_ns load_pf register
} ,]

set inputs [get_ports $::env(SHIFT_PORT_INPUTS)]
foreach port $inputs {
  set name [get_full_name $port]
  set groups [port_groups $port]
  foreach edge {rise fall} {
    set clock_slew [port_slew [get_ports core_clk] $edge]
    foreach transition {rise fall} {
      set late [group_figures $groups max $edge $transition]
      set early [group_figures $groups min $edge $transition]
      foreach check {setup hold} found [list $late $early] {
        if {$found eq {}} {
          puts $table [join [list $corner $parasitics $name $check $edge $transition {*}[lrepeat 9 {}]] ,]
          continue
        }
        lassign $found arrival start insertion library slack endpoint
        set data [expr {$arrival - $start}]
        if {$check eq "setup"} {
          set value [expr {$data - $insertion + $library}]
        } else {
          set value [expr {$insertion + $library - $data}]
        }
        set values [list $value $slack $data $insertion $library [port_slew $port $transition] $clock_slew {} $endpoint]
        puts $table [join [concat [list $corner $parasitics $name $check $edge $transition] [figures $values]] ,]
      }
    }
  }
}

foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  foreach edge {rise fall} {
    set clock_slew [port_slew [get_ports core_clk] $edge]
    foreach transition {rise fall} {
      set late [worst_end -${edge}_from $clock -${transition}_to $port -path_delay max]
      set early [worst_end -${edge}_from $clock -${transition}_to $port -path_delay min]
      foreach check {late early} found [list $late $early] {
        if {$found eq {}} {
          puts $table [join [list $corner $parasitics $name $check $edge $transition {*}[lrepeat 9 {}]] ,]
          continue
        }
        lassign $found arrival - - - slack - startpoint
        set value [expr {$arrival - [dict get $edge_time $edge]}]
        set values [list $value $slack {} {} {} {} $clock_slew $load $startpoint]
        puts $table [join [concat [list $corner $parasitics $name $check $edge $transition] [figures $values]] ,]
      }
    }
  }
}
close $table
