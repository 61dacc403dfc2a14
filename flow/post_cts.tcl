# PORT BUDGETS ON THE BUILT TREE
# The constraints count port delays from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(PIMSEQ_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
