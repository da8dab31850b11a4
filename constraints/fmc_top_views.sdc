create_clock -name vec_clk -period 6.25 [get_ports vec_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks vec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vec_clk]
set_clock_uncertainty 0.30 [get_clocks fab_clk]

# One model serves both modes. Scan mode is held off, because in shift the tester holds both resets
# inactive and the synchronizer bypass carries no timing. The scan enable stays free, so that the model
# has the shift paths from scan_in and scan_en.
set_case_analysis 0 [get_ports scan_mode]

# no drivers or loads, so the chip's own count once
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source [file join [file dirname [info script]] fmc_top_interface.sdc]
source [file join [file dirname [info script]] fmc_top_crossings.sdc]

# The model writer leaves out exceptions with -to or -through, so a bound on a reset's path to its
# synchronizer comes out as an ordinary vec_clk check. The hand-off SDC keeps the bounds, and the
# lines below leave the model only what the block times.

# vec_rst_n keeps its setup to the first synchronizer stage and has no hold check
set_false_path -hold -from [get_ports vec_rst_n]

# fab_rst_n is timed on fab_clk at the bus slave, and the vector half's synchronizer samples it
# asynchronously, so that stage gives the model no vec_clk check
set_disable_timing -from CLK -to D [get_cells {u_reset.u_fabric_sync.stage[0]$_DFF_P_}]
