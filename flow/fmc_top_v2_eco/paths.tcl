# the ECO's new paths in one mode at one corner, from the extracted top
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]
puts $report "mode $::env(TIMING_MODE), corner $::env(TIMING_CORNER), parasitics [file tail $::env(SPEF_FILE)]"
set endpoints {
  {spare_10_flop/D} "BRANCHED next state"
  {spare_10_flop/SCD} "scan into BRANCHED"
  {u_east_station.summary_valid_south$_DFF_P_/SCD} "scan out of BRANCHED"
  {u_access.response_rdata[3]$_DFF_P_/D} "response bit 3"
}
foreach {pin what} $endpoints {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_pins $pin] -path_delay $delay]
    if { $path == "" } {
      puts $report [format "%-4s %-60s %-24s unconstrained" $delay $pin $what]
      continue
    }
    puts $report [format "%-4s %-60s %-24s slack %.3f from %s" $delay $pin $what [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
close $report

report_checks -to [get_pins {spare_10_flop/D}] -path_delay max -fields {slew capacitance} -digits 3 >> $::env(REPORT_FILE)
report_checks -to [get_pins {u_access.response_rdata[3]$_DFF_P_/D}] -through [get_pins {spare_22_a21oi_1/A2}] \
  -path_delay max -fields {slew capacitance} -digits 3 >> $::env(REPORT_FILE)
