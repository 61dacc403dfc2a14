# RING STAGE 2 EDGE
# The ring's stage 2 fence meets row B's pins and the 577 wires to the west edge along its top
# edge, where the detailed router was left with shorts on M3 and M5. The global router is given
# less of those layers in a strip along that edge, so it spreads the wires before detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion ring_stage2]
if {$region eq "NULL"} { error "no fence ring_stage2" }
foreach box [$region getBoundaries] {
  set strip [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu - 2.16}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu + 2.16}]]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.6
  }
}
