# Timing views of the release 2.0 partition: the constraints of fmc_part_views.sdc
# with the scan pins left free, so that each view also holds the arcs of scan_en
# and scan_mode (to the scan flops' SE pins and the clock gates' SCE pins), and
# the top's constraints of each mode select them. The views of release 1.0 hold
# scan_en and scan_mode at 0, so the shift mode of a top timed from them misses
# the paths of scan_en inside the partitions.
create_clock -name vec_clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]

source [file join [file dirname [info script]] fmc_part_interface.sdc]
