set block [ord::get_db_block]

proc is_register { iterm } {
  set master [[$iterm getInst] getMaster]
  expr { [[$iterm getMTerm] getName] == "CLK" && ![$master isBlock] && [$master findMTerm GCLK] == "NULL" }
}

# clock ports left without a tree
# The tree builder may leave a clock of ten registers or fewer on its port net,
# which sign-off counts as an ideal clock, so such a net gets one buffer between
# the port and its registers.
set bare 0
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    continue
  }
  set net [$port getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if { [is_register $iterm] } {
      lappend registers $iterm
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set x 0
  set y 0
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set location [list [$block dbuToMicrons [expr { $x / [llength $registers] }]] \
    [$block dbuToMicrons [expr { $y / [llength $registers] }]]]
  set name [$net getName]
  insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name ${name}_root_buffer -net_name ${name}_root
  puts "clock $name: [llength $registers] registers on the port net, buffered"
  incr bare
}
puts "clock ports buffered after the tree: $bare"

# clock nets over the fanout limit
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr loads
    }
  }
  if { $loads > 8 } {
    utl::warn FLW 941 "clock net [$net getName] drives $loads pins"
  }
}

# inputs without a port buffer
# Port buffering runs before the scan chains are stitched, so the top's own
# scan_in ports reach their first flop bare, and it skips inputs under case
# analysis (scan_mode). Each input that meets anything but one buffer gets one.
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
puts "input ports buffered after the tree: [llength $buffered] $buffered"

source [file join [file dirname [info script]] ../common/post_cts.tcl]
