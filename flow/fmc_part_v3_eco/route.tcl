set_thread_count $::env(NUM_CORES)

# The routed 3.0 wires stand as special wiring, which the router keeps as it
# is and routes around, so only the edit's nets get wires.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
source $::env(ROUTING_LAYERS)
set block [ord::get_db_block]

# The spare cells' outputs were open in 3.0, and its wires may pass over them.
# A held signal net whose first-metal or first-via shapes come within a margin
# of a pin that the router cannot enter is let go and routed anew with the
# edit's. Clock nets stay, so that the tree keeps its wires.
set released {}

proc overlaps { box xlo ylo xhi yhi } {
  expr { [$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo }
}

proc low_shape { box } {
  set layer [$box getTechLayer]
  if { $layer == "NULL" } {
    set via [$box getTechVia]
    if { $via == "NULL" } {
      set via [$box getBlockVia]
    }
    set layer [$via getBottomLayer]
  }
  expr { [$layer getName] in {Metal1 Metal2} }
}

proc release_near { iterm margin } {
  global block released
  set box [$iterm getBBox]
  set xlo [expr { [$box xMin] - $margin }]
  set ylo [expr { [$box yMin] - $margin }]
  set xhi [expr { [$box xMax] + $margin }]
  set yhi [expr { [$box yMax] + $margin }]
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] != "SIGNAL" } continue
    set near 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [low_shape $shape] && [overlaps $shape $xlo $ylo $xhi $yhi] } {
          set near 1
          break
        }
      }
      if { $near } break
    }
    if { !$near } continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lappend released [$net getName]
    puts "eco route: [$net getName] let go for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

set handle [open $::env(USED_SPARES)]
set outputs {}
foreach line [split [read $handle] \n] {
  if { [string match "#*" $line] || [llength $line] < 2 } continue
  foreach iterm [[$block findInst [lindex $line 0]] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs $iterm
    }
  }
}
close $handle
foreach iterm $outputs {
  release_near $iterm 0
}

set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
set tries 0
while { 1 } {
  global_route -verbose
  if { ![catch { detailed_route {*}$route_args } message] } break
  incr tries
  if { $tries > 3 || ![regexp {No access point for (\S+)/(\S+) } $message -> cell pin] } {
    error $message
  }
  puts "eco route: try $tries: $cell/$pin shut in"
  release_near [[$block findInst $cell] findITerm $pin] [expr { 300 * $tries }]
}

# Antennas are cured with metal jumpers alone, since a diode is a new cell.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

set handle [open $::env(RELEASED_NETS) w]
foreach name $released {
  puts $handle $name
}
close $handle
puts "eco route: [llength $released] held nets let go"
write_def $::env(ROUTED_DEF)
