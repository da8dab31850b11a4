# policy sram outputs registered at the pins
# An sram read takes 5.2 ns of the 6.25 ns period at the slow corner, so the register
# behind each output is fixed right below its pin, under the sram's halo. Left to
# itself the placer pulls them toward the decision logic, up to 400 um away. The
# outputs are 11.24 um apart and a scan flop is 16.8 um wide, so neighbours take
# the two rows below the halo in turn.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_halo [expr { round(10.0 * $dbu) }]

proc row_at { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x } {
      return $row
    }
  }
  return NULL
}

foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] != "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    continue
  }
  set box [$sram getBBox]

  set outputs {}
  foreach iterm [$sram getITerms] {
    if { ![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] == "D" } {
        set pin_box [$iterm getBBox]
        lappend outputs [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [$load getInst]]
      }
    }
  }
  if { [llength $outputs] == 0 } {
    utl::error FLW 936 "[$sram getName] feeds no register at its outputs"
  }

  # the two rows right below the halo
  set halo_bottom [expr { [$box yMin] - $pin_halo }]
  set first_row_y -1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= $halo_bottom && [$row_box yMin] > $first_row_y } {
      set first_row_y [$row_box yMin]
      set row_height [$row_box dy]
    }
  }
  set row_ys [list $first_row_y [expr { $first_row_y - $row_height }]]

  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output pin_x register
    set y [lindex $row_ys [expr { $index % 2 }]]
    set row [row_at $block $pin_x $y]
    if { $row == "NULL" } {
      utl::error FLW 937 "no row below [$sram getName] at x [expr { $pin_x / double($dbu) }]"
    }
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set width [[$register getMaster] getWidth]
    set x [expr { $row_x + round(($pin_x - $width / 2 - $row_x) / double($site_width)) * $site_width }]
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr index
  }
  puts "[$sram getName]: $index output registers fixed below its pins"
}

# bus reset synchronizer's first stage beside its port
# The bus reset is bounded from fab_rst_n to this register by the vector period
# less the bus input delay of 5.0 ns, which leaves about 0.25 ns once fab_clk's
# tree and the register's setup are counted, so the register stands at the row
# nearest the port and the port buffer between them drives a short wire.
set first_stage [$block findInst {u_reset.u_fabric_sync.stage[0]$_DFF_P_}]
set port [$block findBTerm fab_rst_n]
if { $first_stage == "NULL" || $port == "NULL" } {
  utl::error FLW 938 "no bus reset port or synchronizer first stage"
}
set pin_box [$port getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set core [$block getCoreArea]
set nearest NULL
set nearest_distance 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set x [expr { min(max($pin_x, [$row_box xMin]), [$row_box xMax] - [[$first_stage getMaster] getWidth]) }]
  set distance [expr { abs($x - $pin_x) + abs([$row_box yMin] - $pin_y) }]
  if { $nearest == "NULL" || $distance < $nearest_distance } {
    set nearest $row
    set nearest_distance $distance
    set nearest_x $x
  }
}
set site_width [[$nearest getSite] getWidth]
set row_x [[$nearest getBBox] xMin]
$first_stage setOrient [$nearest getOrient]
$first_stage setLocation [expr { $row_x + (($nearest_x - $row_x) / $site_width) * $site_width }] [[$nearest getBBox] yMin]
$first_stage setPlacementStatus FIRM
puts "[$first_stage getName]: fixed [expr { $nearest_distance / double($dbu) }] um from fab_rst_n"
