# ONE CORNER
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

# CONSTRAINTS AND PARASITICS
# The constraints come without set_driving_cell, because a timing model would count the driver
# of the clock port into every arc
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
# The top's tree drives the clock port, so the model leaves the source latency to it
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_OUT)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
