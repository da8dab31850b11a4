# Spare cell clusters, for metal-only ECOs
#
# Both levels source this script at the end of their resize stage, after the
# scan chains are stitched and before detailed placement: the stitcher never
# sees a spare flop, detailed placement legalizes the clusters, and the tree
# builder takes each spare flop as a sink of the quiet branch of its
# neighbours' clock. The level's config gives the settings:
#   SPARE_REACH        um of wire (Manhattan) distance within which every logic
#                      cell has a complete cluster
#   SPARE_PLAN_MARGIN  um of that reach held back while planning, for the
#                      legalizer's moves, the cluster's own size and the
#                      buffers that later stages add
#   SPARE_DIE_MARGIN   um along the die's edge where no cluster may stand; the
#                      cells of rows that lie wholly in it are excepted
#   SPARE_GATES        masters of a cluster's gates, one instance each
#   SPARE_FLOP         master of its scan flop
#   SPARE_TIE_LOW, SPARE_TIE_HIGH   its tie cells
#   SPARE_CLOCK_GATES  pattern of the clock gate masters that the clock
#                      trace passes through
#   SPARE_QUIET_GATE   master of the clock gate of each clock's quiet branch
#   SPARE_QUIET_PLACE  where the quiet gate and its enable register stand:
#                      port (beside the clock's port) or first_sink (beside
#                      the free-running sink nearest the port)
#   SPARE_LEAF_REACH   um from a cluster's site to the nearest free-running
#                      sink, within which the cluster must stand
#   SPARE_PLAN_FILE    where the cluster list is written
#
# No coordinate is typed in. The barred areas are queried: macros with their
# halos, hard placement blockages (the partition's notch, the top's keep-out
# and SRAM halos) and the die margin. What must be reached is queried too,
# in bins of 10 um: the placed logic cells, and every stretch of row outside
# the barred areas, where later stages and a later ECO may put cells. The
# clusters are chosen on a lattice of row sites by a greedy cover: each next
# cluster goes where it brings the most bins that no cluster reaches yet
# into reach, and a cluster that the later ones make redundant is dropped. A
# cluster's place is the centre of its cells, and a bin is reached when all
# its cells' centres and row samples are.

# the level's own hook for the resize stage comes first
if {[info exists ::env(LEVEL_POST_RESIZE_TCL)] && $::env(LEVEL_POST_RESIZE_TCL) ne ""} {
  source $::env(LEVEL_POST_RESIZE_TCL)
}

namespace eval spares {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable bin_um 10.0
}

proc spares::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

proc spares::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "spares: setting $name is not given"
  }
  return $::env($name)
}

proc spares::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "spares: no master $name"
  }
  return $master
}

# boxes in um where no cluster may stand
#
# The die margin holds rows, so the legalizer may move a cluster cell into it:
# it is planned wider by the plan margin. Macros, halos and blockages hold no
# rows and need no such allowance.
proc spares::barred_boxes {{allowance 0}} {
  variable block
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend boxes [list [um [expr {[$box xMin] - [lindex $grow 0]}]] [um [expr {[$box yMin] - [lindex $grow 1]}]] \
      [um [expr {[$box xMax] + [lindex $grow 2]}]] [um [expr {[$box yMax] + [lindex $grow 3]}]] "macro [$inst getName]"]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] "blockage"]
  }
  set margin [setting SPARE_DIE_MARGIN]
  if {$margin > 0} {
    set margin [expr {$margin + $allowance}]
    set die [$block getDieArea]
    set x1 [um [$die xMin]]; set y1 [um [$die yMin]]
    set x2 [um [$die xMax]]; set y2 [um [$die yMax]]
    lappend boxes [list $x1 $y1 $x2 [expr {$y1 + $margin}] "die margin"]
    lappend boxes [list $x1 [expr {$y2 - $margin}] $x2 $y2 "die margin"]
    lappend boxes [list $x1 $y1 [expr {$x1 + $margin}] $y2 "die margin"]
    lappend boxes [list [expr {$x2 - $margin}] $y1 $x2 $y2 "die margin"]
  }
  return $boxes
}

proc spares::overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
      return 1
    }
  }
  return 0
}

# a logic cell: a standard cell that is not a filler, tap, antenna diode or spare
proc spares::is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match "spare_*" [$inst getName]]} {
    return 0
  }
  return [expr {![string match "*fill*" [$master getName]] && ![string match "*antenna*" [$master getName]] \
    && ![string match "*decap*" [$master getName]]}]
}

# rows as {y_low y_high x_low x_high orient}, in um
proc spares::rows {} {
  variable block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
  }
  return [lsort -real -index 0 $rows]
}

# A cell is excepted from the reach when the row it stands on lies wholly in
# the die margin, where no cluster may go: the top's compare input buffers.
proc spares::excepted_rows {rows} {
  variable block
  set margin [setting SPARE_DIE_MARGIN]
  set die [$block getDieArea]
  set x1 [um [$die xMin]]; set y1 [um [$die yMin]]
  set x2 [um [$die xMax]]; set y2 [um [$die yMax]]
  set excepted {}
  foreach row $rows {
    lassign $row low high left right
    if {$margin > 0 && ($high <= $y1 + $margin || $low >= $y2 - $margin \
        || $right <= $x1 + $margin || $left >= $x2 - $margin)} {
      lappend excepted $row
    }
  }
  return $excepted
}

proc spares::nearest_row_point {x y rows} {
  set best {}
  set best_distance 1e30
  foreach row $rows {
    lassign $row low high left right
    set px [expr {min(max($x, $left), $right)}]
    set py [expr {min(max($y, $low), $high)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc spares::in_rows {x y rows} {
  foreach row $rows {
    lassign $row low high left right
    if {$y >= $low && $y < $high && $x >= $left && $x <= $right} {
      return 1
    }
  }
  return 0
}


proc spares::plan {} {
  variable block
  variable bin_um
  set reach [expr {[setting SPARE_REACH] - [setting SPARE_PLAN_MARGIN]}]
  set barred [barred_boxes]
  set barred_sites [barred_boxes [setting SPARE_PLAN_MARGIN]]
  set rows [rows]
  set excepted_rows [excepted_rows $rows]
  set open_rows [lmap row $rows {expr {$row in $excepted_rows ? [continue] : $row}}]
  set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]

  # the cluster's width on each of its two rows
  set lower_width 0.0
  foreach name [list [setting SPARE_FLOP] [setting SPARE_TIE_LOW] [setting SPARE_TIE_HIGH]] {
    set lower_width [expr {$lower_width + [um [[master $name] getWidth]]}]
  }
  set upper_width 0.0
  foreach name [setting SPARE_GATES] {
    set upper_width [expr {$upper_width + [um [[master $name] getWidth]]}]
  }
  set width [expr {max($lower_width, $upper_width)}]

  # logic to cover, in bins of 10 um, each with the extent of its cells' centres
  set bins [dict create]
  set logic 0
  set excepted 0
  set unsettled 0
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {[in_rows $x $y $excepted_rows]} {
      incr excepted
      continue
    }
    # global placement may leave a cell over a macro or blockage, which
    # detailed placement moves to a row nearby: it is planned for at the
    # nearest point of a row that may hold a cluster's neighbours
    if {[overlaps [list $x $y $x $y] $barred] && ![in_rows $x $y $rows]} {
      incr unsettled
      lassign [nearest_row_point $x $y $open_rows] x y
    }
    incr logic
    set key "[expr {int(floor($x / $bin_um))}] [expr {int(floor($y / $bin_um))}]"
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count x1 x2 y1 y2
      dict set bins $key [list [incr count] [expr {min($x1, $x)}] [expr {max($x2, $x)}] \
        [expr {min($y1, $y)}] [expr {max($y2, $y)}]]
    } else {
      dict set bins $key [list 1 $x $x $y $y]
    }
  }

  # every stretch of row that may hold logic is reached too, sampled every
  # 5 um, so that a cell that a later stage places or moves there is reached
  foreach row $open_rows {
    lassign $row low high left right
    set y [expr {($low + $high) / 2.0}]
    for {set x [expr {$left + 2.5}]} {$x < $right} {set x [expr {$x + 5.0}]} {
      if {[overlaps [list $x $y $x $y] $barred]} continue
      set key "[expr {int(floor($x / $bin_um))}] [expr {int(floor($y / $bin_um))}]"
      if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count x1 x2 y1 y2
        dict set bins $key [list $count [expr {min($x1, $x)}] [expr {max($x2, $x)}] \
          [expr {min($y1, $y)}] [expr {max($y2, $y)}]]
      } else {
        dict set bins $key [list 0 $x $x $y $y]
      }
    }
  }

  # candidate sites: the lower left corner of a cluster on each pair of
  # adjacent rows, every 12 um or so along them
  set step_x [expr {$site * ceil(12.0 / $site)}]
  set heights [lsort -real -unique [lmap row $rows {lindex $row 0}]]
  set candidates {}
  for {set index 0} {$index + 1 < [llength $heights]} {incr index} {
    set low [lindex $heights $index]
    set mid [lindex $heights [expr {$index + 1}]]
    # each row may be cut into pieces; take every lattice point that both rows hold
    foreach lower_piece [lsearch -all -inline -real -index 0 $rows $low] {
      if {abs([lindex $lower_piece 1] - $mid) > 0.001} continue
      foreach upper_piece [lsearch -all -inline -real -index 0 $rows $mid] {
        set high [lindex $upper_piece 1]
        set left [expr {max([lindex $lower_piece 2], [lindex $upper_piece 2])}]
        set right [expr {min([lindex $lower_piece 3], [lindex $upper_piece 3])}]
        set x [expr {$site * ceil($left / $site)}]
        while {$x + $width <= $right} {
          set box [list $x $low [expr {$x + $width}] $high]
          if {![overlaps $box $barred_sites]} {
            lappend candidates [list $x $low $width [expr {$high - $low}]]
          }
          set x [expr {$x + $step_x}]
        }
      }
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 962 "spares: no site for a cluster"
  }

  # A cluster stands near a free-running sink, a register or clock gate
  # clocked before any gate, so that the tree built later has a leaf within
  # reach of its flop that a metal-only change can take. A leaf brought out
  # to a cluster standing alone would toggle at the full clock rate.
  # Sites near one are taken first, and the others only for logic that no
  # site near one reaches.
  set sinks [free_sinks]
  set leaf_reach [setting SPARE_LEAF_REACH]
  set near {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set close 0
    foreach point $sinks {
      lassign $point px py
      if {abs($px - $cx) + abs($py - $cy) <= $leaf_reach} {
        set close 1
        break
      }
    }
    lappend near $close
  }
  puts "spares: [llength [lsearch -all $near 1]] of [llength $candidates] sites within $leaf_reach um of one of [llength $sinks] free-running sinks"

  # the bins each candidate reaches: every cell of the bin lies within the
  # reach of the cluster's centre
  set reaches {}
  set radius [expr {int(ceil($reach / $bin_um)) + 1}]
  foreach candidate $candidates {
    lassign $candidate cx cy cw ch
    set mx [expr {$cx + $cw / 2.0}]
    set my [expr {$cy + $ch / 2.0}]
    set reached {}
    set bx [expr {int(floor($mx / $bin_um))}]
    set by [expr {int(floor($my / $bin_um))}]
    for {set i [expr {$bx - $radius}]} {$i <= $bx + $radius} {incr i} {
      for {set j [expr {$by - $radius}]} {$j <= $by + $radius} {incr j} {
        if {![dict exists $bins "$i $j"]} continue
        lassign [dict get $bins "$i $j"] count x1 x2 y1 y2
        if {max(abs($x1 - $mx), abs($x2 - $mx)) + max(abs($y1 - $my), abs($y2 - $my)) <= $reach} {
          lappend reached "$i $j"
        }
      }
    }
    lappend reaches $reached
  }

  # greedy cover: each pick is the candidate that reaches the most bins still
  # unreached.
  # Counts only fall, so candidates are tried in order of their last count,
  # and the scan stops where that count can no longer beat the best fresh one.
  set covered [dict create]
  set picked {}
  set remaining $logic
  set counts {}
  foreach reached $reaches {
    set count 0
    foreach bin $reached { incr count }
    lappend counts $count
  }
  set far_sites 0
  while {$remaining > 0} {
    # the sort is stable, so equal counts keep the lower index first
    set order {}
    set index 0
    foreach count $counts {
      if {$far_sites || [lindex $near $index]} {
        lappend order [list $count $index]
      }
      incr index
    }
    set best -1
    set best_count 0
    foreach pair [lsort -integer -decreasing -index 0 $order] {
      set index [lindex $pair 1]
      if {[lindex $counts $index] <= $best_count} break
      set fresh 0
      foreach bin [lindex $reaches $index] {
        if {![dict exists $covered $bin]} { incr fresh }
      }
      lset counts $index $fresh
      if {$fresh > $best_count || ($fresh == $best_count && $index < $best)} {
        set best $index
        set best_count $fresh
      }
    }
    if {$best < 0 && !$far_sites} {
      set far_sites 1
      puts "spares: $remaining logic cells beyond the sites near a free-running sink"
      continue
    }
    if {$best < 0} {
      set left {}
      dict for {bin count} $bins {
        if {![dict exists $covered $bin]} { lappend left $bin }
      }
      utl::error FLW 963 "spares: $remaining logic cells out of reach of every site, in bins [lrange $left 0 9]"
    }
    foreach bin [lindex $reaches $best] {
      if {![dict exists $covered $bin]} {
        dict set covered $bin 1
        incr remaining -[lindex [dict get $bins $bin] 0]
      }
    }
    lappend picked $best
    lset counts $best 0
  }

  # the last picks of a greedy cover may leave earlier ones with nothing of
  # their own: drop, latest first, each cluster whose bins others reach
  set holders [dict create]
  foreach index $picked {
    foreach bin [lindex $reaches $index] { dict incr holders $bin }
  }
  set kept {}
  foreach index [lreverse $picked] {
    set own 0
    foreach bin [lindex $reaches $index] {
      if {[dict get $holders $bin] == 1} { set own 1; break }
    }
    if {$own} {
      lappend kept $index
    } else {
      foreach bin [lindex $reaches $index] { dict incr holders $bin -1 }
    }
  }
  set chosen [lmap index [lsort -integer $kept] {lindex $candidates $index}]
  return [list $chosen $logic $excepted $unsettled [llength $candidates]]
}

# lower left corners of the clock pins on the clocks' root nets: registers,
# clock gates and SRAMs clocked before any gate
proc spares::free_sinks {} {
  variable block
  set roots [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "spare_*" [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set root [clock_root $inst]
    if {$root ne "NULL"} {
      dict set roots [$root getName] $root
    }
  }
  set points {}
  dict for {name root} $roots {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {CLK A_CLK}} continue
      set box [[$iterm getInst] getBBox]
      lappend points [list [um [$box xMin]] [um [$box yMin]]]
    }
  }
  return $points
}

# the root of a register's clock, through the clock gates
proc spares::clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set gate [$driver getInst]
    if {![string match $::env(SPARE_CLOCK_GATES) [[$gate getMaster] getName]]} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return NULL
}

# the clock root of the register nearest to a point
proc spares::neighbour_clock {x y} {
  variable block
  set best NULL
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "spare_*" [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 964 "spares: no clocked register near $x $y"
  }
  set root [clock_root $best]
  if {$root eq "NULL"} {
    utl::error FLW 965 "spares: the clock of [$best getName] has no root"
  }
  return $root
}

proc spares::place {inst x y orient} {
  variable dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc spares::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 966 "spares: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# The quiet branch of one clock: a clock gate whose
# enable is a register reset to 0 with its D tied low, so no edge passes in
# any workload. The timer takes the register's output as data, not as a
# constant, so the spare flops behind the gate stay clocked in every mode.
# A tie on the enable would be taken as a constant and leave them unclocked.
proc spares::quiet_clock {root} {
  variable block
  variable quiet
  set name [$root getName]
  if {[info exists quiet($name)]} {
    return $quiet($name)
  }
  set tag "spare_clock_[regsub -all {[^A-Za-z0-9]} $name _]"
  set low [odb::dbNet_create $block "${tag}_low"]
  set high [odb::dbNet_create $block "${tag}_high"]
  set enable [odb::dbNet_create $block "${tag}_enable"]
  set gated [odb::dbNet_create $block $tag]
  foreach net [list $low $high $enable $gated] {
    $net setSigType SIGNAL
  }
  set tie_low [odb::dbInst_create $block [master [setting SPARE_TIE_LOW]] "${tag}_tielo"]
  set tie_high [odb::dbInst_create $block [master [setting SPARE_TIE_HIGH]] "${tag}_tiehi"]
  set flop [odb::dbInst_create $block [master [setting SPARE_FLOP]] "${tag}_enable_flop"]
  set gate [odb::dbInst_create $block [master [setting SPARE_QUIET_GATE]] "${tag}_gate"]
  connect $tie_low L_LO $low
  connect $tie_high L_HI $high
  foreach pin {D SCD SCE} { connect $flop $pin $low }
  connect $flop RESET_B $high
  connect $flop CLK $root
  connect $flop Q $enable
  connect $gate CLK $root
  connect $gate GATE $enable
  connect $gate SCE $low
  connect $gate GCLK $gated
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # beside the clock's port, or beside its free-running sink nearest the
  # port, left to detailed placement to legalize
  if {[setting SPARE_QUIET_PLACE] eq "port"} {
    lassign [source_point $root] x y
  } else {
    lassign [first_sink $root] x y
  }
  set cursor $x
  foreach inst [list $gate $flop $tie_low $tie_high] {
    place $inst $cursor $y R0
    set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
  }
  set quiet($name) [list $gated $tag [list $gate $flop $tie_low $tie_high] $x $y]
  return $quiet($name)
}

# the core point nearest to the net's port, or to its driver
proc spares::source_point {net} {
  variable block
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  if {[llength [$net getBTerms]] > 0} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * [$block getDbUnitsPerMicron])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * [$block getDbUnitsPerMicron])}]
  return [list [um $x] [um $y]]
}

# the lower left corner of the clock pin on a root net nearest the net's
# port, in um: a register, clock gate or SRAM clocked before any gate
proc spares::first_sink {net} {
  lassign [source_point $net] px py
  set best {}
  set best_distance 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {CLK A_CLK}} continue
    if {[string match "spare_*" [[$iterm getInst] getName]]} continue
    set box [[$iterm getInst] getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 968 "spares: no clock pin on [$net getName]"
  }
  return $best
}

proc spares::build {} {
  variable block
  variable quiet
  lassign [plan] chosen logic excepted unsettled candidates
  set rows [rows]
  set plan_file [setting SPARE_PLAN_FILE]
  file mkdir [file dirname $plan_file]
  set out [open $plan_file w]
  puts $out "# spare clusters: index, lower left x y (um), clock, cells"
  set number 0
  set cells 0
  set area 0.0
  foreach site $chosen {
    lassign $site x y w h
    set tag [format "spare_%02d" $number]
    set lower [lsearch -inline -real -index 0 $rows $y]
    set upper [lsearch -inline -real -index 0 $rows [lindex $lower 1]]
    set low [odb::dbNet_create $block "${tag}_low"]
    set high [odb::dbNet_create $block "${tag}_high"]
    $low setSigType SIGNAL
    $high setSigType SIGNAL

    # lower row: the flop and the ties
    set cursor $x
    set flop [odb::dbInst_create $block [master [setting SPARE_FLOP]] "${tag}_flop"]
    set tie_low [odb::dbInst_create $block [master [setting SPARE_TIE_LOW]] "${tag}_tielo"]
    set tie_high [odb::dbInst_create $block [master [setting SPARE_TIE_HIGH]] "${tag}_tiehi"]
    foreach inst [list $flop $tie_low $tie_high] {
      place $inst $cursor $y [lindex $lower 4]
      set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
    }
    connect $tie_low L_LO $low
    connect $tie_high L_HI $high
    foreach pin {D SCD SCE} { connect $flop $pin $low }
    connect $flop RESET_B $high
    set root [neighbour_clock [expr {$x + $w / 2.0}] [expr {$y + $h / 2.0}]]
    set clock [lindex [quiet_clock $root] 0]
    connect $flop CLK $clock

    # upper row: the gates, their inputs tied low and high in turn
    set cursor $x
    set turn 0
    set members [list $flop $tie_low $tie_high]
    foreach name [setting SPARE_GATES] {
      set suffix [regsub {^sg13g2_} $name ""]
      set gate_name "${tag}_$suffix"
      set serial 1
      while {[$block findInst $gate_name] ne "NULL"} {
        incr serial
        set gate_name "${tag}_${suffix}_$serial"
      }
      set gate [odb::dbInst_create $block [master $name] $gate_name]
      place $gate $cursor [lindex $lower 1] [lindex $upper 4]
      set cursor [expr {$cursor + [um [[$gate getMaster] getWidth]]}]
      foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [expr {$turn % 2 == 0 ? $low : $high}]
        incr turn
      }
      $gate setDoNotTouch 1
      lappend members $gate
    }
    # ties and their nets stay as they are; the flop stays free for the tree builder
    $tie_low setDoNotTouch 1
    $tie_high setDoNotTouch 1
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    foreach inst $members {
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    incr cells [llength $members]
    puts $out [format "%s %.2f %.2f %s %s" $tag $x $y [$clock getName] [lmap inst $members {$inst getName}]]
    incr number
  }
  # the quiet branches, one a clock: name, place, the clock before the gate, cells
  foreach name [lsort [array names quiet]] {
    lassign $quiet($name) gated tag branch qx qy
    puts $out [format "%s %.2f %.2f %s %s" $tag $qx $qy $name [lmap inst $branch {$inst getName}]]
  }
  close $out
  global_connect
  puts [format "spares: %d clusters, %d cells, %.1f um2, for %d logic cells (%d excepted in the die margin, %d of them taken at the nearest row, as they stood over a macro or blockage before legalizing), %d sites tried" \
    $number $cells $area $logic $excepted $unsettled $candidates]
}

spares::build
