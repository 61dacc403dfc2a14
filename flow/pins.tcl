global block tech dbu die

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
proc um {value} { return [expr {round($value * $::dbu)}] }

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^(${pattern})$" [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc fence_box {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} { error "fence $name is missing: run the floorplan first" }
  return [lindex [$region getBoundaries] 0]
}

# Spreads the ports evenly over the free tracks of the layers between low and high
proc place_span {names edge low high layers} {
  set slots {}
  foreach layer_name $layers {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set coordinates [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    foreach coordinate $coordinates {
      if {$coordinate >= $low && $coordinate <= $high} { lappend slots [list $coordinate $layer_name] }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count ports do not fit [llength $slots] tracks on the $edge edge"
  }
  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0.0}]
  set offset [expr {$count > 1 ? 0 : [llength $slots] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {$offset + round($index * $step)}]] coordinate layer_name
    switch $edge {
      north { set location [list $coordinate [$::die yMax]] }
      south { set location [list $coordinate [$::die yMin]] }
      east  { set location [list [$::die xMax] $coordinate] }
      west  { set location [list [$::die xMin] $coordinate] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -force_to_die_boundary \
      -location [list [expr {double([lindex $location 0]) / $::dbu}] [expr {double([lindex $location 1]) / $::dbu}]]
  }
}

# NORTH
# Fabric links sit on M5 next to the centre, where ingress and egress lie between the result SRAMs
place_span [concat [ports req_valid] [ports {req_data\[[0-9]+\]}] [ports req_credit]] north \
  [expr {$centre_x - [um 60.0]}] [expr {$centre_x - [um 4.0]}] M5
place_span [concat [ports rsp_valid] [ports {rsp_data\[[0-9]+\]}] [ports rsp_credit]] north \
  [expr {$centre_x + [um 4.0]}] [expr {$centre_x + [um 60.0]}] M5
place_span {scan_en clk_core rst_core_n test_mode} north \
  [expr {$centre_x - [um 1.5]}] [expr {$centre_x + [um 1.5]}] M7

# Core chains 5 to 15 each take one eleventh of the width, in and out side by side
set strip [expr {([$core xMax] - [$core xMin]) / 11}]
for {set chain 5} {$chain < 16} {incr chain} {
  set strip_centre [expr {[$core xMin] + ($chain - 5) * $strip + $strip / 2}]
  place_span [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north \
    [expr {$strip_centre - [um 0.5]}] [expr {$strip_centre + [um 0.5]}] M7
}

# SOUTH
# Each lane's pins span its elastic buffer fence, with the clock and reset in the middle
set lane_spans {}
for {set lane 0} {$lane < 4} {incr lane} {
  set box [fence_box ebuf${lane}_write]
  set data [ports "lane${lane}_data\\\[\[0-9\]+\\\]"]
  set names [concat [list "scan_in\[$lane\]" lane${lane}_valid] [lrange $data 0 63] \
    [list clk_lane$lane rst_lane${lane}_n] [lrange $data 64 end] [list "scan_out\[$lane\]"]]
  place_span $names south [expr {[$box xMin] + [um 0.5]}] [expr {[$box xMax] - [um 0.5]}] {M5 M7}
  lappend lane_spans [$box xMin] [$box xMax]
}

foreach pc {0 1} {
  set names [concat [ports phy${pc}_cmd_valid] [ports "phy${pc}_cmd_row.*"] [ports "phy${pc}_cmd_bank_mask.*"] \
    [ports phy${pc}_wdata_valid] [ports "phy${pc}_wdata_quad.*"] [ports "phy${pc}_wdata_en.*"] \
    [ports "phy${pc}_wdata\\\[\[0-9\]+\\\]"]]
  if {$pc == 0} {
    place_span $names south [expr {[$core xMin] + [um 2.0]}] [expr {[lindex $lane_spans 0] - [um 2.0]}] {M5 M7}
  } else {
    place_span $names south [expr {[lindex $lane_spans end] + [um 2.0]}] [expr {[$core xMax] - [um 2.0]}] {M5 M7}
  }
}

# EAST AND WEST
# Ring bits take the same tracks on both edges, so neighbouring slices abut bit for bit
set ring_box [fence_box ring_stage1]
set ring_low [expr {[$ring_box yMin] + [um 0.2]}]
set ring_high [expr {[$ring_box yMax] - [um 0.2]}]
place_span [concat [ports ring_in_valid] [ports {ring_in_data\[[0-9]+\]}]] east $ring_low $ring_high {M4 M6}
place_span [concat [ports ring_out_valid] [ports {ring_out_data\[[0-9]+\]}]] west $ring_low $ring_high {M4 M6}
place_span rst_ring_n east [expr {[$ring_box yMin] - [um 1.5]}] [expr {[$ring_box yMin] - [um 0.5]}] M4

# Register port above the ring band, beside the packer of PC0
set names [concat [ports csr_req] [ports csr_write] [ports {csr_addr.*}] [ports {csr_wdata.*}] \
  clk_csr rst_csr_n [ports csr_ack] [ports {csr_rdata.*}] {scan_in[4]} {scan_out[4]}]
place_span $names west [expr {[$ring_box yMax] + [um 4.0]}] [expr {[$core yMax] - [um 4.0]}] {M4 M6}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "[llength $unplaced] ports without a place: [lrange $unplaced 0 9]" }
