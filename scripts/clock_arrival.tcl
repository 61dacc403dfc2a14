proc input_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock arrival: $name is not set"
    exit 2
  }
  set paths [string trim $::env($name)]
  foreach path $paths {
    if {![file readable $path]} {
      puts "clock arrival: $name names $path, which cannot be read"
      exit 2
    }
  }
  return $paths
}

set clocks {clk_core clk_lane0 clk_lane1 clk_lane2 clk_lane3 clk_csr}

# CORNERS
# Each corner runs in a session of its own, because a pin's arrival would otherwise be the worst of all corners
if {![info exists ::env(CLOCK_ARRIVAL_CORNER)]} {
  set window $::env(CLOCK_ARRIVAL_WINDOW_PS)
  set targets $::env(CLOCK_ARRIVAL_TARGETS)
  set means {}
  set failures 0
  foreach corner {slow fast} {
    set ::env(CLOCK_ARRIVAL_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -threads 4 -no_splash -exit [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^mean (\S+) (\S+) ([-0-9.]+)$} $line -> clock line_corner mean]} {
        dict set means $clock $line_corner $mean
      } elseif {[string match "clock arrival:*" $line]} {
        puts $line
      }
    }
    if {$status} {
      puts "clock arrival: the $corner session failed"
      incr failures
    }
  }

  # WINDOW AT THE FAST CORNER
  puts [format "%-9s %9s %9s %9s %9s  %s" clock "slow ps" "fast ps" "aim ps" "shift" verdict]
  foreach clock $clocks {
    if {![dict exists $means $clock slow] || ![dict exists $means $clock fast]} {
      puts "clock arrival: no figure for $clock"
      incr failures
      continue
    }
    # A product with no published arrival to keep, such as the narrow derivative, publishes its own
    if {[llength $targets] == 0} {
      puts [format "%-9s %9.1f %9.1f %9s %9s  %s" $clock [dict get $means $clock slow] [dict get $means $clock fast] - - published]
      continue
    }
    if {![dict exists $targets $clock]} {
      puts "clock arrival: no aim for $clock"
      incr failures
      continue
    }
    set fast [dict get $means $clock fast]
    set shift [expr {$fast - [dict get $targets $clock]}]
    set verdict [expr {abs($shift) <= $window ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-9s %9.1f %9.1f %9.1f %+9.1f  %s" $clock [dict get $means $clock slow] $fast \
      [dict get $targets $clock] $shift $verdict]
  }
  puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}
set corner $::env(CLOCK_ARRIVAL_CORNER)
set upper [string toupper $corner]

# LAYOUT, CONSTRAINTS AND PARASITICS
foreach lef [input_file LEF_FILES] {
  read_lef $lef
}
foreach liberty [input_file LIBERTY_$upper] {
  read_liberty $liberty
}
read_def [input_file FINAL_DEF]
set ::clock_tree_built 1
source [input_file ARRIVAL_SDC]
set_propagated_clock [all_clocks]
read_spef [input_file SPEF_$upper]

# The sign-off command's helper, which the constraints' port budgets count from
foreach clock $clocks {
  puts [format "mean %s %s %.2f" $clock $corner [mean_clock_arrival $clock]]
}
