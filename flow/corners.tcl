# ----------------------------------------------------------------------------
# corners.tcl
# Database, modes and corners of the back-end stages
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(OUTLINE_TCL)

read_db $::env(INPUT_DB)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAM has a typical view only, so it stands in at both corners with
# the derates that the constraints give it.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_FAST)
read_liberty $::env(LIB_SRAM)

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Port delays count from the register whose clock latency is nearest the
# mean over every scene that has the clock when the constraints are read.
# The functional mode is therefore read while the shift mode is still
# empty, as a lane flop, which core_clk reaches only in shift, would
# otherwise serve it as the reference.
set mode_files [dict create \
  func  [list $::env(SDC_FILE) $::env(SCAN_SDC_FILE)] \
  shift [list $::env(SHIFT_SDC_FILE)]]

proc read_mode {mode} {
  foreach file [dict get $::mode_files $mode] {
    read_sdc -mode $mode $file
  }
  set_mode func
}

set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach {corner library} [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)] {
    define_scene ${mode}_$corner -mode $mode -liberty [list $library $::env(LIB_SRAM)]
    lappend scenes ${mode}_$corner
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# The reference register is chosen by estimated latencies once the tree is
# built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
}
if {![info exists loaded_modes]} {
  set loaded_modes {func shift}
}
foreach mode $loaded_modes {
  read_mode $mode
}
