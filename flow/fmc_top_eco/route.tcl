set_thread_count $::env(NUM_CORES)

read_db $::env(EDIT_ODB)

# The edit's nets are routed from their guides, and the router keeps the other wires.
set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

# antenna repair on the new wires, as often as the router breaks the rule again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ROUTE_ODB)
