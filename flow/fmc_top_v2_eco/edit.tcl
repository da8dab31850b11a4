set_thread_count $::env(NUM_CORES)

# libraries, routed 2.0 top and its constraints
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
    error "eco: no instance $name in the 2.0 top"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name in the 2.0 top"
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

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

proc distance { a b } {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Every cell of 2.0 keeps its master, place and orientation; the session stops if one does not.
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set base_cells [cell_record]

global_route -start_incremental

# The edits: each joins a pin of a spare to a net of 2.0 or of the ECO. A tied input of a
# spare is cut from its tie first; a tied input that is not named stays tied.
set touched {}
set new_nets {}
set used {}

proc join_pin { inst pin net } {
  upvar touched touched
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $old != "NULL" } {
    lappend touched $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend touched $net
  puts "eco: [$inst getName]/$pin from [expr { $old == "NULL" ? "open" : [$old getName] }] to [$net getName]"
}

proc new_net { name } {
  upvar new_nets new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "eco: could not add net $name"
  }
  lappend new_nets $net
  return $net
}

proc use_spare { name function } {
  upvar used used
  set inst [find_inst $name]
  lappend used [list $name [[$inst getMaster] getName] $function]
  return $inst
}

# The spares come from the vec_clk clusters nearest the registers that they serve:
# the decision registers for BRANCHED and its set and clear gates, the response
# register of bit 3 for the read.
proc nearest_cluster { registers } {
  set best {}
  foreach flop [[ord::get_db_block] getInsts] {
    if { ![regexp {^(spare_\d+)_flop$} [$flop getName] -> cluster] } {
      continue
    }
    if { ![string match "*vec_clk" [[pin_net $flop CLK] getName]] } {
      continue
    }
    set total 0
    foreach register $registers {
      set total [expr { $total + [distance $flop $register] }]
    }
    if { $best == {} || $total < [lindex $best 1] } {
      set best [list $cluster $total]
    }
  }
  return [lindex $best 0]
}

set decision_registers [list [find_inst {u_decision.decision_action[0]$_SDFF_PP0_}] \
  [find_inst {u_decision.decision_action[1]$_SDFF_PP0_}]]
set response_bit [find_inst {u_access.response_rdata[3]$_DFF_P_}]
set set_cluster spare_10
set read_cluster spare_22
if { [nearest_cluster $decision_registers] != $set_cluster } {
  error "eco: $set_cluster is not the vec_clk cluster nearest the decision registers"
}
if { [nearest_cluster [list $response_bit]] != $read_cluster } {
  error "eco: $read_cluster is not the vec_clk cluster nearest the response register of bit 3"
}

# Nets of 2.0 that the set and clear logic reads, named as the 2.0 netlist has them:
#   _0640_   NAND4 of the group's RUN, fail, threshold and branch terms, low on a BRANCH decision
#   _0464_   the group's RUN, inverted
#   _0502_   the group's restart, inverted
#   net2900  reset or CLEAR, as STOPPED's next state takes it
set branch_decided_n [find_net _0640_]
set group_run_n [find_net _0464_]
set group_restart_n [find_net _0502_]
set reset_or_clear [find_net net2900]

# BRANCHED: next = !(reset | clear) & (branch | branched & !(run & restart))
set flop [use_spare spare_10_flop "BRANCHED register u_decision.branched"]
set hold_gate [use_spare spare_10_o21ai_1 "BRANCHED hold, kept unless a test starts"]
set next_gate [use_spare spare_10_a21oi_1 "BRANCHED next state"]
set far_buffer [use_spare spare_10_buf_2 "BRANCHED to the STATUS read"]

set branched [new_net u_decision.branched]
set branched_hold_n [new_net u_decision.branched_hold_n]
set branched_next [new_net u_decision.branched_next]
set branched_far [new_net u_access.branched]

join_pin $flop Q $branched
join_pin $hold_gate A1 $group_run_n
join_pin $hold_gate A2 $group_restart_n
join_pin $hold_gate B1 $branched
join_pin $hold_gate Y $branched_hold_n
join_pin $next_gate A1 $branch_decided_n
join_pin $next_gate A2 $branched_hold_n
join_pin $next_gate B1 $reset_or_clear
join_pin $next_gate Y $branched_next
join_pin $flop D $branched_next
join_pin $far_buffer A $branched
join_pin $far_buffer X $branched_far

# Nets of 2.0 that the read takes, as STOPPED's read NAND4 (_2605_) has them:
#   _0403_, _0396_  the control-register read decode
#   net5044         address bit 0
#   net5687         next value of the response register's bit 3 before the ECO
set control_read [find_net _0403_]
set control_offset [find_net _0396_]
set address_low [find_net net5044]
set response_next [find_net net5687]
if { [pin_net $response_bit D] != $response_next } {
  error "eco: net5687 does not drive the D input of [$response_bit getName]"
}

# bit 3: next | (decode & address[0] & BRANCHED); B1 of the AOI stays tied low
set select_gate [use_spare spare_22_nand2_1 "STATUS read decode, inverted"]
set read_gate [use_spare spare_22_a21oi_1 "BRANCHED at address bit 0, inverted"]
set next_inverter [use_spare spare_22_inv_1 "response bit 3 next value, inverted"]
set merge_gate [use_spare spare_22_o21ai_1 "response bit 3 with BRANCHED"]

set status_select_n [new_net u_access.status_select_n]
set branched_read_n [new_net u_access.branched_read_n]
set response_next_n [new_net u_access.response_next_3_n]
set response_next_new [new_net u_access.response_next_3]

join_pin $select_gate A $control_read
join_pin $select_gate B $control_offset
join_pin $select_gate Y $status_select_n
join_pin $read_gate A1 $address_low
join_pin $read_gate A2 $branched_far
join_pin $read_gate Y $branched_read_n
join_pin $next_inverter A $response_next
join_pin $next_inverter Y $response_next_n
join_pin $merge_gate A1 $status_select_n
join_pin $merge_gate A2 $branched_read_n
join_pin $merge_gate B1 $response_next_n
join_pin $merge_gate Y $response_next_new
join_pin $response_bit D $response_next_new

# Scan: BRANCHED goes between the two neighbours of a top chain that cost the least wire,
# both ordinary flops and neither a synchronizer stage.
set handle [open $::env(BASE_SCAN_RECORD)]
set record [split [string trimright [read $handle] \n] \n]
close $handle
set best {}
set previous {}
foreach line $record {
  regexp {^(\S+) (.*)$} $line -> chain name
  set inst [find_inst [string map {\\ {}} $name]]
  if { $previous != {} && [lindex $previous 0] == $chain } {
    set before [lindex $previous 1]
    set ordinary 1
    foreach neighbour [list $before $inst] {
      if { [string match "spare_*" [$neighbour getName]] || [string match "*_sync.stage*" [$neighbour getName]] } {
        set ordinary 0
      }
    }
    set cost [expr { [distance $before $flop] + [distance $flop $inst] - [distance $before $inst] }]
    if { $ordinary && ($best == {} || $cost < [lindex $best 0]) } {
      set best [list $cost $chain $before $inst]
    }
  }
  set previous [list $chain $inst]
}
lassign $best cost scan_chain scan_before scan_after
set scan_in [pin_net $scan_after SCD]

# The scan enable is taken where its buffer tree has room under the fanout limit of 8.
set scan_enable [pin_net $scan_after SCE]
while { [llength [lsearch -all -inline [lmap iterm [$scan_enable getITerms] { $iterm isInputSignal }] 1]] >= 8 } {
  set source {}
  foreach iterm [$scan_enable getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [$iterm getInst]
    }
  }
  if { $source == {} || ![string match "sg13g2_buf_*" [[$source getMaster] getName]] } {
    error "eco: scan enable net [$scan_enable getName] is full and not driven by a buffer"
  }
  set scan_enable [pin_net $source A]
}
puts "eco: BRANCHED stitched into chain $scan_chain after [$scan_before getName], before [$scan_after getName], [format %.1f $cost] um more wire"
join_pin $flop SCD $scan_in
join_pin $flop SCE $scan_enable
join_pin $scan_after SCD $branched

set lines {}
set inserted 0
foreach line $record {
  lappend lines $line
  regexp {^(\S+) (.*)$} $line -> chain name
  if { [string map {\\ {}} $name] == [string map {\\ {}} [$scan_before getName]] } {
    lappend lines "$chain [$flop getName]"
    incr inserted
  }
}
if { $inserted != 1 } {
  error "eco: [$scan_before getName] is not in the stitching record once"
}
set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $handle [join $lines \n]
close $handle

# the used spares, each with its new function
set handle [open $::env(USED_SPARES) w]
puts $handle "# spare cells of fmc_top that release 2.1 uses, written by flow/fmc_top_v2_eco/edit.tcl"
puts $handle "# instance cell function"
foreach entry $used {
  puts $handle [join $entry " "]
}
close $handle

# The flop stays on its own clock leaf.
puts "eco: BRANCHED clocked by [[pin_net $flop CLK] getName]"

# nothing added, removed, moved or resized
if { [cell_record] != $base_cells } {
  error "eco: a cell of 2.0 changed"
}

# the touched nets are routed again, the rest keep their wires
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $used] spares used, [llength $new_nets] nets added, [expr { [llength $touched] - [llength $new_nets] }] nets of 2.0 touched"
puts "eco: nets of 2.0 touched: [lsort [lmap net $touched { if { [lsearch -exact $new_nets $net] >= 0 } continue; $net getName }]]"

# new paths at both corners, from the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "eco: corner $corner"
  report_checks -path_delay max -corner $corner -digits 3 -format end
  report_checks -path_delay min -corner $corner -digits 3 -format end
  report_checks -to [get_pins {spare_10_flop/D}] -path_delay max -corner $corner -digits 3 -format full_clock_expanded
  report_checks -to [get_pins {spare_10_flop/D}] -path_delay min -corner $corner -digits 3
  report_checks -to [get_pins {u_access.response_rdata[3]$_DFF_P_/D}] -path_delay max -corner $corner -digits 3
  report_checks -to [get_pins {u_access.response_rdata[3]$_DFF_P_/D}] -path_delay min -corner $corner -digits 3
  report_checks -through [get_pins {spare_10_a21oi_1/A1}] -path_delay max -corner $corner -digits 3
}

# new paths with a negative slack stop the ECO before routing
set endpoints [list [get_pins {spare_10_flop/D}] [get_pins {u_access.response_rdata[3]$_DFF_P_/D}]]
foreach corner {slow fast} {
  foreach delay {max min} {
    foreach endpoint $endpoints {
      set path [find_timing_paths -to $endpoint -path_delay $delay -corner $corner]
      set slack [get_property $path slack]
      puts "eco: slack $delay $corner [get_full_name $endpoint] [format %.3f $slack]"
      if { $slack < 0 } {
        error "eco: negative $delay slack at $corner on [get_full_name $endpoint]"
      }
    }
  }
}

write_db $::env(EDIT_ODB)
