read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set stage $::env(SPARE_STAGE)
set reach $::env(SPARE_CHECK_REACH)
set margin $::env(SPARE_CHECK_MARGIN)
set fanout_limit 8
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

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]
}

proc is_antenna {inst} {
  regexp {antenna} [[$inst getMaster] getName]
}

proc tie_level {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set source [driver $net]
  if {$source eq "NULL" || ![regexp {tie(lo|hi)} [[[$source getInst] getMaster] getName] - tied]} {
    return ""
  }
  return $tied
}

# the port net above a net through buffers and inverters alone, or NULL
proc free_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set source [driver $net]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]]} {
      return NULL
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return NULL
}

# loads of a net: {sinks tree_cells ports}, antenna diodes aside
proc loads {net} {
  set sinks {}
  set tree {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_antenna $inst]} continue
    if {[is_tree_cell $inst]} {
      lappend tree $inst
    } else {
      lappend sinks $iterm
    }
  }
  list $sinks $tree [llength [$net getBTerms]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the plan: clusters, and the quiet branch of each clock
set plan [dict create]
set quiet [dict create]
set plan_faults {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[string match "spare_clock_*" [lindex $line 0]]} {
    if {[llength $line] < 8} {
      lappend plan_faults "[lindex $line 0] has [llength $line] fields"
    }
    dict set quiet [lindex $line 0] [lrange $line 3 end]
  } else {
    dict set plan [lindex $line 0] [list [lindex $line 3] [lrange $line 4 end]]
  }
}
close $handle

proc members {name} {
  global plan
  lindex [dict get $plan $name] 1
}

# Spare cells that an ECO has used: instance, cell and function. A cluster with a used cell is no
# longer complete, the items from the ties on judge the spare cells that remain, and the cells out
# of reach, used cells among them, must then equal the record (SPARE_MISSES), instance and distance.
set used [dict create]
set used_function [dict create]
set used_faults {}
if {[info exists ::env(SPARE_USED)]} {
  if {[file exists $::env(SPARE_USED)]} {
    set handle [open $::env(SPARE_USED)]
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
      dict set used [lindex $fields 0] [lindex $fields 1]
      dict set used_function [lindex $fields 0] [join [lrange $fields 2 end]]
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

# reserved leaves: flop, leaf net, driver, loads, distance
set leaves [dict create]
set leaf_file_fault ""
if {$stage eq "routed"} {
  if {![info exists ::env(SPARE_LEAVES)] || ![file readable $::env(SPARE_LEAVES)]} {
    set leaf_file_fault "leaf file [expr {[info exists ::env(SPARE_LEAVES)] ? $::env(SPARE_LEAVES) : {(not given)}}] cannot be read"
  } else {
    set handle [open $::env(SPARE_LEAVES)]
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
      dict set leaves [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
  }
}

# sinks of a net other than the clock pins of registers: SRAM clocks, clock gates and data pins
proc foreign_sinks {net} {
  set found {}
  foreach iterm [lindex [loads $net] 0] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL" \
        || [[$iterm getMTerm] getName] ne "CLK"} {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

proc load_count {net} {
  lassign [loads $net] sinks tree
  expr {[llength $sinks] + [llength $tree]}
}

# reserved leaves by net, with the spare flops that hold them; a used flop holds none
proc reservers {} {
  global leaves used block
  set found [dict create]
  foreach flop [lsort [dict keys $leaves]] {
    set net_name [lindex [dict get $leaves $flop] 0]
    if {$net_name eq "-" || [dict exists $used $flop] || [$block findInst $flop] eq "NULL"} continue
    dict lappend found $net_name $flop
  }
  return $found
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# registers of the leaf's clock move onto it until it holds the given loads
proc fill_leaf {target wanted} {
  global block
  set root [free_root $target]
  set count [load_count $target]
  set moved {}
  foreach inst [$block getInsts] {
    if {$count >= $wanted} break
    if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL" || [string match "spare_*" [$inst getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [$clk getNet] eq $target} continue
    if {[free_root [$clk getNet]] ne $root} continue
    move_pin $clk $target
    lappend moved [$inst getName]
    incr count
  }
  return $moved
}

# A leaf of registers that two spare flops or more reserve, the fullest first, is filled to 8 loads
# with the reservations and takes the first of them, as an ECO would.
proc join_leaf {} {
  global block used used_function fanout_limit
  set candidates {}
  dict for {net_name flops} [reservers] {
    set net [$block findNet $net_name]
    if {[llength $flops] < 2 || $net eq "NULL" || [llength [foreign_sinks $net]] > 0} continue
    lappend candidates [list $net_name [expr {[load_count $net] + [llength $flops]}] $flops]
  }
  if {[llength $candidates] == 0} {
    error "spares: no leaf of registers reserved by two spare flops for the join_leaf fault"
  }
  set candidates [lsort -integer -decreasing -index 1 [lsort -index 0 $candidates]]
  lassign [lindex $candidates 0] net_name - flops
  set net [$block findNet $net_name]
  set moved [fill_leaf $net [expr {$fanout_limit - [llength $flops]}]]
  set flop [lindex $flops 0]
  set inst [$block findInst $flop]
  move_pin [$inst findITerm CLK] $net
  dict set used $flop [[$inst getMaster] getName]
  dict set used_function $flop "joined to its leaf by the fault"
  puts "spares fault: $flop joins $net_name, reserved by [join $flops {, }], after [llength $moved] registers moved to it: [load_count $net] loads"
  list $flop $net
}

# a used flop and its leaf: the used flop with the fewest loads on its leaf, or a spare flop joined
# to its leaf
proc used_subject {} {
  global block used
  set found {}
  foreach flop [lsort [dict keys $used]] {
    set inst [$block findInst $flop]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend found [list $flop $net [load_count $net]]
    }
  }
  if {[llength $found] == 0} {
    return [join_leaf]
  }
  lrange [lindex [lsort -integer -index 2 $found] 0] 0 1
}

# the faults that the check must fail on, in the first cluster that no ECO has used
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
  set victim ""
  dict for {name entry} $plan {
    if {$victim eq "" && [llength [in_use [lindex $entry 1]]] == 0} {
      set victim $name
    }
  }
  switch $::env(SPARE_FAULT) {
    remove_cluster {
      foreach name [members $victim] {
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
      set gate [$block findInst [lindex [members $victim] 3]]
      foreach iterm [$gate getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          set net [$iterm getNet]
          $gate setDoNotTouch 0
          $net setDoNotTouch 0
          $iterm disconnect
          $gate setDoNotTouch 1
          $net setDoNotTouch 1
          puts "spares fault: [pin_name $iterm] left open"
          break
        }
      }
    }
    tied_enable {
      set entry [lindex [dict values $quiet] 0]
      set low [[[$block findInst [lindex $entry 3]] findITerm L_LO] getNet]
      $low setDoNotTouch 0
      foreach gate_name [concat [lindex $entry 1] [lrange $entry 5 end]] {
        set gate [$block findInst $gate_name]
        [$gate findITerm GATE] disconnect
        [$gate findITerm GATE] connect $low
      }
      $low setDoNotTouch 1
      puts "spares fault: GATE of [llength [concat [lindex $entry 1] [lrange $entry 5 end]]] gates of [lindex [dict keys $quiet] 0] on the tie-low net [$low getName]"
    }
    inverted_enable {
      set gate [$block findInst [lindex [dict values $quiet] 0 1]]
      set pin [$gate findITerm GATE]
      set enable [$pin getNet]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_enable_inverter]
      set inverted [odb::dbNet_create $block fault_enable_inverted]
      $pin disconnect
      [$inverter findITerm A] connect $enable
      [$inverter findITerm Y] connect $inverted
      $pin connect $inverted
      puts "spares fault: [pin_name $pin] behind the inverter [$inverter getName]"
    }
    full_leaf {
      # registers of the same clock move to the first reserved leaf until it holds 8 loads
      set target NULL
      foreach net_name [dict keys [reservers]] {
        set target [$block findNet $net_name]
        if {$target ne "NULL"} break
      }
      if {$target eq "NULL"} {
        error "spares: no reserved leaf in the layout for the full_leaf fault"
      }
      set moved [fill_leaf $target $fanout_limit]
      puts "spares fault: [llength $moved] registers moved to [$target getName], now [load_count $target] loads: $moved"
    }
    join_leaf {
      join_leaf
    }
    crowded_leaf {
      lassign [join_leaf] flop net
      set moved [fill_leaf $net [expr {[load_count $net] + 1}]]
      puts "spares fault: $moved moved to [$net getName] as well, now [load_count $net] loads"
    }
    overfull_leaf {
      lassign [used_subject] flop net
      set moved [fill_leaf $net [expr {$fanout_limit + 1}]]
      puts "spares fault: [llength $moved] registers moved to [$net getName], the leaf of $flop, now [load_count $net] loads"
    }
    gate_on_leaf {
      lassign [used_subject] flop net
      foreach inst [$block getInsts] {
        set clk [$inst findITerm CLK]
        if {[$inst findITerm GCLK] eq "NULL" || [string match "spare_*" [$inst getName]] || $clk eq "NULL" || [$clk getNet] eq "NULL"} continue
        move_pin $clk $net
        puts "spares fault: [pin_name $clk] moved to [$net getName], the leaf of $flop"
        break
      }
    }
    sram_on_leaf {
      lassign [used_subject] flop net
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clk [$inst findITerm A_CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
        move_pin $clk $net
        puts "spares fault: [pin_name $clk] moved to [$net getName], the leaf of $flop"
        break
      }
    }
    used_quiet {
      # a used flop left on, or moved back to, the quiet branch of a spare flop that remains
      set quiet_net NULL
      dict for {name entry} $plan {
        set spare [$block findInst ${name}_flop]
        if {$quiet_net eq "NULL" && [llength [in_use [lindex $entry 1]]] == 0 && $spare ne "NULL"} {
          set quiet_net [[$spare findITerm CLK] getNet]
        }
      }
      set flop ""
      foreach name [lsort [dict keys $used]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
          set flop $name
          move_pin [$inst findITerm CLK] $quiet_net
          break
        }
      }
      if {$flop eq ""} {
        set flop ${victim}_flop
        dict set used $flop [[[$block findInst $flop] getMaster] getName]
        dict set used_function $flop "marked used by the fault"
      }
      puts "spares fault: $flop used, its clock pin on the quiet net [$quiet_net getName]"
    }
    no_leaf {
      puts "spares fault: judged with the leaf file $::env(SPARE_LEAVES), which lacks a line"
    }
    stale_record {
      puts "spares fault: judged with the record $::env(SPARE_LEAF_MISSES), which names a flop more"
    }
    stale_reach {
      puts "spares fault: judged with the record $::env(SPARE_MISSES), which names a cell more"
    }
    unmarked - misnamed {
      puts "spares fault: judged with the used list $::env(SPARE_USED), $::env(SPARE_FAULT)"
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
dict for {name entry} $plan {
  set members [lindex $entry 1]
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
set quiet_names {}
dict for {name entry} $quiet {
  lappend quiet_names {*}[lrange $entry 1 end]
}
set strays {}
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [lsearch -exact $members_all $inst] < 0 \
      && [lsearch -exact $quiet_names [$inst getName]] < 0} {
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

# reach of the used cells and other logic: rows wholly in the margin hold the excepted cells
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
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match "spare_*" [$inst getName]] && ![dict exists $used [$inst getName]]} continue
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
set spare_flops {}
set used_flops {}
foreach inst $members_all {
  if {![dict exists $used [$inst getName]]} {
    lappend remaining $inst
  } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend used_flops $inst
  }
}
foreach inst $remaining {
  set master [[$inst getMaster] getName]
  set is_tie [regexp {tie} $master]
  set is_flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
  if {$is_flop} {
    incr flops
    lappend spare_flops $inst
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
    set level_tied [tie_level $net]
    if {$level_tied eq ""} {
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

# quiet branches: cells, ties, the free-running clock above and the spare flops below
# A branch may hold further gates after its ties, each beside a cluster far from the free-running
# sinks of its clock and opened by the same enable flop.
set quiet_cells {gate sg13g2_slgcp_1 enable_flop sg13g2_sdfrbpq_1 tielo sg13g2_tielo tiehi sg13g2_tiehi}
set quiet_gate_cell sg13g2_slgcp_1
set quiet_faults $plan_faults
set reached [dict create]
set branch_root [dict create]
set flop_names [lmap inst $spare_flops {$inst getName}]
set clocks_seen {}
set gate_count 0
dict for {name entry} $quiet {
  set clock [lindex $entry 0]
  if {$clock in $clocks_seen} {
    lappend quiet_faults "a second branch $name of $clock"
  }
  lappend clocks_seen $clock
  set cells [dict create]
  foreach {role cell} $quiet_cells instance [lrange $entry 1 4] {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      lappend quiet_faults "$name has no $role $instance"
    } else {
      if {[[$inst getMaster] getName] ne $cell} {
        lappend quiet_faults "$instance is [[$inst getMaster] getName], not $cell"
      }
      dict set cells $role $inst
    }
  }
  set gates {}
  foreach instance [lrange $entry 5 end] {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      lappend quiet_faults "$name has no gate $instance"
    } else {
      if {[[$inst getMaster] getName] ne $quiet_gate_cell} {
        lappend quiet_faults "$instance is [[$inst getMaster] getName], not $quiet_gate_cell"
      }
      lappend gates $inst
    }
  }
  dict set branch_root $name [$block findNet $clock]
  if {[dict size $cells] != 4} continue
  set gates [linsert $gates 0 [dict get $cells gate]]
  incr gate_count [llength $gates]
  set flop [dict get $cells enable_flop]
  set own_low [[[dict get $cells tielo] findITerm L_LO] getNet]
  set own_high [[[dict get $cells tiehi] findITerm L_HI] getNet]

  foreach {pin net} [list D $own_low SCD $own_low SCE $own_low RESET_B $own_high] {
    if {[[$flop findITerm $pin] getNet] ne $net || $net eq "NULL"} {
      lappend quiet_faults "[$flop getName]/$pin not on the branch's tie-[expr {$pin eq {RESET_B} ? {high} : {low}}]"
    }
  }
  if {[[[lindex $gates 0] findITerm SCE] getNet] ne $own_low} {
    lappend quiet_faults "[[lindex $gates 0] getName]/SCE not on the branch's tie-low"
  }
  foreach gate [lrange $gates 1 end] {
    if {[tie_level [[$gate findITerm SCE] getNet]] ne "lo"} {
      lappend quiet_faults "[$gate getName]/SCE not tied low"
    }
  }

  # The enable flop's Q drives the gates' GATE pins and nothing else. Repair may buffer the
  # net and hold repair may add delay cells, so it is traced through buffers, delay cells and
  # inverters, and an odd count of inverters would hold the gates open.
  set enabled {}
  set nets [list [list [[$flop findITerm Q] getNet] 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    lassign [loads $net] sinks tree ports
    if {$ports > 0} {
      lappend quiet_faults "[$flop getName]/Q reaches a port on [$net getName]"
    }
    foreach inst $tree {
      set flip [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend nets [list [$iterm getNet] [expr {$inverted ^ $flip}]] }
      }
    }
    foreach iterm $sinks {
      if {[regexp {^sg13g2_dlygate} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend nets [list [$output getNet] $inverted] }
        }
      } elseif {[$iterm getInst] in $gates && [[$iterm getMTerm] getName] eq "GATE"} {
        lappend enabled [$iterm getInst]
        if {$inverted} {
          lappend quiet_faults "[pin_name $iterm] inverted from [$flop getName]/Q"
        }
      } else {
        lappend quiet_faults "[$flop getName]/Q drives [pin_name $iterm]"
      }
    }
  }
  foreach gate $gates {
    if {$gate ni $enabled} {
      lappend quiet_faults "[$gate getName]/GATE not driven by [$flop getName]/Q"
    }
  }

  # clock pins of the gates and the enable flop on the free-running clock
  set roots {}
  foreach pin [concat [lmap gate $gates {$gate findITerm CLK}] [list [$flop findITerm CLK]]] {
    set root [expr {[$pin getNet] eq "NULL" ? "NULL" : [free_root [$pin getNet]]}]
    if {$root eq "NULL" || [$root getName] ne $clock} {
      lappend quiet_faults "[pin_name $pin] not on the free-running tree of $clock"
    }
    lappend roots $root
  }
  if {[lindex $roots 0] ne "NULL"} {
    dict set branch_root $name [lindex $roots 0]
  }

  # everything behind each gate, through the tree, is a spare flop
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      lappend quiet_faults "[$gate getName]/GCLK open"
      continue
    }
    set nets [list $gated]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || $net in $seen} continue
      lappend seen $net
      lassign [loads $net] sinks tree ports
      if {$ports > 0} {
        lappend quiet_faults "[$gate getName] reaches a port on [$net getName]"
      }
      foreach inst $tree {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
        }
      }
      foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst getName] in $flop_names} {
          dict lappend reached [$inst getName] [list $name [$gated getName]]
        } else {
          lappend quiet_faults "[$gate getName] reaches [pin_name $iterm]"
        }
      }
    }
  }
}
set unquiet {}
foreach flop $flop_names {
  set branches [expr {[dict exists $reached $flop] ? [dict get $reached $flop] : {}}]
  if {[llength $branches] != 1} {
    lappend unquiet "$flop behind [llength $branches] gates"
    continue
  }
  set cluster [regsub {_flop$} $flop ""]
  set planned [lindex [dict get $plan $cluster] 0]
  if {[lindex $branches 0 1] ne $planned} {
    lappend unquiet "$flop behind [lindex $branches 0 1], planned behind $planned"
  }
}
result quiet [expr {[llength $quiet_faults] == 0 && [llength $unquiet] == 0 && [dict size $quiet] > 0 && [llength $flop_names] > 0}] \
  "[dict size $quiet] quiet branches ([dict keys $quiet]) with $gate_count gates for [llength $flop_names] spare flops, [dict size $reached] reached; faults [llength $quiet_faults] [lrange $quiet_faults 0 3], flops not behind exactly one gate [llength $unquiet] [lrange $unquiet 0 3]"

# clock arrival at the spare flops in every mode: ideal clocks before the tree, propagated after it
proc clock_arrivals {} {
  global stage spare_flops used_flops
  foreach name {SPARE_LIBS SPARE_SDCS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      return [list 0 "$name is not given"]
    }
  }
  foreach lib $::env(SPARE_LIBS) {
    if {![file readable $lib]} {
      return [list 0 "library $lib cannot be read"]
    }
    read_liberty $lib
  }
  set ::clock_tree_built [expr {$stage eq "routed"}]
  foreach {mode sdc} $::env(SPARE_SDCS) {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $::env(SPARE_LIBS)
    if {[catch {read_sdc $sdc} message]} {
      return [list 0 "$sdc does not read: $message"]
    }
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set ok [expr {[llength $spare_flops] > 0}]
  set details {}
  foreach {mode sdc} $::env(SPARE_SDCS) {
    set_mode $mode
    set early {}
    set late {}
    set clocks {}
    set unclocked {}
    foreach inst [concat $spare_flops $used_flops] {
      set pin [get_pins [$inst getName]/CLK]
      with_output_to_variable text [list report_arrival -scene $mode -digits 3 $pin]
      set found 0
      foreach {match clock first last} [regexp -all -inline {\((\S+) [\^v]\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend early $first
        lappend late $last
        if {$clock ni $clocks} { lappend clocks $clock }
        set found 1
      }
      if {!$found} {
        lappend unclocked [$inst getName]
      }
    }
    if {[llength $unclocked] > 0 || [llength $early] == 0} {
      set ok 0
    }
    set range [expr {[llength $early] ? [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] : "none"}]
    lappend details "$mode: [expr {[llength $spare_flops] + [llength $used_flops] - [llength $unclocked]}] clocked by $clocks, arrival $range, without a clock [llength $unclocked] [lrange $unclocked 0 3]"
  }
  set kind [expr {$::clock_tree_built ? "propagated" : "ideal"}]
  set counted [expr {[llength $used_flops] > 0 ? "[llength $spare_flops] spare flops and [llength $used_flops] used flops" : "[llength $spare_flops] spare flops"}]
  return [list $ok "$counted, $kind clocks, libraries [lmap lib $::env(SPARE_LIBS) {file rootname [file tail $lib]}]; [join $details {; }]"]
}
if {[catch {clock_arrivals} outcome]} {
  result clock_arrival 0 "the timer stopped: $outcome"
} else {
  result clock_arrival {*}$outcome
}

# reserved leaves of the routed tree
set leaf_faults {}
set leaf_count 0
set farthest 0.0
set farthest_flop ""
set most_sinks 0
set most_loaded 0
if {$stage eq "routed"} {
  if {$leaf_file_fault ne ""} {
    lappend leaf_faults $leaf_file_fault
  }
  set lacking {}
  set empty {}
  set over_sinks {}
  set over_reserved {}
  set far [dict create]

  # A used flop's reservation is released: its clock pin counts among the loads if it joined the
  # leaf, and only the spare flops that remain hold a reservation.
  set reservations [dict create]
  foreach flop $flop_names {
    if {[dict exists $leaves $flop] && [lindex [dict get $leaves $flop] 0] ne "-"} {
      dict incr reservations [lindex [dict get $leaves $flop] 0]
    }
  }
  foreach inst $spare_flops {
    set flop [$inst getName]
    if {![dict exists $leaves $flop]} {
      lappend lacking $flop
      continue
    }
    lassign [dict get $leaves $flop] net_name driver_name sinks_listed distance_listed
    if {$net_name eq "-"} {
      lappend empty $flop
      continue
    }
    incr leaf_count
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend leaf_faults "$flop: no net $net_name"
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]]} {
      lappend leaf_faults "$flop: $net_name not driven by a buffer or inverter"
      continue
    }
    if {[[$source getInst] getName] ne $driver_name} {
      lappend leaf_faults "$flop: $net_name driven by [[$source getInst] getName], listed $driver_name"
    }
    # A leaf reaches clock pins directly, whatever tree buffers it also drives, and all its
    # loads count against the fanout limit.
    lassign [loads $net] sinks tree ports
    if {[llength $sinks] == 0 || $ports > 0} {
      lappend leaf_faults "$flop: $net_name is no leaf"
    }
    set branches [expr {[dict exists $reached $flop] ? [dict get $reached $flop] : {}}]
    set root [free_root $net]
    if {[llength $branches] == 0} {
      lappend leaf_faults "$flop: behind no quiet branch, so no clock to hold $net_name to"
    } elseif {$root eq "NULL" || $root ne [dict get $branch_root [lindex $branches 0 0]]} {
      lappend leaf_faults "$flop: $net_name not on the free-running tree of its branch's clock"
    }
    # the leaf has room: at most 7 loads, and at most 8 with the reservations that remain
    set count [expr {[llength $sinks] + [llength $tree]}]
    set reserved_here [expr {[dict exists $reservations $net_name] ? [dict get $reservations $net_name] : 0}]
    set loaded [expr {$count + $reserved_here}]
    set most_sinks [expr {max($most_sinks, $count)}]
    set most_loaded [expr {max($most_loaded, $loaded)}]
    if {$count > $fanout_limit - 1} {
      lappend over_sinks "$net_name $count"
    }
    if {$loaded > $fanout_limit} {
      lappend over_reserved "$net_name $loaded"
    }

    # The distance runs from the flop to the nearest cell on the leaf, driver or sink, where the
    # new wire joins it, measured on this layout.
    set flop_box [$inst getBBox]
    set distance 1e30
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {min($distance, abs([um [$flop_box xMin]] - [um [$box xMin]]) + abs([um [$flop_box yMin]] - [um [$box yMin]]))}]
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_flop $flop
    }
    if {$distance > $reach} {
      dict set far $flop [format "%.1f" $distance]
    }
  }
  foreach flop [dict keys $leaves] {
    if {$flop ni $flop_names && ![dict exists $used $flop]} {
      lappend leaf_faults "$flop listed but no spare flop"
    }
  }
  set over_sinks [lsort -unique $over_sinks]
  set over_reserved [lsort -unique $over_reserved]
  # Logic that no site near a free-running sink reaches has a cluster whose nearest leaf with room
  # may lie beyond the reach. Those flops and distances must equal the committed record
  # (SPARE_LEAF_MISSES, lines "flop distance_um"), so that a new one, or one farther, fails.
  set recorded [dict create]
  if {[info exists ::env(SPARE_LEAF_MISSES)] && $::env(SPARE_LEAF_MISSES) ne ""} {
    if {![file readable $::env(SPARE_LEAF_MISSES)]} {
      lappend leaf_faults "record $::env(SPARE_LEAF_MISSES) cannot be read"
    } else {
      set handle [open $::env(SPARE_LEAF_MISSES)]
      foreach line [split [read $handle] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
          lappend leaf_faults "record line unparsed: $line"
          continue
        }
        dict set recorded [lindex $fields 0] [lindex $fields 1]
      }
      close $handle
    }
  }
  if {[info exists ::env(SPARE_LEAF_MISSES_OUT)] && $::env(SPARE_LEAF_MISSES_OUT) ne ""} {
    set out [open $::env(SPARE_LEAF_MISSES_OUT) w]
    puts $out "# spare flops whose reserved leaf lies beyond $reach um: flop distance_um"
    dict for {flop distance} $far { puts $out "$flop $distance" }
    close $out
  }
  set unrecorded {}
  dict for {flop distance} $far {
    if {![dict exists $recorded $flop] || abs([dict get $recorded $flop] - $distance) > 1.0} {
      lappend unrecorded "$flop $distance"
    }
  }
  set gone {}
  dict for {flop distance} $recorded {
    if {![dict exists $far $flop]} {
      lappend gone "$flop $distance"
    }
  }
  result reserved_leaves [expr {[llength $leaf_faults] + [llength $lacking] + [llength $empty] + [llength $over_sinks] \
      + [llength $over_reserved] + [llength $unrecorded] + [llength $gone] == 0 && [llength $spare_flops] > 0}] \
    [format "%d spare flops, %d with a reserved leaf; without a line %d %s, without a leaf %d %s; over 7 loads %d %s, over 8 with reservations %d %s; beyond %s um %d (%s), of them not as recorded %d %s, recorded but not found %d %s; farthest %.1f um (%s), most loads %d, most loads with reservations %d; faults %d %s" \
      [llength $spare_flops] $leaf_count [llength $lacking] [lrange $lacking 0 3] [llength $empty] [lrange $empty 0 3] \
      [llength $over_sinks] [lrange $over_sinks 0 3] [llength $over_reserved] [lrange $over_reserved 0 3] \
      $reach [dict size $far] $far [llength $unrecorded] [lrange $unrecorded 0 3] [llength $gone] [lrange $gone 0 3] \
      $farthest $farthest_flop $most_sinks $most_loaded [llength $leaf_faults] [lrange $leaf_faults 0 3]]
} else {
  puts "spares $level-reserved_leaves SKIP not applicable at the placed stage, which has no clock tree and no leaf file yet"
}

# used flops: each on a free-running leaf of its branch's clock, among register clock pins alone,
# with at most 8 loads once it has joined
set used_leaves [dict create]
if {[info exists ::env(SPARE_USED)] && $stage eq "routed"} {
  set off_tree {}
  set foreign {}
  set over_loads {}
  set placed_on {}
  foreach inst $used_flops {
    set flop [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend off_tree "$flop open"
      continue
    }
    set source [driver $net]
    set branch [lindex [dict get $plan [regsub {_flop$} $flop ""]] 0]
    set want [expr {[dict exists $branch_root $branch] ? [dict get $branch_root $branch] : "NULL"}]
    set root [free_root $net]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]] || $root eq "NULL" || $root ne $want} {
      lappend off_tree "$flop [$net getName]"
    }
    lappend foreign {*}[foreign_sinks $net]
    set count [load_count $net]
    if {$count > $fanout_limit} {
      lappend over_loads "[$net getName] $count"
    }
    set reserved [expr {[dict exists $leaves $flop] ? [lindex [dict get $leaves $flop] 0] : "-"}]
    set driver_name [expr {$source eq "NULL" ? "-" : [[$source getInst] getName]}]
    dict set used_leaves $flop [list [$net getName] $driver_name $count]
    lappend placed_on "$flop on [$net getName] with $count loads ([expr {[$net getName] eq $reserved ? {its reserved leaf} : "reserved $reserved"}])"
  }
  set over_loads [lsort -unique $over_loads]
  result used_flops [expr {[llength $off_tree] + [llength $foreign] + [llength $over_loads] == 0}] \
    "[llength $used_flops] used flops: [join $placed_on {; }]; not on a free-running leaf of their clock [llength $off_tree] [lrange $off_tree 0 3], sinks other than register clock pins [llength $foreign] [lrange $foreign 0 3], over 8 loads [llength $over_loads] [lrange $over_loads 0 3]"
}

# The hand-off's list: instance, cell, lower left corner, orientation, clock and the reserved leaf.
# A used cell's line goes on with "used", the loads of a used flop's leaf and its function, and a
# used flop's leaf is the one it joined.
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set out [open $::env(SPARE_LIST) w]
  puts $out "# spare cells of $level, written by checks/spares.tcl from [file tail $::env(SPARE_ODB)]"
  puts $out "# instance cell x_um y_um orientation clock leaf_net leaf_driver"
  if {[dict size $used] > 0} {
    puts $out "# a used cell: instance cell x_um y_um orientation clock leaf_net leaf_driver used leaf_loads function"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members_all] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set clock "-"
    set clk [$inst findITerm CLK]
    if {$clk ne "NULL" && [$clk getNet] ne "NULL"} {
      set clock [[$clk getNet] getName]
    }
    set leaf {- -}
    set tail ""
    if {[dict exists $used $name]} {
      set loads_here "-"
      if {[dict exists $used_leaves $name]} {
        lassign [dict get $used_leaves $name] leaf_net leaf_driver loads_here
        set leaf [list $leaf_net $leaf_driver]
      }
      set tail " used $loads_here [dict get $used_function $name]"
    } elseif {[dict exists $leaves $name]} {
      set leaf [lrange [dict get $leaves $name] 0 1]
    }
    puts $out "[format "%s %s %.2f %.2f %s %s %s %s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $clock {*}$leaf]$tail"
  }
  close $out
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
