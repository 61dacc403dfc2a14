set block [ord::get_db_block]

# LANE TREES INTO THEIR FENCES
# Every cell of a lane tree joins its fence, which is then closed to other cells again
foreach lane {0 1 2 3} {
  set group [$block findGroup ebuf${lane}_write]
  if {$group eq "NULL"} { error "no fence ebuf${lane}_write" }
  set joined 0
  set nets [list [$block findNet clk_lane$lane]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  [$group getRegion] setRegionType EXCLUSIVE
  puts "clk_lane$lane: $joined tree cells joined ebuf${lane}_write"
}
