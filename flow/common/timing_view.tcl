# Timing model of one level at one corner, in a session with that corner alone loaded: with several
# corners loaded, the fast model would take the slow corner's clock-to-output.
# env: NUM_CORES, VIEW_CELL, VIEW_CORNER, VIEW_LIBS, ODB_FILE, SPEF_FILE, VIEW_SDC, LIB_FILE
set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# the model holds the level's own clock tree, which the tree of the level above allows for
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $::env(LIB_FILE)
