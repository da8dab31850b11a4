read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The keep-out must be the layout's own, an obstruction from Metal1 to TopMetal1.
set keepout [lmap value $::env(KEEPOUT) {expr {round($value * $dbu)}}]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $covered} {
    utl::error FLW 950 "no obstruction on $layer at the keep-out $::env(KEEPOUT)"
  }
}

# every port's pin shapes, for the abstract's check
set handle [open $::env(PINS_FILE) w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      puts $handle [join [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] {*}$rect]]
    }
  }
}
close $handle

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "abstract: [llength [$block getBTerms]] ports written to $::env(LEF_FILE)"
