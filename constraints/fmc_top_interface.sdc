# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set vector_side [at_mean_arrival vec_clk]
set fabric_side [at_mean_arrival fab_clk]

# compare buses from the pin electronics
set compare_inputs [get_ports {cmp_*}]
set_input_delay {*}$vector_side -max 2.8 $compare_inputs
set_input_delay {*}$vector_side -min 0.0 $compare_inputs

# pattern sequencer
set sequencer_inputs [get_ports {seq_valid seq_start seq_vaddr* seq_label*}]
set sequencer_outputs [get_ports {seq_ready dec_*}]
set_input_delay {*}$vector_side -max 2.5 $sequencer_inputs
set_input_delay {*}$vector_side -min 0.0 $sequencer_inputs
set_output_delay {*}$vector_side -max 2.5 $sequencer_outputs
set_output_delay {*}$vector_side -min 0.0 $sequencer_outputs

# ahb-lite slave; the bus reset is released and asserted on fab_clk like the bus signals
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* fab_rst_n}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_side -max 5.0 $bus_inputs
set_input_delay {*}$fabric_side -min 0.0 $bus_inputs
set_output_delay {*}$fabric_side -max 5.0 $bus_outputs
set_output_delay {*}$fabric_side -min 0.0 $bus_outputs

# scan, held by case analysis in functional mode; the shift mode sets the tester's own timing
set vector_scan_inputs [get_ports {scan_en scan_mode}]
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
