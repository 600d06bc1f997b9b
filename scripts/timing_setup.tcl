# ----------------------------------------------------------------------------
# timing_setup.tcl
# Layout, corner and parasitics of a timing check
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set layout $::env(LAYOUT)

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $layout
}

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------

# The SRAM has a typical view only, and it stands in at both corners with
# the derates that the constraints give it.
set corner $::env(CORNER)
read_liberty $::env(CELL_LIB)
read_liberty $::env(LIB_SRAM)

# Clocks are propagated whether or not the tree is built, because insertion
# delay and skew mean nothing on ideal clocks.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# placement: wires estimated from the placement with the platform's layer RC
# extract:   extraction of the routed wires with the kit's rules
# auto:      extraction once signal nets carry wires, placement before
# a file:    a SPEF of this corner
set parasitics $::env(PARASITICS)
set report_dir $::env(REPORT_DIR)

if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set parasitics extract
      break
    }
  }
}

if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  set spef $report_dir/$corner.spef
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_spef $spef
} else {
  read_spef $parasitics
}

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
