set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# PLAIN TO SCAN
# ASAP7 has no scan flop with an asynchronous reset or a Q output, so anything but DFFHQN stops the swap
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} { continue }
  if {[regexp {^SDFH} $master_name]} { continue }
  if {![regexp {^DFFHQN(x[1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} { error "no SDFH${drive}_$suffix in the libraries" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $twin }
  if {$status ne "NONE"} {
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops"
