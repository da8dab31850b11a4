# releases 3.1 and 3.2: bank status bit 17, DROPPED, in the metal of the
# 3.0 partition, under the partition's locked limits. RTL, model and
# testbench come from release 3.2's patched copy (make scan-ready-sources),
# whose partition RTL is 3.1's: the bench runs the partition inside the top,
# and 3.1's top fails the testbench's scan-mode checks.
include = "signoff/fmc_part.limits.toml"
name = "fmc_part_v3_eco"
design = "designs/fmc_part_v3_eco.json"

[files]
synth = "build/fmc_part_v3_eco/synth/fmc_part.v"
def = "build/fmc_part_v3_eco/final/fmc_part.def"
gds = "build/fmc_part_v3_eco/final/fmc_part.gds"

# the 3.0 partition's base layers, pins and their order, outline and clock
# tree stay; the four spare flops that become DROPPED move their clock pins
# to leaves of the free-running tree, and two quiet leaf buffers keep no sink
[frozen]
start = "build/fmc_part_v3/final/fmc_part.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_22_flop", "spare_18_flop", "spare_12_flop", "spare_14_flop",
          "clkbuf_leaf_13_spare_clock_clk", "clkbuf_leaf_17_spare_clock_clk"]
reason = "spare_22_flop, spare_18_flop, spare_12_flop and spare_14_flop become DROPPED of banks 0 to 3, and each moves its clock pin from the quiet branch to a registers-only leaf of the free-running tree inside its bank's pointer arrivals; clkbuf_leaf_13_spare_clock_clk and clkbuf_leaf_17_spare_clock_clk were the quiet leaves of two of them each, and stay placed and driven with no sink left"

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

# the power goal of release 3.0 on the default workload run at typical (specification, section Release 3.0)
[[goal]]
figure = "power_mw"
max = 9.8

# mask flags, sticky and counts read back after CLEAR and after the vector
# reset alone, with no group behind either; the partition again as
# dut.u_part_nw, so the top's RTL comes with the bench
[[extra_bench]]
top = "fmc_flags_tb"
files = ["build/scan_ready/src/rtl/fmc_top.v", "build/scan_ready/src/rtl/fmc_reset_control.v",
         "build/scan_ready/src/rtl/fmc_tag_input.v", "build/scan_ready/src/rtl/fmc_station.v",
         "build/scan_ready/src/rtl/fmc_decision.v", "build/scan_ready/src/rtl/fmc_group_stage.v",
         "build/scan_ready/src/rtl/fmc_policy_table.v", "build/scan_ready/src/rtl/fmc_control.v",
         "build/scan_ready/src/rtl/fmc_access_engine.v", "build/scan_ready/src/rtl/fmc_ahb_slave.v",
         "build/scan_ready/src/rtl/fmc_sram_256x32.v", "build/scan_ready/src/rtl/fmc_sync.v",
         "build/scan_ready/src/model/fmc_model.sv", "tests/benches/fmc_flags_tb.sv"]
inc = ["build/scan_ready/src/rtl", "build/scan_ready/src/tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# bank pointers in test mode (scan_mode 1, scan enable low), read after the
# power-on reset, a test, the vector reset alone and one more test; the
# partition again as dut.u_part_nw, so the top's RTL comes with the bench
[[extra_bench]]
top = "fmc_survivors_tb"
files = ["build/scan_ready/src/rtl/fmc_top.v", "build/scan_ready/src/rtl/fmc_reset_control.v",
         "build/scan_ready/src/rtl/fmc_tag_input.v", "build/scan_ready/src/rtl/fmc_station.v",
         "build/scan_ready/src/rtl/fmc_decision.v", "build/scan_ready/src/rtl/fmc_group_stage.v",
         "build/scan_ready/src/rtl/fmc_policy_table.v", "build/scan_ready/src/rtl/fmc_control.v",
         "build/scan_ready/src/rtl/fmc_access_engine.v", "build/scan_ready/src/rtl/fmc_ahb_slave.v",
         "build/scan_ready/src/rtl/fmc_sram_256x32.v", "build/scan_ready/src/rtl/fmc_sync.v",
         "build/scan_ready/src/model/fmc_model.sv", "tests/benches/fmc_survivors_tb.sv"]
inc = ["build/scan_ready/src/rtl", "build/scan_ready/src/tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# the ECO's own targets, derived in the specification's section on release 3.1
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# nothing of 3.0 given away
[[goal]]
figure = "setup_slack_ns"
min = 0.256

[[goal]]
figure = "hold_slack_ns"
min = 0.066
