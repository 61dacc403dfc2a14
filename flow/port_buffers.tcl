# PORT BUFFERS
# Sign-off wants a buffer between every signal port and its logic. The flow's port buffering passed over
# lane1_valid in run r41 without a message, so every port that still meets logic other than a buffer
# or an inverter gets a buffer of its own here, beside the port. Clock ports are left to the trees, scan
# ports to the chain stitching, and ports tied to a constant keep their tie cell, since one tie drives
# the 47 unused response bits.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach port [$block getBTerms] {
  set port_net [$port getNet]
  if {$port_net eq "NULL" || [$port getIoType] eq "INOUT" || [string match clk_* [$port getName]]
      || [string match scan_* [$port getName]]} {
    continue
  }
  set unbuffered 0
  foreach pin [$port_net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set unbuffered 0
      break
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered || [llength [$port_net getITerms]] == 0} {
    continue
  }

  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added]
  set inner_net [odb::dbNet_create $block port_buffer_net_$added]
  if {[$port getIoType] eq "INPUT"} {
    foreach pin [$port_net getITerms] {
      $pin disconnect
      $pin connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    foreach pin [$port_net getITerms] {
      $pin disconnect
      $pin connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [lindex [$port getBPins] 0]
  set pin_box [[lindex [$box getBoxes] 0] getBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "PORT BUFFER: [$port getName] ([$port getIoType]) behind port_buffer_$added"
  incr added
}
global_connect
puts "PORT BUFFER: $added added"
