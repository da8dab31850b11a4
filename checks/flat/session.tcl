# One mode and corner of the flat timing, started by checks/flat_timing.tcl.
# env: FLAT_MODE, FLAT_CORNER, FLAT_SDC, FLAT_LIBS, FLAT_PART_NETLIST, FLAT_TOP_NETLIST,
#      FLAT_PART_SPEF, FLAT_TOP_SPEF, FLAT_COPIES, FLAT_SESSION_DIR, FLAT_BUDGET_CUT, FLAT_PATHS,
#      FLAT_REPORT_PATHS

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_SESSION_DIR)
set copies $::env(FLAT_COPIES)
set path_count $::env(FLAT_PATHS)
set started [clock milliseconds]
file mkdir $out
set items [open $out/items.txt w]
set figures [open $out/figures.txt w]

proc item {name ok detail} {
  global items mode corner
  puts $items [list flat-$mode-$corner-$name $ok $detail]
  flush $items
}

proc figure {name value} {
  global figures
  puts $figures [list $name $value]
  flush $figures
}

proc give_up {name detail} {
  global items
  item $name 0 $detail
  puts $items stopped
  close $items
  exit 1
}

proc last_number {text} {
  set found ""
  foreach word [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $text] {
    set found $word
  }
  return $found
}

proc ns {value} {
  format %.3f $value
}

# one thread a session, so that four sessions keep to four threads
if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

# libraries and netlists
foreach name {FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF} {
  if {![file readable $::env($name)]} {
    give_up inputs "$name: cannot read $::env($name)"
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] .. .. flow common flat_design.tcl]
set missing [link_flat_block $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST) $copies]
if {[llength $missing]} {
  give_up inputs [join $missing ", "]
}
item inputs 1 "[llength [get_cells -hierarchical *]] instances over the top and its [llength $copies] copies"

set spef_log [read_flat_parasitics $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $copies]
set handle [open $out/parasitics.txt w]
puts $handle $spef_log

# Tie cells and drivers without loads carry no timing, so only the rest must be annotated.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
puts $handle $annotation
close $handle
set bare {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name] || [regexp {/L_(HI|LO)$} $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}

# Every instance that a SPEF connects must be in the netlist, or its load is lost. Some readers
# drop such pins with a warning, others without one, so the cells are counted by type as well.
proc spef_cells {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set seen {}
  foreach {match instance cell} [regexp -all -inline {\*I (\S+):\S+ [IOB] \*D (\S+)} $text] {
    dict set seen $cell $instance 1
  }
  return [dict map {cell instances} $seen {dict size $instances}]
}

proc netlist_cells {pattern} {
  set counts {}
  foreach cell [get_cells $pattern] {
    dict incr counts [get_property $cell ref_name]
  }
  return $counts
}

set faults {}
foreach {level file pattern} [list fmc_top $::env(FLAT_TOP_SPEF) * fmc_part $::env(FLAT_PART_SPEF) [lindex $copies 0]/*] {
  set have [netlist_cells $pattern]
  set lacking {}
  dict for {cell count} [spef_cells $file] {
    set found [expr {[dict exists $have $cell] ? [dict get $have $cell] : 0}]
    if {$count > $found} {
      lappend lacking "[expr {$count - $found}] $cell"
    }
  }
  if {[llength $lacking]} {
    lappend faults "the $level netlist lacks instances that its SPEF connects ([join $lacking {, }])"
  }
}

set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $spef_log]
if {[llength $warnings]} {
  lappend faults "[llength $warnings] warnings reading the SPEF files (the first: [string trim [lindex $warnings 0]])"
}
if {[llength $bare]} {
  lappend faults "[llength $bare] loaded nets without parasitics: [lrange $bare 0 4]"
}
if {[llength $faults]} {
  item parasitics 0 [join $faults ", "]
} else {
  item parasitics 1 "every loaded net annotated, no warning"
}

# constraints of the top, after the tree, timed as sign-off times them
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  give_up constraints "$::env(FLAT_SDC) does not read: $message (see session.log)"
}

# every register of every copy on the vector clock
set clocked {}
foreach pin [all_registers -rise_clock vec_clk -edge_triggered -clock_pins] {
  dict lappend clocked [lindex [split [get_full_name $pin] /] 0] $pin
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict incr registers [lindex [split [get_full_name $pin] /] 0]
}
set clock_ok 1
set counts {}
foreach copy $copies {
  set all [expr {[dict exists $registers $copy] ? [dict get $registers $copy] : 0}]
  set on_clock [expr {[dict exists $clocked $copy] ? [llength [dict get $clocked $copy]] : 0}]
  lappend counts "$copy $on_clock/$all"
  if {$all == 0 || $on_clock != $all} {
    set clock_ok 0
  }
}
item clocks $clock_ok "registers on vec_clk: [join $counts {, }]"

# slack over both levels
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  set worst [last_number $text]
  with_output_to_variable text [list report_tns -$side -digits 3]
  set total [last_number $text]
  figure ${check}_wns $worst
  figure ${check}_tns $total
  if {$worst eq "" || $total eq ""} {
    item $check 0 "no slack reported"
  } else {
    item $check [expr {$worst >= 0}] "WNS $worst ns, TNS $total ns"
  }
  report_checks -path_delay $side -group_path_count $path_count -format end -digits 3 > $out/${check}_endpoints.txt
  report_checks -path_delay $side -fields {slew cap fanout} -digits 3 > $out/${check}_paths.txt
}

# paths across a partition boundary, the clock pins aside
set boundary {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_checks -through $boundary -path_delay $side \
    -group_path_count $path_count -format summary -no_line_splits -digits 3]
  set handle [open $out/${check}_boundary.txt w]
  puts $handle $text
  close $handle
  report_checks -through $boundary -path_delay $side -fields {slew cap fanout} -digits 3 >> $out/${check}_boundary.txt

  set worst ""
  set start ""
  set end ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3} continue
    set slack [lindex $words end]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [lindex $words 0]
      set end [lindex [lsearch -all -inline -not -glob [lrange $words 1 end-1] (*)] 0]
    }
  }
  figure ${check}_boundary_wns $worst
  if {$worst eq ""} {
    item $check-boundary 0 "no path through the partition pins"
  } else {
    item $check-boundary [expr {$worst >= 0}] "worst $worst ns from $start to $end"
  }
}

# Partition budgets, counted from the mean clock arrival at each copy's registers (the interface
# manual, section Partition pins). A reference pin at the mean gives the partition's own timing its
# late arrival for the latest inputs and outputs and its early arrival for the earliest, so each
# side here counts from the mean of the same side. The earliest are held to the 0.0 ns that the
# partition's constraints give as -min.
set cut $::env(FLAT_BUDGET_CUT)
set groups {
  cmp in {cmp_data* cmp_valid} 3.4
  tag in {tag_*} 3.0
  acc in {acc_req acc_we acc_addr* acc_wdata*} 3.0
  clear in {clear} 3.0
  rst_n in {rst_n} 3.0
  sum out {sum_valid sum_fails*} 2.5
  acc out {acc_rdata* acc_ack} 2.5
}

proc arrival {pin side {edges {rise fall}}} {
  set times {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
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

# SRAMs and clock gates are no sinks of the tree and stay out of the means.
proc mean_latency {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    if {[is_memory $pin]} continue
    set min [arrival $pin min rise]
    set max [arrival $pin max rise]
    if {$min ne "" && $max ne ""} {
      lappend early $min
      lappend late $max
    }
  }
  if {![llength $early]} {
    return ""
  }
  set count [llength $early]
  set early [expr {[tcl::mathop::+ {*}$early] / $count}]
  set late [expr {[tcl::mathop::+ {*}$late] / $count}]
  return [list $early [expr {($early + $late) / 2.0}] $late]
}

set top_sinks {}
dict for {name pins} $clocked {
  if {$name ni $copies} {
    lappend top_sinks {*}$pins
  }
}
figure top_mean_clock_arrival [lindex [mean_latency $top_sinks] 1]

set table [open $out/budgets.txt w]
set handle [open $out/budget_groups.tsv w]
puts $handle [join {group direction budget cut pins} "\t"]
foreach {group direction patterns limit} $groups {
  puts $handle [join [list $group $direction [ns $limit] [ns $cut] $patterns] "\t"]
}
close $handle

set layout "%-10s %-6s %-4s %7s %8s %7s %7s  %-14s %7s %8s  %s"
puts $table [format $layout copy group dir late latest budget margin pin early earliest pin]
foreach copy $copies {
  set short [string range $copy [string last _ $copy]+1 end]
  set means [mean_latency [expr {[dict exists $clocked $copy] ? [dict get $clocked $copy] : {}}]]
  if {$means eq ""} {
    foreach {group direction patterns limit} $groups {
      item $short-$group-$direction 0 "no register of $copy has a vec_clk arrival"
    }
    continue
  }
  lassign $means early_clock mean late_clock
  figure ${short}_mean_clock_arrival $mean

  foreach {group direction patterns limit} $groups {
    set budget [expr {$limit - $cut}]
    set way [expr {$direction eq "in" ? "input" : "output"}]
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $copy/$pattern] {
        if {[get_property $pin direction] eq $way} {
          lappend pins $pin
        }
      }
    }

    # A partition pin has no timing node of its own, so inputs are read at the first cells inside
    # the copy and outputs at the last.
    set latest ""
    set earliest ""
    foreach pin $pins {
      set net [get_nets -quiet [get_full_name $pin]]
      if {![llength $net]} continue
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $way} continue
        set late [arrival $leaf max]
        set early [arrival $leaf min]
        if {$late ne "" && ($latest eq "" || $late - $late_clock > $latest)} {
          set latest [expr {$late - $late_clock}]
          set latest_pin [get_property $pin name]
        }
        if {$early ne "" && ($earliest eq "" || $early - $early_clock < $earliest)} {
          set earliest [expr {$early - $early_clock}]
          set earliest_pin [get_property $pin name]
        }
      }
    }

    set name $short-$group-$direction
    set word [expr {$direction eq "in" ? "arrival" : "departure"}]
    if {![llength $pins]} {
      item $name 0 "no pin matches $patterns"
      continue
    }
    if {$latest eq "" || $earliest eq ""} {
      item $name 0 "no timed path reaches its [llength $pins] pins"
      continue
    }
    set margin [expr {$budget - $latest}]
    puts $table [format $layout $copy $group $direction [ns $late_clock] [ns $latest] [ns $budget] [ns $margin] \
      $latest_pin [ns $early_clock] [ns $earliest] $earliest_pin]
    item $name [expr {$margin >= 0 && $earliest >= 0}] [join [list \
      "latest $word [ns $latest] ns at $latest_pin against [ns $budget] (margin [ns $margin])," \
      "earliest [ns $earliest] ns at $earliest_pin against 0.000"]]
  }
}
close $table

# reports for the hand-off: worst paths of each clock and through each copy's pin groups
set reports $out/reports
file mkdir $reports
set report_count $::env(FLAT_REPORT_PATHS)
set report_style [list -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 3]

proc write_report {file title sections} {
  global mode corner
  set handle [open $file w]
  puts $handle "generated by checks/flat/session.tcl (make check-flat), $mode mode, $corner corner: $title"
  foreach {heading command} $sections {
    with_output_to_variable text $command
    puts $handle "\n$heading\n"
    puts $handle $text
  }
  close $handle
}

foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  foreach {check side} {setup max hold min} {
    write_report $reports/${clock}_$check.txt "$check, worst $report_count paths of $clock" [list $clock \
      [list report_checks -path_delay $side -path_group $clock -group_path_count $report_count {*}$report_style]]
  }
}

foreach copy $copies {
  foreach {check side} {setup max hold min} {
    set sections {}
    foreach {group direction patterns limit} $groups {
      set way [expr {$direction eq "in" ? "input" : "output"}]
      set pins {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $copy/$pattern] {
          if {[get_property $pin direction] eq $way} {
            lappend pins $pin
          }
        }
      }
      if {![llength $pins]} continue
      lappend sections "$group-$direction: through $patterns" \
        [list report_checks -through $pins -path_delay $side -group_path_count $report_count {*}$report_style]
    }
    write_report $reports/${copy}_$check.txt "$check, worst $report_count paths of each path group through each pin group of $copy" $sections
  }
}

figure seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $items done
close $items
close $figures
