set block [ord::get_db_block]

# buffers at the scan ports
# The flow buffers the ports before global placement, while the scan ports
# are still unconnected, so the chains reach them bare. Each gets a buffer
# at its pin, like every other port.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $buffer_master} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_port_buffer_$bit"]
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  # An output's port moves to the new net, which takes the port's name, so that the
  # netlist and the extracted parasitics name every net alike.
  if {$direction eq "in"} {
    set inner [odb::dbNet_create $block "scan_${direction}_port_$bit"]
  } else {
    $net rename "scan_${direction}_core_$bit"
    set inner [odb::dbNet_create $block [$bterm getName]]
  }
  if {$direction eq "in"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr buffered
}
global_connect
puts "scan ports: $buffered buffers added"
