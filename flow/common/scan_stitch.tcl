# scan chains by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc ::scan_env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc ::scan_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# port at the root of a flop's clock, through buffers, inverters and gates
proc ::scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_unit_size {unit} {
  return [llength [lindex $unit 2]]
}

# cut units, sorted, into parts of balanced flop counts
proc ::scan_split {units parts} {
  set total 0
  foreach unit $units {
    incr total [::scan_unit_size $unit]
  }
  set result {}
  set current {}
  set count 0
  set part 1
  foreach unit $units {
    lappend current $unit
    incr count [::scan_unit_size $unit]
    if {$part < $parts && $count * $parts >= $total * $part} {
      lappend result $current
      set current {}
      incr part
    }
  }
  lappend result $current
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# bands of rows, walked in alternate directions
proc ::scan_snake {units band northward} {
  set keyed {}
  foreach unit $units {
    set row [expr {[lindex $unit 1] / $band}]
    lappend keyed [list $row [lindex $unit 0] $unit]
  }
  set order [expr {$northward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]]
  set result {}
  set rows {}
  foreach item $keyed {
    dict lappend rows [lindex $item 0] [lindex $item 2]
  }
  set flip 0
  dict for {row members} $rows {
    if {$flip} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set flip [expr {!$flip}]
  }
  return $result
}

# each chain takes a slice of the die by x: north up its west half and
# south down its east half, so that both ends lie near the south edge
proc ::scan_order {units chains band} {
  set by_x [lsort -integer -index 0 $units]
  set orders {}
  foreach slice [::scan_split $by_x $chains] {
    lassign [::scan_split [lsort -integer -index 0 $slice] 2] west east
    lappend orders [concat [::scan_snake $west $band 1] [::scan_snake $east $band 0]]
  }
  return $orders
}

# flops and first stages
# A synchronizer's first stage (SCAN_FIRST_STAGES) is stitched straight into
# the stage that it feeds, so that it never ends a chain and its output
# reaches no other flop.
set first_patterns [::scan_env_list SCAN_FIRST_STAGES]
set flops {}
foreach inst [$block getInsts] {
  if {[::scan_is_flop $inst]} {
    lappend flops $inst
  }
}

set followers {}
set next_stage {}
foreach flop $flops {
  foreach pattern $first_patterns {
    if {[string match $pattern [$flop getName]]} {
      set next NULL
      set q [[$flop findITerm Q] getNet]
      if {$q ne "NULL"} {
        foreach iterm [$q getITerms] {
          if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [::scan_is_flop [$iterm getInst]]} {
            set next [$iterm getInst]
            break
          }
        }
      }
      if {$next eq "NULL"} {
        utl::error FLW 901 "scan: first stage [$flop getName] feeds no scan flop"
      }
      dict set next_stage [$flop getName] $next
      dict set followers [$next getName] 1
      break
    }
  }
}

# units: a flop, or a first stage with the flop it feeds
# SCAN_CHAIN_CLOCKS, where given, names the clock port of each chain, so that
# no chain crosses a clock domain.
set units_by_clock {}
set chain_clocks [::scan_env_list SCAN_CHAIN_CLOCKS]
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $followers $name]} {
    continue
  }
  set members [list $flop]
  set anchor $flop
  if {[dict exists $next_stage $name]} {
    set anchor [dict get $next_stage $name]
    lappend members $anchor
  }
  lassign [::scan_center $anchor] x y
  set clock ""
  if {[llength $chain_clocks] > 0} {
    set clock [::scan_clock_port $flop]
  }
  dict lappend units_by_clock $clock [list $x $y $members]
}

# chains of each clock
set chain_units [lrepeat $chain_count {}]
set band [expr {round(20.0 * $dbu)}]
dict for {clock units} $units_by_clock {
  set indexes {}
  for {set i 0} {$i < $chain_count} {incr i} {
    if {[llength $chain_clocks] == 0 || [lindex $chain_clocks $i] eq $clock} {
      lappend indexes $i
    }
  }
  if {[llength $indexes] == 0} {
    utl::error FLW 902 "scan: no chain is given for clock '$clock' ([llength $units] flops)"
  }
  foreach i $indexes order [::scan_order $units [llength $indexes] $band] {
    lset chain_units $i $order
  }
}
for {set i 0} {$i < $chain_count} {incr i} {
  if {[llength [lindex $chain_units $i]] == 0} {
    utl::error FLW 903 "scan: chain $i has no flops"
  }
}

# stitch; a level whose first chains belong to its partitions starts at SCAN_FIRST_CHAIN
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)] && $::env(SCAN_FIRST_CHAIN) ne ""} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
set tie_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < $chain_count} {incr i} {
  set port [expr {$i + $first_chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }

  set length 0
  set wire 0
  set last_place [::scan_center $scan_in]
  foreach unit [lindex $chain_units $i] {
    foreach flop [lindex $unit 2] {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set q [$flop findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $previous
      }
      set place [::scan_center $flop]
      incr wire [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
      set last_place $place
      puts $report "$port [$flop getName]"
      incr length
    }
  }

  # scan_out: the RTL ties it low, so the tie goes and the last flop drives it
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $tied
  }
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$port"]
    lassign $last_place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$port"]
    [$buffer findITerm X] connect $previous
  }
  $scan_out connect $previous
  puts "scan chain $port: $length flops, about [expr {$wire / $dbu}] um between them"
}
close $report

# ties left without a load
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

global_connect
