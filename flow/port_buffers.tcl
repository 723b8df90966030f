# PORT BUFFERS
# Every port that switches must meet its logic through a buffer. The port buffering of global placement
# skips inputs under case analysis (scan_en) and outputs that were tied until the chains were stitched,
# so those get one here. Each port net is then kept from timing repair, which removes port buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set clock_ports {clk pclk}

set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { ![llength $iterms] } {
    continue
  }
  set single [expr { [llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL" }]
  if { $single != "NULL" && [string match BUF* [[$single getMaster] getName]] } {
    $net setDoNotTouch 1
    continue
  }

  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[llength $added]"]
  set inner [odb::dbNet_create $block "port_net_[llength $added]"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Beside the port, inside the core; detailed placement legalizes it.
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend added $name
}
global_connect
puts "port_buffers: [llength $added] ports buffered here: $added"
