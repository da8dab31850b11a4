# routing room in the strips, as the placer sees it
# A strip between SRAMs opens only to the east, so its horizontal layers
# get the adjustment that the strip heights were sized with. The router
# takes it on top of the partition-wide one, so the placer reads the strips
# as fuller than the open core. Strips are found from the column: the gap
# between an SRAM with its pins south and the one below with its pins
# north, and the gap above the top SRAM when its pins face north.
proc ::strip_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend column [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getOrient]]
    }
  }
  set column [lsort -integer -decreasing -index 0 $column]
  set boxes {}
  set above [list [$core yMax] [$core yMax] 0 0 R0]
  foreach sram $column {
    lassign $above upper_y1 upper_y2 upper_x1 upper_x2 upper_orient
    lassign $sram y1 y2 x1 x2 orient
    if {$orient eq "MX" && ($upper_orient eq "R0" || $upper_y1 == [$core yMax])} {
      lappend boxes [list [$core xMin] $y2 $x2 $upper_y1]
    }
    set above $sram
  }
  return $boxes
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {$name eq $::env(MIN_ROUTING_LAYER)} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
    foreach box [::strip_boxes] {
      set microns [lmap value $box {expr {double($value) / $dbu}}]
      set_global_routing_region_adjustment $microns -layer $name -adjustment $::env(STRIP_LAYER_ADJUSTMENT)
    }
  }
  if {$name eq $::env(MAX_ROUTING_LAYER)} {
    set inside 0
  }
}
