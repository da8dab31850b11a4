# The flat block for timing: both levels' netlists linked as fmc_top, and every partition copy
# annotated with the partition's parasitics. Sourced by the flat timing and clock tree checks and
# by the hand-off read-back.

# Links the top over the partition and returns what is wrong with the copies, nothing when all are
# there and hold cells.
proc link_flat_block {part_netlist top_netlist copies} {
  read_verilog $part_netlist
  read_verilog $top_netlist
  if {![link_design fmc_top]} {
    return [list "fmc_top does not link"]
  }
  set faults {}
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "fmc_part"} {
      lappend faults "$copy is no fmc_part"
    } elseif {[llength [get_cells -quiet $copy/*]] == 0} {
      lappend faults "$copy is empty"
    }
  }
  return $faults
}

# Reads the top's parasitics first, since OpenSTA joins a net across the partition edge only in that
# order, then each copy's, and returns what the reader printed.
proc read_flat_parasitics {top_spef part_spef copies} {
  with_output_to_variable log [list read_spef $top_spef]
  foreach copy $copies {
    with_output_to_variable text [list read_spef -path $copy $part_spef]
    append log $text
  }
  return $log
}
