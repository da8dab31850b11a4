set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr { [$die yMax] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]

proc bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

# ports whose names match a pattern, bus bits in ascending order
proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^${pattern}$" [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command {apply {{a b} {
    set base [string compare [regsub {\[.*} $a ""] [regsub {\[.*} $b ""]]
    if { $base != 0 } { return $base }
    expr { [bit_index $a] - [bit_index $b] }
  }}} $names]
}

# compare ports
# Each compare port is placed on the die edge straight across the margin from the
# partition pin that it feeds, on the same layer, so the bus keeps its channel order.
foreach side {nw ne sw se} {
  set edge_y [expr { [string index $side 0] == "n" ? $die_top - 0.5 : 0.5 }]
  foreach port [ports_matching [format {cmp_%s_(data\[[0-9]+\]|valid)} $side]] {
    set target ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == "fmc_part" } {
        set target $iterm
      }
    }
    if { $target == "" } {
      utl::error FLW 934 "$port does not reach a partition pin"
    }
    set box [$target getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set mpin [lindex [[$target getMTerm] getMPins] 0]
    set layer_name [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $port -layer $layer_name -location [list $x $edge_y] \
      -pin_size {0.3 1.0} -force_to_die_boundary
  }
}

# band edges
# West, from the south: the decision outputs in the stretch south of the keep-out,
# then the vector clock and reset, then the sequencer inputs. East, from the south:
# scan, the bus clock and reset, then the slave's ports. Starts and pitches are
# whole Metal3 tracks (0.42 um).
proc place_column { ports x y_start pitch } {
  set y $y_start
  foreach port $ports {
    place_pin -pin_name $port -layer Metal3 -location [list $x $y] \
      -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
}

set west_ports [concat \
  [ports_matching {dec_vaddr\[[0-9]+\]}] \
  [ports_matching {dec_label\[[0-9]+\]}] \
  [ports_matching {dec_action\[[0-9]+\]}] \
  dec_valid vec_rst_n vec_clk seq_ready seq_valid seq_start \
  [ports_matching {seq_label\[[0-9]+\]}] \
  [ports_matching {seq_vaddr\[[0-9]+\]}]]
place_column $west_ports 0.5 922.38 3.78

set east_ports [concat \
  scan_en scan_mode \
  [ports_matching {scan_in\[[0-9]+\]}] \
  [ports_matching {scan_out\[[0-9]+\]}] \
  fab_rst_n fab_clk ahb_hsel ahb_hready ahb_hwrite \
  [ports_matching {ahb_htrans\[[0-9]+\]}] \
  [ports_matching {ahb_hsize\[[0-9]+\]}] \
  [ports_matching {ahb_haddr\[[0-9]+\]}] \
  [ports_matching {ahb_hwdata\[[0-9]+\]}] \
  ahb_hreadyout ahb_hresp \
  [ports_matching {ahb_hrdata\[[0-9]+\]}]]
place_column $east_ports [expr { $die_right - 0.5 }] 934.14 2.1

# every port has a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 935 "port [$bterm getName] has no place in the pin map"
  }
}
