# pin map of the partition
# R0 is the NW and NE form, and the south pair is the same master mirrored
# (MX), so north means the outer edge and south the inner one in all four.
# Every pin is fixed here, so place_pins leaves them all where they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
lassign $::env(PART_NOTCH) notch_x1 notch_y1 notch_x2 notch_y2
set ::notch_x1 $notch_x1
set ::notch_x2 $notch_x2

set ::pin_layer Metal2
set ::track 0.48
set edge_margin 10.0

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# pins evenly over a stretch of one edge, in the order given
proc spread_pins {pins x1 x2 y} {
  set count [llength $pins]
  set pitch [expr {($x2 - $x1) / $count}]
  set i 0
  foreach pin $pins {
    set x [expr {$x1 + ($i + 0.5) * $pitch}]
    set x [expr {round($x / $::track) * $::track}]
    # At the top, the one compare pin that stood 0.18 um from a side of the notch got
    # no access point (DRT-0073), so a pin within 0.6 um of a side moves one track
    # away from it. Why the router refused it was not established.
    foreach side [list $::notch_x1 $::notch_x2] {
      if {abs($x - $side) < 0.6} {
        set x [expr {$x < $side ? $x - $::track : $x + $::track}]
      }
    }
    place_pin -pin_name $pin -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    incr i
  }
}

# north edge: compare bus in channel order, channel 0 at the west
# The bus lies east of the SRAM column, over the channel slices. Pins above
# the column would send their nets east through the narrow north strip,
# whose horizontal tracks the mask SRAM's own registers already fill.
set sram_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [expr {max($sram_width, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
}
set column_x2 [expr {$core_x1 + 2 * $::env(MACRO_HALO_OTHER) + $sram_width}]

set north {}
for {set channel 0} {$channel < 32} {incr channel} {
  if {$channel == 16} {
    lappend north cmp_valid
  }
  lappend north {*}[bus cmp_data [expr {8 * $channel}] [expr {8 * $channel + 7}]]
}
spread_pins $north [expr {$column_x2 + $edge_margin}] [expr {$core_x2 - $edge_margin}] $die_top

# south edge, west of the notch: tag and summary, then clock, reset and
# clear at the middle of the usable edge, then the access port
set west_x1 [expr {$core_x1 + $edge_margin}]
set west_x2 [expr {$notch_x1 - $edge_margin}]
set east_x1 [expr {$notch_x2 + $edge_margin}]
set east_x2 [expr {$core_x2 - $edge_margin}]
set middle [expr {(($west_x2 - $west_x1) + ($east_x2 - $east_x1)) / 2.0 + $west_x1}]
set middle [expr {round($middle / $::track) * $::track}]

set tag_and_sum [concat tag_valid tag_start [bus tag_label 0 7] [bus tag_vaddr 0 23] sum_valid [bus sum_fails 0 7]]
spread_pins $tag_and_sum $west_x1 [expr {$middle - 30}] 0
place_pin -pin_name rst_n -layer $::pin_layer -location [list [expr {$middle - 12 * $::track}] 0] -force_to_die_boundary
place_pin -pin_name clk -layer $::pin_layer -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name clear -layer $::pin_layer -location [list [expr {$middle + 12 * $::track}] 0] -force_to_die_boundary

set access [concat acc_req acc_we [bus acc_addr 0 11] [bus acc_wdata 0 31] acc_ack [bus acc_rdata 0 31]]
spread_pins $access [expr {$middle + 30}] $west_x2 0

# south edge, east of the notch: scan
set scan [concat scan_en scan_mode [bus scan_in 0 3] [bus scan_out 0 3]]
spread_pins $scan $east_x1 $east_x2 0

# every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 910 "pin [$bterm getName] has no place in the pin map"
  }
}
