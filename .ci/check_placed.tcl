set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS
# Every mode's file is read; a name that matches nothing prints a warning that the caller counts
foreach sdc $::env(MODE_SDCS) {
  puts "CHECK reading $sdc"
  read_sdc $sdc
  estimate_parasitics -placement
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# MACROS AND PLACEMENT
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "CHECK done"
