read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# rectangle less a box, in up to four pieces
proc ::cut_out {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$by1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $by1]
  }
  if {$by2 < $y2} {
    lappend pieces [list $x1 $by2 $x2 $y2]
  }
  set low [expr {max($y1, $by1)}]
  set high [expr {min($y2, $by2)}]
  if {$bx1 > $x1} {
    lappend pieces [list $x1 $low $bx1 $high]
  }
  if {$bx2 < $x2} {
    lappend pieces [list $bx2 $low $x2 $high]
  }
  return $pieces
}

# the notch, from the routing obstructions that kept the router out of it
set notches {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notches [lsort -unique $notches]
if {[llength $notches] == 0} {
  utl::error FLW 940 "the layout has no routing obstruction for the notch"
}

# the notch holds nothing
# The abstract leaves the notch open on every layer, so the layout must hold
# no cell, pin or wire there.
set found {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach notch $notches {
  foreach inst [$block getInsts] {
    if {[::overlaps [$inst getBBox] {*}$notch]} {
      lappend found [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[::overlaps $box {*}$notch]} {
          lappend found [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[::overlaps $box {*}$notch]} {
          lappend found [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![::overlaps [$wire getBBox] {*}$notch]} {
      continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[::overlaps [$shape getBox] {*}$notch]} {
        lappend found [$net getName]
      }
    }
  }
}
if {[llength $found] > 0} {
  utl::error FLW 941 "[llength $found] objects in the notch: [lrange [lsort -unique $found] 0 9]"
}

# supply pin layers
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}

# The notch's obstructions only steered the router, and the abstract would
# claim them as the partition's own.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# obstructions without the notch
# The abstract blocks each layer in use over the whole outline. The layers
# below the supply pins are cut back around the notch, where the top's
# keep-out lies, and the supply pin layer keeps only its pins, on which the
# top lands its grid.
set microns [lmap notch $notches {lmap value $notch {expr {double($value) / $dbu}}}]
set handle [open $::env(LEF_FILE)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set output {}
set inside 0
foreach line $lines {
  if {!$inside} {
    lappend output $line
    if {[string trim $line] eq "OBS"} {
      set inside 1
      set obstructions {}
    }
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach notch $microns {
      set pieces [concat {*}[lmap piece $pieces {::cut_out $piece $notch}]]
    }
    dict lappend obstructions $layer {*}$pieces
  } elseif {[string trim $line] eq "END"} {
    set kept {}
    dict for {name rects} $obstructions {
      if {[dict exists $pin_layers $name]} {
        continue
      }
      lappend kept $name
      lappend output "    LAYER $name ;"
      foreach rect $rects {
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
    }
    lappend output $line
    set inside 0
  } else {
    utl::error FLW 942 "unexpected line in the abstract's obstructions: $line"
  }
}
set handle [open $::env(LEF_FILE) w]
puts $handle [join $output \n]
close $handle
puts "abstract: obstructions on $kept less the notch [join $microns {, }], pins on [dict keys $pin_layers]"
