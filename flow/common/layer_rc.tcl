source $::env(PLATFORM_DIR)/setRC.tcl

# wire capacitance by corner
# The kit's extraction rules are nominal, and sign-off scales the extracted
# wire capacitance by each corner's share of the spread of the kit's other
# rule sets (CORNER_CAP_SCALES). The estimates of every step take the same
# shares on the platform's values, so that repairs see the corners that
# sign-off times.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $handle] \n]
close $handle
foreach {corner scale} $::env(CORNER_CAP_SCALES) {
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    set index [lsearch -exact $arguments -capacitance]
    if {$index < 0} {
      continue
    }
    incr index
    lset arguments $index [expr {[lindex $arguments $index] * $scale}]
    $command {*}$arguments -corner $corner
  }
}
