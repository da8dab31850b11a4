create_clock -name vec_clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]

# scan mode bypasses the reset register; the enable stays free for shift and capture
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] fmc_part_boundary.sdc]
source [file join [file dirname [info script]] fmc_part_interface.sdc]
