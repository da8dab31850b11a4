source [file join [file dirname [info script]] ../common/global_route.tcl]

# antenna diodes at the partition edges
# The partition abstract has no antenna areas, so a top net that ends on a
# partition input, or starts at a partition output, can break the rule in the
# assembled GDS while the router's own check passes. Each such net gets a diode
# beside the partition pin that it enters, or beside every gate that it feeds.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode { block master name net x y } {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fmc_part" } {
    lappend partitions $inst
  }
}

set diodes 0
set pin_diodes 0
set gate_diodes 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getIoType] == "INPUT" } {
      add_diode $block $diode_master partition_diode_[incr diodes] $net {*}[center [$iterm getBBox]]
      incr pin_diodes
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load getIoType] != "INPUT" || [[$inst getMaster] isBlock] } {
        continue
      }
      add_diode $block $diode_master partition_diode_[incr diodes] $net {*}[center [$inst getBBox]]
      incr gate_diodes
    }
  }
}
puts "antenna diodes: $pin_diodes at partition inputs, $gate_diodes at gates fed by partitions"

global_connect
detailed_placement
check_placement -verbose
