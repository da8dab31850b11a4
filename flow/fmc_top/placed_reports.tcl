# every placed cell on both supplies
check_power_grid -net VDD
check_power_grid -net VSS

# one input buffer for each compare port, in the outer margins
set block [ord::get_db_block]
set margin_buffers 0
set other_loads {}
foreach port [$block getBTerms] {
  if { ![string match cmp_* [$port getName]] } {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    set y [$block dbuToMicrons [[$inst getBBox] yMin]]
    if { [[$inst getMaster] isBlock] } {
      lappend other_loads [$port getName]
    } elseif { $y < 30.0 || $y > 2226.0 } {
      incr margin_buffers
    } else {
      lappend other_loads [$port getName]
    }
  }
}
set report [open $::env(REPORTS_DIR)/3_placed_floorplan.txt w]
puts $report "compare buffers in the margins $margin_buffers"
puts $report "compare ports driving anything else [llength $other_loads] [lrange $other_loads 0 4]"
close $report

# timing with ideal clocks: setup at the slow corner, hold at the fast one
proc report_placed_timing { name } {
  set report_file $::env(REPORTS_DIR)/3_placed_timing_$name.txt
  report_checks -scenes slow -path_delay max -format slack_only > $report_file
  report_checks -scenes fast -path_delay min -format slack_only >> $report_file
  report_tns -max -digits 3 >> $report_file
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end -digits 3 >> $report_file

  # the top's own registers, apart from the partitions' inputs
  report_checks -scenes slow -path_delay max -to [get_pins */D] -group_path_count 100 \
    -format end -digits 3 >> $report_file

  set paths_file $::env(REPORTS_DIR)/3_placed_paths_$name.txt
  report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {slew capacitance fanout} -digits 3 > $paths_file
  report_checks -scenes slow -path_delay max -to [get_pins */D] -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 3 >> $paths_file
}

# The flow's constraints leave scan_mode and scan_en free and time the scan ports at
# the functional clocks, so they also time the scan bypass of the reset
# synchronizers, which no mode of sign-off times. For the functional view the scan
# port delays are taken off and the functional constraints read on top, which hold
# scan_mode and scan_en at 0.
report_placed_timing flow
unset_input_delay -clock vec_clk [get_ports {scan_en scan_mode scan_in*}]
unset_input_delay -clock fab_clk [get_ports {scan_in*}]
unset_output_delay -clock vec_clk [get_ports {scan_out*}]
unset_output_delay -clock fab_clk [get_ports {scan_out*}]
source $::env(FUNC_SDC)
report_placed_timing func
