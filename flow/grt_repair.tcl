source [file join [file dirname [info script]] hold_repair.tcl]

# REPAIR ON GLOBAL ROUTES
# The flow's own repair at this stage fixes setup and hold in one call under one set of cells, so it
# is skipped, and the same steps run here with hold repaired on its own.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup

# CLOCK ARRIVAL
# The sign-off command's helper gives the mean clock arrival, as in the constraints
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

repair_hold
# A delay cell drives weakly, so one that lands on a wide net is buffered behind
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS AND GUIDES
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
