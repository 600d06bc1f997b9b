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
    # One load of the committed-report event moves 1,500 um from the
    # driver, east or else west, so that the net alone takes the driver's
    # reach and no spare buffer, however near, can tap it.
    foreach event [counter_events] {
      if {[dict get $event name] eq "report_committed"} {
        set net [dict get $event net]
        set driver [dict get $event driver]
      }
    }
    set moved {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string first $spare_prefix [$inst getName]] != 0} {
        set moved $inst
        break
      }
    }
    if {$moved eq {}} {
      puts "event_spare_far: no load of [$net getName] to move"
      exit 2
    }
    lassign [$moved getLocation] x y
    set core [$block getCoreArea]
    set step [expr {1500 * $dbu}]
    set to_x [expr {$x + $step < [$core xMax] ? $x + $step : $x - $step}]
    $moved setPlacementStatus PLACED
    $moved setLocation $to_x $y
    puts "event_spare_far: [$moved getName], a load of [$net getName], moved 1500 um"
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
