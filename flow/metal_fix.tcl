source $::env(SCRIPTS_DIR)/load.tcl

# START
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMSEQ_FIX_START)
set block [ord::get_db_block]
set reports $::env(PIMSEQ_FIX_REPORTS)
file mkdir $reports
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }

proc write_list {path items} {
  set channel [open $path w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

proc dont_touch_objects {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { lappend rows "cell\t[$inst getName]" }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { lappend rows "net\t[$net getName]" }
  }
  lsort $rows
}

set start_cells [llength [$block getInsts]]
write_list $reports/dont_touch_start.tsv [dont_touch_objects]

# The router's own picture of the start, for the incremental passes
pin_access
global_route -start_incremental

# EDITS
# The base marks spares, ties and revision pairs dont_touch, and the database refuses to change them.
# Each edit clears the mark on exactly the cell and nets whose pins it changes, makes the change and
# marks them again. New nets are marked as the spares' own nets are.
set new_nets {}
set marked_again {}

proc fix_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "net $name is already in the start" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::new_nets $name
}

proc with_marks_cleared {objects body} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc fix_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set old [$iterm getNet]
  with_marks_cleared [list $inst $old $net] {
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  dict set ::touched $net_name 1
  if {$old ne "NULL"} { dict set ::touched [$old getName] 1 }
}

proc fix_move_loads {from_name to_name} {
  set block [ord::get_db_block]
  set from [$block findNet $from_name]
  set to [$block findNet $to_name]
  if {$from eq "NULL" || $to eq "NULL"} { error "no net $from_name or $to_name" }
  set loads {}
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { error "net $from_name has no load to move" }
  foreach iterm $loads {
    with_marks_cleared [list [$iterm getInst] $from $to] {
      $iterm disconnect
      $iterm connect $to
    }
  }
  dict set ::touched $from_name 1
  dict set ::touched $to_name 1
}

set touched [dict create]
source $::env(PIMSEQ_FIX_EDITS)

foreach name $new_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] < 2} { error "new net $name has [llength [$net getITerms]] pins" }
  $net setDoNotTouch 1
}
set used_cells {}
set channel [open $::env(PIMSEQ_FIX_USED)]
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no used spare $name" }
  # Spare flops were left free in the base, so the tree builder could take them
  if {![string match *_flop_* $name]} { $inst setDoNotTouch 1 }
  lappend used_cells $name
}
close $channel
if {[llength [$block getInsts]] != $start_cells} { error "the edits changed the cell count" }
puts "FIX: [llength $used_cells] spare cells used, [llength $new_nets] new nets, [dict size $touched] nets touched"

# Only nets whose pins changed lose their wires, and the router draws them again
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_list $reports/nets_touched.txt $rerouted
global_route -end_incremental
write_guides $reports/fix.guide

# TIMING ON THE REAL SPARE POSITIONS
# Every endpoint that a new net reaches, at both grades, on the global routes
set ::clock_tree_built 1
set endpoints {}
foreach name $new_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare*_flop_* [$inst getName]]} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach iterm [[$block findNet fix_timing_accepted] getITerms] {
  if {[$iterm isInputSignal]} { lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
foreach grade {800 1000} {
  set ::env(PIMSEQ_GRADE) $grade
  source $::env(PIMSEQ_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts "FIX: grade $grade"
  report_worst_slack -max
  report_worst_slack -min
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { error "endpoint $name of a new net is not in the timing graph" }
    puts "FIX: grade $grade $name"
    report_checks -through $pin -path_delay min_max -format end
  }
  report_checks -through [get_nets {fix_pc0_slot_in_use fix_pc1_slot_in_use fix_flag_next fix_read16}] -path_delay max \
    -fields {slew cap fanout} -digits 1 > $reports/fix_paths_$grade.rpt
}

# DETAILED ROUTING
detailed_route -output_drc $reports/fix_route_drc.rpt -output_maze $reports/maze.log -verbose 1
check_antennas -report_file $reports/fix_antennas.log

# RECORDS
write_list $reports/dont_touch.tsv [dont_touch_objects]
write_db $::env(PIMSEQ_FIX_OUT)
