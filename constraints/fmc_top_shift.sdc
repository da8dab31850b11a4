create_clock -name vec_clk -period 20.0 [get_ports vec_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]
set_clock_uncertainty 0.30 [get_clocks fab_clk]

# scan mode bypasses the reset synchronizers, and the tester holds both resets inactive
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports vec_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

source [file join [file dirname [info script]] fmc_top_boundary.sdc]
source [file join [file dirname [info script]] fmc_top_interface.sdc]
source [file join [file dirname [info script]] fmc_top_crossings.sdc]

# tester scan timing at 50 MHz; chains 0 to 17 shift on vec_clk, chain 18 on fab_clk
# The one scan enable is timed against vec_clk alone, so that it is never taken as launched by one clock
# and captured by the other in the same edge.
set vector_scan_inputs [get_ports scan_en]
set vector_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend vector_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend vector_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$vector_side -max 5.0 $vector_scan_inputs
set_input_delay {*}$vector_side -min 0.0 $vector_scan_inputs
set_output_delay {*}$vector_side -max 5.0 $vector_scan_outputs
set_output_delay {*}$vector_side -min 0.0 $vector_scan_outputs
set_input_delay {*}$fabric_side -max 5.0 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_side -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_side -max 5.0 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_side -min 0.0 [get_ports {scan_out[18]}]
