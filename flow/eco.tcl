source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_edit.tcl]

# START
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMSEQ_ECO_START)
source [file join [file dirname [info script]] hold_repair.tcl]
set block [ord::get_db_block]
set reports $::env(PIMSEQ_ECO_REPORTS)
file mkdir $reports
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }

set ::clock_tree_built 1
source $::env(PIMSEQ_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {rst_*}]

foreach inst [$block getInsts] {
  set ::start_cell([$inst getName]) 1
}
foreach net [$block getNets] {
  set start_net([$net getName]) 1
}

set fill_masters $::env(FILL_CELLS)
proc is_filler {inst} {
  expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}
}

proc write_list {path items} {
  set channel [open $path w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

# The router's own picture of the start, for the incremental passes
pin_access
global_route -start_incremental

# PATCH
# The nets on the patch's pins lose or gain a load, so their wires are routed again
set touched_nets [dict create]
set channel [open $::env(PIMSEQ_ECO_PATCH)]
set patch_lines [split [read $channel] \n]
close $channel
foreach line $patch_lines {
  if {[string trim $line] eq ""} { continue }
  set words [lassign $line command]
  switch -- $command {
    eco_remove_cell {
      set inst [$block findInst [lindex $words 0]]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] 1 }
        }
      }
    }
    eco_disconnect {
      set inst [$block findInst [lindex $words 0]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm [lindex $words 1]] getNet]
        if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
      }
    }
    eco_connect {
      dict set touched_nets [lindex $words 2] 1
    }
  }
}
source $::env(PIMSEQ_ECO_PATCH)

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  }
}
puts "ECO: [llength $new_cells] new cells"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of its placed neighbours' pins, chained cells after their neighbours
proc neighbour_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} { continue }
      if {[lsearch -exact {PLACED LOCKED FIRM COVER} [$other_inst getPlacementStatus]] < 0} { continue }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set waiting $new_cells
for {set round 0} {[llength $waiting] > 0 && $round < 20} {incr round} {
  set still {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst]
    if {$centre eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "ECO: [llength $waiting] new cells have no placed neighbour"
}

# Each new cell takes the place of the nearest filler at least as wide as itself, so no start cell
# moves and as few fillers as possible give way. The fill step fills what the cell leaves over.
set removed_fillers {}
proc make_room {inst} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach other [$block getInsts] {
    if {![is_filler $other] || [[$other getMaster] getWidth] < $width} { continue }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "ECO: no filler as wide as [$inst getName]" }
  set location [$best getLocation]
  set orient [$best getOrient]
  lappend ::removed_fillers "[$best getName] [[$best getMaster] getName]"
  odb::dbInst_destroy $best
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# A cell counts as placed once it sits on a site that no other cell covers
proc overlaps_any {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} { continue }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} { continue }
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} { continue }
    if {[[$other getMaster] getType] eq "CORE" || [is_filler $other] || [[$other getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::start_cell([$inst getName])]} { lappend cells $inst }
  }
  return $cells
}

proc place_new_cells {} {
  foreach inst [new_cells] {
    if {[is_filler $inst]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED" && ![overlaps_any $inst]} { continue }
    make_room $inst
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

place_new_cells

# BRANCH BUFFERS
# A start net that now reaches a new cell far from its driver would carry the new wire on the old
# driver. A buffer beside the driver takes the new loads on a net of its own instead, so the start
# cell keeps its size and its old loads see only one more pin.
set branch_distance [expr {$::env(PIMSEQ_ECO_BRANCH_UM) * [$block getDbUnitsPerMicron]}]
set branch_count 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![info exists start_net([$net getName])] || [$net getSigType] ne "SIGNAL"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists ::start_cell([$inst getName])] || ![$iterm isInputSignal]} { continue }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $branch_distance} { lappend far $iterm }
  }
  if {[llength $far] == 0} { continue }
  incr branch_count
  set branch_net eco_branch_net_$branch_count
  set buffer eco_branch_buffer_$branch_count
  eco_add_net $branch_net
  eco_add_cell $buffer $::env(PIMSEQ_ECO_BRANCH_BUFFER)
  foreach iterm $far {
    set load [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    eco_disconnect $load $pin
    eco_connect $load $pin $branch_net
  }
  eco_connect $buffer A [$net getName]
  eco_connect $buffer Y $branch_net
  [$block findInst $buffer] setLocation $driver_x $driver_y
  [$block findInst $buffer] setPlacementStatus PLACED
  puts "ECO: branch buffer on [$net getName] for [llength $far] new loads"
}
place_new_cells
global_connect
check_placement -verbose

# Every start cell but the fillers, and every start net, is kept from repair. Only what the patch adds,
# and the buffers that repair puts on it, may be sized or buffered.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::start_cell($name)] && ![is_filler $inst]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[info exists start_net([$net getName])]} { $net setDoNotTouch 1 }
}

# REPAIR ON THE PATCH
# Setup, slew and hold on the global routes. Repair may size and buffer only the patch's own cells
# and nets, and its buffers are placed beside them as the patch's cells were.
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_hold
repair_design_helper
place_new_cells
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# The patch's own endpoints: start cells that a new net reaches
set endpoints {}
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[info exists ::start_cell([[$load getInst] getName])] && [$load isInputSignal]} {
        lappend endpoints [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == [[$load getMTerm] getName]"]
      }
    }
  }
}
foreach pin $endpoints {
  puts "ECO: endpoint [get_full_name $pin]"
  report_checks -to $pin -path_delay min_max -format end
}

# Repair is over, so the router and the fill may take every object again
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ROUTES OF THE CHANGED NETS
# A net that lost or gained a pin keeps no wire, so the router draws it again. New nets have none yet.
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched_nets [$net getName] 1 }
  }
}
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $rerouted] nets to route"

write_guides $reports/eco.guide

# FILL
# Only the room that the patch freed or left over is filled, under names of its own
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $reports/eco_route_drc.rpt -output_maze $reports/maze.log -verbose 1
check_antennas -report_file $reports/eco_antennas.log

# RECORDS
set added {}
foreach inst [new_cells] {
  lappend added "[$inst getName] [[$inst getMaster] getName]"
}
write_list $reports/cells_added.txt $added
write_list $reports/fillers_removed.txt [lsort $removed_fillers]
write_list $reports/nets_touched.txt $rerouted

write_db $::env(PIMSEQ_ECO_OUT)
