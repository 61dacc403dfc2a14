package require json

proc input_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "gray buses: $name is not set"
    exit 2
  }
  set paths [string trim $::env($name)]
  foreach path $paths {
    if {![file readable $path]} {
      puts "gray buses: $name names $path, which cannot be read"
      exit 2
    }
  }
  return $paths
}

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set netlist [input_file NETLIST]
set corners {slow fast}
set delay_limit [limit GRAY_DELAY_LIMIT_PS 800]
set spread_limit [limit GRAY_SPREAD_LIMIT_PS 150]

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
    puts "gray buses: PIMSEQ_GRADE must be 800 or 1000, not $grade"
    exit 2
  }
}
puts "grade $grade MHz: clk_core and lane clocks $period ps, clk_csr $csr_period ps"

# LIBRARIES AND NETLIST
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach liberty [input_file LIBERTY_$upper] {
    read_liberty -corner $corner $liberty
  }
}
read_verilog $netlist
if {[catch {link_design pimseq} message]} {
  puts "gray buses: the netlist does not link: $message"
  exit 2
}

# CLOCKS
# The periods only frame the crossings, because every figure below counts from the launch clock pin
set clock_ports [get_ports {clk_core clk_lane* clk_csr}]
if {[llength $clock_ports] != 6} {
  puts "gray buses: expected six clock ports, found [llength $clock_ports]"
  exit 2
}
foreach port $clock_ports {
  set name [get_full_name $port]
  create_clock -name $name -period [expr {$name eq "clk_csr" ? $csr_period : $period}] $port
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
set_propagated_clock [all_clocks]

# A driver whose net has no load has nothing to annotate, so only loaded nets count
proc unannotated_nets {spef_name} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $spef_name -report_unannotated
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
set failures 0
foreach corner $corners {
  set upper [string toupper $corner]
  # A named set is only counted, never used for delays, so the file is read once more for the corner itself
  read_spef -name $corner -corner $corner [input_file SPEF_$upper]
  read_spef -corner $corner [input_file SPEF_$upper]
  set missing [unannotated_nets $corner]
  if {$missing eq "-1"} {
    puts "gray buses: no annotation summary for the $corner parasitics"
    exit 2
  }
  if {[llength $missing] > 0} {
    puts "gray buses: [llength $missing] loaded nets have no parasitics at the $corner corner, among them [lrange $missing 0 9]"
    incr failures
  }
}

# BUSES
# The first synchronizer stage of every Gray pointer is found by name, and its launch register by tracing back
set buses [dict create]
foreach cell [get_cells -hierarchical *stage1*] {
  set name [get_full_name $cell]
  if {![regexp {u_ebuf(\d+)\W.*u_sync_(wr|rd)_gray\W+stage1\D*(\d+)} $name -> lane direction bit]} { continue }
  dict lappend buses "u_ebuf$lane $direction" [list $bit $cell]
}

set expected {}
foreach lane {0 1 2 3} {
  foreach direction {wr rd} { lappend expected "u_ebuf$lane $direction" }
}
foreach bus $expected {
  if {![dict exists $buses $bus]} {
    puts "gray buses: no synchronizer found for the [lindex $bus 1] pointer of [lindex $bus 0]"
    incr failures
  }
}
if {[dict size $buses] != 8} {
  puts "gray buses: found [dict size $buses] buses, expected 8"
  incr failures
}

proc path_delay {clock_pin data_pin corner kind} {
  sta::redirect_string_begin
  report_checks -from $clock_pin -to $data_pin -scenes $corner -path_delay $kind -format json
  set text [sta::redirect_string_end]
  set report [json::json2dict $text]
  set checks [dict get $report checks]
  if {[llength $checks] != 1} { return "" }
  set check [lindex $checks 0]
  set launch [lindex [dict get $check source_clock_path] end]
  set arrival [lindex [dict get $check source_path] end]
  return [list [expr {([dict get $arrival arrival] - [dict get $launch arrival]) * 1e12}] \
    [dict get $check source_clock] [dict get $check target_clock]]
}

# MEASURE
foreach bus $expected {
  if {![dict exists $buses $bus]} { continue }
  lassign $bus ebuf direction
  set bits [lsort -integer -index 0 [dict get $buses $bus]]
  if {[lmap entry $bits { lindex $entry 0 }] ne {0 1 2 3}} {
    puts "gray buses: $ebuf $direction pointer has bits [lmap entry $bits { lindex $entry 0 }], expected 0 to 3"
    incr failures
    continue
  }

  # Launch register of each bit
  set launches {}
  foreach entry $bits {
    lassign $entry bit cell
    set data_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} { set data_pin $pin }
    }
    set starts [get_fanin -to $data_pin -flat -startpoints_only]
    if {[llength $starts] != 1 || [get_property [lindex $starts 0] direction] ne "input"
        || ![string match *CLK [get_full_name [lindex $starts 0]]]} {
      puts "gray buses: $ebuf $direction bit $bit is not driven by exactly one register"
      incr failures
      continue
    }
    lappend launches [list $bit [lindex $starts 0] $data_pin]
  }
  if {[llength $launches] != 4} { continue }

  foreach corner $corners {
    set late {}
    set early {}
    set clocks {}
    foreach launch $launches {
      lassign $launch bit clock_pin data_pin
      set maximum [path_delay $clock_pin $data_pin $corner max]
      set minimum [path_delay $clock_pin $data_pin $corner min]
      if {$maximum eq "" || $minimum eq ""} {
        puts "gray buses: no timed path for $ebuf $direction bit $bit at the $corner corner"
        incr failures
        continue
      }
      lappend late [lindex $maximum 0]
      lappend early [lindex $minimum 0]
      lappend clocks [lrange $maximum 1 2]
    }
    if {[llength $late] != 4} { continue }

    # A write pointer runs from its lane clock into clk_core, a read pointer the other way
    lassign [lindex $clocks 0] from to
    set lane [string range $ebuf end end]
    set wanted [expr {$direction eq "wr" ? [list clk_lane$lane clk_core] : [list clk_core clk_lane$lane]}]
    if {[lsort -unique $clocks] ne [list $wanted]} {
      puts "gray buses: $ebuf $direction pointer crosses [lsort -unique $clocks], expected $wanted"
      incr failures
    }

    # Spread is taken from the fastest edge of any bit to the slowest edge of any bit
    set longest [tcl::mathfunc::max {*}$late]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$early]}]
    set verdict [expr {$longest <= $delay_limit && $spread <= $spread_limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { incr failures }
    puts [format "%-8s %-2s %-5s %-9s -> %-9s bits %s  max %6.1f ps (limit %s)  spread %6.1f ps (limit %s)  %s" \
      $ebuf $direction $corner $from $to [join [lmap value $late { format %.1f $value }] /] \
      $longest $delay_limit $spread $spread_limit $verdict]
  }
}

puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]
