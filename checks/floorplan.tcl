# usage: openroad -exit -no_init checks/floorplan.tcl
# env: FMC_LEVEL (fmc_part or fmc_top), FMC_STAGE (placed or final), FMC_DEF, FMC_LEFS, FMC_CONFIG, FMC_PENDING,
# FMC_SCAN_CHAINS, optional FMC_USED_SPARES

set level $::env(FMC_LEVEL)
foreach lef $::env(FMC_LEFS) {
  read_lef $lef
}
read_def $::env(FMC_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set open_items {}

# rows of signoff/pending whose key has no colon belong to this script
if {[file exists $::env(FMC_PENDING)]} {
  set handle [open $::env(FMC_PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string index $key 0] ne "#" && [string first ":" $key] < 0} {
      lappend open_items $key
    }
  }
  close $handle
}

proc result {item ok detail} {
  global passed failed open_items level
  set key "$level-$item"
  if {$ok} {
    puts "floorplan $key PASS $detail"
    incr passed
  } elseif {$key in $open_items} {
    puts "floorplan $key OPEN $detail (listed in signoff/pending)"
    incr passed
  } else {
    puts "floorplan $key FAIL $detail"
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 0.001 && $oy0 <= $iy0 + 0.001 && $ox1 >= $ix1 - 0.001 && $oy1 >= $iy1 - 0.001}
}

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

proc is_filler {master} {
  regexp {fill|decap|tap|antenna} [$master getName]
}

# expected floorplan of each level
if {$level eq "fmc_part"} {
  set die {0 0 1268 880}
  set keepouts {{839 0 1159 162}}
  set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set top_layer Metal5
  set utilization_target 62.0
} else {
  set die {0 0 2636 2136}
  set keepouts {{879 1078 1179 1378}}
  set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set top_layer TopMetal1
  set utilization_target 0.0
}

# outline
set die_box [box_um [$block getDieArea]]
set ok 1
foreach got $die_box want $die {
  if {![near $got $want]} {
    set ok 0
  }
}
result outline $ok "die $die_box, planned $die"

# the die's shape: about 1.25:1 (within 2%), wider east-west, under 7 mm2
if {$level eq "fmc_top"} {
  lassign $die_box x0 y0 x1 y1
  set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
  set area [expr {($x1 - $x0) * ($y1 - $y0) / 1.0e6}]
  result shape [expr {abs($ratio / 1.25 - 1.0) <= 0.02 && $area < 7.0}] \
    [format "ratio %.3f:1 (1.25:1 within 2%%), %.2f mm2 (under 7)" $ratio $area]
}

# keep-outs: blockages and obstructions present, and nothing placed inside
foreach keepout $keepouts {
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [box_um [$blockage getBBox]] $keepout]} {
      set blocked 1
    }
  }
  result "keepout-placement-blockage" $blocked "placement blockage over $keepout"

  # The final database no longer holds the obstructions, which only steered the router. There the
  # flow's own keep-out check reads every routed shape inside, in the DEF and in the assembled GDS.
  if {$::env(FMC_STAGE) ne "placed"} {
    puts "floorplan $level-keepout-routing-obstructions not judged on a $::env(FMC_STAGE) layout"
  }
  set missing {}
  foreach layer [expr {$::env(FMC_STAGE) eq "placed" ? $keepout_layers : {}}] {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers [box_um $box] $keepout]} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $layer
    }
  }
  if {$::env(FMC_STAGE) eq "placed"} {
    result "keepout-routing-obstructions" [expr {[llength $missing] == 0}] "layers without an obstruction: [join $missing {, }]"
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  result "keepout-cells" [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside [lrange $intruders 0 4]"

  set grid_inside {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $keepout_layers} continue
        lassign [box_um $shape] x0 y0 x1 y1
        if {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
          lappend grid_inside "[$net getName]/$layer"
        }
      }
    }
  }
  result "keepout-grid" [expr {[llength $grid_inside] == 0}] "[llength $grid_inside] supply shapes inside [lrange [lsort -unique $grid_inside] 0 4]"
}

# pin sides
lassign $die die_x0 die_y0 die_x1 die_y1
set wrong {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  set side other
  if {[near $y1 $die_y1]} {
    set side north
  } elseif {[near $y0 $die_y0]} {
    set side south
  } elseif {[near $x0 $die_x0]} {
    set side west
  } elseif {[near $x1 $die_x1]} {
    set side east
  }
  set want {}
  if {$level eq "fmc_part"} {
    if {[regexp {^cmp_} $name]} {
      set want north
    } else {
      set want south
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1} {
          lappend wrong "$name in the notch"
        }
      }
    }
  } else {
    if {[regexp {^cmp_(nw|ne)_} $name]} {
      set want north
    } elseif {[regexp {^cmp_(sw|se)_} $name]} {
      set want south
    } elseif {[regexp {^(seq_|dec_|vec_)} $name]} {
      set want west
    } else {
      set want east
    }
    if {$want in {west east} && ($y0 < 910 || $y1 > 1226)} {
      lappend wrong "$name outside the band"
    }
  }
  if {$side ne $want} {
    lappend wrong "$name on $side"
  }
}
result "pin-sides" [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

# compare pins in channel order
set faults 0
foreach prefix [expr {$level eq "fmc_part" ? {cmp_data} : {cmp_nw_data cmp_ne_data cmp_sw_data cmp_se_data}}] {
  set previous -1e9
  for {set channel 0} {$channel < 32} {incr channel} {
    set xs {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set bterm [$block findBTerm "${prefix}\[[expr {8 * $channel + $bit}]\]"]
      if {$bterm eq "NULL"} {
        incr faults
        continue
      }
      lappend xs [um [[$bterm getBBox] xMin]]
    }
    if {[llength $xs] == 0} continue
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low < $previous} {
      incr faults
    }
    set previous $high
  }
}
result "compare-pin-order" [expr {$faults == 0}] "$faults channels out of order or missing"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

if {$level eq "fmc_part"} {
  set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
  set column {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend column [list [um [[$inst getBBox] yMax]] $inst]
    }
  }
  set column [lsort -real -decreasing -index 0 $column]
  set expected {{u_mask MX} {capture.0..u_bank R0} {capture.1..u_bank MX} {capture.2..u_bank R0} {capture.3..u_bank MX}}
  set faults {}
  if {[llength $column] != 5} {
    lappend faults "[llength $column] SRAMs"
  }
  foreach entry $column want $expected {
    if {$entry eq "" || $want eq ""} continue
    set inst [lindex $entry 1]
    lassign $want pattern orient
    set plain_name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $plain_name] || [$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] [$inst getOrient]"
    }
    if {[um [[$inst getBBox] xMin]] > 10.0} {
      lappend faults "[$inst getName] not on the west side"
    }
  }
  result "sram-column" [expr {[llength $faults] == 0}] "column north to south, pins facing the strips: [join $faults {; }]"
} else {
  set placements {{u_part_nw 30.24 1226 R0} {u_part_ne 1338.24 1226 R0} {u_part_sw 30.24 30 MX} {u_part_se 1338.24 30 MX}}
  set faults {}
  foreach placement $placements {
    lassign $placement name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {![near $x0 $x] || ![near $y0 $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name at $x0 $y0 [$inst getOrient]"
    }
  }
  result "partitions" [expr {[llength $faults] == 0}] "placed as planned: [join $faults {; }]"

  set west [$block findInst u_part_nw]
  set east [$block findInst u_part_ne]
  if {$west ne "NULL" && $east ne "NULL"} {
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    result "channel" [expr {$channel <= 40.001}] "plain channel $channel um, at most 40"
  }
}

# halos: 10 um on an SRAM's pin side, 5 um elsewhere
set faults 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![regexp {^RM_IHPSG13} $master]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pin_side_north [expr {[$inst getOrient] in {MX R180}}]
  set halo [list [expr {$x0 - 5}] [expr {$y0 - ($pin_side_north ? 5 : 10)}] [expr {$x1 + 5}] [expr {$y1 + ($pin_side_north ? 10 : 5)}]]
  foreach cell [$block getInsts] {
    set cell_master [$cell getMaster]
    if {[$cell_master getType] eq "BLOCK" || [is_filler $cell_master]} continue
    if {[overlaps [box_um [$cell getBBox]] $halo]} {
      incr faults
    }
  }
}
result "halos" [expr {$faults == 0}] "$faults cells inside a macro halo"

# spare clusters of release 2.0 (spare_NN_*), counted apart
proc is_spare {inst} {
  string match "spare_*" [$inst getName]
}

# spare cells that an ECO has used, lines "instance cell function": a used spare flop is a scan flop
set used_spares [dict create]
if {[info exists ::env(FMC_USED_SPARES)]} {
  set faults {}
  if {[file exists $::env(FMC_USED_SPARES)]} {
    set handle [open $::env(FMC_USED_SPARES)]
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
      dict set used_spares [lindex $fields 0] [lindex $fields 1]
    }
    close $handle
  } else {
    lappend faults "$::env(FMC_USED_SPARES) is missing"
  }
  dict for {name cell} $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name not in the layout"
    } elseif {[[$inst getMaster] getName] ne $cell} {
      lappend faults "$name is [[$inst getMaster] getName], listed as $cell"
    }
  }
  result "used-spares" [expr {[llength $faults] == 0}] "[dict size $used_spares] listed, [llength $faults] not in the layout as listed [lrange $faults 0 3]"
}

proc is_unused_spare {inst} {
  global used_spares
  expr {[is_spare $inst] && ![dict exists $used_spares [$inst getName]]}
}

# utilization: cells over the core less macros with halos and less the notch,
# spare clusters counted in and also given apart, the cells an ECO used among the logic
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [is_filler $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_unused_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_box [box_um [$block getCoreArea]]
lassign $core_box cx0 cy0 cx1 cy1
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[regexp {^RM_IHPSG13} [[$inst getMaster] getName]]} {
    set free [expr {$free - ($x1 - $x0 + 10) * ($y1 - $y0 + 15)}]
  } else {
    set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
  }
}
foreach keepout $keepouts {
  lassign $keepout kx0 ky0 kx1 ky1
  set free [expr {$free - ($kx1 - $kx0) * ($ky1 - $ky0)}]
}
set utilization [expr {100.0 * $cell_area / $free}]
set without_spares [expr {100.0 * ($cell_area - $spare_area) / $free}]
result "utilization" [expr {$utilization >= $utilization_target}] [format "%.1f%% of %.0f um2 (cells %.0f um2, of them spare clusters %.0f um2; %.1f%% without them), start target %.0f%%" $utilization $free $cell_area $spare_area $without_spares $utilization_target]

# routing layers set in the flow
set handle [open $::env(FMC_CONFIG)]
set config [read $handle]
close $handle
set layer_ok [regexp -line "^export MAX_ROUTING_LAYER\\s*\\??=\\s*$top_layer\\s*$" $config]
result "routing-layers" $layer_ok "MAX_ROUTING_LAYER is $top_layer in the flow settings"

# scan chains: walk back from each scan output through buffers to its scan input
set chains $::env(FMC_SCAN_CHAINS)
set flop_count 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $name] && [is_unused_spare $inst]} {
    incr spare_flops
  } elseif {[regexp {^sg13g2_sdf} $name]} {
    incr flop_count
  } elseif {[regexp {^sg13g2_df} $name]} {
    lappend plain_flops [$inst getName]
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unknown
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}
set chained 0
set used_on_chains 0
set chain_faults {}
foreach {first last} $chains {
  for {set index $first} {$index <= $last} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} {
      lappend chain_faults "scan_out\[$index\] missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {1} {
      if {$net eq "NULL"} {
        lappend chain_faults "chain $index broken"
        break
      }
      set from_port 0
      foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_in\[$index\]"} {
          set from_port 1
        }
      }
      if {$from_port} break
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        lappend chain_faults "chain $index has an undriven link"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_sdf} $master] && [is_unused_spare $inst]} {
        lappend chain_faults "chain $index takes spare flop [$inst getName]"
        break
      } elseif {[regexp {^sg13g2_sdf} $master]} {
        incr length
        if {[is_spare $inst]} {
          incr used_on_chains
        }
        lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
        set net [[$inst findITerm SCD] getNet]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        lappend chain_faults "chain $index passes $master"
        break
      }
      if {$length > 100000} break
    }
    incr chained $length
    set domains [lsort -unique $clocks]
    if {[llength $domains] > 1} {
      lappend chain_faults "chain $index mixes clocks $domains"
    }
  }
}
set used_detail [expr {[info exists ::env(FMC_USED_SPARES)] ? ", $used_on_chains used spare flops among them" : ""}]
result "scan-chains" [expr {[llength $chain_faults] == 0 && $chained == $flop_count && [llength $plain_flops] == 0}] "$chained of $flop_count scan flops on chains $chains$used_detail, $spare_flops spare flops off them, [llength $plain_flops] plain flops [lrange $plain_flops 0 2] [lrange $chain_faults 0 3]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
