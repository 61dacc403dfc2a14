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

# Driver of a pin's net, looking through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list cell [$inst getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A first stage samples another domain or a reset pin; a chain never ends on one
proc is_first_stage {name} {
  if {[regexp {(^|[./])stage1([./\[]|$)} $name]} { return 1 }
  set inst [$::block findInst $name]
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} { return [string match "rst_*" $source] }
  if {$kind eq "cell" && [dict exists $::domain_of $source]} {
    return [expr {[dict get $::domain_of $source] ne [dict get $::domain_of $name]}]
  }
  return 0
}

proc drives_port {name} {
  set net [[[$::block findInst $name] findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
