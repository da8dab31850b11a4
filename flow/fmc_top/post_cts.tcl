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

source [file join [file dirname [info script]] ../common/post_cts.tcl]
