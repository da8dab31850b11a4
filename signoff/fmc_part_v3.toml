# release 3.0: the partition laid out afresh for lower power, with spare
# clusters, under the partition's locked limits
include = "signoff/fmc_part.limits.toml"
name = "fmc_part_v3"
design = "designs/fmc_part.json"

# the layout folders, another for a trial layout (-D layout=...)
[vars]
layout = "build/fmc_part_v3"

[files]
synth = "$layout/synth/fmc_part.v"
def = "$layout/final/fmc_part.def"
gds = "$layout/final/fmc_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmc_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's policy table, simulated with the rest of the top around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# partition budgets, counted from the mean clock arrival at the partition's registers
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "clear"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# release 3.0's power goal on the default workload run at typical (specification, section Release 3.0)
[[goal]]
figure = "power_mw"
max = 9.8

# no timing margin given for the power: at least release 2.0's slacks
[[goal]]
figure = "setup_slack_ns"
min = 0.256

[[goal]]
figure = "hold_slack_ns"
min = 0.066

# mask flags, sticky and counts read back after CLEAR and after the vector
# reset alone, with no group behind either; the partition again as
# dut.u_part_nw, so the top's RTL comes with the bench
[[extra_bench]]
top = "fmc_flags_tb"
files = ["rtl/fmc_top.v", "rtl/fmc_reset_control.v", "rtl/fmc_tag_input.v", "rtl/fmc_station.v",
         "rtl/fmc_decision.v", "rtl/fmc_group_stage.v", "rtl/fmc_policy_table.v", "rtl/fmc_control.v",
         "rtl/fmc_access_engine.v", "rtl/fmc_ahb_slave.v", "rtl/fmc_sram_256x32.v", "rtl/fmc_sync.v",
         "model/fmc_model.sv", "tests/benches/fmc_flags_tb.sv"]
inc = ["rtl", "tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# bank pointers in test mode (scan_mode 1, scan enable low), read after the
# power-on reset, a test, the vector reset alone and one more test; the
# partition again as dut.u_part_nw, so the top's RTL comes with the bench
[[extra_bench]]
top = "fmc_survivors_tb"
files = ["rtl/fmc_top.v", "rtl/fmc_reset_control.v", "rtl/fmc_tag_input.v", "rtl/fmc_station.v",
         "rtl/fmc_decision.v", "rtl/fmc_group_stage.v", "rtl/fmc_policy_table.v", "rtl/fmc_control.v",
         "rtl/fmc_access_engine.v", "rtl/fmc_ahb_slave.v", "rtl/fmc_sram_256x32.v", "rtl/fmc_sync.v",
         "model/fmc_model.sv", "tests/benches/fmc_survivors_tb.sv"]
inc = ["rtl", "tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
