# ----------------------------------------------------------------------------
# place.tcl
# Incremental placement, repair and detailed placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/place.tcl

set stage_dir $::env(STAGE_DIR)
set top       $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0 -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports

# Setup repair runs only on a miss. On a met clock it still resizes most
# cells for margin, which costs area and nothing else.
if {[worst_slack -max] < 0} {
  repair_timing -setup
}

source $::env(FLOW_DIR)/spares.tcl

# The legalizer ignores soft blockages and fills the column channels from
# the crowded rows at their ends. Hard copies hold the channels empty while
# it runs, and go again so that the fixed taps in them stay legal.
set block  [ord::get_db_block]
set copies {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set copy [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend copies $copy
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Spare cells keep the place of the first legalization from here on.
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    $inst setPlacementStatus FIRM
  }
}

# Legalization moves cells by up to 250 um out of the crowded rows, which
# breaks slew limits on some of their nets, so they are repaired again.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -case_ports
detailed_placement
foreach copy $copies {
  odb::dbBlockage_destroy $copy
}
check_placement -verbose

# Legalization moves the event drivers, so their taps are checked again.
check_event_spares $stage_dir/spare_events.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros $core_polygon $macro_grid {R0 MX}
check_supplies [list $power_net $ground_net] $stage_dir
check_constraints $stage_dir/constraints.rpt $spare_prefix

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max > $stage_dir/wns.rpt
report_tns > $stage_dir/tns.rpt
report_worst_slack -min > $stage_dir/hold_wns.rpt
report_checks -path_delay max -group_path_count $report_paths -format full -fields {fanout capacitance slew} > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

# ----------------------------------------------------------------------------
# Static drop at the macros' rated power
# ----------------------------------------------------------------------------

foreach macro [get_cells -filter "ref_name == $macro_master" *] {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_power
}
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0
analyze_power_grid -net $power_net -source_type BUMPS -voltage_file $stage_dir/drop_$power_net.csv
analyze_power_grid -net $ground_net -source_type BUMPS -voltage_file $stage_dir/drop_$ground_net.csv

write_spares $stage_dir/spares.txt $spare_prefix

write_db      $stage_dir/$top.odb
write_def     $stage_dir/$top.def
write_verilog -remove_cells $tap_master $stage_dir/$top.v
