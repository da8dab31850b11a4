set_thread_count $::env(NUM_CORES)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]
puts $report "mode $::env(TIMING_MODE), corner $::env(TIMING_CORNER), extracted parasitics"
puts $report [format "setup worst slack %.3f ns, total %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold worst slack %.3f ns, total %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# clock arrivals at the registers
# Registers on port paths must lie within 500 ps of the mean arrival. All
# registers are counted here, a superset of those.
set registers {}
set macros {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend macros $arrival
  } else {
    lappend registers $arrival
  }
}
set all [concat $registers $macros]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set low [tcl::mathfunc::min {*}$registers]
set high [tcl::mathfunc::max {*}$registers]
puts $report [format "clock arrival mean %.3f ns over %d pins" $mean [llength $all]]
puts $report [format "registers %.3f to %.3f ns, %.3f ns from the mean at most" $low $high \
  [expr {max($high - $mean, $mean - $low)}]]
puts $report [format "SRAMs %.3f to %.3f ns" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
close $report

report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
report_clock_latency -digits 3 >> $::env(REPORT_FILE)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE)
