# constraints behind the tree
# Port delays count from the mean clock arrival at the registers, which the
# constraints can give only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
