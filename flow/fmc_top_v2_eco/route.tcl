set_thread_count $::env(NUM_CORES)

read_db $::env(EDIT_ODB)

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The edit's nets are routed from their guides and the router keeps the other wires.
# Antennas are cured with metal bridges alone, since a diode or repeater is a new cell.
set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 -bridge_antennas \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# the 2.0 cells, fill included, as they were
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    error "eco: the route added [$inst getName]"
  }
  if { [dict get $cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    error "eco: the route changed $name"
  }
  dict unset cells $name
}
if { [dict size $cells] != 0 } {
  error "eco: the route removed [dict keys $cells]"
}

global_connect
write_db $::env(ROUTE_ODB)
