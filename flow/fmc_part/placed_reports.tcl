source [file join [file dirname [info script]] utilization.tcl]
lassign [::plan_utilization [ord::get_db_block]] cell_area free

set report [open $::env(REPORTS_DIR)/3_placed_floorplan.txt w]
puts $report [format "standard cells %.0f um2" $cell_area]
puts $report [format "free core %.0f um2" $free]
puts $report [format "utilization %.1f %%" [expr {100.0 * $cell_area / $free}]]
close $report

# timing at the slow corner, with the flow's constraints and in func
set timing $::env(REPORTS_DIR)/3_placed_timing.txt
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/3_placed_paths.txt

read_sdc $::env(FUNC_SDC)
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $::env(REPORTS_DIR)/3_placed_timing_func.txt
report_tns -max -digits 3 >> $::env(REPORTS_DIR)/3_placed_timing_func.txt
