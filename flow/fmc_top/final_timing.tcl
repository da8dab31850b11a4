# Each session times one mode at one corner, as sign-off does. The partitions
# are timed by their Liberty views and the top's wires by its extracted SPEF.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report "mode $::env(TIMING_MODE), corner $::env(TIMING_CORNER), parasitics [file tail $::env(SPEF_FILE)]"
foreach side {max min} {
  with_output_to_variable worst { report_worst_slack -$side -digits 3 }
  with_output_to_variable total { report_tns -$side -digits 3 }
  puts $report "[expr { $side == "max" ? "setup" : "hold" }]: [string trim $worst], [string trim $total]"
}

# the top's registers and the partitions' clock pins
foreach clock [all_clocks] {
  puts $report [format "%s mean arrival at the top's registers %.3f ns" [get_name $clock] \
    [mean_clock_arrival [get_name $clock]]]
}
close $report
report_clock_latency -digits 3 >> $report_file
report_clock_latency -include_internal_latency -digits 3 >> $report_file

report_checks -path_delay max -format slack_only >> $report_file
report_checks -path_delay min -format slack_only >> $report_file
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $report_file

# limits, recovery and removal, pulse widths
report_check_types -max_slew -max_capacitance -max_fanout -recovery -removal -min_pulse_width \
  -violators -digits 3 >> $report_file
