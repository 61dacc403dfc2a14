global block domain_of

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_procs.tcl]
set work_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]

# PLACEMENT FACTS
# The planner works on the legal placement: flops by domain and fence, fences, macros, rows and every
# cell's sites, in database units
set facts_path $work_dir/spare_facts.tsv
set facts [open $facts_path w]
puts $facts "dbu\t$dbu"
set core [$block getCoreArea]
puts $facts "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $facts "row\t[$box yMin]\t[$box yMax]\t[$row getOrient]\t[$box xMin]\t[$box xMax]\t[[$row getSite] getWidth]"
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $facts "master\t[$master getName]\t[$master getWidth]\t[$master getHeight]"
  }
}

set fence_of [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $facts "fence\t[$region getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { dict set fence_of [$inst getName] [$region getName] }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $facts "macro\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIXED" || [$inst getPlacementStatus] eq "FIRM"} {
    puts $facts "fixed\t$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    continue
  }
  if {![string match "u_csr.u_revision.*" $name]} {
    puts $facts "placed\t$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq ""} { error "no clock domain found for $name" }
    set fence [expr {[dict exists $fence_of $name] ? [dict get $fence_of $name] : "-"}]
    puts $facts "flop\t$name\t$x\t$y\t$domain\t$fence"
  } elseif {[string match "u_csr.u_revision.*" $name]} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
      foreach load [$net getITerms] { if {[$load isInputSignal]} { set loaded 1 } }
    }
    puts $facts "tie\t$name\t[$master getName]\t$x\t$y\t$loaded"
  }
}
close $facts

# PLAN
# Cluster sites are chosen by coverage and then by control registers, and every cell gets a legal site
set plan_path $work_dir/spare_plan.tsv
exec python3 [file join $flow_dir spare_sites.py] --facts $facts_path --plan $plan_path \
  --core-chains 11 --margin $::env(PIMSEQ_SPARE_MARGIN) --report $work_dir/spare_plan.txt >@ stdout 2>@ stderr

# CELLS
# Gates and ties are fixed at their sites and dont_touch with their nets. Spare flops stay free, so that
# the tree builder takes them as sinks and the chains take them in order.
set clock_nets [dict create]
foreach domain {clk_core clk_lane0 clk_lane1 clk_lane2 clk_lane3 clk_csr} {
  dict set clock_nets $domain [[$block findBTerm $domain] getNet]
}
set tie_nets [dict create]
set fixed_names {}
set deferred {}
set channel [open $plan_path]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "move"} {
    lassign $fields - name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    continue
  }
  if {[lindex $fields 0] ne "cell"} { continue }
  lassign $fields - name master_name x y orient status fence cluster domain role
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {$fence ne "-"} { [$block findGroup $fence] addInst $inst }

  if {$role eq "tielo"} {
    set net [odb::dbNet_create $block ${cluster}_low]
    [$inst findITerm L] connect $net
    dict set tie_nets $cluster $net
  } elseif {$role eq "tiehi"} {
    # Open until a fix needs a high input
  } else {
    lappend deferred [list $inst $cluster $domain $role]
  }
  if {$status eq "FIRM"} { lappend fixed_names $name }
}
close $channel

foreach entry $deferred {
  lassign $entry inst cluster domain role
  set low [dict get $tie_nets $cluster]
  if {[string match flop_* $role]} {
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect [dict get $clock_nets $domain]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $low }
  }
}
global_connect

set_dont_touch [get_cells $fixed_names]
set_dont_touch [get_nets [lmap net [dict values $tie_nets] { $net getName }]]
puts "spare cells: [llength $deferred] gates and flops, [dict size $tie_nets] clusters"

# CHAINS
# The chains are stitched on the legal placement with the spare flops among them, and their nets
# are repaired as placement repairs every other net
source [file join $flow_dir scan_stitch.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
