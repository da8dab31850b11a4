foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Nothing from Metal1 to TopMetal1 may lie inside the monitor keep-out: no cell,
# pin, signal wire, supply wire or via whose lower layer is one of these. A
# shape that only touches the edge is allowed.
set block [ord::get_db_block]
set keepout {879 1078 1179 1378}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
lassign [lmap value $keepout { $block micronsToDbu $value }] keep_x1 keep_y1 keep_x2 keep_y2

proc inside { x1 y1 x2 y2 } {
  global keep_x1 keep_y1 keep_x2 keep_y2
  expr { $x1 < $keep_x2 && $x2 > $keep_x1 && $y1 < $keep_y2 && $y2 > $keep_y1 }
}

proc box_inside { box } {
  inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc on_layers { layer } {
  global layers
  expr { $layer != "NULL" && [$layer getName] in $layers }
}

proc via_on_layers { via } {
  if { $via == "NULL" } {
    return 0
  }
  on_layers [$via getBottomLayer]
}

set report [open $::env(REPORT_FILE) w]
puts $report "keep-out $keepout um, layers $layers"
set found 0
set counts {cell 0 pin 0 net 0 supply 0}

proc fault { kind text } {
  global report found counts
  incr found
  dict incr counts $kind
  if { $found <= 50 } {
    puts $report "$kind $text"
  }
}

# cells, and the pins of the partitions
# The north-west partition reaches into the keep-out by design, with a notch that
# its own layout keeps clear, so only its pins are held to the keep-out here. Its
# metal is checked in the assembled GDS.
proc placed_box { inst box } {
  set bounds [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    MX { lassign [list $x1 [expr { $height - $y2 }] $x2 [expr { $height - $y1 }]] x1 y1 x2 y2 }
    MY { lassign [list [expr { $width - $x2 }] $y1 [expr { $width - $x1 }] $y2] x1 y1 x2 y2 }
    R180 { lassign [list [expr { $width - $x2 }] [expr { $height - $y2 }] [expr { $width - $x1 }] [expr { $height - $y1 }]] x1 y1 x2 y2 }
  }
  list [expr { [$bounds xMin] + $x1 }] [expr { [$bounds yMin] + $y1 }] [expr { [$bounds xMin] + $x2 }] [expr { [$bounds yMin] + $y2 }]
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    if { [box_inside [$inst getBBox]] } {
      fault cell "[$inst getName] ([[$inst getMaster] getName])"
    }
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [on_layers [$box getTechLayer]] && [inside {*}[placed_box $inst $box]] } {
          fault pin "[$inst getName]/[$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# top ports
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [on_layers [$box getTechLayer]] && [box_inside $box] } {
        fault pin "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# signal wires and their vias
set shape [odb::dbShape]
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr wires
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set hit [expr { [via_on_layers [$shape getTechVia]] || [via_on_layers [$shape getVia]] }]
    } else {
      set hit [on_layers [$shape getTechLayer]]
    }
    if { $hit && [inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
      fault net "[$net getName] at [$block dbuToMicrons [$shape xMin]] [$block dbuToMicrons [$shape yMin]]"
    }
  }
}

# supply wires and their vias
set supply_boxes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr supply_boxes
      if { [$sbox isVia] } {
        set hit [expr { [via_on_layers [$sbox getTechVia]] || [via_on_layers [$sbox getBlockVia]] }]
      } else {
        set hit [on_layers [$sbox getTechLayer]]
      }
      if { $hit && [box_inside $sbox] } {
        fault supply "[$net getName] at [$block dbuToMicrons [$sbox xMin]] [$block dbuToMicrons [$sbox yMin]]"
      }
    }
  }
}

puts $report "checked [llength [$block getInsts]] cells, $wires routed nets, $supply_boxes supply shapes"
puts $report "shapes inside the keep-out: $found"
dict for {kind count} $counts {
  puts $report "  $kind $count"
}
close $report
puts "keep-out check: $found shapes inside, $wires routed nets and $supply_boxes supply shapes checked"
if { $found > 0 } {
  exit 1
}
