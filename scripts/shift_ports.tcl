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
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq {} || $slack < [lindex $worst 4]} {
      set path [$end path]
      set worst [list [expr {[$path arrival] * 1e9}] [expr {[[$path start_path] arrival] * 1e9}] \
        [expr {[$end target_clk_delay] * 1e9}] [expr {[$end margin] * 1e9}] $slack \
        [get_full_name [$path pin]] [get_full_name [[$path start_path] pin]]]
    }
  }
  return $worst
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

set inputs [concat [get_ports scan_in*] [get_ports scan_en]]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set clock_slew [port_slew [get_ports core_clk] $edge]
    foreach transition {rise fall} {
      set late [worst_end -${transition}_from $port -${edge}_to $clock -path_delay max]
      set early [worst_end -${transition}_from $port -${edge}_to $clock -path_delay min]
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
