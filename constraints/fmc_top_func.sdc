create_clock -name vec_clk -period 6.25 [get_ports vec_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]
set_clock_uncertainty 0.30 [get_clocks fab_clk]

# functional mode holds the test controls
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fmc_top_boundary.sdc]
source [file join [file dirname [info script]] fmc_top_interface.sdc]
source [file join [file dirname [info script]] fmc_top_crossings.sdc]

# vec_rst_n is asynchronous and reaches only its synchronizer
set_max_delay 6.25 -ignore_clock_latency -from [get_ports vec_rst_n] -to [get_cells {u_reset.u_vector_sync.stage*0*}]
# no hold check on the reset's crossing
set_false_path -hold -from [get_ports vec_rst_n] -to [get_cells {u_reset.u_vector_sync.stage*0*}]
