set_thread_count $::env(NUM_CORES)

# libraries, routed 3.0 partition and the constraints of one mode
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

# the 3.0 extraction, for the clock arrivals that the choices read
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name in the 3.0 partition"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name in the 3.0 partition"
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

proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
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

proc check_master { net masters } {
  set source [driver $net]
  if { $source == "NULL" || [[[$source getInst] getMaster] getName] ni $masters } {
    error "eco: [$net getName] is not driven by one of $masters as in the 3.0 netlist"
  }
}

# Nets of a buffer and inverter tree below a root, each with its polarity
# against the root's (1 the same, 0 inverted).
proc tree_nets { root } {
  set found [dict create [$root getName] 1]
  set queue [list [list $root 1]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set cell [[[$iterm getInst] getMaster] getName]
      if { [regexp {^sg13g2_buf_} $cell] } {
        set next [expr { $polarity }]
      } elseif { [regexp {^sg13g2_inv_} $cell] } {
        set next [expr { 1 - $polarity }]
      } else {
        continue
      }
      set output [[$iterm getInst] findITerm [expr { [string match sg13g2_buf_* $cell] ? "X" : "Y" }]]
      set out [$output getNet]
      if { $out == "NULL" || [dict exists $found [$out getName]] } continue
      dict set found [$out getName] $next
      lappend queue [list $out $next]
    }
  }
  return $found
}

# the net of a tree, of the given polarity, nearest a cell, with room for one more load
proc nearest_tap { root polarity inst } {
  global fanout_limit
  set best {}
  dict for {name sense} [tree_nets $root] {
    if { $sense != $polarity } continue
    set net [find_net $name]
    if { [loads $net] >= $fanout_limit } continue
    set gap [net_distance $net $inst]
    if { $best == {} || $gap < [lindex $best 1] } {
      set best [list $net $gap]
    }
  }
  if { $best == {} } {
    error "eco: no net below [$root getName] has room for [$inst getName]"
  }
  return [lindex $best 0]
}

proc sta_pin { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    error "eco: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# clock arrival of a pin: the latest at slow, the earliest at fast
proc arrivals { iterm } {
  set pin [sta_pin $iterm]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc span { iterms } {
  set slow {}
  set fast {}
  foreach iterm $iterms {
    lassign [arrivals $iterm] late early
    lappend slow $late
    lappend fast $early
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# A leaf that a used flop may join: driven by a clock buffer of the
# free-running tree, registers alone among its sinks, room for one more load.
proc free_running { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set source [driver $net]
    if { $source == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 0
}

proc leaf_fault { net } {
  global fanout_limit
  set source [driver $net]
  if { $source == "NULL" || ![string match clkbuf_leaf_* [[$source getInst] getName]] || ![free_running $net] } {
    return "not a leaf of the free-running tree"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set cell [[[$iterm getInst] getMaster] getName]
    if { ![regexp {^sg13g2_sdf} $cell] || [[$iterm getMTerm] getName] != "CLK" } {
      return "clocks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($cell)"
    }
    lappend sinks $iterm
  }
  if { [llength $sinks] >= $fanout_limit } {
    return "[llength $sinks] loads already"
  }
  return ""
}

proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# leaf arrival within the registers' spread, at slow and at fast
proc leaf_inside { net registers } {
  lassign [span [lmap register $registers { $register findITerm CLK }]] slow_low slow_high fast_low fast_high
  lassign [span [leaf_sinks $net]] leaf_slow_low leaf_slow_high leaf_fast_low leaf_fast_high
  expr { $leaf_slow_low >= $slow_low && $leaf_slow_high <= $slow_high \
    && $leaf_fast_low >= $fast_low && $leaf_fast_high <= $fast_high }
}

proc arrival_text { iterms } {
  lassign [span $iterms] slow_low slow_high fast_low fast_high
  format "slow %.3f to %.3f ns, fast %.3f to %.3f ns" $slow_low $slow_high $fast_low $fast_high
}

# each spare flop's reserved leaf, as 3.0 wrote them
set reserved [dict create]
set handle [open $::env(SPARE_LEAVES)]
foreach line [split [read $handle] \n] {
  if { [string match "#*" $line] || [llength $line] < 2 } continue
  dict set reserved [lindex $line 0] [lindex $line 1]
}
close $handle

# Every cell of 3.0 keeps its master, place and orientation; the session stops if one does not.
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set base_cells [cell_record]

# the clusters: a flop, its gates and ties
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+)_flop$} [$inst getName] -> cluster] } {
    lappend clusters $cluster
  }
}
set clusters [lsort $clusters]
set taken {}

# set clusters that an earlier edit dropped, since they took a slack below the floors
set dropped_choices {}
if { [file exists $::env(DROPPED_CHOICES)] } {
  set handle [open $::env(DROPPED_CHOICES)]
  set dropped_choices [string trim [read $handle]]
  close $handle
}

proc nearest_clusters { registers } {
  global clusters taken
  set ranked {}
  foreach cluster $clusters {
    if { $cluster in $taken } continue
    set flop [find_inst ${cluster}_flop]
    set total 0
    foreach register $registers {
      set total [expr { $total + [distance $flop $register] }]
    }
    lappend ranked [list $cluster [expr { $total / [llength $registers] }]]
  }
  return [lsort -real -index 1 $ranked]
}

# The set logic of a bank loads the lane's any-fail terms, which lie on the
# bank's critical paths (its data gate's enable), and the pointer's top bit,
# which has over 3 ns of slack. A cluster costs the wire from its gates to the
# nearest pin of each any-fail term, in parts of that term's slack above the
# setup floor.
proc fail_slack { net } {
  set path [find_timing_paths -through [get_nets [$net getName]] -path_delay max -corner slow]
  get_property $path slack
}

proc tap_cost { cluster fails } {
  set flop [find_inst ${cluster}_flop]
  set cost 0
  foreach net $fails {
    set room [expr { max([fail_slack $net] - $::env(SETUP_FLOOR), 0.01) }]
    set cost [expr { max($cost, [net_distance $net $flop] / $room) }]
  }
  return $cost
}

# The leaves that a cluster's flop may join for a bank: leaves of the
# free-running tree that clock registers alone, with room, within reach of
# the flop and within the pointer registers' arrivals at slow and fast; its
# reserved leaf first.
proc cluster_leaves { bank cluster registers } {
  global reserved
  set name ${cluster}_flop
  set flop [find_inst $name]
  set leaves {}
  set own {}
  if { [dict exists $reserved $name] && [dict get $reserved $name] != "-" } {
    set own [dict get $reserved $name]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { ![string match clknet_leaf_* [$net getName]] || [leaf_fault $net] != "" } continue
    set gap [net_distance $net $flop]
    if { $gap > $::env(SPARE_REACH) || ![leaf_inside $net $registers] } continue
    lappend leaves [list $net $gap [expr { [$net getName] == $own ? 0 : 1 }]]
  }
  lsort -integer -index 2 [lsort -real -index 1 $leaves]
}

# The set logic of the four banks comes from four clusters, one each, chosen
# together among each bank's six cheapest clusters that have a leaf: the
# least cost of the costliest bank, then the least in all, then reserved
# leaves, then fewer quiet leaves left with no sink. A quiet leaf whose last
# spare flop is taken keeps its buffer, which then drives nothing.
proc choose_set_clusters { banks } {
  global clusters
  set options {}
  foreach entry $banks {
    lassign $entry bank registers fails
    set ranked [lsort -real -index 1 [lmap cluster $clusters { list $cluster [tap_cost $cluster $fails] }]]
    set found {}
    foreach candidate $ranked {
      lassign $candidate cluster cost
      if { $cluster in $::dropped_choices } {
        puts "eco: bank $bank: $cluster dropped, an earlier edit with it took a slack below the floors"
        continue
      }
      set leaves [cluster_leaves $bank $cluster $registers]
      if { [llength $leaves] == 0 } continue
      foreach leaf [lrange $leaves 0 2] {
        lassign $leaf net gap other
        lappend found [list $cluster $cost $net $gap $other]
      }
      puts "eco: bank $bank: $cluster costs [format %.0f $cost] um/ns of its any-fail terms' slack, leaves [join [lmap leaf [lrange $leaves 0 2] { format "%s %.1f um" [[lindex $leaf 0] getName] [lindex $leaf 1] }] {, }]"
      if { [llength [lsort -unique [lmap option $found { lindex $option 0 }]]] == 6 } break
    }
    lappend options $found
  }
  set best {}
  foreach a [lindex $options 0] {
    foreach b [lindex $options 1] {
      foreach c [lindex $options 2] {
        foreach d [lindex $options 3] {
          set choice [list $a $b $c $d]
          set names [lmap option $choice { lindex $option 0 }]
          if { [llength [lsort -unique $names]] < 4 } continue
          set leaves [lmap option $choice { [lindex $option 2] getName }]
          set crowded 0
          foreach leaf [lsort -unique $leaves] {
            if { [loads [find_net $leaf]] + [llength [lsearch -all -exact $leaves $leaf]] > $::fanout_limit } {
              set crowded 1
            }
          }
          if { $crowded } continue
          set costs [lmap option $choice { lindex $option 1 }]
          set emptied 0
          foreach leaf [lsort -unique [lmap name $names { [pin_net [find_inst ${name}_flop] CLK] getName }]] {
            set left 0
            foreach sink [leaf_sinks [find_net $leaf]] {
              if { ![regexp {^(spare_\d+)_flop$} [[$sink getInst] getName] -> other] || $other ni $names } {
                incr left
              }
            }
            if { $left == 0 } {
              incr emptied
            }
          }
          set key [list [format %.0f [tcl::mathfunc::max {*}$costs]] [format %.0f [tcl::mathop::+ {*}$costs]] \
            [tcl::mathop::+ {*}[lmap option $choice { lindex $option 4 }]] $emptied]
          if { $best == {} || [lsort -command compare_keys [list $key [lindex $best 1]]] != [list [lindex $best 1] $key] } {
            set best [list $choice $key]
          }
        }
      }
    }
  }
  if { $best == {} } {
    error "eco: no four clusters with leaves serve the four banks"
  }
  lassign [lindex $best 1] worst total others emptied
  puts "eco: set clusters chosen at $worst um/ns for the costliest bank, $total in all, $others leaves other than the reserved, $emptied quiet leaves left with no sink"
  return [lindex $best 0]
}

proc compare_keys { a b } {
  foreach x $a y $b {
    if { $x < $y } { return -1 }
    if { $x > $y } { return 1 }
  }
  return 0
}

global_route -start_incremental

# The edits: each joins a pin of a spare to a net of 3.0 or of the ECO. A tied input of a
# spare is cut from its tie first; a tied input that is not named stays tied.
set touched {}
set lost {}
set new_nets {}
set used {}

proc join_pin { inst pin net } {
  global touched lost
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { $old != "NULL" } {
    lappend touched $old
    lappend lost $old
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

# any fail of a lane, as the 3.0 netlist has it:
#   bank 0  _00873_ and _00946_, channels 0 to 15 and 16 to 31, each low on a fail
#   bank 1  _01095_, low on a fail
#   bank 2  _01875_ and _01857_, channels 0 to 15 and 16 to 31, each low on a fail
#   bank 3  _02106_, high on a fail
# Each term already holds the record valid flag, through the group valid
# flag of the channels.
check_master [find_net _00873_] sg13g2_nor4_2
check_master [find_net _00946_] sg13g2_nor2b_1
check_master [find_net _01095_] sg13g2_nor2_1
check_master [find_net _01875_] sg13g2_nor4_1
check_master [find_net _01857_] sg13g2_nor4_1
check_master [find_net _02106_] sg13g2_nand4_1
set fail_terms [dict create 0 {_00873_ _00946_} 1 _01095_ 2 {_01875_ _01857_} 3 _02106_]

# reset or CLEAR, as the pointers take it: the tree below the NOR2 of the
# CLEAR pipeline register and the reset, whose output is high outside both
set clear_register [find_inst {clear_pipe$_DFF_P_}]
set reset_or_clear_n {}
foreach iterm [[pin_net $clear_register Q] getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "sg13g2_nor2_2" } {
    set reset_or_clear_n [pin_net $inst Y]
  }
}
if { $reset_or_clear_n == {} } {
  error "eco: no NOR2 of reset and CLEAR below [$clear_register getName]"
}

proc pointer_registers { bank } {
  lmap bit {0 1 2 3 4 5 6 7 8} { find_inst "capture\[$bank\].u_bank.pointer\[$bit\]\$_DFFE_PP_" }
}
set banks {}
foreach bank {0 1 2 3} {
  lappend banks [list $bank [pointer_registers $bank] [lmap name [dict get $fail_terms $bank] { find_net $name }]]
  puts "eco: bank $bank: pointer registers [arrival_text [lmap register [pointer_registers $bank] { $register findITerm CLK }]]"
}
set choices [choose_set_clusters $banks]

set chosen {}
set flops {}
foreach bank {0 1 2 3} choice $choices {
  set pointers [pointer_registers $bank]
  set full_register [lindex $pointers 8]
  lassign $choice cluster cost leaf gap other
  lappend taken $cluster
  dict set chosen $bank [list $cluster $leaf]
  puts "eco: bank $bank: $cluster, [format %.0f $cost] um/ns, [$leaf getName] [format %.1f $gap] um away[expr { $other ? ", in place of its reserved leaf" : ", its reserved leaf" }]"
  set flop [use_spare ${cluster}_flop "DROPPED register of bank $bank, capture\[$bank\].u_bank.dropped, clocked by [$leaf getName]"]
  lappend flops $flop
  puts "eco: bank $bank: $cluster, flop [format %.1f [distance $flop $full_register]] um from the pointer's top bit"
  puts "eco: bank $bank: leaf [$leaf getName] [arrival_text [leaf_sinks $leaf]], [loads $leaf] loads before the join"

  set dropped [new_net "dropped_bank_$bank"]
  set hold_n [new_net "dropped_bank_${bank}_hold_n"]
  set next [new_net "dropped_bank_${bank}_next"]
  set full [nearest_tap [pin_net $full_register Q] 1 $flop]
  set clear [nearest_tap $reset_or_clear_n 0 $flop]

  # any fail, high
  switch $bank {
    0 - 2 {
      set fail [new_net "any_fail_bank_$bank"]
      set merge [use_spare ${cluster}_nand2_1 "any fail of bank $bank, both halves"]
      join_pin $merge A [find_net [expr { $bank == 0 ? "_00873_" : "_01875_" }]]
      join_pin $merge B [find_net [expr { $bank == 0 ? "_00946_" : "_01857_" }]]
      join_pin $merge Y $fail
    }
    1 {
      set fail [new_net "any_fail_bank_$bank"]
      set invert [use_spare ${cluster}_inv_1 "any fail of bank 1"]
      join_pin $invert A [find_net _01095_]
      join_pin $invert Y $fail
    }
    3 {
      set fail [find_net _02106_]
    }
  }

  # next = !(reset | clear) & (dropped | fail & full)
  set hold_gate [use_spare ${cluster}_a21oi_1 "DROPPED of bank $bank held or set, inverted"]
  set next_gate [use_spare ${cluster}_nor2_1 "DROPPED of bank $bank next state"]
  join_pin $hold_gate A1 $fail
  join_pin $hold_gate A2 $full
  join_pin $hold_gate B1 $dropped
  join_pin $hold_gate Y $hold_n
  join_pin $next_gate A $clear
  join_pin $next_gate B $hold_n
  join_pin $next_gate Y $next
  join_pin $flop Q $dropped
  join_pin $flop D $next

  # The flop leaves the quiet branch for its leaf; RESET_B stays tied high.
  join_pin $flop CLK $leaf
}

# The read: held_word[17] takes DROPPED of the bank that address bits 1 and 0
# select, on a read of the bank status region, beside its 3.0 value. Banks 0
# and 1, and banks 2 and 3, are first selected by bit 0 in the set clusters;
# the cluster nearest held_word[17] selects by bit 1 and gates by the region.
# The result enters the register's next value through the input of its NAND4
# with the most slack, not after the OR4 that ends the critical path: held
# low there, that input forces the NAND4 high and with it the OR4.
set response [find_inst {u_access.held_word[17]$_DFF_P_}]
set response_next [pin_net $response D]
check_master $response_next sg13g2_or4_1
set response_or [[driver $response_next] getInst]
set response_nand [[driver [pin_net $response_or A]] getInst]
if { [[$response_nand getMaster] getName] != "sg13g2_nand4_1" } {
  error "eco: [$response_or getName]/A is not driven by a NAND4 as in the 3.0 netlist"
}
set spare_input {}
foreach pin {A B C D} {
  set path [find_timing_paths -through [get_pins "[$response_nand getName]/$pin"] -path_delay max -corner slow]
  set slack [get_property $path slack]
  if { $spare_input == {} || $slack > [lindex $spare_input 1] } {
    set spare_input [list $pin $slack]
  }
}
lassign $spare_input nand_pin nand_slack
puts "eco: [$response_nand getName]/$nand_pin takes DROPPED, its path [format %.3f $nand_slack] ns of slack at slow"
set nand_input [pin_net $response_nand $nand_pin]

# _03693_: NAND2 of the bank status region decode and the request's read flag, low on a status read
set status_read_n [find_net _03693_]
check_master $status_read_n sg13g2_nand2_1

set read_cluster [lindex [nearest_clusters [list $response]] 0 0]
lappend taken $read_cluster
puts "eco: read cluster $read_cluster, [format %.1f [distance [find_inst ${read_cluster}_mux2_1] $response]] um from [$response getName]"

set address_0 [pin_net [find_inst {u_access.address[0]$_DFF_P_}] Q]
set address_1 [pin_net [find_inst {u_access.address[1]$_DFF_P_}] Q]
set dropped_nets [lmap bank {0 1 2 3} { find_net "dropped_bank_$bank" }]

# each pair's MUX2 from the set cluster of the pair nearer the read cluster
set pair_nets {}
foreach {low high} {0 1 2 3} {
  set options [lmap bank [list $low $high] { lindex [dict get $chosen $bank] 0 }]
  set options [lsort -real -index 1 [lmap cluster $options {
    list $cluster [distance [find_inst ${cluster}_mux2_1] [find_inst ${read_cluster}_mux2_1]]
  }]]
  set cluster [lindex $options 0 0]
  set mux [use_spare ${cluster}_mux2_1 "DROPPED of banks $low and $high by address bit 0"]
  set pair [new_net dropped_banks_${low}_${high}]
  join_pin $mux A0 [lindex $dropped_nets $low]
  join_pin $mux A1 [lindex $dropped_nets $high]
  join_pin $mux S [nearest_tap $address_0 1 $mux]
  join_pin $mux X $pair
  lappend pair_nets $pair
}
lassign $pair_nets low_pair high_pair

# p = address[1] ? pair 2-3 : pair 0-1, as !((a1 & high) | (!a1 & low))
set low_invert [use_spare ${read_cluster}_inv_1 "DROPPED of banks 0 and 1, inverted"]
set low_select [use_spare ${read_cluster}_nor2_1 "DROPPED of banks 0 and 1 on address bit 1 low"]
set bank_select [use_spare ${read_cluster}_a21oi_1 "DROPPED of the addressed bank, inverted"]
set region_gate [use_spare ${read_cluster}_o21ai_1 "held_word bit 17 NAND4 input with DROPPED on a status read, inverted"]
set input_invert [use_spare ${read_cluster}_inv_1_2 "held_word bit 17 NAND4 input with DROPPED on a status read"]
set low_pair_n [new_net u_access.dropped_banks_0_1_n]
set low_selected [new_net u_access.dropped_banks_0_1_selected]
set bank_dropped_n [new_net u_access.dropped_bank_n]
set nand_input_n [new_net u_access.held_word_17_term_n]
set nand_input_new [new_net u_access.held_word_17_term]
set address_1_tap [nearest_tap $address_1 1 $bank_select]

join_pin $low_invert A $low_pair
join_pin $low_invert Y $low_pair_n
join_pin $low_select A $address_1_tap
join_pin $low_select B $low_pair_n
join_pin $low_select Y $low_selected
join_pin $bank_select A1 $address_1_tap
join_pin $bank_select A2 $high_pair
join_pin $bank_select B1 $low_selected
join_pin $bank_select Y $bank_dropped_n

# term & !(status read & DROPPED) = !((status_read_n | dropped_n) & term), inverted
join_pin $region_gate A1 $status_read_n
join_pin $region_gate A2 $bank_dropped_n
join_pin $region_gate B1 $nand_input
join_pin $region_gate Y $nand_input_n
join_pin $input_invert A $nand_input_n
join_pin $input_invert Y $nand_input_new
join_pin $response_nand $nand_pin $nand_input_new

# Scan: each DROPPED flop goes between the two neighbours of a partition chain
# that cost the least wire, both ordinary flops and neither a stage of the reset
# or CLEAR pipelines nor a synchronizer.
set handle [open $::env(BASE_SCAN_RECORD)]
set record [split [string trimright [read $handle] \n] \n]
close $handle

proc ordinary { inst } {
  set name [$inst getName]
  expr { ![string match "spare_*" $name] && ![string match "*_sync.stage*" $name] \
    && ![string match "reset_pipe*" $name] && ![string match "clear_pipe*" $name] }
}

set stitched {}
foreach flop $flops {
  set best {}
  set previous {}
  foreach line $record {
    regexp {^(\S+) (.*)$} $line -> chain name
    set inst [find_inst [string map {\\ {}} $name]]
    if { $previous != {} && [lindex $previous 0] == $chain && [lindex $previous 1] ni $stitched } {
      set before [lindex $previous 1]
      if { [ordinary $before] && [ordinary $inst] } {
        set cost [expr { [distance $before $flop] + [distance $flop $inst] - [distance $before $inst] }]
        if { $best == {} || $cost < [lindex $best 0] } {
          set best [list $cost $chain $before $inst]
        }
      }
    }
    set previous [list $chain $inst]
  }
  lassign $best cost scan_chain scan_before scan_after
  lappend stitched $scan_before $scan_after
  set scan_in [pin_net $scan_after SCD]

  # the scan enable from the net of its buffer tree nearest the flop with room under the fanout limit
  set scan_enable [nearest_tap [find_net scan_en] 1 $flop]
  puts "eco: [$flop getName] stitched into chain $scan_chain after [$scan_before getName], before [$scan_after getName], [format %.1f $cost] um more wire"
  join_pin $flop SCD $scan_in
  join_pin $flop SCE $scan_enable
  join_pin $scan_after SCD [pin_net $flop Q]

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
  set record $lines
}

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

# Timing of the new paths and of every register on a joined leaf, at slow and
# fast, from the global routes. A setup or hold slack under the partition's
# floors stops the ECO before routing.
estimate_parasitics -global_routing
set endpoints {}
set owners [dict create]
foreach flop $flops bank {0 1 2 3} {
  lappend endpoints [$flop findITerm D] [$flop findITerm SCD]
  foreach pin {D SCD} {
    dict set owners "[$flop getName]/$pin" $bank
  }
}
lappend endpoints [$response findITerm D]
foreach flop $flops {
  foreach iterm [[pin_net $flop Q] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend endpoints $iterm
    }
  }
}
foreach bank {0 1 2 3} {
  set leaf [lindex [dict get $chosen $bank] 1]
  puts "eco: mode $mode, bank $bank: leaf [$leaf getName] after the join [arrival_text [leaf_sinks $leaf]], [loads $leaf] loads"
  foreach iterm [leaf_sinks $leaf] {
    foreach pin {D SCD} {
      lappend endpoints [[$iterm getInst] findITerm $pin]
      dict set owners "[[$iterm getInst] getName]/$pin" $bank
    }
  }
}
set rejected {}

set floors [dict create max $::env(SETUP_FLOOR) min $::env(HOLD_FLOOR)]
set failures 0
set report [open $::env(EDIT_REPORT) w]
puts $report "mode $mode: endpoint, slack of setup and hold at slow and fast (ns), from the global routes"
foreach iterm [lsort -unique $endpoints] {
  set pin [sta_pin $iterm]
  set name [get_full_name $pin]
  set line [format "%-60s" $name]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      if { [llength $path] == 0 } {
        append line [format " %s/%s %8s" $corner $delay "untimed"]
        continue
      }
      set slack [get_property $path slack]
      append line [format " %s/%s %8.3f" $corner $delay $slack]
      if { $slack < [dict get $floors $delay] } {
        incr failures
        puts "eco: mode $mode: $delay slack [format %.3f $slack] at $corner on $name, under the floor"
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if { [dict exists $owners $key] } {
          lappend rejected [lindex [dict get $chosen [dict get $owners $key]] 0]
        }
      }
    }
  }
  puts $report $line
}

# the worst of the whole partition, since the edit loads nets of 3.0 on their critical paths
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -corner $corner]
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
puts "eco: mode $mode: [llength [lsort -unique $endpoints]] endpoints timed, $failures slacks under the floors"

# A choice whose flop or joined leaf takes a slack below the floors is
# dropped for the next edit.
if { $failures > 0 } {
  set rejected [lsort -unique $rejected]
  if { [llength $rejected] > 0 } {
    set handle [open $::env(DROPPED_CHOICES) w]
    puts $handle [lsort -unique [concat $dropped_choices $rejected]]
    close $handle
    puts "eco: mode $mode: dropped for the next edit: $rejected"
  }
  error "eco: $failures slacks under the floors in mode $mode"
}

if { $mode == "func" } {
  set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $handle [join $record \n]
  close $handle

  set handle [open $::env(USED_SPARES) w]
  puts $handle "# spare cells of fmc_part that release 3.1 uses, written by flow/fmc_part_v3_eco/edit.tcl"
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
