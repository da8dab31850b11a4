# usage: tclsh checks/flat_timing.tcl, from checks/flat.mk
# env: FLAT_TIMER, FLAT_OUT, FLAT_MODES, FLAT_CORNERS, FLAT_SDC_DIR, FLAT_PENDING, FLAT_JOBS,
#      FLAT_COPIES, FLAT_PATHS, FLAT_REPORT_PATHS, FLAT_BUDGET_CUT, FLAT_PART_NETLIST, FLAT_TOP_NETLIST, and by corner (slow PATH fast PATH)
#      FLAT_CORNER_LIBS, FLAT_PART_SPEFS, FLAT_TOP_SPEFS

set here [file dirname [file normalize [info script]]]
source $here/common/sessions.tcl
set timer $::env(FLAT_TIMER)
set out [file normalize [setting FLAT_OUT build/flat]]
set modes [setting FLAT_MODES "func shift"]
set corners [setting FLAT_CORNERS "slow fast"]
set sdc_dir [setting FLAT_SDC_DIR [file join [file dirname $here] constraints]]
set jobs [setting FLAT_JOBS 4]
set pending_file [setting FLAT_PENDING signoff/pending]
set corner_libs [setting FLAT_CORNER_LIBS ""]
set part_spefs [setting FLAT_PART_SPEFS ""]
set top_spefs [setting FLAT_TOP_SPEFS ""]
set copies [setting FLAT_COPIES "u_part_nw u_part_ne u_part_sw u_part_se"]
file mkdir $out

# rows of the pending list whose key has no colon and starts with flat- belong to this check
set pending {}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match flat-* $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $handle
}

# one session for each mode and corner, at most FLAT_JOBS at a time
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions $mode $corner
  }
}
foreach name {FLAT_PART_NETLIST FLAT_TOP_NETLIST} {
  set ::env($name) [setting $name ""]
}
set runs {}
foreach {mode corner} $sessions {
  lappend runs $out/${mode}_$corner [dict create FLAT_MODE $mode FLAT_CORNER $corner \
    FLAT_SESSION_DIR $out/${mode}_$corner FLAT_SDC [file join $sdc_dir fmc_top_$mode.sdc] \
    FLAT_LIBS [dict get $corner_libs $corner] FLAT_PART_SPEF [dict get $part_spefs $corner] \
    FLAT_TOP_SPEF [dict get $top_spefs $corner] FLAT_COPIES $copies \
    FLAT_BUDGET_CUT [setting FLAT_BUDGET_CUT 0.0] FLAT_PATHS [setting FLAT_PATHS 10] \
    FLAT_REPORT_PATHS [setting FLAT_REPORT_PATHS 3]]
}
set elapsed [run_sessions $timer $here/flat/session.tcl $jobs $runs]

# judge the items of every session
set passed 0
set failed 0
set opened 0
set lines {}
set figures {}

proc judge {key ok detail} {
  global passed failed opened pending lines
  set listed 0
  foreach pattern $pending {
    if {[string match $pattern $key]} {
      set listed 1
    }
  }
  if {$ok} {
    set line "$key PASS $detail"
    incr passed
  } elseif {$listed} {
    set line "$key OPEN $detail (listed in signoff/pending)"
    incr opened
  } else {
    set line "$key FAIL $detail"
    incr failed
  }
  puts $line
  lappend lines $line
}

foreach {mode corner} $sessions {
  set folder $out/${mode}_$corner
  lassign [session_items $folder] items end
  foreach line $items {
    judge {*}$line
  }
  if {[lindex $end 0] eq "cut"} {
    judge flat-$mode-$corner-run 0 [lindex $end 1]
  }
  if {[file readable $folder/figures.txt]} {
    set handle [open $folder/figures.txt]
    foreach line [split [read $handle] "\n"] {
      if {$line ne ""} {
        dict set figures $mode-$corner {*}$line
      }
    }
    close $handle
  }
}

# summary for the run record
proc value {figures session name} {
  if {[dict exists $figures $session $name] && [dict get $figures $session $name] ne ""} {
    return [dict get $figures $session $name]
  }
  return "-"
}
set handle [open $out/flat_timing.txt w]
set layout "%-6s %-5s %9s %10s %9s %10s %15s %14s %8s"
puts $handle [format $layout mode corner setup "setup TNS" hold "hold TNS" "boundary setup" "boundary hold" seconds]
foreach {mode corner} $sessions {
  set session $mode-$corner
  puts $handle [format $layout $mode $corner \
    [value $figures $session setup_wns] [value $figures $session setup_tns] \
    [value $figures $session hold_wns] [value $figures $session hold_tns] \
    [value $figures $session setup_boundary_wns] [value $figures $session hold_boundary_wns] \
    [value $figures $session seconds]]
}
puts $handle "(boundary: worst path through a partition pin; wall time of all sessions [format %.0f $elapsed] s)"
puts $handle ""
puts $handle "mean clock arrival at the registers (ns)"
set levels [list top {*}[lmap copy $copies {string range $copy [string last _ $copy]+1 end}]]
set layout "%-6s %-5s[string repeat { %7s} [llength $levels]]"
puts $handle [format $layout mode corner {*}$levels]
foreach {mode corner} $sessions {
  set row [list $mode $corner]
  foreach level $levels {
    set time [value $figures $mode-$corner ${level}_mean_clock_arrival]
    if {[string is double -strict $time]} {
      set time [format %.3f $time]
    }
    lappend row $time
  }
  puts $handle [format $layout {*}$row]
}
puts $handle ""
foreach {mode corner} $sessions {
  if {[file readable $out/${mode}_$corner/budgets.txt]} {
    puts $handle "budgets, $mode $corner: ns from the copy's mean late (early) clock arrival, earliest held to 0.000"
    set budgets [open $out/${mode}_$corner/budgets.txt]
    puts $handle [read $budgets]
    close $budgets
  }
}
puts $handle [join $lines "\n"]
close $handle

puts "flat timing: [expr {[llength $runs] / 2}] sessions in [format %.0f $elapsed] s, reports in $out"
if {$opened} {
  puts "$opened open (listed in signoff/pending)"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
