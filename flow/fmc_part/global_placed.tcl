# strip regions end here
# They draw the SRAM pin registers to their strips in global placement.
# Legalization would treat them as fences and push repair buffers out of the
# strips, so they go before repair and detailed placement.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

source [file join [file dirname [info script]] ../common/scan_port_buffers.tcl]
