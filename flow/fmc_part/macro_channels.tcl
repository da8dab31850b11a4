# strips stay open
# The macro placer blocks the strips between the SRAMs softly, as channels
# that wires would crowd. They are this floorplan's logic strips, whose
# routing room the floorplan has already allowed for, so those blockages go.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "removed $removed soft blockages of the macro placer"
