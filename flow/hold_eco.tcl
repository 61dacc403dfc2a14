source $::env(SCRIPTS_DIR)/load.tcl

# START
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMSEQ_ECO_START)
set block [ord::get_db_block]
set reports $::env(PIMSEQ_ECO_REPORTS)
file mkdir $reports
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source [file join [file dirname [info script]] hold_repair.tcl]

set ::clock_tree_built 1
source $::env(PIMSEQ_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# The routed layout is timed on its own extraction, since the estimate on the global routes read
# some SRAM inputs several ps later than the extracted wires give
proc extract_and_report {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PIMSEQ_ECO_REPORTS)/$label.spef
  read_spef $::env(PIMSEQ_ECO_REPORTS)/$label.spef
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators
}
extract_and_report before

# HOLD REPAIR
# Only the ends under the margin are repaired, with hold cells alone. The extraction read the worst SRAM
# input about 3 ps earlier than sign-off does, so the margin is the plan's 6 ps inside the block plus that;
# the constraints add the port margin.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
pin_access
global_route -start_incremental

# Spare gates and ties keep the base's dont_touch. The spare flops are left free for the tree builder, so
# they are held here too, or power recovery resizes them and leaves their cluster incomplete (run r37).
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare*_flop_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}

proc eco_hold {} {
  unset_dont_use $::hold_cells
  set_dont_use $::hold_barred
  repair_timing -hold -hold_margin $::env(PIMSEQ_ECO_HOLD_MARGIN) -hold_missed_only -skip_size_down -verbose
  unset_dont_use $::hold_barred
  set_dont_use $::hold_cells
}
# RING OUTPUT HOLD CELLS
# The ring path between two abutted slices is judged by the abstract's acceptance, where the neighbour's ring
# input adds its load to each ring output. The flow's hold repair on the global routes left HB4xp67 cells
# driving 46 of the derivative's ring outputs, whose hold at the fast corner held by 27 ps and more without
# them at the end; there the weak cell took 195 ps at the slow corner, and the ring path arrived 488.6 ps after
# the neighbour's mean clock at 1 GHz against the 480 ps budget (run r45). Each hold cell that drives a ring
# output is taken out, and the hold repair below puts back what an end needs against the margins.
set ring_hold_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_out_} [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::env(PIMSEQ_HOLD_CELLS) [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      lappend ring_hold_cells [$inst getName]
    }
  }
}
puts "ECO: [llength $ring_hold_cells] hold cells drive ring outputs"
set channel [open $reports/ring_hold_cells.txt w]
puts $channel [join [lsort $ring_hold_cells] \n]
close $channel
# remove_buffers without a name strips every buffer, so it runs only with names
if {[llength $ring_hold_cells]} {
  remove_buffers {*}$ring_hold_cells
  foreach name $ring_hold_cells {
    if {[$block findInst $name] ne "NULL"} { error "hold cell $name on a ring output was not removed" }
  }
}

eco_hold

# RING PORT PATHS
# The ring path between two abutted slices is timed by the abstract's acceptance, not by these constraints,
# so its cells keep their sizes: the ring flops and every buffer or hold cell between them and the ring pins
proc ring_path_cells {} {
  set cells [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^ring_(in|out)_} [$bterm getName]]} { continue }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $cells [$inst getName]]} { continue }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set cells [$inst getName] $inst
          continue
        }
        if {![regexp {^(BUF|HB)} $master]} { continue }
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $cells]
}

# POWER RECOVERY
# Cells on paths with setup slack to spare are made smaller or slower down to the given setup margin at the
# grade that the layout closes at, which keeps the logic power under its goal. Hold is then repaired again.
if {[info exists ::env(PIMSEQ_ECO_POWER_MARGIN)] && $::env(PIMSEQ_ECO_POWER_MARGIN) ne ""} {
  set held {}
  foreach inst [ring_path_cells] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "ECO: [llength $held] ring path cells held"
  repair_timing -recover_power 100 -setup_margin $::env(PIMSEQ_ECO_POWER_MARGIN) -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  eco_hold
}

# SLEW REPAIR
# The route-time repair judges wires by their estimate. On the extraction one net of the derivative, a NAND2x2
# driving 285 um of wire to six loads, reached 392 ps of transition at the slow corner against the limit of
# 320 ps (run r45), so the limits are repaired here on the extracted wires, after power recovery has sized
# cells down, with the ring path cells held. Hold is then repaired again.
set held {}
foreach inst [ring_path_cells] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design -slew_margin $::env(PIMSEQ_ECO_SLEW_MARGIN) -verbose

# repair_design leaves a net whose wire it does not cut for length (RSZ-9430 on that net in run r45). Each net
# with a pin that still breaks its transition limit gets a buffer at its driver's place for each direction in
# which it has loads farther than 30 um, so that the long branches hang on buffers and the driver sees short
# wires. The nets come from the limit check's own report.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set over_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slew violator $name is no instance pin on a net"
    }
    dict set over_nets [[$iterm getNet] getName] 1
  }
}
set split_nets 0
set splits {}
foreach name [dict keys $over_nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
    puts "ECO: net $name breaks the transition limit and has no driver that may change"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[$iterm getInst] isDoNotTouch]} { continue }
    lassign [$iterm getAvgXY] found lx ly
    set ddx [expr {$lx - $dx}]
    set ddy [expr {$ly - $dy}]
    if {abs($ddx) + abs($ddy) < 30000} { continue }
    set side [expr {abs($ddx) > abs($ddy) ? ($ddx > 0 ? "east" : "west") : ($ddy > 0 ? "north" : "south")}]
    dict lappend groups $side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend splits [list $name $dx $dy $groups]
}
# Every net is chosen before the first buffer goes in, since an insertion times the changed nets anew
foreach split $splits {
  lassign $split name dx dy groups
  dict for {side pins} $groups {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $pins] \
      -location [list [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]] -buffer_name slew_split -net_name slew_split
  }
  puts "ECO: net $name split in [dict size $groups] directions"
  incr split_nets
}
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "ECO: slew after repair, $split_nets nets split"
report_check_types -max_slew -max_capacitance -violators
eco_hold

foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

# New and resized cells are legalized around every other cell, which is locked
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Only the nets of new, resized or moved cells lose their wires, and the router draws them again
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed "$name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] cells added, resized or moved, [dict size $touched] nets rerouted"
set channel [open $reports/changed_cells.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
global_route -end_incremental

# DETAILED ROUTING AND FILL
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_and_report after

write_db $::env(PIMSEQ_ECO_OUT)
