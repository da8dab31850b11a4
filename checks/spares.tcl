# Spare cluster check of a release 2.0 layout, placed or routed
#
# usage: $(PNR_BATCH) checks/spares.tcl, in a session of the router (checks/v2.mk)
# env: SPARE_LEVEL (name in the report), SPARE_ODB, SPARE_PLAN (the cluster list
# that the resize stage wrote), SPARE_CHECK_REACH (um, the specification's
# reach), SPARE_CHECK_MARGIN (um of die edge barred to clusters), optional
# SPARE_LIST (file for the hand-off's list of spare cells), SPARE_FAULT
# (remove_cluster or open_input: the same check on a copy with that fault),
# SPARE_USED (an ECO's list of used spare cells), SPARE_MISSES (the record of
# logic cells that may stay out of reach, lines "instance distance_um") and
# SPARE_MISSES_OUT (file for the cells found out of reach, in that form).
#
# Items: the clusters that the plan made are all there and complete; every
# logic cell has a complete cluster within the reach of its centre, measured
# to the centre of the cluster's cells, except the cells of rows that lie
# wholly in the barred die margin (the top's compare input buffers); no
# cluster cell stands in a macro, a macro halo, a hard blockage or the
# margin; every input of a spare cell is tied, the flop's D, SCD and SCE low
# and its reset high; every spare gate and tie is dont_touch and the flop is
# not; every spare flop is clocked from a clock port; gate and flop outputs
# are open.
#
# After an ECO, a cluster with a used cell is no longer complete, and the
# items from the ties on judge the spare cells that remain. The cells out of
# reach must then equal the record, instance and distance.

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set reach $::env(SPARE_CHECK_REACH)
set margin $::env(SPARE_CHECK_MARGIN)
set passed 0
set failed 0

proc result {item ok detail} {
  global passed failed level
  if {$ok} {
    puts "spares $level-$item PASS $detail"
    incr passed
  } else {
    puts "spares $level-$item FAIL $detail"
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the plan: cluster name and its members
set plan [dict create]
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set plan [lindex $line 0] [lrange $line 4 end]
}
close $handle

# spare cells that an ECO has used: instance and cell
set used [dict create]
set used_faults {}
if {[info exists ::env(SPARE_USED)]} {
  if {[file exists $::env(SPARE_USED)]} {
    set handle [open $::env(SPARE_USED)]
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
      dict set used [lindex $fields 0] [lindex $fields 1]
    }
    close $handle
  } else {
    lappend used_faults "$::env(SPARE_USED) is missing"
  }
}

proc in_use {members} {
  global used
  set found {}
  foreach member $members {
    if {[dict exists $used $member]} {
      lappend found $member
    }
  }
  return $found
}

# the faults that the check must fail on, in the first cluster that no ECO has used
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
  set victim ""
  dict for {name members} $plan {
    if {$victim eq "" && [llength [in_use $members]] == 0} {
      set victim $name
    }
  }
  switch $::env(SPARE_FAULT) {
    remove_cluster {
      foreach name [dict get $plan $victim] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
      }
      puts "spares fault: cluster $victim removed"
    }
    open_input {
      set gate [$block findInst [lindex [dict get $plan $victim] 3]]
      foreach iterm [$gate getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          set net [$iterm getNet]
          $gate setDoNotTouch 0
          $net setDoNotTouch 0
          $iterm disconnect
          $gate setDoNotTouch 1
          $net setDoNotTouch 1
          puts "spares fault: [$gate getName]/[[$iterm getMTerm] getName] left open"
          break
        }
      }
    }
    default {
      error "spares: unknown fault $::env(SPARE_FAULT)"
    }
  }
}

# clusters present and complete, with their centres
set complete {}
set used_clusters {}
set missing {}
set members_all {}
dict for {name members} $plan {
  set insts {}
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      lappend missing $member
    } else {
      lappend insts $inst
    }
  }
  lappend members_all {*}$insts
  if {[llength $insts] != [llength $members]} continue
  if {[llength [in_use $members]] > 0} {
    lappend used_clusters $name
    continue
  }
  set x1 1e30; set y1 1e30; set x2 -1e30; set y2 -1e30
  foreach inst $insts {
    lassign [centre $inst] x y
    set x1 [expr {min($x1, $x)}]; set x2 [expr {max($x2, $x)}]
    set y1 [expr {min($y1, $y)}]; set y2 [expr {max($y2, $y)}]
  }
  lappend complete [list $name [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $insts]
}
set strays {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [lsearch -exact $members_all $inst] < 0} {
    lappend strays [$inst getName]
  }
}
set used_detail [expr {[info exists ::env(SPARE_USED)] ? "; [llength $used_clusters] with a used cell $used_clusters" : ""}]
result clusters [expr {[llength $complete] + [llength $used_clusters] == [dict size $plan] && [llength $strays] == 0 && [dict size $plan] > 0}] \
  "[llength $complete] complete clusters of [dict size $plan] planned, [llength $members_all] cells; missing [lrange $missing 0 3], not in the plan [lrange $strays 0 3]$used_detail"

# every used cell a cluster's, with the cell listed
if {[info exists ::env(SPARE_USED)]} {
  dict for {name cell} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $members_all $inst] < 0} {
      lappend used_faults "$name not in a cluster"
    } elseif {[[$inst getMaster] getName] ne $cell} {
      lappend used_faults "$name is [[$inst getMaster] getName], listed as $cell"
    }
  }
  result used [expr {[llength $used_faults] == 0}] \
    "[dict size $used] used cells listed in [llength $used_clusters] clusters; faults [llength $used_faults] [lrange $used_faults 0 3]"
}

# barred areas: macros with halos, hard blockages, the die margin
set barred {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend barred [list [um [expr {[$box xMin] - [lindex $grow 0]}]] [um [expr {[$box yMin] - [lindex $grow 1]}]] \
    [um [expr {[$box xMax] + [lindex $grow 2]}]] [um [expr {[$box yMax] + [lindex $grow 3]}]] "macro [$inst getName]"]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend barred [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] blockage]
}
set die [$block getDieArea]
set dx1 [um [$die xMin]]; set dy1 [um [$die yMin]]
set dx2 [um [$die xMax]]; set dy2 [um [$die yMax]]
if {$margin > 0} {
  lappend barred [list $dx1 $dy1 $dx2 [expr {$dy1 + $margin}] "die margin"]
  lappend barred [list $dx1 [expr {$dy2 - $margin}] $dx2 $dy2 "die margin"]
  lappend barred [list $dx1 $dy1 [expr {$dx1 + $margin}] $dy2 "die margin"]
  lappend barred [list [expr {$dx2 - $margin}] $dy1 $dx2 $dy2 "die margin"]
}
set intruders {}
foreach inst $members_all {
  set box [$inst getBBox]
  set x1 [um [$box xMin]]; set y1 [um [$box yMin]]; set x2 [um [$box xMax]]; set y2 [um [$box yMax]]
  foreach area $barred {
    lassign $area a1 b1 a2 b2 what
    if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
      lappend intruders "[$inst getName] in $what"
    }
  }
}
result barred [expr {[llength $intruders] == 0}] "[llength $intruders] cluster cells in a macro, halo, blockage or the ${margin} um margin [lrange $intruders 0 3]"

# reach: rows wholly in the margin hold the excepted cells
set excepted_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [um [$box yMin]]; set high [um [$box yMax]]; set left [um [$box xMin]]; set right [um [$box xMax]]
  if {$margin > 0 && ($high <= $dy1 + $margin || $low >= $dy2 - $margin || $right <= $dx1 + $margin || $left >= $dx2 - $margin)} {
    lappend excepted_rows [list $low $high $left $right]
  }
}
set logic 0
set excepted 0
set unreached {}
set misses [dict create]
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match "spare_*" [$inst getName]]} continue
  if {[regexp {fill|antenna|decap} [$master getName]]} continue
  lassign [centre $inst] x y
  set in_margin 0
  foreach row $excepted_rows {
    lassign $row low high left right
    if {$y >= $low && $y < $high && $x >= $left && $x <= $right} {
      set in_margin 1
      break
    }
  }
  if {$in_margin} {
    incr excepted
    continue
  }
  incr logic
  set nearest 1e30
  foreach cluster $complete {
    lassign $cluster name cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $reach} {
    lappend unreached [$inst getName]
    dict set misses [$inst getName] [format %.2f $nearest]
  }
}
foreach name [lsort [dict keys $misses]] {
  puts "spares $level-miss $name [dict get $misses $name] um from a complete cluster"
}
if {[info exists ::env(SPARE_MISSES_OUT)] && $::env(SPARE_MISSES_OUT) ne ""} {
  set out [open $::env(SPARE_MISSES_OUT) w]
  puts $out "# logic cells of $level beyond the $reach um reach of a complete cluster, written by checks/spares.tcl from [file tail $::env(SPARE_ODB)]"
  puts $out "# instance distance_um"
  foreach name [lsort [dict keys $misses]] {
    puts $out "$name [dict get $misses $name]"
  }
  close $out
}
set summary [format "%d logic cells, %d out of reach; farthest %.1f um from a complete cluster (%s), reach %s um; %d cells of rows in the margin excepted" \
  $logic [llength $unreached] $worst $worst_cell $reach $excepted]
if {[info exists ::env(SPARE_MISSES)]} {
  # the cells out of reach as recorded, with the same distance
  set recorded [dict create]
  if {[file exists $::env(SPARE_MISSES)]} {
    set handle [open $::env(SPARE_MISSES)]
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
      dict set recorded [lindex $fields 0] [lindex $fields 1]
    }
    close $handle
    set new {}
    dict for {name distance} $misses {
      if {![dict exists $recorded $name] || [dict get $recorded $name] ne $distance} {
        lappend new "$name $distance"
      }
    }
    set gone {}
    dict for {name distance} $recorded {
      if {![dict exists $misses $name] || [dict get $misses $name] ne $distance} {
        lappend gone "$name $distance"
      }
    }
    result reach [expr {[llength $new] == 0 && [llength $gone] == 0 && $logic > 0}] \
      "$summary; [dict size $recorded] recorded in [file tail $::env(SPARE_MISSES)], not as recorded [llength $new] [lrange $new 0 3], recorded but not found [llength $gone] [lrange $gone 0 3]"
  } else {
    result reach 0 "$summary; record $::env(SPARE_MISSES) is missing"
  }
} else {
  result reach [expr {[llength $unreached] == 0 && $logic > 0}] "$summary [lrange $unreached 0 3]"
}

# ties, dont_touch, clocks and open outputs
set open_inputs {}
set wrong_ties {}
set touch_faults {}
set clock_faults {}
set output_faults {}
set flops 0
set gates 0
set remaining {}
foreach inst $members_all {
  if {![dict exists $used [$inst getName]]} {
    lappend remaining $inst
  }
}
foreach inst $remaining {
  set master [[$inst getMaster] getName]
  set is_tie [regexp {tie} $master]
  set is_flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
  if {$is_flop} {
    incr flops
    if {[$inst isDoNotTouch]} { lappend touch_faults "[$inst getName] is dont_touch" }
  } else {
    if {!$is_tie} { incr gates }
    if {![$inst isDoNotTouch]} { lappend touch_faults "[$inst getName] is not dont_touch" }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$is_tie} continue
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend output_faults "[$inst getName]/$pin"
      }
      continue
    }
    if {$is_flop && $pin eq "CLK"} {
      # the clock, through buffers, inverters and clock gates, to a port
      set root ""
      for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
          set root [[lindex [$net getBTerms] 0] getName]
          break
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set cell [$source getInst]
        set input [$cell findITerm A]
        if {[regexp {gcp} [[$cell getMaster] getName]]} {
          set input [$cell findITerm CLK]
        } elseif {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$cell getMaster] getName]]} {
          break
        }
        set net [$input getNet]
      }
      if {$root eq ""} {
        lappend clock_faults "[$inst getName] has no clock from a port"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend open_inputs "[$inst getName]/$pin"
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {tie(lo|hi)} [[[$source getInst] getMaster] getName] - level_tied]} {
      lappend open_inputs "[$inst getName]/$pin"
      continue
    }
    if {$is_flop} {
      set want [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
      if {$level_tied ne $want} {
        lappend wrong_ties "[$inst getName]/$pin tied $level_tied"
      }
    }
  }
}
result tied [expr {[llength $open_inputs] == 0 && [llength $wrong_ties] == 0 && $gates > 0}] \
  "$gates spare gates and $flops spare flops; inputs not tied [llength $open_inputs] [lrange $open_inputs 0 3], flop pins tied the wrong way [llength $wrong_ties] [lrange $wrong_ties 0 3]"
result dont_touch [expr {[llength $touch_faults] == 0}] \
  "spare gates and ties dont_touch, spare flops free for the tree builder; faults [llength $touch_faults] [lrange $touch_faults 0 3]"
result clocked [expr {[llength $clock_faults] == 0 && $flops > 0}] \
  "$flops spare flops clocked from a clock port; faults [llength $clock_faults] [lrange $clock_faults 0 3]"
result open_outputs [expr {[llength $output_faults] == 0}] \
  "outputs of spare gates and flops left open; loaded [llength $output_faults] [lrange $output_faults 0 3]"

# the hand-off's list: instance, cell, lower left corner and orientation
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set out [open $::env(SPARE_LIST) w]
  puts $out "# spare cells of $level, written by checks/spares.tcl from [file tail $::env(SPARE_ODB)]"
  puts $out "# instance cell x_um y_um orientation clock"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $remaining] {
    lassign [$inst getLocation] x y
    set clock "-"
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL" && [$clk getNet] ne "NULL"} {
      set clock [[$clk getNet] getName]
    }
    puts $out [format "%s %s %.2f %.2f %s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $clock]
  }
  close $out
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
