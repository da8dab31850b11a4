create_clock -name vec_clk -period 6.25 [get_ports vec_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]
set_clock_uncertainty 0.30 [get_clocks fab_clk]

source [file join [file dirname [info script]] fmc_top_boundary.sdc]
source [file join [file dirname [info script]] fmc_top_interface.sdc]
source [file join [file dirname [info script]] fmc_top_crossings.sdc]

# vec_rst_n is asynchronous and reaches only its synchronizer
set_max_delay 6.25 -ignore_clock_latency -from [get_ports vec_rst_n] -to [get_cells {u_reset.u_vector_sync.stage*0*}]
# no hold check on the reset's crossing
set_false_path -hold -from [get_ports vec_rst_n] -to [get_cells {u_reset.u_vector_sync.stage*0*}]

# Scan mode is held off, because its bypass joins both resets to every register and is used only while
# the tester holds the resets. The scan enable stays free, against both clocks, so that shift paths get
# hold repair.
set_case_analysis 0 [get_ports scan_mode]
set_input_delay {*}$fabric_side -max 0.5 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_side -min 0.0 [get_ports scan_en] -add_delay

# The tester drives scan_en against each clock in that clock's own shift timing, so a launch against one
# clock is never captured by the other clock's registers; only these cross combinations are left out.
set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks vec_clk]
set_false_path -from [get_clocks vec_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
