global sram_clock_pins tree_height tree_cell_pattern
set block [ord::get_db_block]

# TREE LEVELS
# Height 0 is a net that drives registers only, height 1 drives the buffers above those, and so on
set tree_cell_pattern {^(BUF|INV|HB|ICG)}
set tree_height [dict create]

proc tree_height_of {net} {
  global tree_height tree_cell_pattern
  set name [$net getName]
  if {[dict exists $tree_height $name]} { return [dict get $tree_height $name] }
  set height 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    if {![regexp $tree_cell_pattern [[$inst getMaster] getName]]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set height [expr {max($height, [tree_height_of [$output getNet]] + 1)}]
      }
    }
  }
  dict set tree_height $name $height
  return $height
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin (25 fF, as much as 50 flops) gets a buffer of its own, fed from the nearest
# buffered net SRAM_CLOCK_HEIGHT levels above the registers. One level more than the leaves clocks
# the SRAM a buffer stage ahead of its registers, which eases the SRAM's 50 ps input hold and
# lengthens its read path's cycle, both within the core tree's skew limit.
set sram_clock_height $::env(SRAM_CLOCK_HEIGHT)
set sram_clock_cell $::env(SRAM_CLOCK_BUFFER)
set candidates {}
foreach entry $sram_clock_pins {
  tree_height_of [$block findNet [lindex $entry 1]]
}
# Only buffers that no clock gate precedes qualify, so an SRAM is never clocked behind a gate
set ungated {}
foreach entry $sram_clock_pins {
  lappend ungated [$block findNet [lindex $entry 1]]
}
while {[llength $ungated] > 0} {
  set net [lindex $ungated 0]
  set ungated [lrange $ungated 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [$inst findITerm Y]
    set child [$output getNet]
    if {$child eq "NULL"} { continue }
    lappend ungated $child
    if {[dict get $tree_height [$child getName]] == $sram_clock_height} {
      lassign [$output getAvgXY] found x y
      lappend candidates [list [$child getName] $x $y]
    }
  }
}
if {[llength $candidates] == 0} {
  error "no clock net at height $sram_clock_height for the SRAM clocks"
}

foreach entry $sram_clock_pins {
  lassign $entry inst_name net_name
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign $candidate candidate_net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate_net
      set best_distance $distance
    }
  }
  $clock_pin connect [$block findNet $best]
  insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins $inst_name/clk] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "SRAM clock %-36s on %-28s %6.1f um away" $inst_name $best \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
