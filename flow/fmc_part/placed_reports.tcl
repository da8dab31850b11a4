# utilization as the floorplan counts it
# Standard-cell area (no fill, tap or decap) over the core less the SRAMs
# with their halos and less the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_pin [expr {round($::env(MACRO_HALO_PIN_SIDE) * $dbu)}]
set halo_other [expr {round($::env(MACRO_HALO_OTHER) * $dbu)}]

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

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free [::overlap $core_box $core_box]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set pin_north [expr {[$inst getOrient] in {MX R180}}]
    set x1 [expr {$x1 - $halo_other}]
    set x2 [expr {$x2 + $halo_other}]
    set y1 [expr {$y1 - ($pin_north ? $halo_other : $halo_pin)}]
    set y2 [expr {$y2 + ($pin_north ? $halo_pin : $halo_other)}]
    set free [expr {$free - [::overlap $core_box [list $x1 $y1 $x2 $y2]]}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set notch [lmap value $::env(PART_NOTCH) {expr {round($value * $dbu)}}]
set free [expr {$free - [::overlap $core_box $notch]}]

set report [open $::env(REPORTS_DIR)/3_placed_floorplan.txt w]
puts $report [format "standard cells %.0f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "free core %.0f um2" [expr {$free / $dbu / $dbu}]]
puts $report [format "utilization %.1f %%" [expr {100.0 * $cell_area / $free}]]
close $report

# timing at the slow corner, with the flow's constraints and in func
set timing $::env(REPORTS_DIR)/3_placed_timing.txt
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/3_placed_paths.txt

read_sdc $::env(FUNC_SDC)
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $::env(REPORTS_DIR)/3_placed_timing_func.txt
report_tns -max -digits 3 >> $::env(REPORTS_DIR)/3_placed_timing_func.txt
