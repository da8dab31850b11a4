# SRAM column
# Each strip is sized from the data flow through the pins it faces. It must
# hold the registers on those pins and one level of logic beyond them at the
# placement density, and its open east end must carry the nets of those
# registers on the horizontal layers, because the SRAMs above and below
# close Metal1 to Metal4 and their grid takes Metal5. Only
# STRIP_ROUTING_FILL of that opening is given to them.

source [file join [file dirname [info script]] ../common/rows.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_pin [expr {round($::env(MACRO_HALO_PIN_SIDE) * $dbu)}]
set halo_other [expr {round($::env(MACRO_HALO_OTHER) * $dbu)}]
set strip_min [expr {round($::env(STRIP_MIN_HEIGHT) * $dbu)}]
set density $::env(PLACE_DENSITY)
set route_fill $::env(STRIP_ROUTING_FILL)

proc ::snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

# the one SRAM macro whose hierarchy holds the given level; the database
# escapes the brackets of generate blocks, which the match leaves out
proc ::find_sram {block level} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$level\[./\]" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "expected one SRAM under $level, found [llength $found]"
  }
  return [lindex $found 0]
}

proc ::is_constant {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# signal nets on an SRAM's pins, clock and constants left out
proc ::pin_nets {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [::is_constant $net]} {
      continue
    }
    lappend nets [$iterm getIoType] $net
  }
  return $nets
}

# registers on an SRAM's signal pins
proc ::pin_registers {sram} {
  set registers {}
  foreach {direction net} [::pin_nets $sram] {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell ne $sram && [$cell findITerm CLK] ne "NULL" && ![[$cell getMaster] isBlock]} {
        dict set registers $cell 1
      }
    }
  }
  return [dict keys $registers]
}

# cells on an SRAM's signal pins, and one level of logic beyond each
# register among them: its data input for SRAM inputs, its loads for SRAM
# outputs
proc ::pin_logic {sram} {
  set cells {}
  foreach {direction net} [::pin_nets $sram] {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell eq $sram || [[$cell getMaster] isBlock]} {
        continue
      }
      dict set cells $cell 1
      set far [$cell findITerm [expr {$direction eq "INPUT" ? "D" : "Q"}]]
      if {[$cell findITerm CLK] eq "NULL" || $far eq "NULL" || [$far getNet] eq "NULL"} {
        continue
      }
      foreach beyond [[$far getNet] getITerms] {
        set next [$beyond getInst]
        if {$next ne $cell && ![[$next getMaster] isBlock]} {
          dict set cells $next 1
        }
      }
    }
  }
  return [dict keys $cells]
}

proc ::cells_area {cells} {
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# nets that join the cells to anything else: they leave the strip
proc ::leaving_nets {cells} {
  set inside {}
  foreach cell $cells {
    dict set inside $cell 1
  }
  set leaving {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [dict exists $leaving $net]} {
        continue
      }
      if {[::is_constant $net] || [[$iterm getMTerm] getName] in {SCE SCD}} {
        continue
      }
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {![dict exists $inside $next] && ![[$next getMaster] isBlock]} {
          set outside 1
        }
      }
      if {$outside} {
        dict set leaving $net 1
      }
    }
  }
  return [dict size $leaving]
}

# horizontal tracks per um of strip height on the signal layers, after the
# global route's adjustment in the strips
proc ::tracks_per_um {tech dbu adjustment} {
  set tracks 0.0
  set inside 0
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name eq $::env(MIN_ROUTING_LAYER)} {
      set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
      set pitch [expr {double([$layer getPitch]) / $dbu}]
      set tracks [expr {$tracks + (1.0 - $adjustment) / $pitch}]
    }
    if {$name eq $::env(MAX_ROUTING_LAYER)} {
      set inside 0
    }
  }
  return $tracks
}

# strip height: rows for the area, or for the nets through its open end
proc ::strip_height {area nets width density tracks fill minimum row dbu halos} {
  set for_area [expr {$area / ($width * $density)}]
  set for_nets [expr {$nets / ($tracks * $fill) * $dbu}]
  set height [expr {max($for_area, $for_nets, double($minimum))}]
  return [expr {$halos + int(ceil($height / $row)) * $row}]
}

# north to south, pins facing the strips
set column {
  u_mask MX
  {capture\[0\]} R0
  {capture\[1\]} MX
  {capture\[2\]} R0
  {capture\[3\]} MX
}
set srams {}
foreach {level orient} $column {
  dict set srams $level [::find_sram $block $level]
}
set levels [dict keys $srams]
set sram_master [[lindex [dict values $srams] 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set tracks [::tracks_per_um $tech $dbu $::env(STRIP_LAYER_ADJUSTMENT)]

# strips from the data flow
set strips {}
foreach {name members halos} [list \
  strip_north [lrange $levels 0 0] $halo_pin \
  strip_upper [lrange $levels 1 2] [expr {2 * $halo_pin}] \
  strip_lower [lrange $levels 3 4] [expr {2 * $halo_pin}]] {
  set cells {}
  set registers {}
  foreach level $members {
    lappend cells {*}[::pin_logic [dict get $srams $level]]
    lappend registers {*}[::pin_registers [dict get $srams $level]]
  }
  set area [::cells_area [lsort -unique $cells]]
  set nets [::leaving_nets [lsort -unique $registers]]
  set height [::strip_height $area $nets $sram_width $density $tracks $route_fill $strip_min $row_height $dbu $halos]
  dict set strips $name [list $members $height]
  puts [format "%s: %.0f um2 of pin logic, %d nets leaving, %.2f um tall" $name \
    [expr {$area / $dbu / $dbu}] $nets [expr {double($height) / $dbu}]]
}

# gaps above each SRAM, north to south
set gaps [list \
  [lindex [dict get $strips strip_north] 1] [expr {2 * $halo_other}] \
  [lindex [dict get $strips strip_upper] 1] [expr {2 * $halo_other}] \
  [lindex [dict get $strips strip_lower] 1]]

# place, top down
set placed {}
set x [expr {[$core xMin] + $halo_other}]
set y [$core yMax]
foreach {level orient} $column gap $gaps {
  set sram [dict get $srams $level]
  set y [expr {$y - $gap - $sram_height}]
  set y_placed [::snap $y $grid]
  $sram setOrient $orient
  $sram setLocation [::snap $x $grid] $y_placed
  $sram setPlacementStatus FIRM

  set halo_north [expr {$orient eq "MX" ? $halo_pin : $halo_other}]
  set halo_south [expr {$orient eq "MX" ? $halo_other : $halo_pin}]
  odb::dbBox_create $sram $halo_other $halo_south $halo_other $halo_north
  set box [$sram getBBox]
  dict set placed $level [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  ::cut_rows_around $block [expr {[$box xMin] - $halo_other}] [expr {[$box yMin] - $halo_south}] \
    [expr {[$box xMax] + $halo_other}] [expr {[$box yMax] + $halo_north}]
  puts [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" $level $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# the column must leave room below it
set column_bottom [expr {$y_placed - $halo_other}]
puts [format "column %.2f um of %.2f, %.2f um free below" \
  [expr {double([$core yMax] - $column_bottom) / $dbu}] \
  [expr {double([$core yMax] - [$core yMin]) / $dbu}] \
  [expr {double($column_bottom - [$core yMin]) / $dbu}]]
if {$column_bottom < [$core yMin]} {
  utl::error FLW 921 "the SRAM column does not fit the core"
}

# no cells below the column
# That stretch opens only to the east, past the column's corner, which also
# takes the nets of the south pins under the column. Cells placed there
# would add their own nets to that corner and send the rest up the narrow
# west edge.
set below_x2 [expr {[lindex [dict get $placed [lindex $levels end]] 2] + $halo_other}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $below_x2 $column_bottom

# pin registers stay in their strip
# The registers on the SRAM pins go into a region over the strip that the
# pins face, because the read path leaves no time for a wire after the
# SRAM, and the placer would otherwise pull them towards their loads.
set column_x1 [$core xMin]
set column_x2 [expr {[lindex [dict get $placed [lindex $levels 0]] 2] + $halo_other}]
set bounds [list \
  strip_north [expr {[lindex [dict get $placed [lindex $levels 0]] 3] + $halo_pin}] [$core yMax] \
  strip_upper [expr {[lindex [dict get $placed [lindex $levels 2]] 3] + $halo_pin}] \
    [expr {[lindex [dict get $placed [lindex $levels 1]] 1] - $halo_pin}] \
  strip_lower [expr {[lindex [dict get $placed [lindex $levels 4]] 3] + $halo_pin}] \
    [expr {[lindex [dict get $placed [lindex $levels 3]] 1] - $halo_pin}]]
foreach {name strip_y1 strip_y2} $bounds {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $column_x1 $strip_y1 $column_x2 $strip_y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach level [lindex [dict get $strips $name] 0] {
    foreach register [::pin_registers [dict get $srams $level]] {
      $group addInst $register
      incr count
    }
  }
  puts [format "%s: %d pin registers in (%.2f, %.2f) to (%.2f, %.2f)" $name $count \
    [expr {double($column_x1) / $dbu}] [expr {double($strip_y1) / $dbu}] \
    [expr {double($column_x2) / $dbu}] [expr {double($strip_y2) / $dbu}]]
}
