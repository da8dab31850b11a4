# Every crossing between vec_clk and fab_clk goes through a two-stage synchronizer or is payload held
# stable by the handshake. Each is bounded by the shorter period, without clock latency, and has no hold check.

# fabric to vector: request, its payload and the bus reset
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_slave.request$*}] -to [get_cells {u_access.u_request_sync.stage*0*}]
# no hold check on the same crossing
set_false_path -hold -from [get_cells {u_slave.request$*}] -to [get_cells {u_access.u_request_sync.stage*0*}]

# the payload is loaded a clock before the request rises and sampled two synchronizer stages after it
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_slave.request_address* u_slave.request_write* u_slave.request_wdata*}] -to [get_clocks vec_clk]
# no hold check on the same crossing
set_false_path -hold -from [get_cells {u_slave.request_address* u_slave.request_write* u_slave.request_wdata*}] -to [get_clocks vec_clk]

# the bus reset into the vector half's synchronizer
set_max_delay 6.25 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_cells {u_reset.u_fabric_sync.stage*0*}]
# no hold check on the same crossing
set_false_path -hold -from [get_ports fab_rst_n] -to [get_cells {u_reset.u_fabric_sync.stage*0*}]

# vector to fabric: acknowledge, response payload and the vector side's state
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_access.acknowledge$*}] -to [get_cells {u_slave.u_acknowledge_sync.stage*0*}]
# no hold check on the same crossing
set_false_path -hold -from [get_cells {u_access.acknowledge$*}] -to [get_cells {u_slave.u_acknowledge_sync.stage*0*}]

# the response is loaded before the acknowledge rises and read after its synchronizer
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_access.response_rdata* u_access.response_error*}] -to [get_clocks fab_clk]
# no hold check on the same crossing
set_false_path -hold -from [get_cells {u_access.response_rdata* u_access.response_error*}] -to [get_clocks fab_clk]

# the vector side's state into the slave's synchronizer
set_max_delay 6.25 -ignore_clock_latency -from [get_cells {u_reset.vector_ready*}] -to [get_cells {u_reset.u_ready_sync.stage*0*}]
# no hold check on the same crossing
set_false_path -hold -from [get_cells {u_reset.vector_ready*}] -to [get_cells {u_reset.u_ready_sync.stage*0*}]
