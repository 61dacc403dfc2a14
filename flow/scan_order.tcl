global domain_of tree_children tree_flops tree_seen

set ::block [ord::get_db_block]
set block $::block
source [file join [file dirname [info script]] scan_procs.tcl]

# The chains were stitched by location before the tree existed, so neighbours often hung on different
# leaves, and each shift path saw the skew between them. They are stitched again here, in the order of
# the built tree, so that a link leaves its leaf buffer or clock gate only where a leaf group ends.

# CHAIN RECORD
set record [open "$::env(RESULTS_DIR)/scan_chains_placed.tsv"]
gets $record
set chain_members [dict create]
set domain_of [dict create]
while {[gets $record line] >= 0} {
  lassign [split $line "\t"] chain position name domain
  dict lappend chain_members $chain $name
  dict set domain_of $name $domain
}
close $record

# CLOCK TREE
# Each flop hangs on the cell that drives its clock pin; each tree cell hangs on the driver of its clock input
proc clock_parent {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} { set input [$inst findITerm A] }
  if {$input eq "NULL"} { error "tree cell [$inst getName] has no clock input" }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[$driver getInst] getName]
}

set tree_children [dict create]
set tree_flops [dict create]
set tree_seen [dict create]
dict for {name domain} $domain_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "recorded flop $name is gone" }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? "root:$domain" : [[$driver getInst] getName]}]
  lassign [$inst getLocation] x y
  dict lappend tree_flops $leaf [list $name $x $y]
  set node $leaf
  while {![string match root:* $node] && ![dict exists $tree_seen $node]} {
    dict set tree_seen $node 1
    set parent [clock_parent [$block findInst $node]]
    if {$parent eq ""} { set parent "root:$domain" }
    dict lappend tree_children $parent $node
    set node $parent
  }
}

# Flop count and centre of each subtree
proc subtree_centre {node} {
  global tree_children tree_flops
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  if {[dict exists $tree_flops $node]} {
    foreach flop [dict get $tree_flops $node] {
      lassign $flop name x y
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[dict exists $tree_children $node]} {
    foreach child [dict get $tree_children $node] {
      lassign [subtree_centre $child] child_count child_x child_y
      incr count $child_count
      set sum_x [expr {$sum_x + $child_count * $child_x}]
      set sum_y [expr {$sum_y + $child_count * $child_y}]
    }
  }
  if {$count == 0} { return {0 0 0} }
  return [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# WALK
# Subtrees are taken nearest first from where the walk stands, and the flops of a leaf by nearest
# neighbour, so a chain finishes one leaf before it moves to the next
proc walk_tree {node x y} {
  global tree_children tree_flops
  set order {}
  if {[dict exists $tree_flops $node]} {
    set left [dict get $tree_flops $node]
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] name x y
      lappend order $name
      set left [lreplace $left $best $best]
    }
  }
  if {[dict exists $tree_children $node]} {
    set left {}
    foreach child [dict get $tree_children $node] {
      lassign [subtree_centre $child] count child_x child_y
      if {$count > 0} { lappend left [list $child $child_x $child_y] }
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach child $left {
        set distance [expr {abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [walk_tree [lindex [lindex $left $best] 0] $x $y] child_order x y
      lappend order {*}$child_order
      set left [lreplace $left $best $best]
    }
  }
  return [list $order $x $y]
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEW ORDER
# Lane and register-port chains keep their members; the core flops are walked once and cut into
# eleven pieces of equal count
set orders [dict create]
foreach chain {0 1 2 3 4} {
  set domain [dict get $domain_of [lindex [dict get $chain_members $chain] 0]]
  lassign [port_location "scan_in\[$chain\]"] x y
  dict set orders $chain [lindex [walk_tree "root:$domain" $x $y] 0]
}
lassign [port_location "scan_in\[5\]"] x y
set core [lindex [walk_tree "root:clk_core" $x $y] 0]
set core_count [llength $core]
for {set strip 0} {$strip < 11} {incr strip} {
  dict set orders [expr {$strip + 5}] \
    [lrange $core [expr {$strip * $core_count / 11}] [expr {($strip + 1) * $core_count / 11 - 1}]]
}
dict for {chain members} $chain_members {
  if {[llength [dict get $orders $chain]] != [llength $members] && $chain < 5} {
    error "chain $chain: the tree walk found [llength [dict get $orders $chain]] flops, the record [llength $members]"
  }
}
set recorded 0
dict for {chain members} $chain_members { incr recorded [llength $members] }
set walked 0
dict for {chain members} $orders { incr walked [llength $members] }
if {$walked != $recorded} { error "the tree walk found $walked flops, the record $recorded" }

# STITCH AGAIN
set record [open "$::env(RESULTS_DIR)/scan_chains.tsv" w]
puts $record "chain\tposition\tinstance\tdomain"
dict for {chain order} $orders {
  # Move the nearest plain register to the end when the walk stops on a synchronizer or a port driver
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $order $index]
    if {![is_first_stage $name] && ![drives_port $name]} { break }
  }
  if {$index < 0} { error "chain $chain has no register that may end it" }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # The chain's head is the net that the scan input buffer drives
  set head ""
  foreach load [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "A"} {
      set head [[[$load getInst] findITerm Y] getNet]
    }
  }
  if {$head eq ""} { error "scan_in\[$chain\] has no input buffer" }

  set net $head
  set position 0
  foreach name $order {
    set scan_input [[$block findInst $name] findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $net
    set output [[$block findInst $name] findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $net
    }
    puts $record "$chain\t$position\t$name\t[dict get $domain_of $name]"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
  $scan_out connect $net
  puts "scan chain $chain: $position flops stitched by the tree, ends on [lindex $order end]"
}
close $record

# LEFTOVERS
# Chain nets and buffers that only served the old order now drive nothing
set removed_nets 0
set removed_cells 0
set changed 1
while {$changed} {
  set idle_cells {}
  set idle_nets {}
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend idle_cells $inst }
    }
    if {[string match scan_chain_* [$net getName]] || [string match scan_link_* [$net getName]]} { lappend idle_nets $net }
  }
  foreach inst $idle_cells { odb::dbInst_destroy $inst }
  foreach net $idle_nets { odb::dbNet_destroy $net }
  incr removed_cells [llength $idle_cells]
  incr removed_nets [llength $idle_nets]
  set changed [expr {[llength $idle_cells] > 0}]
}
puts "scan order: $removed_cells idle buffers and $removed_nets idle chain nets removed"
