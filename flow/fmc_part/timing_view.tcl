set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# the model holds the tree's own delay, which the top's tree allows for
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name fmc_part_$::env(VIEW_CORNER) -cell_name fmc_part $::env(LIB_FILE)
