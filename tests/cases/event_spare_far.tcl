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
    # The spare of the committed-report event, north of the banks, moves
    # 300 um east of its driver.
    set moved [$block findInst ${spare_prefix}event_report_committed_buf8_0]
    if {$moved eq "NULL"} {
      puts "event_spare_far: no event spare for report_committed"
      exit 2
    }
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 300 * $dbu}] $y
    puts "event_spare_far: [$moved getName] moved 300 um east"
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
