# inputs without a port buffer
# Port buffering runs before the scan chains are stitched, so the top's own
# scan_in ports reach their first flop bare, and it skips inputs under case
# analysis (scan_mode). Timing repair may also remove a port buffer: one took
# the partition's rst_n to an inverter and an AOI bare. Each input that meets
# anything but one buffer gets one, after the repair.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set buffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "INPUT" || $net == "NULL" || [$port getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set box [$port getBBox]
  set location [list [$block dbuToMicrons [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [$block dbuToMicrons [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  set name [regsub -all {[][]} [$port getName] _]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name ${name}port_buffer -net_name ${name}port
  lappend buffered [$port getName]
}
puts "input ports buffered after the repair: [llength $buffered] $buffered"

