proc input_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock trees: $name is not set"
    exit 2
  }
  set paths [string trim $::env($name)]
  foreach path $paths {
    if {![file readable $path]} {
      puts "clock trees: $name names $path, which cannot be read"
      exit 2
    }
  }
  return $paths
}

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set skew_limit [limit CLOCK_SKEW_LIMIT_PS 80]
set insertion_limit [limit CLOCK_INSERTION_LIMIT_PS 350]
set judged {clk_core clk_lane0 clk_lane1 clk_lane2 clk_lane3}
set clocks [concat $judged clk_csr]

# GRADE
# PIMSEQ_GRADE read as the constraints read it, 800 MHz when unset
set grade 800
if {[info exists ::env(PIMSEQ_GRADE)]} { set grade $::env(PIMSEQ_GRADE) }
switch -- $grade {
  800 {
    set period 1250
    set csr_period 10000
  }
  1000 {
    set period 1000
    set csr_period 8000
  }
  default {
    puts "clock trees: PIMSEQ_GRADE must be 800 or 1000, not $grade"
    exit 2
  }
}

# CORNERS
# Each corner runs in a session of its own, because a pin's arrival would otherwise be the worst of all corners
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
  puts "grade $grade MHz: clk_core and lane clocks $period ps, clk_csr $csr_period ps"
  set failures 0
  foreach corner {slow fast} {
    set ::env(CLOCK_TREE_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -threads 4 -no_splash -exit [info script] 2>@1} output options]
    puts [regsub {\n?child process exited abnormally$} $output {}]
    if {$status} {
      set code [lindex [dict get $options -errorcode] 0]
      if {$code ne "CHILDSTATUS"} {
        puts "clock trees: the $corner session did not run: $output"
      }
      incr failures
    }
  }
  puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}
set corner $::env(CLOCK_TREE_CORNER)
set upper [string toupper $corner]

# LAYOUT AND LIBRARIES
foreach lef [input_file LEF_FILES] {
  read_lef $lef
}
foreach liberty [input_file LIBERTY_$upper] {
  read_liberty $liberty
}
read_def [input_file FINAL_DEF]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "clock trees: the DEF holds no design"
  exit 2
}

# CLOCKS
foreach name $clocks {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    puts "clock trees: no port $name"
    exit 2
  }
  create_clock -name $name -period [expr {$name eq "clk_csr" ? $csr_period : $period}] $port
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $clocks]
set_propagated_clock [all_clocks]

# A driver whose net has no load has nothing to annotate, so only loaded nets count
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} { return -1 }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    if {[llength $net] == 0} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] + [llength $outputs] > 0} { lappend missing [get_full_name $net] }
  }
  return $missing
}

# PARASITICS
# A named set would be counted but never used for delays, so the session reads the file unnamed
read_spef [input_file SPEF_$upper]
set missing [unannotated_nets]
if {$missing eq "-1"} {
  puts "clock trees: no annotation summary for the $corner parasitics"
  exit 2
}
set failures 0
if {[llength $missing] > 0} {
  puts "clock trees: [llength $missing] loaded nets have no parasitics at the $corner corner, among them [lrange $missing 0 9]"
  incr failures
}

# Latency counts from the clock port, after the driving cell, so the port's arrival is taken at the
# pins of its net (the wire from the port to them is under 1 ps)
proc port_arrival {name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# TREES
foreach name $clocks {
  set origin [port_arrival $name]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set latency [expr {[get_property $pin arrival_max_rise] - $origin}]
    if {[$master isBlock]} {
      lappend macros [list [get_full_name $pin] $latency]
    } else {
      lappend flops $latency
    }
  }
  if {[llength $flops] == 0} {
    puts "clock trees: $name reaches no register at the $corner corner"
    incr failures
    continue
  }

  set all [concat $flops [lmap macro $macros { lindex $macro 1 }]]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  if {$name in $judged} {
    set verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "ok" : "FAIL"}]
    set limits [format "(limits %s, %s)" $skew_limit $insertion_limit]
  } else {
    set verdict "report only"
    set limits "(no target)"
  }
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%-9s %-4s sinks %5d  flops %6.1f to %6.1f ps  macros %d  skew %6.1f ps  insertion %6.1f ps  %s  %s" \
    $name $corner [llength $all] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
    [llength $macros] $skew $insertion $limits $verdict]
  foreach macro [lsort -real -index 1 $macros] {
    puts [format "%-9s %-4s   macro %-40s %6.1f ps" $name $corner {*}$macro]
  }
}

exit [expr {$failures == 0 ? 0 : 1}]
