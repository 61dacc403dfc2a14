# LANE TREES, SRAM CLOCKS AND SCAN ORDER
source [file join [file dirname [info script]] cts_lane_trees.tcl]
source [file join [file dirname [info script]] cts_sram_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement

# SCAN OUTPUT BUFFERS
# The chains are stitched after the ports were buffered, so each scan output still shares the net of
# its last flop with that flop's logic. A buffer of its own now drives the port alone.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} { continue }
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {[llength [$port_net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$port_net getName] \
    -buffer_name scan_out_buffer -net_name scan_out_chain
  set buffer [[$port_net getFirstOutput] getInst]
  set chain_net [[$buffer findITerm A] getNet]
  foreach load [$port_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $chain_net
    }
  }
}

# PORT BUDGETS ON THE BUILT TREE
# The constraints count port delays from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(PIMSEQ_SDC)
set_propagated_clock [all_clocks]

# Shift mode times the reset pins for hold, because the tester drives them in step with the clocks,
# so the flow repairs them against the functional constraints' zero input delay as well
unset_path_exceptions -hold -from [get_ports {rst_*}]

# REPAIR
# Hold waits for the global routes, whose wires it is judged on
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
