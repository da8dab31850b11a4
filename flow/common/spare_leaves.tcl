# Reserved clock leaves of the spare flops
#
# Sourced after the level's own hook of the clock tree stage, once the tree
# and its repairs are placed. A spare flop stands on its clock's quiet branch.
# A later metal-only change that takes it into use moves its clock pin to a
# leaf of the free-running tree of the same clock, and that leaf must then
# drive one load more within Liberty's fanout limit of 8. Each spare flop
# gets the nearest such leaf that has at most 7 loads and room left after the
# reservations already made, within the spare reach where one stands there,
# and the list is written
# to SPARE_LEAF_FILE: flop, leaf net, its driver, its loads, the distance in
# um from the flop to the nearest cell on the leaf, driver or sink, where the
# new wire would join it (Manhattan, lower left corners). Where no leaf with
# room stands within reach, the nearest beyond it is reserved and reported.

if {[info exists ::env(LEVEL_POST_CTS_TCL)] && $::env(LEVEL_POST_CTS_TCL) ne ""} {
  source $::env(LEVEL_POST_CTS_TCL)
}

namespace eval spare_leaves {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable fanout_limit 8
}

proc spare_leaves::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

proc spare_leaves::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spare_leaves::is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]
}

# the clock port above a net through tree buffers alone, or "" where a gate or
# anything else stands between
proc spare_leaves::free_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]]} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# the clock port of a spare flop, through its quiet branch and gate
proc spare_leaves::spare_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set cell [$source getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_tree_cell $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# leaves of the free-running trees: nets driven by a tree buffer that reach
# clock pins, whatever other tree buffers they drive, as {net driver root
# loads points}, the points being the lower left corners of the net's cells.
# A leaf's loads, sinks and buffers, count against the fanout limit.
proc spare_leaves::free_leaves {} {
  variable block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set source [driver $net]
    if {$source eq "NULL" || ![is_tree_cell [$source getInst]]} continue
    set sinks 0
    set leaf 1
    set points {}
    set loads 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [list [um [$box xMin]] [um [$box yMin]]]
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[is_tree_cell [$iterm getInst]]} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {CLK A_CLK clk}} {
        set leaf 0
        break
      }
      incr sinks
    }
    if {!$leaf || $sinks == 0} continue
    set sinks $loads
    set root [free_root $net]
    if {$root eq ""} continue
    lappend leaves [list $net [$source getInst] $root $sinks $points]
  }
  return $leaves
}

proc spare_leaves::reserve {} {
  variable block
  variable fanout_limit
  set reach $::env(SPARE_REACH)
  set leaves [free_leaves]
  set out [open $::env(SPARE_LEAF_FILE) w]
  puts $out "# spare flop, reserved leaf net, its driver, its loads, distance um"
  set reserved [dict create]
  set missing 0
  set beyond 0
  set flops 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match "spare_*_flop" [$inst getName]] || [string match "spare_clock_*" [$inst getName]]} continue
    incr flops
    set root [spare_root $inst]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set best {}
    set best_distance 1e30

    foreach leaf $leaves {
      lassign $leaf net driver leaf_root sinks points
      if {$leaf_root ne $root || $sinks > $fanout_limit - 1} continue
      set taken [expr {[dict exists $reserved [$net getName]] ? [dict get $reserved [$net getName]] : 0}]
      if {$sinks + $taken >= $fanout_limit} continue
      set distance 1e30
      foreach point $points {
        lassign $point px py
        set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
      }
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts $out [format "%s - - - -" [$inst getName]]
      utl::warn FLW 970 "spare leaves: [$inst getName] ($root) has no free leaf with room"
      incr missing
      continue
    }
    if {$best_distance > $reach} {
      utl::warn FLW 971 [format "spare leaves: [$inst getName] ($root) has its nearest free leaf with room %.1f um away, beyond %s um" \
        $best_distance $reach]
      incr beyond
    }
    lassign $best net driver leaf_root sinks
    dict incr reserved [$net getName]
    puts $out [format "%s %s %s %d %.1f" [$inst getName] [$net getName] [$driver getName] $sinks $best_distance]
  }
  close $out
  puts "spare leaves: $flops spare flops, [expr {$flops - $missing}] with a reserved leaf, $beyond of them beyond $reach um, $missing without, [llength $leaves] free leaves"
}

spare_leaves::reserve
