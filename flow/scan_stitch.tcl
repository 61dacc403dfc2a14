global block domain_of

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_procs.tcl]

# FLOPS BY DOMAIN
set chain_domains {clk_lane0 clk_lane1 clk_lane2 clk_lane3 clk_csr clk_core}
set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} { continue }
  if {![regexp {^SDFH} $master_name]} { error "[$inst getName] ($master_name) was not swapped for a scan flop" }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni $chain_domains} { error "[$inst getName] is clocked from '$domain', which owns no chain" }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list [$inst getName] $x $y]
  dict set domain_of [$inst getName] $domain
}

# Columns of equal count, walked up and down from the side of the scan input
proc serpentine {members start_x start_y columns} {
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set ys [lsort -integer [lmap member $members { lindex $member 2 }]]
  set downward [expr {$start_y > [lindex $ys [expr {$count / 2}]]}]
  set xs [lmap member $members { lindex $member 1 }]
  set from_east [expr {$start_x > [lindex $xs [expr {$count / 2}]]}]
  if {$from_east} { set members [lreverse $members] }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $members [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set slice [lsort -integer -index 2 $slice]
    if {($column % 2 == 0) == $downward} { set slice [lreverse $slice] }
    lappend order {*}[lmap member $slice { lindex $member 0 }]
  }
  return $order
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc column_count {members} {
  set xs [lsort -integer [lmap member $members { lindex $member 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set columns [expr {2 * max(1, round($width / 6000.0))}]
  return [expr {min($columns, max(2, [llength $members] / 8 * 2))}]
}

# CHAINS
set chains [dict create]
foreach lane {0 1 2 3} {
  if {![dict exists $flops clk_lane$lane]} { error "no flops on clk_lane$lane" }
  dict set chains $lane [dict get $flops clk_lane$lane]
}
if {![dict exists $flops clk_csr]} { error "no flops on clk_csr" }
dict set chains 4 [dict get $flops clk_csr]

# Core flops are cut by x into eleven strips of equal count, one per chain
set core [lsort -integer -index 1 [dict get $flops clk_core]]
set core_count [llength $core]
for {set strip 0} {$strip < 11} {incr strip} {
  dict set chains [expr {$strip + 5}] \
    [lrange $core [expr {$strip * $core_count / 11}] [expr {($strip + 1) * $core_count / 11 - 1}]]
}

# STITCH
set record_path [expr {[info exists ::env(RESULTS_DIR)] ? "$::env(RESULTS_DIR)/scan_chains_placed.tsv" : "scan_chains_placed.tsv"}]
set record [open $record_path w]
puts $record "chain\tposition\tinstance\tdomain"
dict for {chain members} $chains {
  lassign [port_location "scan_in\[$chain\]"] start_x start_y
  set order [serpentine $members $start_x $start_y [column_count $members]]

  # Move the nearest plain register to the end when the walk stops on a synchronizer or a port driver
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [lindex $order $index]
    if {![is_first_stage $name] && ![drives_port $name]} { break }
  }
  if {$index < 0} { error "chain $chain has no register that may end it" }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    puts $record "$chain\t$position\t$name\t[dict get $domain_of $name]"
    incr position
  }

  # The RTL ties the scan output low until the chain exists
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $scan_out connect $net
  puts "scan chain $chain: $position flops on [dict get $domain_of [lindex $order 0]], ends on [lindex $order end]"
}
close $record
# The tree's order replaces this record once the tree is built
file copy -force $record_path [file join [file dirname $record_path] scan_chains.tsv]

# SCAN INPUT BUFFERS
# The ports were buffered before the chains existed, so a chain input is a bare port net. A buffer of
# its own, placed at the port, gives hold repair a cell to pad behind, since no hold cell can sit at a port.
dict for {chain members} $chains {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set bare 0
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set bare 1 }
  }
  if {!$bare} { continue }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$port_net getName] \
    -buffer_name scan_in_buffer -net_name scan_in_chain
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { $pin connect $scan_enable }
}
