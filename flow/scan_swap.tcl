# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings/scan.tcl

set block     [ord::get_db_block]
set db        [ord::get_db]
set enable    [$block findNet $scan_enable_port]
set swapped   0
set by_master {}

if {$enable eq "NULL"} {
  fail "no net $scan_enable_port"
}

# The scan twin has the same pins plus SCD and SCE, which the database
# cannot swap in place, so each flop is rebuilt under its own name.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $flop_pattern $master -> kind drive]} {
    continue
  }
  set scan_master [$db findMaster $scan_prefix$kind$drive]
  if {$scan_master eq "NULL"} {
    fail "$master has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable

  # Until the chains are stitched each flop shifts its own output, so that
  # no scan data pin is left open and untimed.
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  dict incr by_master [$scan_master getName]
  incr swapped
}

puts "scan: $swapped flops swapped"
dict for {master count} $by_master {
  puts [format "  %-28s %6d" $master $count]
}
