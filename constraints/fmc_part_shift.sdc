create_clock -name vec_clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]

# scan mode bypasses the reset register; the enable stays free for shift and capture
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] fmc_part_interface.sdc]

set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# tester scan timing at 50 MHz
set_input_delay {*}$outside -max 5.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
