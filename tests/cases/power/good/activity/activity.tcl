set "::so::activity(u_mask.u_sram.u_macro.A_CLK)" {3.2e+08 0.5}
set "::so::activity(u_mask.u_sram.u_macro.A_MEN)" {1e+06 0.2}
set "::so::activity(u_mask.u_sram.u_macro.A_WEN)" {1e+05 0.01}
set "::so::activity(u_mask.u_sram.u_macro.A_REN)" {0 1.0}
set "::so::activity(capture\[0\].u_bank.u_sram.u_macro.A_CLK)" {3.2e+08 0.5}
set "::so::activity(capture\[0\].u_bank.u_sram.u_macro.A_MEN)" {1e+06 0.05}
set "::so::activity(capture\[0\].u_bank.u_sram.u_macro.A_WEN)" {1e+05 0.02}
set "::so::activity(capture\[0\].u_bank.u_sram.u_macro.A_REN)" {0 1.0}
set "::so::activity(clk)" {3.2e+08 0.5}
set "::so::activity(state_reg\$_DFF_P_.CLK)" {3.2e+08 0.5}
foreach object [get_pins -hierarchical *] {
}
