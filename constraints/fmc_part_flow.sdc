create_clock -name vec_clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]

source [file join [file dirname [info script]] fmc_part_interface.sdc]

set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# the layout closes shift timing with the functional clock, so scan controls are left free and get hold repair
set_input_delay {*}$outside -max 3.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.75 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
