set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# the model holds the block's own tree, so the chip balances to the block's clock pins
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name fmc_top_$::env(VIEW_CORNER) -cell_name fmc_top $::env(LIB_FILE)

# the writer's own first line gives way to the script's
set handle [open $::env(LIB_FILE)]
set text [read $handle]
close $handle
if {[string match "/\**" $text]} {
  set text [string range $text [expr {[string first \n $text] + 1}] end]
}
set handle [open $::env(LIB_FILE) w]
puts $handle "/* fmc_top at the $::env(VIEW_CORNER) corner, written by flow/handoff/timing_view.tcl from the routed top */"
puts -nonewline $handle $text
close $handle
puts "view: fmc_top_$::env(VIEW_CORNER) from [file tail $::env(SPEF_FILE)] and [llength $::env(VIEW_LIBS)] libraries"
