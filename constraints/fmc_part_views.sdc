create_clock -name vec_clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]

# The scan pins stay free, so that each view holds the arcs of scan_en and
# scan_mode (to the scan flops' SE pins and the clock gates' SCE pins) and the
# top's constraints of each mode select them. A view with them held at 0 lets
# the top's shift mode miss the scan_en paths inside the partitions. The views
# hold no driver, so the top's own drivers count once.

source [file join [file dirname [info script]] fmc_part_interface.sdc]
