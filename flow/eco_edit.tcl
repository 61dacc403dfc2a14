# Lookups
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: instance $inst_name has no pin $pin" }
  return $iterm
}

# Edits
proc eco_add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name already exists" }
  if {[odb::dbNet_create $block $name] eq "NULL"} { error "eco: cannot create net $name" }
}

proc eco_add_cell {name master_name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name already exists" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[odb::dbInst_create $block $master $name] eq "NULL"} { error "eco: cannot create instance $name" }
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set net [eco_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is already on net [[$iterm getNet] getName]"
  }
  $iterm connect $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  $iterm disconnect
}

# Cell with its emptied signal nets
proc eco_remove_cell {name} {
  set inst [eco_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
  }
  odb::dbInst_destroy $inst
  foreach net_name [lsort -unique $nets] {
    set net [eco_net $net_name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
