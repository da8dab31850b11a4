set block [ord::get_db_block]
set tech [ord::get_db_tech]

# partitions
# Partitions go exactly where the floorplan puts them. Their pins then lie off the
# top's 0.48 um Metal2 and Metal4 tracks (by 0.24 um in the west pair and 0.08 um in
# the east pair), which the router reaches with a short jog.
set partition_sites {
  u_part_nw {30.24 1226 R0}
  u_part_ne {1338.24 1226 R0}
  u_part_sw {30.24 30 MX}
  u_part_se {1338.24 30 MX}
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fmc_part" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 4 } {
  utl::error FLW 931 "expected 4 partitions, found [llength $partitions]"
}

foreach inst $partitions {
  set name [$inst getName]
  if { ![dict exists $partition_sites $name] } {
    utl::error FLW 932 "partition $name has no site in the floorplan"
  }
  lassign [dict get $partition_sites $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# monitor keep-out
# Only TopMetal2 may cross the monitor, so every layer from Metal1 to TopMetal1
# gets an obstruction. The upper 152 um lie in the north-west partition's notch.
set keepout {879 1078 1179 1378}
lassign [lmap value $keepout { $block micronsToDbu $value }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# policy srams
# Both sit in a row at the top of the band, from 20 um east of the keep-out, turned
# R0 so that their pins face the decision merge below them. The 20 um above them
# is left for the wires to the north partitions' pins.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend srams [$inst getName]
  }
}
if { [llength $srams] != 2 } {
  utl::error FLW 933 "expected 2 policy srams, found [llength $srams]"
}

set sram_x [expr { [lindex $keepout 2] + 20.0 }]
foreach name [lsort $srams] {
  set inst [$block findInst $name]
  set width [$block dbuToMicrons [[$inst getMaster] getWidth]]
  set height [$block dbuToMicrons [[$inst getMaster] getHeight]]
  place_macro -macro_name $name -location [list $sram_x [expr { 1226.0 - 20.0 - $height }]] \
    -orientation R0
  $inst setPlacementStatus FIRM
  set sram_x [expr { $sram_x + $width + 10.0 }]
}

# sram halos
# Rows are cut round these blockages, so the halo is set here alone: 10 um on the
# pin side of an sram and 5 um elsewhere. Partitions need none, as the rows stop
# short of them.
set side [$block micronsToDbu 5.0]
set pin_side [$block micronsToDbu 10.0]
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr { [$box xMin] - $side }] [expr { [$box yMin] - $pin_side }] \
    [expr { [$box xMax] + $side }] [expr { [$box yMax] + $side }]
}

# scan flops, before the grid is built
# The swap makes each register anew under its name, and the timer drops every
# exception that named the old one (the clock crossings name registers), so the
# constraints are read again onto the scan flops.
source [file join [file dirname [info script]] ../common/scan_swap.tcl]
source $::env(FLOW_SDC)
