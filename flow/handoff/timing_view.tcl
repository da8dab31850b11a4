# The block's timing model at one corner, by the levels' common script, with its own first line.
source [file join [file dirname [info script]] .. common timing_view.tcl]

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
