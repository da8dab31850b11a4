# monitor notch
# The top's monitor keep-out reaches into every partition at its inner edge.
# No cells, pins, signal wires or grid may enter it on Metal1 to TopMetal1.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(PART_NOTCH) {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2

odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x1 $notch_y1 $notch_x2 $notch_y2
}

# rows end at the notch, so that neither cells, fill nor rails enter it
source [file join [file dirname [info script]] ../common/rows.tcl]
::cut_rows_around $block $notch_x1 $notch_y1 $notch_x2 $notch_y2

source [file join [file dirname [info script]] ../common/scan_swap.tcl]
