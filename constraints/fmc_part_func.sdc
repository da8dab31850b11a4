create_clock -name vec_clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]

# functional mode holds the test controls
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fmc_part_boundary.sdc]
source [file join [file dirname [info script]] fmc_part_interface.sdc]
