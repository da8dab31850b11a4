# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 over the partitions
# TopMetal1 over a partition belongs to its own grid. An obstruction on each outline
# keeps the band's straps, which pdngen would otherwise run the full core height, and
# the top's signals off it.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fmc_part" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# chip grid and band grid
# TopMetal2 carries the chip grid across the whole die, partitions and keep-out
# included. The pitch of 57 um puts one pair of straps in each 30 um margin, so the
# compare buffers there are fed like the band.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -spacing 4.0 -pitch 57.0 -offset 6.22 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions
# Each partition brings its own grid up to TopMetal1 supply pins, so its macro grid
# only drops vias from the chip grid onto them.
define_pdn_grid -name partitions -macro -cells {^fmc_part$} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# policy srams
# The sram supply pins run upright on Metal4, so Metal5 straps cross them and the
# band's TopMetal1 straps pick those up.
define_pdn_grid -name srams -macro -cells {^RM_IHPSG13_1P_256x32_c2_bm_bist$} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
