# Hooks are sourced inside a procedure, so the names that procedures share are global
global block dbu scan_growth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# OUTLINE
set site_name [expr {[info exists ::env(PLACE_SITE)] ? $::env(PLACE_SITE) : "asap7sc7p5t"}]
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] != "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set target_utilization 0.52
set aspect_ratio $::env(PIMSEQ_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) * $dbu / $site_width) * $site_width}]
set core_height [expr {round($core_area * $dbu * $dbu / $core_width / $row_height) * $row_height}]

puts [format "derived core size %.3f %.3f" [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}]]

# The outline is frozen with the RTL: FLOORPLAN_CORE_SIZE pins it in microns, or the flow's CORE_AREA does
set core_box [$block getCoreArea]
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  set core_width [expr {[$core_box xMax] - [$core_box xMin]}]
  set core_height [expr {[$core_box yMax] - [$core_box yMin]}]
}
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
  lassign $::env(FLOORPLAN_CORE_SIZE) width_um height_um
  set core_width [um $width_um]
  set core_height [um $height_um]
  if {$core_width % $site_width || $core_height % $row_height} {
    error "FLOORPLAN_CORE_SIZE $::env(FLOORPLAN_CORE_SIZE) is off the site grid"
  }
}
puts [format "core size %.3f %.3f (cells %.0f um2, macros %.0f um2, utilization %.1f%%)" \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]]

# Four rows and twenty sites of margin put the core origin on the 2.16 um grid of rows and M4 tracks
set margin [um 1.08]
if {[$core_box xMax] - [$core_box xMin] == $core_width && [$core_box yMax] - [$core_box yMin] == $core_height} {
  set margin [$core_box xMin]
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

if {[$core_box xMin] != $core_lx || [$core_box yMin] != $core_ly
    || [$core_box xMax] != $core_ux || [$core_box yMax] != $core_uy} {
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {double($die_ux) / $dbu}] [expr {double($die_uy) / $dbu}]] \
    -core_area [list [expr {double($core_lx) / $dbu}] [expr {double($core_ly) / $dbu}] \
      [expr {double($core_ux) / $dbu}] [expr {double($core_uy) / $dbu}]]
  foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
  source $::env(MAKE_TRACKS)
}

# MACRO ROWS
# Macro edges sit on the 2.16 um grid, so every fakeram pin lands on an M4 track and rows stay whole
set macro_grid [um 2.16]
set pair_channel [um 10.80]
set centre_channel [um 51.84]
set band_minimum [um $::env(PIMSEQ_RING_BAND)]
set halo [um 1.08]

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -orientation $orientation
  set inst [$::block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macro %-40s %-4s %9.3f %9.3f" $name $orientation \
    [expr {double($placed_x) / $::dbu}] [expr {double($placed_y) / $::dbu}]]
}

set operand_macros [concat [macros_of fakeram_256x64 {^u_opstore0[./]}] [macros_of fakeram_256x64 {^u_opstore1[./]}]]
set group_macros [concat [macros_of fakeram7_256x32 {^u_grpstore0[./]}] [macros_of fakeram7_256x32 {^u_grpstore1[./]}]]
set result_macros [concat [macros_of fakeram7_64x256 {^u_result0[./]}] [macros_of fakeram7_64x256 {^u_result1[./]}]]
if {[llength $operand_macros] != 8 || [llength $group_macros] != 2 || [llength $result_macros] != 2} {
  error "expected 8 operand, 2 group and 2 result SRAMs, found\
    [llength $operand_macros], [llength $group_macros], [llength $result_macros]"
}

set operand_master [[$block findInst [lindex $operand_macros 0]] getMaster]
set operand_width [$operand_master getWidth]
set operand_height [$operand_master getHeight]
set group_width [[[$block findInst [lindex $group_macros 0]] getMaster] getWidth]
set result_master [[$block findInst [lindex $result_macros 0]] getMaster]
set result_width [$result_master getWidth]
set result_height [$result_master getHeight]

# Row B is bottom-aligned under the north edge, row A one ring band below it
set row_b_y [expr {($core_uy - $result_height) / $macro_grid * $macro_grid}]
set row_a_y [expr {($row_b_y - $band_minimum - $operand_height) / $macro_grid * $macro_grid}]
set band_ly [expr {$row_a_y + $operand_height}]
set band_uy $row_b_y
if {$row_a_y - $core_ly < [um 30.0]} {
  error "core height leaves [expr {double($row_a_y - $core_ly) / $dbu}] um under row A"
}
puts [format "row A at %.3f, ring band %.3f to %.3f (%.3f um), row B at %.3f" \
  [expr {double($row_a_y) / $dbu}] [expr {double($band_ly) / $dbu}] [expr {double($band_uy) / $dbu}] \
  [expr {double($band_uy - $band_ly) / $dbu}] [expr {double($row_b_y) / $dbu}]]

# Row A: four mirrored pairs, PC0 from the west edge and PC1 from the east edge
# MY puts the pins on the east edge; pairs meet back to back
set pair_width [expr {2 * $operand_width + $pair_channel}]
set x $core_lx
foreach {west east} [lrange $operand_macros 0 3] {
  put_macro $west $x $row_a_y MY
  put_macro $east [expr {$x + $operand_width + $pair_channel}] $row_a_y R0
  set x [expr {$x + $pair_width}]
}
set pc0_row_a_ux $x
set x [expr {$core_ux - 2 * $pair_width}]
set pc1_row_a_lx $x
foreach {west east} [lrange $operand_macros 4 7] {
  put_macro $west $x $row_a_y MY
  put_macro $east [expr {$x + $operand_width + $pair_channel}] $row_a_y R0
  set x [expr {$x + $pair_width}]
}

# Row B: result SRAMs face the centre channel, group SRAMs face their packers
set centre_x [expr {($core_lx + $core_ux) / 2}]
set result0_x [expr {$centre_x - $centre_channel / 2 - $result_width}]
set result1_x [expr {$centre_x + $centre_channel / 2}]
put_macro [lindex $result_macros 0] $result0_x $row_b_y MY
put_macro [lindex $result_macros 1] $result1_x $row_b_y R0
put_macro [lindex $group_macros 0] [expr {$result0_x - $group_width}] $row_b_y R0
put_macro [lindex $group_macros 1] [expr {$result1_x + $result_width}] $row_b_y MY

# CHANNEL DENSITY
# Global placement leaves the pair channels to the hold buffers and repair cells that the fakeram inputs need
foreach name [concat [lrange $operand_macros 0 3] [lrange $operand_macros 4 7]] {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "MY"} { continue }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + $pair_channel}] [$box yMax]]
  $blockage setSoft
}

# TAP CELLS
set tap_master [expr {[info exists ::env(TAP_CELL_NAME)] ? $::env(TAP_CELL_NAME) : "TAPCELL_ASAP7_75t_R"}]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {double($halo) / $dbu}] -halo_width_y [expr {double($halo) / $dbu}]

# FENCES
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend inputs $pin }
      }
      if {[llength $inputs] != 1} { return "" }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Adds the logic that feeds only members, so decode and enables stay inside the fence
proc absorb_drivers {members_name} {
  upvar $members_name members
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach name [dict keys $members] {
      foreach iterm [[$::block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} { continue }
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set inst [$driver getInst]
          if {[dict exists $members [$inst getName]] || [is_flop $inst] || [[$inst getMaster] isBlock]} { continue }
          set owned 1
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [set out_net [$output getNet]] eq "NULL"} { continue }
            foreach load [$out_net getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set owned 0 }
            }
          }
          if {$owned} { dict set members [$inst getName] 1 }
        }
      }
    }
  }
}

proc make_fence {name members lx ly ux uy} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  foreach member [dict keys $members] { $group addInst [$::block findInst $member] }
  puts [format "fence %-14s %4d cells  %8.3f %8.3f %8.3f %8.3f" $name [dict size $members] \
    [expr {double($lx) / $::dbu}] [expr {double($ly) / $::dbu}] [expr {double($ux) / $::dbu}] [expr {double($uy) / $::dbu}]]
}

# Scan flops are wider than the plain ones, so fences are sized for the scan twin
set scan_growth [expr {1.35 / 1.08}]
proc fence_area {members utilization} {
  set area 0.0
  foreach name [dict keys $members] {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    set cell [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^DFFHQN} [$master getName]]} { set cell [expr {$cell * $::scan_growth}] }
    set area [expr {$area + $cell}]
  }
  return [expr {$area / $utilization}]
}

# Ring stage 1 at the east edge and stage 2 at the west edge, inside the band
# Every ring flop has its input and its output crossing the fence, so the ring fences are sized
# for their pins at 40%. At 55% the wires into stage 2 detoured over row A and broke the slew limit.
set ring_fence_utilization 0.40
set fence_ly [expr {$band_ly + $halo}]
set fence_uy [expr {$band_uy - $halo}]
foreach stage {1 2} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^u_ring\[./\](ring_s${stage}_|u_stage${stage}\[./\])" [$inst getName]]} {
      dict set members [$inst getName] 1
    }
  }
  absorb_drivers members
  set width [expr {int(ceil([fence_area $members $ring_fence_utilization] / ($fence_uy - $fence_ly) / $site_width)) * $site_width}]
  if {$stage == 1} {
    make_fence ring_stage1 $members [expr {$core_ux - $width}] $fence_ly $core_ux $fence_uy
  } else {
    make_fence ring_stage2 $members $core_lx $fence_ly [expr {$core_lx + $width}] $fence_uy
  }
}

# Elastic buffer write sides sit on the south edge, PC0's lanes west of the deskew units, PC1's east
set lane_members [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} { continue }
  set source [clock_source $clock_pin]
  if {[regexp {^clk_lane([0-3])$} $source -> lane]} {
    dict set lane_members $lane [$inst getName] 1
  }
}
set ebuf_fence_utilization 0.55
set deskew_width [um 30.24]
set fence_gap [um 4.32]
set lane_pin_pitch [um 0.192]
set ebuf_height [expr {($row_a_y - $core_ly - [um 6.48]) / $row_height * $row_height}]
set pc0_edge [expr {$centre_x - $deskew_width / 2}]
set pc1_edge [expr {$centre_x + $deskew_width / 2}]
foreach lane {1 0 2 3} {
  if {![dict exists $lane_members $lane]} { error "no registers on clk_lane$lane" }
  set members [dict get $lane_members $lane]
  absorb_drivers members
  set width [expr {int(ceil([fence_area $members $ebuf_fence_utilization] / $ebuf_height / $site_width)) * $site_width}]
  set lane_pins [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] "^(lane|clk_lane|rst_lane)$lane"]]
  set width [expr {max($width, int(ceil($lane_pins * $lane_pin_pitch / $site_width)) * $site_width)}]
  if {$lane < 2} {
    make_fence ebuf${lane}_write $members [expr {$pc0_edge - $width}] $core_ly $pc0_edge [expr {$core_ly + $ebuf_height}]
    set pc0_edge [expr {$pc0_edge - $width - $fence_gap}]
  } else {
    make_fence ebuf${lane}_write $members $pc1_edge $core_ly [expr {$pc1_edge + $width}] [expr {$core_ly + $ebuf_height}]
    set pc1_edge [expr {$pc1_edge + $width + $fence_gap}]
  }
}

# OUTLINE RECORD
if {[info exists ::env(REPORTS_DIR)]} {
  set record [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
  puts $record [format "core_size_um %.3f %.3f" [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}]]
  puts $record [format "cell_area_um2 %.1f" $cell_area]
  puts $record [format "macro_area_um2 %.1f" $macro_area]
  puts $record [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]]
  puts $record [format "ring_band_um %.3f %.3f" [expr {double($band_ly) / $dbu}] [expr {double($band_uy) / $dbu}]]
  puts $record [format "macro_halo_um %.3f" [expr {double($halo) / $dbu}]]
  puts $record [format "pair_channel_um %.3f" [expr {double($pair_channel) / $dbu}]]
  puts $record [format "centre_channel_um %.3f" [expr {double($centre_channel) / $dbu}]]
  close $record
}
