# constraints behind the tree
# Port delays count from the mean clock arrival at the registers, which the
# constraints can give only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
# a level's limits for the layout alone, repaired before timing
if {[info exists ::env(LAYOUT_SDC)]} {
  source $::env(LAYOUT_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(LAYOUT_SDC)]} {
  repair_design_helper
}

# setup and hold
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
