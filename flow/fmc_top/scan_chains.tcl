# Each of the top's chains is traced on the final netlist from scan_in to
# scan_out, through the buffers and delay cells that repair put on the way. A
# chain must hold flops of its own clock alone, end on no synchronizer's first
# stage, and all scan flops of the top must lie on some chain. The flops of
# spare clusters (spare_*, release 2.0) lie on none, and are counted apart,
# but for a spare flop that a later ECO took and its list of used spares marks.
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set clocks $::env(SCAN_CHAIN_CLOCKS)
set first_stages $::env(SCAN_FIRST_STAGES)

set ::scan_used_spares {}
if { [info exists ::env(SCAN_USED_SPARES)] && $::env(SCAN_USED_SPARES) != "" } {
  set handle [open $::env(SCAN_USED_SPARES)]
  foreach line [split [read $handle] \n] {
    if { [regexp {^(spare_\S+)} $line -> name] } {
      dict set ::scan_used_spares $name 1
    }
  }
  close $handle
}

proc is_spare { name } {
  expr { [string match "spare_*" $name] && ![dict exists $::scan_used_spares $name] }
}

proc is_flop { inst } {
  expr { [[$inst getMaster] findMTerm SCD] != "NULL" }
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# a buffer, inverter or delay cell passes the chain on
proc is_repeater { inst } {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# scan data pins and ports reached from a net through repeaters
proc next_stops { net } {
  set stops {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [string match {scan_out*} [$bterm getName]] } {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SCD" && [is_flop $inst] } {
        lappend stops [list flop $inst]
      } elseif { [is_repeater $inst] && [output_of $inst] != "NULL" } {
        lappend nets [output_of $inst]
      }
    }
  }
  return $stops
}

# clock port at the root of a flop's clock pin
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set report [open $::env(REPORTS_DIR)/6_scan_chains.txt w]
set faults 0
set on_chain {}
set index 0
foreach clock $clocks {
  set chain [expr { $first_chain + $index }]
  incr index
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while { !$ended } {
    set stops [next_stops $net]
    if { [llength $stops] != 1 } {
      puts $report "chain $chain: [llength $stops] next stops after [expr { $last == "" ? "scan_in" : $last }]"
      incr faults
      break
    }
    lassign [lindex $stops 0] kind target
    if { $kind == "port" } {
      if { $target != "scan_out\[$chain\]" } {
        puts $report "chain $chain: ends at $target"
        incr faults
      }
      set ended 1
      continue
    }
    set last [$target getName]
    if { [is_spare $last] } {
      puts $report "chain $chain: takes the spare flop $last"
      incr faults
    }
    if { [dict exists $on_chain $last] } {
      puts $report "chain $chain: $last is met twice"
      incr faults
      break
    }
    dict set on_chain $last $chain
    incr length
    if { [clock_port $target] != $clock } {
      puts $report "chain $chain: $last is clocked by [clock_port $target], not $clock"
      incr faults
    }
    set net [[$target findITerm Q] getNet]
  }
  foreach pattern $first_stages {
    if { [string match $pattern $last] } {
      puts $report "chain $chain: ends on the synchronizer stage $last"
      incr faults
    }
  }
  puts $report "chain $chain on $clock: $length flops, last $last"
}

set flops 0
set spares 0
foreach inst [$block getInsts] {
  if { [is_flop $inst] && [is_spare [$inst getName]] } {
    incr spares
  } elseif { [is_flop $inst] } {
    incr flops
    if { ![dict exists $on_chain [$inst getName]] } {
      puts $report "[$inst getName] is on no chain"
      incr faults
    }
  }
}
puts $report "scan flops $flops, on chains [dict size $on_chain], spare flops apart $spares, faults $faults"
close $report
puts "scan chains: $flops scan flops, [dict size $on_chain] on chains, $spares spare flops apart, $faults faults"
if { $faults > 0 } {
  utl::error FLW 942 "scan chains: $faults faults, see 6_scan_chains.txt"
}
