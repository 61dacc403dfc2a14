package require json

proc input_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "endpoint classes: $name is not set"
    exit 2
  }
  set paths [string trim $::env($name)]
  foreach path $paths {
    if {![file readable $path]} {
      puts "endpoint classes: $name names $path, which cannot be read"
      exit 2
    }
  }
  return $paths
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {message} {
  puts "endpoint classes: $message"
  exit 2
}

set grade [setting PIMSEQ_GRADE 1000]
set threshold [setting SLACK_THRESHOLD_PS 0]
set worst_count [setting WORST_PATHS 10]
set out [setting ENDPOINT_OUT endpoint_classes]
file mkdir $out

# LAYOUT AND LIBRARIES
# The netlist is the one that sign-off times, and the DEF only gives it its placement
foreach lef [input_file LEF_FILES] {
  read_lef $lef
}
foreach liberty [input_file LIBERTY_SLOW] {
  read_liberty $liberty
}
read_verilog [input_file FINAL_V]
if {[catch {link_design pimseq} message]} {
  stop "the netlist does not link: $message"
}
read_def -incremental [input_file FINAL_DEF]
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  stop "$unplaced instances of the netlist have no place in the DEF"
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} { return $pin }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return $port }
  stop "no pin or port $name"
}

proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { set pin [sta::get_port_pin_error port [pin_or_port $name]] }
  set net [$pin net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# PARASITICS
read_spef [input_file SPEF]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no annotation summary for the parasitics"
}
# Drivers of nets without loads carry no parasitics, so only nets with a load count
set missing 0
if {$unannotated > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set net [net_of $name]
    if {$net eq ""} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
    if {[llength $loads] + [llength $outputs] > 0} { incr missing }
  }
}
if {$missing > 0} {
  stop "$missing loaded nets have no parasitics"
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, so the parasitics come first
set ::env(PIMSEQ_GRADE) $grade
set ::clock_tree_built 1
if {[catch {source [input_file ENDPOINT_SDC]} message]} {
  stop "the constraints do not load: $message"
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
if {[info commands mean_clock_arrival] eq ""} {
  stop "the constraints did not bring the mean clock arrival"
}
puts [format "grade %s MHz, clk_core %.0f ps, slow corner with the derates of the constraints, threshold %s ps" \
  $grade $period $threshold]

# ENDPOINTS UNDER THE THRESHOLD
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$threshold - 0.001}] -format json
set text [sta::redirect_string_end]
if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
  stop "the timing report could not be read"
}

# One endpoint can end paths in more than one group, so each keeps its worst
set worst {}
foreach check [dict get $report checks] {
  set endpoint [dict get $check endpoint]
  if {![dict exists $worst $endpoint] || [dict get $check slack] < [dict get $worst $endpoint slack]} {
    dict set worst $endpoint $check
  }
}

# Unit of a pin: its top-level instance, or the group of its port
proc unit {pin} {
  if {[string first / $pin] >= 0} {
    set top [lindex [split [lindex [split $pin /] 0] .] 0]
    return [expr {[regexp {^u_} $top] ? $top : "top"}]
  }
  foreach {pattern group} {
    {^(req|rsp)_} fabric_ports
    {^phy[01]_} phy_ports
    {^ring_} ring_ports
    {^lane[0-3]_} lane_ports
    {^csr_} csr_ports
    {^scan_} scan_ports
    {^rst_} reset_ports
  } {
    if {[regexp $pattern $pin]} { return $group }
  }
  return other_ports
}

# Port budgets count from each clock's mean arrival, which takes a pass over the tree
proc mean_arrival {clock} {
  if {![info exists ::mean_arrivals($clock)]} {
    set ::mean_arrivals($clock) [expr {[mean_clock_arrival $clock] * 1e-12}]
  }
  return $::mean_arrivals($clock)
}

# PATH FIGURES
# Times in the JSON report are in seconds and places in metres. Every figure below is taken from
# the clock pin of the start register or from the port.
set rows {}
foreach {endpoint check} $worst {
  set points [dict get $check source_path]
  if {[llength $points] == 0} { stop "the path to $endpoint has no points" }
  foreach point $points {
    foreach key {pin arrival x y instance cell} {
      if {![dict exists $point $key]} { stop "a point on the path to $endpoint has no $key" }
    }
  }
  set first [lindex $points 0]
  set last [lindex $points end]
  set startpoint [dict get $check startpoint]
  set start_port [expr {[dict get $first instance] eq ""}]
  set end_port [expr {[dict get $last instance] eq ""}]
  set launch_clock [expr {[dict exists $check source_clock] ? [dict get $check source_clock] : "none"}]
  set capture_clock [expr {[dict exists $check target_clock] ? [dict get $check target_clock] : "none"}]
  set bound [expr {[dict get $check path_group] eq "path delay"}]

  # Clock latencies, the mean arrival standing in at a port
  set launch_latency 0.0
  if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
    set launch_latency [dict get [lindex [dict get $check source_clock_path] end] arrival]
  } elseif {$start_port && !$bound && $launch_clock ne "none"} {
    set launch_latency [mean_arrival $launch_clock]
  }
  set capture_latency 0.0
  if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]] > 0} {
    set capture_latency [dict get [lindex [dict get $check target_clock_path] end] arrival]
  } elseif {$end_port && !$bound && $capture_clock ne "none"} {
    set capture_latency [mean_arrival $capture_clock]
  }
  set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0.0}]
  set skew [expr {$bound ? 0.0 : $capture_latency - $launch_latency + $crpr}]

  # Launch: clock to output of the start register or macro, or the budget ahead of an input port
  set clock_to_output 0.0
  set external 0.0
  if {$start_port} {
    set external [expr {[dict get $first arrival] - $launch_latency}]
  } else {
    set clock_to_output [expr {[dict get $first arrival] - $launch_latency}]
  }
  set setup 0.0
  if {$end_port} {
    set external [expr {$external + [dict get $check margin]}]
  } else {
    set setup [dict get $check margin]
  }

  # Cell arcs stay within an instance, net arcs join two
  set cell $clock_to_output
  set wire 0.0
  set hold 0.0
  set length 0.0
  set depth 0
  set buffers 0
  set hold_cells 0
  set fanout 0
  set fanout_stage 0.0
  set wire_load 0.0
  set all_load 0.0
  set macros {}
  if {[string match fakeram* [dict get $first cell]]} { lappend macros [dict get $first instance] }
  set previous $first
  set stage_start [dict get $first arrival]
  foreach point [lrange $points 1 end] {
    set delay [expr {[dict get $point arrival] - [dict get $previous arrival]}]
    if {[dict get $point instance] eq [dict get $previous instance] && [dict get $point instance] ne ""} {
      set cell [expr {$cell + $delay}]
      incr depth
      if {[regexp {^(BUF|INV|HB)} [dict get $point cell]]} { incr buffers }
      if {[regexp {^HB} [dict get $point cell]]} {
        incr hold_cells
        set hold [expr {$hold + $delay}]
      }
    } else {
      set wire [expr {$wire + $delay}]
      set length [expr {$length + abs([dict get $point x] - [dict get $previous x]) \
        + abs([dict get $point y] - [dict get $previous y])}]

      # A driver's stage runs from its input to the pin that the path takes on its net
      set driven [net_of [dict get $previous pin]]
      if {$driven ne ""} {
        set loads [llength [get_pins -quiet -of_objects $driven -filter "direction==input"]]
        incr loads [llength [get_ports -quiet -of_objects $driven -filter "direction==output"]]
        set stage [expr {[dict get $point arrival] - $stage_start}]
        if {$loads > $fanout || ($loads == $fanout && $stage > $fanout_stage)} {
          set fanout $loads
          set fanout_stage $stage
        }
        set wire_load [expr {$wire_load + [$driven wire_capacitance [sta::cmd_scene] max]}]
        set all_load [expr {$all_load + [$driven capacitance [sta::cmd_scene] max]}]
      }
      set stage_start [dict get $point arrival]
      if {[string match fakeram* [dict get $point cell]]} { lappend macros [dict get $point instance] }
    }
    set previous $point
  }
  set reach [expr {abs([dict get $last x] - [dict get $first x]) + abs([dict get $last y] - [dict get $first y])}]

  lappend rows [dict create \
    slack [expr {[dict get $check slack] * 1e12}] \
    capture_clock $capture_clock launch_clock $launch_clock \
    group [dict get $check path_group] bound $bound \
    startpoint $startpoint endpoint $endpoint \
    start_unit [unit $startpoint] unit [unit $endpoint] \
    port [expr {$start_port || $end_port}] \
    depth $depth buffers $buffers hold_cells $hold_cells hold [expr {$hold * 1e12}] \
    cell [expr {$cell * 1e12}] wire [expr {$wire * 1e12}] \
    cell_pct [expr {$cell + $wire > 0 ? 100.0 * $cell / ($cell + $wire) : 0.0}] \
    wire_load [expr {$all_load > 0 ? 100.0 * $wire_load / $all_load : 0.0}] \
    clock_to_output [expr {$clock_to_output * 1e12}] setup [expr {$setup * 1e12}] \
    external [expr {$external * 1e12}] \
    fanout $fanout fanout_stage [expr {$fanout_stage * 1e12}] \
    macro [expr {[llength $macros] ? [join [lsort -unique $macros] ,] : "-"}] \
    length [expr {$length * 1e6}] reach [expr {$reach * 1e6}] skew [expr {$skew * 1e12}]]
}

# CAUSES
# The first rule that holds names the cause. Data is the cell and net delay from the start
# register's clock pin, or from the port, to the endpoint.
#   macro access    a fakeram launches or captures the path (its clock to output or its setup)
#   port budget     a port starts or ends the path, and its budget outside the block takes at
#                   least 30% of the capture clock's period
#   hold buffers    hold cells (HB*) take at least 25% of the data delay
#   clock skew      the capture clock arrives earlier than the launch clock, and the path would
#                   reach the threshold with the two balanced
#   fanout          the stage that drives the largest fanout has at least 16 loads and takes at
#                   least 15% of the data delay
#   wire/placement  the path runs at least 150 um, or net delay is at least 10% of the data delay,
#                   or wire is at least half of the capacitance that the path's drivers load
#   logic depth     at least 12 cell stages after the start point
#   slow cells      the rest: few stages, each of them slow
proc cause {row threshold} {
  set data [expr {[dict get $row cell] + [dict get $row wire]}]
  if {[dict get $row macro] ne "-"} { return "macro access" }
  if {[dict get $row port] && ![dict get $row bound]} {
    set period [get_property [get_clocks [dict get $row capture_clock]] period]
    if {[dict get $row external] >= 0.3 * $period} { return "port budget" }
  }
  if {[dict get $row hold] >= 0.25 * $data} { return "hold buffers" }
  if {[dict get $row skew] < 0 && [dict get $row slack] - [dict get $row skew] >= $threshold} {
    return "clock skew"
  }
  if {[dict get $row fanout] >= 16 && [dict get $row fanout_stage] >= 0.15 * $data} { return "fanout" }
  if {[dict get $row length] >= 150 || [dict get $row wire] >= 0.1 * $data || [dict get $row wire_load] >= 50} {
    return "wire/placement"
  }
  if {[dict get $row depth] >= 12} { return "logic depth" }
  return "slow cells"
}

set rows [lmap entry [lsort -real -index 0 [lmap row $rows { list [dict get $row slack] $row }]] {
  set row [lindex $entry 1]
  dict set row cause [cause $row $threshold]
}]

# ENDPOINT TABLE
set columns {slack capture_clock launch_clock startpoint endpoint start_unit unit cause depth buffers
  hold_cells cell wire cell_pct wire_load clock_to_output setup external skew fanout fanout_stage
  macro length reach}
set table [open $out/endpoints.tsv w]
puts $table [join $columns \t]
foreach row $rows {
  set fields {}
  foreach column $columns {
    set value [dict get $row $column]
    lappend fields [expr {[string is integer -strict $value] || ![string is double -strict $value] ? $value : [format %.1f $value]}]
  }
  puts $table [join $fields \t]
}
close $table

# SUMMARY
set causes {"logic depth" "wire/placement" "fanout" "macro access" "port budget" "clock skew" "hold buffers" "slow cells"}
set summary [open $out/summary.txt w]
proc line {channel text} {
  puts $text
  puts $channel $text
}
if {[llength $rows]} {
  line $summary [format "%d endpoints with setup slack under %s ps at %s MHz, worst %.1f ps" [llength $rows] $threshold \
    $grade [dict get [lindex $rows 0] slack]]
} else {
  line $summary "no endpoint with setup slack under $threshold ps at $grade MHz"
}

set by_unit {}
set worst_by_unit {}
foreach row $rows {
  set unit [dict get $row unit]
  dict incr by_unit $unit
  dict incr by_unit "$unit|[dict get $row cause]"
  if {![dict exists $worst_by_unit $unit]} { dict set worst_by_unit $unit [dict get $row slack] }
}
set heading [format "%-14s %6s %9s" unit count "worst ps"]
foreach cause $causes { append heading [format " %14s" $cause] }
line $summary ""
line $summary $heading
set units [lsort [lsearch -all -inline -not [dict keys $by_unit] *|*]]
foreach unit $units {
  set text [format "%-14s %6d %9.1f" $unit [dict get $by_unit $unit] [dict get $worst_by_unit $unit]]
  foreach cause $causes {
    append text [format " %14s" [expr {[dict exists $by_unit "$unit|$cause"] ? [dict get $by_unit "$unit|$cause"] : "."}]]
  }
  line $summary $text
}
set text [format "%-14s %6d %9s" all [llength $rows] ""]
foreach cause $causes {
  append text [format " %14d" [llength [lmap row $rows { expr {[dict get $row cause] eq $cause ? 1 : [continue]} }]]]
}
line $summary $text

# Medians of the measured figures in each cause
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
line $summary ""
line $summary [format "%-15s %6s %9s %6s %8s %7s %8s %7s %8s" cause count "worst ps" depth "cell %" fanout \
  "length" "skew" "external"]
foreach cause $causes {
  set members [lmap row $rows { expr {[dict get $row cause] eq $cause ? $row : [continue]} }]
  if {[llength $members] == 0} { continue }
  set figures {}
  foreach key {depth cell_pct fanout length skew external} {
    lappend figures [median [lmap row $members { dict get $row $key }]]
  }
  line $summary [format "%-15s %6d %9.1f %6d %8.1f %7d %6.0f um %7.1f %8.1f" $cause [llength $members] \
    [dict get [lindex $members 0] slack] {*}$figures]
}

# ENDPOINTS BY PATH GROUP
# Every timed endpoint in each clock's group and in the group of the delay bounds, so that the
# counts above stand against a whole
line $summary ""
line $summary [format "%-11s %18s %18s %18s %18s" group "registers under" "clock gates under" "macro pins under" "ports under"]
set groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
lappend groups "path delay"
set kinds {register gate macro port}
foreach group $groups {
  set counts {}
  foreach kind $kinds { dict set counts $kind 0; dict set counts ${kind}_under 0 }
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $group max]
    if {$slack > 1e20} { continue }
    if {[sta::Pin_is_top_level_port $pin]} {
      set kind port
    } else {
      set master [get_property [$pin instance] ref_name]
      set kind [expr {[string match fakeram* $master] ? "macro" : [string match ICG* $master] ? "gate" : "register"}]
    }
    dict incr counts $kind
    if {$slack < $threshold} { dict incr counts ${kind}_under }
  }
  set text [format "%-11s" $group]
  foreach kind $kinds {
    append text [format " %18s" "[dict get $counts ${kind}_under] of [dict get $counts $kind]"]
  }
  line $summary $text
}

# PORT GROUPS
# The worst path from the inputs and to the outputs of each group, whatever the threshold
line $summary ""
line $summary [format "%-14s %16s %16s" "port group" "inputs worst ps" "outputs worst ps"]
set port_groups {}
foreach port [get_ports *] {
  dict lappend port_groups [unit [get_full_name $port]] $port
}
# Clock and test pins fall in other_ports and are left out
foreach group [lsort [dict keys $port_groups]] {
  if {$group eq "other_ports"} { continue }
  set text [format "%-14s" $group]
  foreach direction {input output} {
    set ports [lmap port [dict get $port_groups $group] {
      expr {[get_property $port direction] eq $direction ? $port : [continue]}
    }]
    set ends {}
    if {[llength $ports]} {
      set ends [find_timing_paths -path_delay max -[expr {$direction eq "input" ? "from" : "to"}] $ports \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    set worst_slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    append text [format " %16s" $worst_slack]
  }
  line $summary $text
}
close $summary

# WORST PATHS IN FULL
set report [open $out/worst_paths.rpt w]
foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
  sta::redirect_string_begin
  report_checks -path_delay max -to [pin_or_port [dict get $row endpoint]] \
    -fields {fanout cap slew input_pins nets} -digits 1
  set text [sta::redirect_string_end]
  puts $report [format "cause: %s, depth %d, cell %.1f ps, net %.1f ps, fanout %d, length %.0f um, skew %.1f ps" \
    [dict get $row cause] [dict get $row depth] [dict get $row cell] [dict get $row wire] [dict get $row fanout] \
    [dict get $row length] [dict get $row skew]]
  puts $report $text
}
close $report
puts "tables in $out: endpoints.tsv, summary.txt, worst_paths.rpt"
