# The top balances its tree against the insertion published for release 1.0, and sign-off can't see
# a change of it, because the port budgets follow the block's own mean arrival. Each clock's mean
# arrival at the fast corner is brought back to the published figure at its root: the root buffer is
# sized, and a buffer may be put ahead of it, whichever comes nearest. This runs on the global routes
# ahead of hold repair, whose estimate reads later than the routed layout's extraction by an offset
# of each clock's own.

set ::block [ord::get_db_block]
set block $::block
set offsets $::env(PIMSEQ_ARRIVAL_OFFSETS)
set root_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set lead_cells {none BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# A buffer ahead of the root joins the root's fence, if it has one, so it is placed beside it
proc insert_lead {clock root cell} {
  insert_buffer -net [[[$::block findBTerm $clock] getNet] getName] -buffer_cell $cell \
    -buffer_name ${clock}_lead -net_name ${clock}_lead
  set lead [[lindex [[[$::block findBTerm $clock] getNet] getITerms] 0] getInst]
  if {[$root getGroup] ne "NULL"} { [$root getGroup] addInst $lead }
  lassign [$root getLocation] x y
  $lead setLocation $x $y
}

# A buffer ahead of the root, taken out again after a trial
proc remove_lead {clock root} {
  set port_net [[$::block findBTerm $clock] getNet]
  set lead [[lindex [$port_net getITerms] 0] getInst]
  if {$lead eq $root} { return }
  set lead_net [[$lead findITerm Y] getNet]
  set root_input [$root findITerm A]
  $root_input disconnect
  $root_input connect $port_net
  odb::dbInst_destroy $lead
  odb::dbNet_destroy $lead_net
}

estimate_parasitics -global_routing
foreach {clock published} $::env(PIMSEQ_ARRIVAL_TARGETS) {
  set target [expr {$published + [dict get $offsets $clock]}]
  set port_net [[$block findBTerm $clock] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} { error "$clock drives [llength $loads] pins, not one root buffer" }
  set root [[lindex $loads 0] getInst]
  set root_name [$root getName]
  set first_master [[$root getMaster] getName]
  set start [mean_clock_arrival $clock fast]

  # TRIALS
  set best [list [expr {abs($start - $target)}] $first_master none $start]
  foreach root_cell $root_cells {
    foreach lead_cell $lead_cells {
      replace_cell $root_name $root_cell
      if {$lead_cell ne "none"} {
        insert_lead $clock $root $lead_cell
        estimate_parasitics -global_routing
      }
      set arrival [mean_clock_arrival $clock fast]
      if {abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $root_cell $lead_cell $arrival]
      }
      if {$lead_cell ne "none"} {
        remove_lead $clock $root
        estimate_parasitics -global_routing
      }
    }
  }

  # BEST
  lassign $best error root_cell lead_cell arrival
  replace_cell $root_name $root_cell
  if {$lead_cell ne "none"} {
    insert_lead $clock $root $lead_cell
  }
  estimate_parasitics -global_routing
  set arrival [mean_clock_arrival $clock fast]
  puts [format "clock arrival %-9s %6.1f ps at the fast corner, %6.1f after %s with %s ahead, aim %6.1f" \
    $clock $start $arrival $root_cell $lead_cell $target]
}
