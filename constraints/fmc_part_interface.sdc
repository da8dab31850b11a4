# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vec_clk]

set data_inputs [get_ports {rst_n tag_* clear acc_req acc_we acc_addr* acc_wdata* scan_en scan_mode scan_in*}]
set compare_inputs [get_ports {cmp_data* cmp_valid}]
set data_outputs [get_ports {sum_valid sum_fails* acc_rdata* acc_ack scan_out*}]

# compare bus from the top's port buffers
set_input_delay {*}$outside -max 3.4 $compare_inputs
set_input_delay {*}$outside -min 0.0 $compare_inputs

# tag, clear, reset, access and scan from the top's stations
set_input_delay {*}$outside -max 3.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# registered outputs leave by 2.5 ns
set_output_delay {*}$outside -max 3.75 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
