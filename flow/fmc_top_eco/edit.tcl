set_thread_count $::env(NUM_CORES)

# libraries, routed 1.0 top and its constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
source $::env(ROUTING_LAYERS)

set block [ord::get_db_block]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name in the 1.0 top"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name in the 1.0 top"
  }
  return $net
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc mean_location { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $insts]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# the instances and nets of 1.0, with their placement status and dont_touch
set base_status {}
set base_kept {}
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  dict set base_kept [$inst getName] [$inst isDoNotTouch]
}
set base_nets {}
foreach net [$block getNets] {
  lappend base_nets [list $net [$net isDoNotTouch]]
}

remove_fillers
global_route -start_incremental

# new cells and nets
set touched {}
set added {}

proc add_cell { master name x y } {
  upvar added added
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $cell == "NULL" } {
    error "eco: could not add $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend added $cell
  return $cell
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "eco: could not add net $name"
  }
  return $net
}

# A new load goes on a 1.0 net while its driver keeps to the fanout limit of 8.
# A full net is followed back through its buffers to a copy with room.
proc tap { net } {
  upvar touched touched
  set start [$net getName]
  while { [loads $net] >= 8 } {
    set source [driver $net]
    if { ![string match "sg13g2_buf_*" [[$source getMaster] getName]] } {
      error "eco: $start is full and not driven by a buffer"
    }
    set net [pin_net $source A]
  }
  lappend touched $net
  return $net
}

proc connect { cell pin net } {
  set iterm [$cell findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: [$cell getName] has no pin $pin"
  }
  $iterm connect $net
}

# sources of the set and clear logic in the decision unit
# The decision register's D inputs hold the action of the group at edge 7, zero in reset.
set action_high [find_inst {u_decision.decision_action\[1\]$_SDFF_PP0_}]
set action_low [find_inst {u_decision.decision_action\[0\]$_SDFF_PP0_}]
set run_stage [find_inst {u_decision.line\[8\].u_stage.out_run$_SDFF_PP0_}]
set restart_stage [find_inst {u_decision.line\[8\].u_stage.out_restart$_DFF_P_}]
set action_high_next [pin_net $action_high D]
set action_low_next [pin_net $action_low D]
set group_run [pin_net $run_stage Q]
set group_restart [pin_net $restart_stage Q]

# The counters' clock gate is enabled by run or by reset or CLEAR, through one OR gate whose
# other input is the decision's own reset-or-CLEAR net, which STOPPED clears with.
set count_gate [find_inst {u_decision.u_count_gate.u_cell}]
set count_enable [driver [pin_net $count_gate GATE]]
if { [[$count_enable getMaster] getName] ni {sg13g2_or2_1 sg13g2_or2_2} } {
  error "eco: the counters' gate enable is not an OR gate"
}
set enable_inputs [list [pin_net $count_enable A] [pin_net $count_enable B]]
set run_input [lsearch -exact $enable_inputs $group_run]
if { $run_input < 0 } {
  error "eco: the counters' gate enable does not take the group's RUN"
}
set reset_or_clear [lindex $enable_inputs [expr { 1 - $run_input }]]

# sources of the read: DRAINED reaches the read register through a NAND of the control-read decode,
# address bit 0 and DRAINED. STOPPED is read with the same two terms.
set drained [find_net u_control.drained]
set drained_read {}
foreach iterm [$drained getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "sg13g2_nand3_1" } {
    lappend drained_read [$iterm getInst]
  }
}
if { [llength $drained_read] != 1 } {
  error "eco: DRAINED's read gate not found"
}
set drained_read [lindex $drained_read 0]
set read_terms {}
foreach pin {A B C} {
  set net [pin_net $drained_read $pin]
  if { $net != $drained } {
    lappend read_terms $net
  }
}
set response_bit [find_inst {u_access.response_rdata\[2\]$_DFF_P_}]
set response_next [pin_net $response_bit D]

# scan: the flop goes between decision_action[0] and the flop that follows it in the chain
set scan_before $action_low
set scan_out [pin_net $scan_before Q]
set scan_after {}
foreach iterm [$scan_out getITerms] {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    lappend scan_after [$iterm getInst]
  }
}
if { [llength $scan_after] != 1 } {
  error "eco: [$scan_before getName] does not feed one scan input"
}
set scan_after [lindex $scan_after 0]
foreach inst [list $scan_before $scan_after] {
  if { [string match "*_sync.stage*" [$inst getName]] } {
    error "eco: [$inst getName] is a synchronizer stage"
  }
}
set scan_enable [pin_net $scan_before SCE]

# places near the loads
lassign [mean_location [list $action_high $action_low $run_stage $restart_stage $scan_after]] set_x set_y
lassign [mean_location [list $drained_read $response_bit]] read_x read_y

# STOPPED register and its next state: cleared by reset or CLEAR, set by a STOP decision,
# cleared by the group that starts a test unless that group stops
set stopped [add_net u_decision.stopped]
set stopped_next [add_net u_decision.stopped_next]
set stop_decided [add_net u_decision.stop_decided]
set test_start_n [add_net u_decision.test_start_n]
set stopped_hold_n [add_net u_decision.stopped_hold_n]
set stopped_tie [add_net u_decision.stopped_tie]

set flop [add_cell sg13g2_sdfrbpq_1 {u_decision.stopped$_DFF_P_} $set_x $set_y]
set tie [add_cell sg13g2_tiehi {u_decision.stopped$_DFF_P__tie} $set_x $set_y]
set stop_gate [add_cell sg13g2_and2_1 u_decision.stop_decided_and $set_x $set_y]
set start_gate [add_cell sg13g2_nand2_1 u_decision.test_start_nand $set_x $set_y]
set hold_gate [add_cell sg13g2_a21oi_1 u_decision.stopped_hold_aoi $set_x $set_y]
set next_gate [add_cell sg13g2_nor2_1 u_decision.stopped_next_nor $set_x $set_y]

connect $stop_gate A [tap $action_high_next]
connect $stop_gate B [tap $action_low_next]
connect $stop_gate X $stop_decided
connect $start_gate A [tap $group_run]
connect $start_gate B [tap $group_restart]
connect $start_gate Y $test_start_n
connect $hold_gate A1 $stopped
connect $hold_gate A2 $test_start_n
connect $hold_gate B1 $stop_decided
connect $hold_gate Y $stopped_hold_n
connect $next_gate A $stopped_hold_n
set reset_or_clear [tap $reset_or_clear]
connect $next_gate B $reset_or_clear
connect $next_gate Y $stopped_next
connect $tie L_HI $stopped_tie
connect $flop RESET_B $stopped_tie
connect $flop D $stopped_next
connect $flop Q $stopped

# scan chain: scan_before -> STOPPED -> scan_after
[$scan_after findITerm SCD] disconnect
connect $flop SCD [tap $scan_out]
connect $flop SCE [tap $scan_enable]
connect $scan_after SCD $stopped

# the stitching record of 1.0, with STOPPED after the flop that now feeds it
set handle [open $::env(BASE_SCAN_RECORD)]
set record [split [string trimright [read $handle] \n] \n]
close $handle
set inserted 0
set lines {}
foreach line $record {
  lappend lines $line
  regexp {^(\S+) (.*)$} $line -> chain name
  if { $name == [$scan_before getName] } {
    lappend lines "$chain [$flop getName]"
    puts "eco: STOPPED stitched into chain $chain after $name, before [$scan_after getName]"
    incr inserted
  }
}
if { $inserted != 1 } {
  error "eco: [$scan_before getName] is not in the stitching record once"
}
set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $handle [join $lines \n]
close $handle

# clock: the nearest leaf of the vector clock, or a new leaf buffer beside the flop where that leaf is full
set leaf {}
set leaf_distance {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || ![string match "clknet_leaf_*_vec_clk" [$net getName]] } {
    continue
  }
  lassign [[driver $net] getLocation] x y
  set distance [expr { abs($x - $set_x) + abs($y - $set_y) }]
  if { $leaf_distance == {} || $distance < $leaf_distance } {
    set leaf $net
    set leaf_distance $distance
  }
}
if { $leaf == {} } {
  error "eco: no leaf of vec_clk found"
}
if { [loads $leaf] < 8 } {
  puts "eco: STOPPED clocked by [$leaf getName], [loads $leaf] sinks before it, [expr { $leaf_distance / 1000.0 }] um away"
  lappend touched $leaf
  connect $flop CLK $leaf
} else {
  set leaf_source [pin_net [driver $leaf] A]
  if { [loads $leaf_source] >= 8 } {
    error "eco: the nearest leaf [$leaf getName] and the net that feeds it are both full"
  }
  set new_leaf [add_net clknet_leaf_stopped_vec_clk]
  $new_leaf setSigType CLOCK
  set leaf_buffer [add_cell [[[driver $leaf] getMaster] getName] clkbuf_leaf_stopped_vec_clk $set_x $set_y]
  lappend touched $leaf_source
  connect $leaf_buffer A $leaf_source
  connect $leaf_buffer X $new_leaf
  connect $flop CLK $new_leaf
  puts "eco: [$leaf getName] is full, STOPPED clocked by a new leaf buffer from [$leaf_source getName]"
}

# read: bit 2 of the response register also takes STOPPED on a STATUS read
set stopped_read [add_net u_access.stopped_read]
set response_next_new [add_net u_access.response_next_2]
set read_gate [add_cell sg13g2_and3_1 u_access.stopped_read_and $read_x $read_y]
set or_gate [add_cell sg13g2_or2_1 u_access.response_next_2_or $read_x $read_y]

# STOPPED crosses from the decision unit to the access engine on a buffer of its own
set stopped_far [add_net u_access.stopped]
set far_buffer [add_cell sg13g2_buf_4 u_access.stopped_buffer $set_x $set_y]
connect $far_buffer A $stopped
connect $far_buffer X $stopped_far

connect $read_gate A [tap [lindex $read_terms 0]]
connect $read_gate B [tap [lindex $read_terms 1]]
connect $read_gate C $stopped_far
connect $read_gate X $stopped_read
[$response_bit findITerm D] disconnect
lappend touched $response_next
connect $or_gate A $response_next
connect $or_gate B $stopped_read
connect $or_gate X $response_next_new
connect $response_bit D $response_next_new

global_connect
puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] nets of 1.0 touched"
puts "eco: read terms [lmap net $read_terms { $net getName }], reset or CLEAR [$reset_or_clear getName]"

# all that 1.0 holds stays: its cells fixed in place, and no cell or net of it resized,
# removed or buffered by the repair
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  if { $status == "PLACED" } {
    $inst setPlacementStatus FIRM
  }
  $inst setDoNotTouch 1
}
foreach entry $base_nets {
  [lindex $entry 0] setDoNotTouch 1
}

# repair of the new nets alone, the 1.0 netlist being untouchable
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# 1.0 cells go back to their own status
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch [dict get $base_kept $name]
}
foreach entry $base_nets {
  lassign $entry net kept
  $net setDoNotTouch $kept
}

# the touched nets are routed again, the rest keep their wires
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Antennas are judged where wires stand. The repair's own estimate on global routes
# also puts jumpers on 1.0 nets that meet the rule as routed, so it runs only on a
# violation, and again after the detailed route.
if { [check_antennas] } {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
}

# figures of the edit
set cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $base_status [$inst getName]] } {
    puts "eco: added [$inst getName] [[$inst getMaster] getName] [expr { [lindex [$inst getLocation] 0] / 1000.0 }] [expr { [lindex [$inst getLocation] 1] / 1000.0 }]"
    incr cells
  }
}
puts "eco: cells_added $cells"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -through $stopped -path_delay max -digits 3
report_checks -to [get_pins {u_access.response_rdata\[2\]$_DFF_P_/D}] -path_delay max -digits 3
report_checks -to [get_pins {u_decision.stopped$_DFF_P_/D}] -path_delay min -digits 3

write_db $::env(EDIT_ODB)
