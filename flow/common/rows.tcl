# rows that a box cuts keep only their pieces west and east of it
proc ::cut_rows_around {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {($x1 - $row_x1) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x1 + (($x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x2 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
