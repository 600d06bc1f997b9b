# ----------------------------------------------------------------------------
# capture_margin.tcl
# Lane pin to capture flop timing of every bit
# ----------------------------------------------------------------------------

source [file dirname [info script]]/timing_setup.tcl

# ----------------------------------------------------------------------------
# Paths from a pin to a flop
# ----------------------------------------------------------------------------

# Data delay, clock insertion and slack of the worst path from the pin to
# the data pin, in ns. The data delay starts where the input delay ends, at
# the pin, so that it holds the driving cell's effect just as the clock
# insertion does. The path objects do not outlive the next search, so the
# figures are read at once.
proc worst_path {port data_pin to_option path_delay} {
  set ends [find_timing_paths -from $port $to_option $data_pin -path_delay $path_delay]
  if {$ends eq {}} {
    return {{} {} {}}
  }
  set end [lindex $ends 0]
  set path [$end path]
  set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
  set clock [expr {[$end target_clk_delay] * 1e9}]
  set slack [expr {[$end slack] * 1e9}]
  return [list $data $clock $slack]
}

# ----------------------------------------------------------------------------
# Bits of both lanes
# ----------------------------------------------------------------------------

# The data delays are late values of each data transition, and the clock
# insertion is the late value from the hold path, so that no derate stands
# between them in their difference. The slacks are the setup and hold
# checks against the pin window as the constraints time them.
set table [open $report_dir/capture_margin_$corner.csv w]
puts $table "corner,parasitics,lane,bit,edge,flop,data_rise_ns,data_fall_ns,clock_ns,setup_slack_ns,hold_slack_ns"

foreach lane {0 1} {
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
        puts $table [format {%s,%s,%d,%s,%s,,,,,,} $corner $parasitics $lane $name $edge]
        continue
      }
      set data_pin [get_pins -of_objects $flops -filter "name == D"]

      lassign [worst_path $port $data_pin -rise_to max] data_rise
      lassign [worst_path $port $data_pin -fall_to max] data_fall
      lassign [worst_path $port $data_pin -to max] - - setup_slack
      lassign [worst_path $port $data_pin -to min] - clock hold_slack

      set values [list $data_rise $data_fall $clock $setup_slack $hold_slack]
      set values [lmap value $values {
        if {$value eq {}} {list} else {format %.3f $value}
      }]
      puts $table [join [concat [list $corner $parasitics $lane $name $edge [get_full_name $flops]] $values] ,]
    }
  }
}
close $table
