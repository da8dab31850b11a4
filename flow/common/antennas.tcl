# antenna diodes on the global routes
# The detailed routes differ from the guides, so the repair keeps a margin
# below the kit's ratios. The guides are written again with the diodes' nets.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
