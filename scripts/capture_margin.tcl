# ----------------------------------------------------------------------------
# capture_margin.tcl
# Lane pin to capture flop timing of every bit
# ----------------------------------------------------------------------------

source [file dirname [info script]]/timing_setup.tcl

# ----------------------------------------------------------------------------
# Paths from a pin to a flop
# ----------------------------------------------------------------------------

# Data delay, clock insertion, slack and the flop's library setup or hold
# time of the worst path from the pin to the data pin, in ns. The data delay
# starts where the input delay ends, at the pin, so that it holds the
# driving cell's effect just as the clock insertion does. The path objects
# do not outlive the next search, so the figures are read at once.
proc worst_path {port data_pin to_option path_delay} {
  set ends [find_timing_paths -from $port $to_option $data_pin -path_delay $path_delay]
  if {$ends eq {}} {
    return {{} {} {} {}}
  }
  set end [lindex $ends 0]
  set path [$end path]
  set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
  set clock [expr {[$end target_clk_delay] * 1e9}]
  set slack [expr {[$end slack] * 1e9}]
  set check [expr {[$end margin] * 1e9}]
  return [list $data $clock $slack $check]
}

proc port_slew {port edge} {
  expr {[get_property $port slew_max_$edge] + 0.0}
}

# ----------------------------------------------------------------------------
# Bits of both lanes
# ----------------------------------------------------------------------------

# The data delays are late values of each data transition, and the clock
# insertion is the late value from the hold path, so that no derate stands
# between them in their difference. The slacks are the setup and hold
# checks against the pin window as the constraints time them.
#
# Setup and hold at the pin are the window that the block itself needs
# around the clock edge at its pins, without the constraints' uncertainty,
# for each data transition. They are the figures of a timing model of the
# block, which is indexed by the slews at the two pins, so those are kept.
set table [open $report_dir/capture_margin_$corner.csv w]
puts $table [join {
  corner parasitics lane bit edge flop data_rise_ns data_fall_ns clock_ns setup_slack_ns hold_slack_ns
  setup_rise_ns setup_fall_ns hold_rise_ns hold_fall_ns data_slew_rise_ns data_slew_fall_ns clock_slew_ns
} ,]

foreach lane {0 1} {
  set clock_port [get_ports rx_clk$lane]
  for {set bit 0} {$bit < 9} {incr bit} {
    if {$bit < 8} {
      set port [get_ports "rx_data$lane\[$bit\]"]
      set name data$bit
    } else {
      set port [get_ports rx_frame$lane]
      set name frame
    }

    foreach edge {rise fall} {
      set flops [get_cells "u_lane$lane.capture.${edge}_capture?$bit?*"]
      if {[llength $flops] != 1} {
        puts $table [join [concat [list $corner $parasitics $lane $name $edge] [lrepeat 13 {}]] ,]
        continue
      }
      set data_pin [get_pins -of_objects $flops -filter "name == D"]

      lassign [worst_path $port $data_pin -rise_to max] data_rise early_rise - setup_time_rise
      lassign [worst_path $port $data_pin -fall_to max] data_fall early_fall - setup_time_fall
      lassign [worst_path $port $data_pin -rise_to min] data_rise_early late_rise - hold_time_rise
      lassign [worst_path $port $data_pin -fall_to min] data_fall_early late_fall - hold_time_fall
      lassign [worst_path $port $data_pin -to max] - - setup_slack
      lassign [worst_path $port $data_pin -to min] - clock hold_slack

      set pin_window [lrepeat 4 {}]
      if {[llength [concat $data_rise $data_fall $data_rise_early $data_fall_early]] == 4} {
        set pin_window [list \
          [expr {$data_rise - $early_rise + $setup_time_rise}] \
          [expr {$data_fall - $early_fall + $setup_time_fall}] \
          [expr {$late_rise + $hold_time_rise - $data_rise_early}] \
          [expr {$late_fall + $hold_time_fall - $data_fall_early}]]
      }
      set slews [list [port_slew $port rise] [port_slew $port fall] [port_slew $clock_port $edge]]

      set values [concat [list $data_rise $data_fall $clock $setup_slack $hold_slack] $pin_window $slews]
      set values [lmap value $values {
        if {$value eq {}} {list} else {format %.4f $value}
      }]
      puts $table [join [concat [list $corner $parasitics $lane $name $edge [get_full_name $flops]] $values] ,]
    }
  }
}
close $table
