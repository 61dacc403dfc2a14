set faults 0

# SLOW CORNER LIBRARIES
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
# One mode per session, so that no clock or delay of another mode is left behind. A name that
# matches nothing prints a warning, which the caller counts.
puts "CHECK reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
check_setup -verbose

# TIMING AFTER PLACEMENT
# Ideal clocks and placement parasitics, so these figures only track the trend between runs
set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    puts "CHECK illegal macro $name: status [$inst getPlacementStatus]"
    incr faults
  }
  # The memories have horizontal and vertical pin layers, so a quarter turn is never legal
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "CHECK illegal macro $name: orientation [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK illegal macro $name: outside the core"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CHECK illegal macro $name: overlaps [$other getName]"
      incr faults
    }
  }
}
puts "CHECK [llength $macros] macros"

# PLACEMENT
# A placement fault is an error of the tool, caught so that the supply checks still run
if {[catch {check_placement -verbose} message]} {
  puts "CHECK illegal placement: $message"
  incr faults
}

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 20} {
        puts "CHECK unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "CHECK $open_pins unconnected supply pins"
  incr faults
}

if {$faults > 0} {
  puts "CHECK failed with $faults faults"
  exit 1
}
puts "CHECK done"
