# utilization as the floorplan counts it
# Standard-cell area (no fill, tap or decap) over the core less the SRAMs
# with their halos and less the notch. Returns both areas in um2.
proc ::overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * $h}]
}

proc ::plan_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo_pin [expr {round($::env(MACRO_HALO_PIN_SIDE) * $dbu)}]
  set halo_other [expr {round($::env(MACRO_HALO_OTHER) * $dbu)}]

  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set free [::overlap $core_box $core_box]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set pin_north [expr {[$inst getOrient] in {MX R180}}]
      set x1 [expr {[$box xMin] - $halo_other}]
      set x2 [expr {[$box xMax] + $halo_other}]
      set y1 [expr {[$box yMin] - ($pin_north ? $halo_other : $halo_pin)}]
      set y2 [expr {[$box yMax] + ($pin_north ? $halo_pin : $halo_other)}]
      set free [expr {$free - [::overlap $core_box [list $x1 $y1 $x2 $y2]]}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set notch [lmap value $::env(PART_NOTCH) {expr {round($value * $dbu)}}]
  set free [expr {$free - [::overlap $core_box $notch]}]
  return [list [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}
