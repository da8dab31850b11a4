set_thread_count $::env(NUM_CORES)

# libraries, routed 3.0 top and the constraints of one mode
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
source $::env(ROUTING_LAYERS)
set mode $::env(EDIT_MODE)

set block [ord::get_db_block]
set fanout_limit 8

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name in the 3.0 top"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name in the 3.0 top"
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

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# the nearest cell on a net, and how far it stands
proc net_distance { net inst } {
  set best 1e30
  foreach iterm [$net getITerms] {
    set best [expr { min($best, [distance [$iterm getInst] $inst]) }]
  }
  return $best
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of the buffer and inverter tree below a port, each with its polarity
# against the port's (1 the same, 0 inverted), and every other pin that the
# tree reaches, with the polarity of its net.
proc port_tree { port } {
  set root [find_net $port]
  set nets [dict create [$root getName] 1]
  set ends {}
  set queue [list [list $root 1]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [input_pins $net] {
      set cell [[[$iterm getInst] getMaster] getName]
      if { [regexp {^sg13g2_buf_} $cell] } {
        set next $polarity
        set output X
      } elseif { [regexp {^sg13g2_inv_} $cell] } {
        set next [expr { 1 - $polarity }]
        set output Y
      } else {
        lappend ends [list $iterm $polarity]
        continue
      }
      set out [[[$iterm getInst] findITerm $output] getNet]
      if { $out == "NULL" || [dict exists $nets [$out getName]] } continue
      dict set nets [$out getName] $next
      lappend queue [list $out $next]
    }
  }
  return [list $nets $ends]
}

# The net of a port's tree nearest a cell, with room for one more load, and
# its polarity; of the port's own polarity unless either is allowed.
proc nearest_tap { port inst { polarities 1 } } {
  global fanout_limit
  set best {}
  dict for {name polarity} [lindex [port_tree $port] 0] {
    if { $polarity ni $polarities } continue
    set net [find_net $name]
    if { [llength [input_pins $net]] >= $fanout_limit } continue
    set gap [net_distance $net $inst]
    if { $best == {} || $gap < [lindex $best 1] } {
      set best [list $net $gap $polarity]
    }
  }
  if { $best == {} } {
    error "eco: no net of $port's tree has room for [$inst getName]"
  }
  lassign $best net gap polarity
  puts "eco: $port taken from [$net getName], [expr { $polarity ? "" : "inverted, " }][format %.1f $gap] um from [$inst getName]"
  return [list $net $polarity]
}

proc sta_pin { iterm } {
  set pin [get_pins -quiet [pin_name $iterm]]
  if { [llength $pin] != 1 } {
    error "eco: the timer has no pin [pin_name $iterm]"
  }
  return $pin
}

# Every cell of 3.0 keeps its master, place and orientation; the session stops if one does not.
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set base_cells [cell_record]

global_route -start_incremental

# The edits: each joins a pin of a spare to a net of 3.0 or of the ECO, or
# cuts a pin of 3.0 from its net. A tied input of a spare is cut from its tie
# first; a tied input that is not named stays tied.
set touched {}
set lost {}
set new_nets {}
set used {}

proc cut_pin { iterm } {
  global touched lost
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_kept [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $old_kept
  $inst setDoNotTouch $kept
  lappend touched $old
  lappend lost $old
  return $old
}

proc join_pin { inst pin net } {
  global touched
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    cut_pin $iterm
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend touched $net
  puts "eco: [$inst getName]/$pin from [expr { $old == "NULL" ? "open" : [$old getName] }] to [$net getName]"
}

proc new_net { name } {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "eco: could not add net $name"
  }
  lappend new_nets $net
  return $net
}

proc use_spare { name function } {
  global used
  set inst [find_inst $name]
  lappend used [list $name [[$inst getMaster] getName] $function]
  return $inst
}

# seq_ready's register, loaded from the second stage of the vec_rst_n synchronizer
set ready_flop [find_inst {u_reset.seq_ready$_DFF_P_}]
set sync_stage [find_inst {u_reset.u_vector_sync.stage[1]$_DFF_P_}]
set released [pin_net $ready_flop D]
if { [[driver $released] getInst] != $sync_stage } {
  error "eco: [$ready_flop getName]/D is not driven by [$sync_stage getName] as in the 3.0 netlist"
}
set ready_q [pin_net $ready_flop Q]

# seq_valid reaches the top's logic through one inverter alone, below its port
# buffers; every load of that inverted net, and of the buffers below it, takes
# the group's valid flag.
lassign [port_tree seq_valid] valid_nets valid_ends
set inverted {}
foreach end $valid_ends {
  lassign $end iterm polarity
  if { $polarity != 0 } {
    error "eco: seq_valid reaches [pin_name $iterm] without an inverter"
  }
}
dict for {name polarity} $valid_nets {
  set source [driver [find_net $name]]
  if { $polarity == 0 && [regexp {^sg13g2_inv_} [[[$source getInst] getMaster] getName]] } {
    lappend inverted [find_net $name]
  }
}
if { [llength $inverted] != 1 } {
  error "eco: seq_valid has [llength $inverted] inverters, one was expected"
}
set valid_n [lindex $inverted 0]
set valid_inverter [[driver $valid_n] getInst]
puts "eco: seq_valid, inverted by [$valid_inverter getName], reaches [join [lmap iterm [input_pins $valid_n] { pin_name $iterm }] {, }]"

# The complete cluster nearest seq_ready's register and the loads of the
# inverted seq_valid, for its MUX2 and NAND2.
set best {}
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+)_flop$} [$inst getName] -> cluster] } continue
  set nand_gap 1e30
  foreach iterm [input_pins $valid_n] {
    set nand_gap [expr { min($nand_gap, [distance [find_inst ${cluster}_nand2_1] [$iterm getInst]]) }]
  }
  set mux_gap [distance [find_inst ${cluster}_mux2_1] $ready_flop]
  if { $best == {} || $mux_gap + $nand_gap < [lindex $best 1] } {
    set best [list $cluster [expr { $mux_gap + $nand_gap }] $mux_gap $nand_gap]
  }
}
lassign $best cluster - mux_gap nand_gap
puts "eco: cluster $cluster, its MUX2 [format %.1f $mux_gap] um from seq_ready's register, its NAND2 [format %.1f $nand_gap] um from the nearest load of seq_valid's inverter"

# seq_ready's next state: vec_rst_n in scan mode, the synchronizer's second
# stage in function. The select may come from an inverted copy of scan_mode,
# with the data inputs swapped.
set mux [use_spare ${cluster}_mux2_1 "seq_ready next state, vec_rst_n in scan mode"]
set ready_next [new_net u_reset.seq_ready_next]
lassign [nearest_tap scan_mode $mux {1 0}] select select_polarity
set scan_input [expr { $select_polarity ? "A1" : "A0" }]
set function_input [expr { $select_polarity ? "A0" : "A1" }]
join_pin $mux $function_input $released
join_pin $mux $scan_input [lindex [nearest_tap vec_rst_n $mux] 0]
join_pin $mux S $select
join_pin $mux X $ready_next
join_pin $ready_flop D $ready_next

# the input registers take seq_valid only with seq_ready: the NAND2 drives the
# inverted net in place of the inverter, whose output is left open
set nand [use_spare ${cluster}_nand2_1 "seq_valid and seq_ready, inverted, for the input registers"]
cut_pin [$valid_inverter findITerm Y]
puts "eco: [$valid_inverter getName]/Y cut from [$valid_n getName]"
join_pin $nand A [lindex [nearest_tap seq_valid $nand] 0]
join_pin $nand B $ready_q
join_pin $nand Y $valid_n

# nothing added, removed, moved or resized
if { [cell_record] != $base_cells } {
  error "eco: a cell of 3.0 changed"
}

# A net that lost a pin is routed again; one that only gained pins keeps its
# wire, which the router extends, so that the edit adds no detour to it.
set touched [lsort -unique $touched]
foreach net [lsort -unique $lost] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $used] spares used, [llength $new_nets] nets added, [expr { [llength $touched] - [llength $new_nets] }] nets of 3.0 touched"
puts "eco: nets of 3.0 touched: [lsort [lmap net $touched { if { [lsearch -exact $new_nets $net] >= 0 } continue; $net getName }]]"

# Timing of the new paths, at slow and fast, from the global routes: into
# seq_ready's register, through the NAND2 to every register it reaches, and
# the worst of the whole top. A setup or hold slack under the top's floors
# stops the ECO before routing.
estimate_parasitics -global_routing
set through [list [$mux findITerm A0] [$mux findITerm A1] [$mux findITerm S] [$nand findITerm A] [$nand findITerm B]]
set floors [dict create max $::env(SETUP_FLOOR) min $::env(HOLD_FLOOR)]
set failures 0
set report [open $::env(EDIT_REPORT) w]
puts $report "mode $mode: path through a pin of the edit, slack of setup and hold at slow and fast (ns), from the global routes"
foreach iterm $through {
  set pin [sta_pin $iterm]
  set name [get_full_name $pin]
  set line [format "%-24s" $name]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      if { [llength $path] == 0 } {
        append line [format " %s/%s %8s" $corner $delay "untimed"]
        continue
      }
      set slack [get_property $path slack]
      append line [format " %s/%s %8.3f to %s" $corner $delay $slack [get_full_name [get_property $path endpoint]]]
      if { $slack < [dict get $floors $delay] } {
        incr failures
        puts "eco: mode $mode: $delay slack [format %.3f $slack] at $corner through $name, under the floor"
      }
    }
  }
  puts $report $line
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    puts $report [format "worst %s/%s %8.3f at %s" $corner $delay $slack $name]
    puts "eco: mode $mode: worst $delay slack [format %.3f $slack] at $corner, $name"
    if { $slack < [dict get $floors $delay] } {
      incr failures
    }
  }
}
close $report
puts "eco: mode $mode: $failures slacks under the floors"
if { $failures > 0 } {
  error "eco: $failures slacks under the floors in mode $mode"
}

if { $mode == "func" } {
  set handle [open $::env(USED_SPARES) w]
  puts $handle "# spare cells of fmc_top that release 3.2 uses, written by flow/fmc_top_v3_eco2/edit.tcl"
  puts $handle "# instance cell function"
  foreach entry $used {
    puts $handle [join $entry " "]
  }
  close $handle

  # DEF holds no dont_touch, so the routed database gets it back from this list
  set handle [open $::env(DONT_TOUCH) w]
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      puts $handle "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      puts $handle "net [$net getName]"
    }
  }
  close $handle

  set handle [open $::env(TOUCHED_NETS) w]
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  write_db $::env(EDIT_ODB)
  write_def $::env(EDIT_DEF)
}
