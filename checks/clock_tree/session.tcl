# One corner of the clock tree figures, started by checks/clock_tree.tcl.
# env: CLOCK_CORNER, CLOCK_LIBS, CLOCK_SDC, CLOCK_PART_NETLIST, CLOCK_TOP_NETLIST, CLOCK_PART_SPEF,
#      CLOCK_TOP_SPEF, CLOCK_COPIES, CLOCK_SESSION_DIR

set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_SESSION_DIR)
set copies $::env(CLOCK_COPIES)
file mkdir $out
set items [open $out/items.txt w]

proc item {name ok detail} {
  global items corner
  puts $items [list clock-$corner-$name $ok $detail]
  flush $items
}

proc give_up {name detail} {
  global items
  item $name 0 $detail
  puts $items stopped
  close $items
  exit 1
}

# one thread a session
if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

# libraries, netlists and parasitics
foreach name {CLOCK_PART_NETLIST CLOCK_TOP_NETLIST CLOCK_PART_SPEF CLOCK_TOP_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    give_up inputs "$name: cannot read '$::env($name)'"
  }
}
foreach lib $::env(CLOCK_LIBS) {
  if {![file readable $lib]} {
    give_up inputs "cannot read the library '$lib'"
  }
  read_liberty $lib
}
source [file join [file dirname [info script]] .. .. flow common flat_design.tcl]
set missing [link_flat_block $::env(CLOCK_PART_NETLIST) $::env(CLOCK_TOP_NETLIST) $copies]
if {[llength $missing]} {
  give_up inputs [join $missing ", "]
}
item inputs 1 "[llength [get_cells -hierarchical *]] instances over the top and its [llength $copies] copies"

set spef_log [read_flat_parasitics $::env(CLOCK_TOP_SPEF) $::env(CLOCK_PART_SPEF) $copies]
set handle [open $out/parasitics.txt w]
puts $handle $spef_log
close $handle

# constraints of the top after the tree
# The derates are taken off so that every arrival is the tree's own delay at this corner, which is
# also the midpoint of the early and late arrivals that the port budgets count from.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  give_up constraints "$::env(CLOCK_SDC) does not read: $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# The partition's parasitics annotate a clock net that crosses its edge from the clk port on, so a
# top net left out of the top's SPEF would go unreported. Every clock net of each level must
# therefore have its own entry in that level's SPEF.
proc spef_nets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line number name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $text] {
    dict set names $number $name
  }
  set nets {}
  foreach {line name} [regexp -all -inline -line {^\*D_NET (\S+)} $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set nets [string map {\\ {}} $name] 1
  }
  return $nets
}

proc clock_nets {pins {prefix ""}} {
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set nets [string range [get_full_name $net] [string length $prefix] end] 1
    }
  }
  return [dict keys $nets]
}

set top_pins [get_pins -quiet * -filter "is_clock==1"]
foreach copy $copies {
  lappend top_pins {*}[get_pins -quiet $copy/clk]
}
set levels [list top $::env(CLOCK_TOP_SPEF) [clock_nets $top_pins]]
foreach copy $copies {
  lappend levels $copy $::env(CLOCK_PART_SPEF) [clock_nets [get_pins -quiet $copy/*/* -filter "is_clock==1"] $copy/]
}
set bare {}
set counted 0
set spefs {}
foreach {level file nets} $levels {
  if {![dict exists $spefs $file]} {
    dict set spefs $file [spef_nets $file]
  }
  foreach net $nets {
    incr counted
    if {![dict exists [dict get $spefs $file] $net]} {
      lappend bare [expr {$level eq "top" ? $net : "$level/$net"}]
    }
  }
}

set faults {}
set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $spef_log]
if {[llength $warnings]} {
  lappend faults "[llength $warnings] warnings reading the SPEF files (the first: [string trim [lindex $warnings 0]])"
}
if {[llength $bare]} {
  lappend faults "[llength $bare] clock nets missing from their level's SPEF: [lrange $bare 0 4]"
}
if {!$counted} {
  lappend faults "no clock net found"
}
item parasitics [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults ", "] : "no warning, all $counted clock nets of the top and its copies in their SPEF"}]

proc level_of {pin} {
  global copies
  set head [lindex [split [get_full_name $pin] /] 0]
  return [expr {$head in $copies ? $head : "top"}]
}

proc is_memory {pin} {
  set cell [get_cells -of_objects $pin]
  foreach property {is_memory is_macro} {
    if {![catch {get_property $cell $property} value] && $value eq "1"} {
      return 1
    }
  }
  return 0
}

# registers that no clock reaches, or that the falling edge clocks
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    dict incr unclocked [level_of $pin]
  }
}
set falling {}
foreach clock [all_clocks] {
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict incr falling [level_of $pin]
  }
}
item sinks [expr {![dict size $unclocked] && ![dict size $falling]}] \
  "clock pins without a clock: [expr {[dict size $unclocked] ? $unclocked : 0}], on the falling edge: [expr {[dict size $falling] ? $falling : 0}]"

# arrival of the rising edge at every clock pin
set sinks [open $out/sinks.txt w]
set arrivals {}
foreach clock {vec_clk fab_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set kind [expr {[is_memory $pin] ? "sram" : "register"}]
    set level [level_of $pin]
    if {![string is double -strict $time] || abs($time) > 1e6 || abs($early - $time) > 0.0005} {
      give_up arrivals "no single rise arrival of $clock at [get_full_name $pin] (late '$time', early '$early')"
    }
    puts $sinks [list $clock $level $kind [get_full_name $pin] $time]
    dict lappend arrivals $clock,$level,$kind $time
  }
}
close $sinks

# count, minimum, mean and maximum of each clock, level and kind
set figures [open $out/figures.txt w]
dict for {key times} $arrivals {
  set count [llength $times]
  puts $figures [list {*}[split $key ,] $count [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::max {*}$times]]
}
close $figures
puts $items done
close $items
