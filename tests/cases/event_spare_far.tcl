# ----------------------------------------------------------------------------
# event_spare_far.tcl
# Placed copy with an event spare moved off or an event cut
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/event_spares.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT)

# The placed layout must pass, or the case proves nothing. A refusal here
# raises an error instead of ending the run as the edited copy's would.
rename fail flow_fail
proc fail {message} {
  return -code error $message
}
set failed [catch {check_event_spares $::env(REPORT_DIR)/spare_events_placed.rpt} message]
rename fail {}
rename flow_fail fail
if {$failed} {
  puts "event_spare_far: the placed layout fails before the edit: $message"
  exit 2
}
puts "event_spare_far: the placed layout passes"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
switch $::env(EVENT_CASE) {
  far {
    # The spare of the committed-report event moves 300 um from its driver,
    # east or else west, whichever lands clear of the macros' halos.
    set moved [$block findInst ${spare_prefix}event_report_committed_buf8_0]
    if {$moved eq "NULL"} {
      puts "event_spare_far: no event spare for report_committed"
      exit 2
    }
    lassign [$moved getLocation] x y
    set target {}
    foreach {side step} {east 300 west -300} {
      set to_x [expr {$x + $step * $dbu}]
      set clear 1
      foreach halo [macro_halos] {
        lassign $halo x0 y0 x1 y1
        if {$to_x > $x0 && $to_x < $x1 && $y > $y0 && $y < $y1} {
          set clear 0
        }
      }
      if {$clear} {
        set target [list $side $to_x]
        break
      }
    }
    if {$target eq {}} {
      puts "event_spare_far: no clear place 300 um from the report_committed spare"
      exit 2
    }
    $moved setPlacementStatus PLACED
    $moved setLocation [lindex $target 1] $y
    puts "event_spare_far: [$moved getName] moved 300 um [lindex $target 0]"
  }
  cut {
    # The counter's first gate loses the request-dropped event, which the
    # query must then refuse to guess.
    foreach event [counter_events] {
      if {[dict get $event name] eq "request_dropped"} {
        set net [dict get $event net]
      }
    }
    foreach candidate [$block getNets] {
      if {[string map {\\ {}} [$candidate getName]] eq "$spare_event_counter\[13\]\[0\]"} {
        set counter [$candidate getName]
      }
    }
    set data [[[[net_driver [$block findNet $counter]] getInst] findITerm D] getNet]
    set gate [[net_driver $data] getInst]
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
        puts "event_spare_far: [$gate getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
      }
    }
  }
}
check_event_spares $::env(REPORT_DIR)/spare_events_bad.rpt
