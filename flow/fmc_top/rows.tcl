set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows only in the band and in the outer margins north and south
# The compare buffers sit in the margins, every other cell in the band. Rows beside
# the partitions (west and east margins and the middle channel) are removed, so no
# cell or rail lands where the band's grid does not reach. Rows whose outer rail
# would lie within about 3 um of a partition are dropped too, because the
# TopMetal1 straps stop short of a partition's edge and such a rail would have no
# via up.
set row_ranges {
  {0 30}
  {914 1222}
  {2110 2136}
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set y_low [expr { [$box yMin] / double($dbu) }]
  set y_high [expr { [$box yMax] / double($dbu) }]
  set keep 0
  foreach range $row_ranges {
    lassign $range low high
    if { $y_low >= $low && $y_high <= $high } {
      set keep 1
    }
  }
  if { !$keep } {
    odb::dbRow_destroy $row
  }
}

# rows cut round the hard blockages
# cut_rows follows macros only, so the keep-out and the sram halos, which are
# blockages, are cut here. Each box is grown by 1 um first: a rail that merely
# touches the keep-out's obstructions is dropped by the grid, and the cells on it
# would have no supply.
source [file join [file dirname [info script]] ../common/rows.tcl]

set margin [expr { round(1.0 * $dbu) }]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  ::cut_rows_around $block \
    [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
}

cut_rows -halo_width_x 0 -halo_width_y 0
