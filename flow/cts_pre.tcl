# CLOCK WIRE ESTIMATE
# The trunk runs on M5 and above, which has under half the platform's average clock wire resistance
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on clk_core, the SRAMs would get a macro tree of their own, clocked well apart from the registers.
# Their clock pins are taken off the net here and hung on the register tree once it stands.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} { continue }
  lappend sram_clock_pins [list [$inst getName] [$clock_net getName]]
  $clock_pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# LANE FENCES
# The tree builder's cells belong to no group, so an exclusive fence would push every lane tree buffer
# out to its edge. The fences admit other cells while the trees are built and close again after.
foreach region [[ord::get_db_block] getRegions] {
  if {[string match ebuf*_write [$region getName]]} { $region setRegionType INCLUSIVE }
}
