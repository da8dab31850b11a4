source [file join [file dirname [info script]] utilization.tcl]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_final_layout.txt w]

proc ::read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# cells and area
lassign [::plan_utilization $block] cell_area free
puts $report [format "standard cells %.0f um2 (no fill), free core %.0f um2, utilization %.1f %%" \
  $cell_area $free [expr {100.0 * $cell_area / $free}]]
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|clkbuf|clkload|input|output|rebuffer|split)} [$inst getName] -> kind]} {
    dict incr counts $kind
  }
  if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    dict incr counts antenna_diode
  }
}
foreach kind {hold clkbuf clkload input output rebuffer split antenna_diode} {
  puts $report "cells $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
}

# global routing
# Only the full route prints a table. Incremental routes warn where they
# leave edges over capacity.
set log [::read_text $::env(LOG_DIR)/5_1_grt.log]
set tables [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%[^\n]+} $log]
puts $report "global route: [string trim [lindex $tables end]]"
puts $report "global route warnings of edges over capacity: [regexp -all {GRT-90(14|16)} $log]"

# detailed routing
# The route runs again after each antenna repair, so the last figures count.
set log [::read_text $::env(LOG_DIR)/5_2_route.log]
set routing {}
foreach pattern {{Total wire length = \d+ um\.} {Total wire length on LAYER \S+ = \d+ um\.} {Total number of vias = \d+\.}} {
  foreach match [regexp -all -inline $pattern $log] {
    dict set routing [lindex [split $match =] 0] $match
  }
}
dict for {key line} $routing {
  puts $report "detailed route: $line"
}
set markers [regexp -all {violation type} [::read_text $::env(REPORTS_DIR)/5_route_drc.rpt]]
puts $report "detailed route: $markers violations in its last report"
puts $report "antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.log]"
close $report
