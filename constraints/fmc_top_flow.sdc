create_clock -name vec_clk -period 6.25 [get_ports vec_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]
set_clock_uncertainty 0.30 [get_clocks fab_clk]

source [file join [file dirname [info script]] fmc_top_interface.sdc]
source [file join [file dirname [info script]] fmc_top_crossings.sdc]

# vec_rst_n is asynchronous and reaches only its synchronizer
set_max_delay 6.25 -ignore_clock_latency -from [get_ports vec_rst_n] -to [get_cells {u_reset.u_vector_sync.stage?0?*}]
set_false_path -hold -from [get_ports vec_rst_n] -to [get_cells {u_reset.u_vector_sync.stage?0?*}]

# Scan mode is held off, because its bypass joins both resets to every register and is used only while
# the tester holds the resets. The scan enable stays free, against both clocks, so that shift paths get
# hold repair. Scan data has a short delay because it shifts at 50 MHz, not at this clock.
set_case_analysis 0 [get_ports scan_mode]

set_input_delay {*}$vector_side -max 2.5 [get_ports scan_en]
set_input_delay {*}$vector_side -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_side -max 5.0 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_side -min 0.0 [get_ports scan_en] -add_delay

set vector_scan_inputs {}
set vector_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend vector_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend vector_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$vector_side -max 0.5 $vector_scan_inputs
set_input_delay {*}$vector_side -min 0.0 $vector_scan_inputs
set_output_delay {*}$vector_side -max 0.5 $vector_scan_outputs
set_output_delay {*}$vector_side -min 0.0 $vector_scan_outputs
set_input_delay {*}$fabric_side -max 0.5 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_side -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric_side -max 0.5 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_side -min 0.0 [get_ports {scan_out[18]}]
