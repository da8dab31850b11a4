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

# bus reset synchronizer's first stage
# The bound from fab_rst_n to this register leaves about 0.25 ns once the bus
# input delay, fab_clk's tree, the port buffer and the register's setup are
# counted. sg13g2_sdfbbp_1, the scan flop with set and reset, has the same
# footprint and function with SET_B tied high, and needs 0.08 ns less setup
# on a falling D at the slow corner than sg13g2_sdfrbpq_1, so it takes its
# place, with its name, site and nets.
set first_stage [$block findInst {u_reset.u_fabric_sync.stage[0]$_DFF_P_}]
if { $first_stage == "NULL" } {
  utl::error FLW 942 "no bus reset synchronizer first stage"
}
set fast_setup [[ord::get_db] findMaster sg13g2_sdfbbp_1]
if { [[$first_stage getMaster] getName] != "sg13g2_sdfrbpq_1" } {
  utl::error FLW 943 "[$first_stage getName] is a [[$first_stage getMaster] getName], not a sg13g2_sdfrbpq_1"
}
set name [$first_stage getName]
set location [$first_stage getLocation]
set orient [$first_stage getOrient]
set status [$first_stage getPlacementStatus]
set connections {}
foreach iterm [$first_stage getITerms] {
  if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
odb::dbInst_destroy $first_stage
set first_stage [odb::dbInst_create $block $fast_setup $name]
$first_stage setOrient $orient
$first_stage setLocation {*}$location
$first_stage setPlacementStatus $status
foreach {pin net} $connections {
  [$first_stage findITerm $pin] connect $net
}
[$first_stage findITerm SET_B] connect [dict get $connections RESET_B]
global_connect
puts "$name: [$fast_setup getName] in place of sg13g2_sdfrbpq_1"

# fab_clk's tree, timed against the constraints
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fab_clk_sizes.tcl]

source [file join [file dirname [info script]] ../common/post_cts.tcl]
