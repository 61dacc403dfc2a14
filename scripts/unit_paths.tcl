proc input_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "unit paths: $name is not set"
    exit 2
  }
  foreach path [string trim $::env($name)] {
    if {![file readable $path]} {
      puts "unit paths: $name names $path, which cannot be read"
      exit 2
    }
  }
  return [string trim $::env($name)]
}

# PLACED LAYOUT AT THE SLOW CORNER
foreach liberty [input_file LIBERTY_SLOW] {
  read_liberty $liberty
}
read_db [input_file PLACED_DB]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc [input_file UNIT_SDC]
estimate_parasitics -placement

# WORST PATH INTO AND OUT OF EACH UNIT
# Scan flops, clock gates, OCV and uncertainty are in the placed design and its constraints, with ideal clocks
set failures 0
set limit [expr {[info exists ::env(UNIT_SLACK_LIMIT_PS)] ? $::env(UNIT_SLACK_LIMIT_PS) : 0.0}]
if {![info exists ::env(UNIT_NAMES)] || [llength $::env(UNIT_NAMES)] == 0} {
  puts "unit paths: UNIT_NAMES is not set"
  exit 2
}
foreach unit $::env(UNIT_NAMES) {
  set registers [get_cells -quiet -filter "is_sequential == 1" "${unit}.*"]
  if {[llength $registers] == 0} {
    puts "unit paths: no registers in $unit"
    incr failures
    continue
  }
  foreach direction {from to} {
    set pins [expr {$direction eq "from" ? [get_pins -of_objects $registers -filter "direction == output"] \
      : [get_pins -of_objects $registers -filter "direction == input"]}]
    set paths [find_timing_paths -$direction $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "unit paths: no timed path $direction $unit"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= $limit ? "ok" : "MISS"}]
    if {$verdict eq "MISS"} { incr failures }
    puts [format "%-12s %-4s worst %+8.1f ps  %s -> %s  %s" $unit $direction $slack $start $end $verdict]
  }
}
puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]
