# release 3.0: release 2.1's function laid out afresh for lower power, with
# spare clusters, on the 3.0 partition, under the top's locked limits
include = "signoff/fmc_top.limits.toml"
name = "fmc_top_v3"
design = "designs/fmc_top.json"

# the layout folders, another for a trial layout (-D layout=...)
[vars]
layout = "build/fmc_top_v3"
part_layout = "build/fmc_part_v3"

[files]
synth = "$layout/synth/fmc_top.v"
def = "$layout/final/fmc_top.def"
gds = "$layout/final/fmc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fmc_part"
lef = "$part_layout/views/fmc_part.lef"
gds = "$part_layout/final/fmc_part.gds"
lib = { slow = "$part_layout/views/fmc_part_slow.lib", typical = "$part_layout/views/fmc_part_typ.lib", fast = "$part_layout/views/fmc_part_fast.lib" }

# scan and the bus reset; the sequencer, compare and bus budgets are the specification's
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["vec_rst_n"]
modes = ["func"]
reason = "the vector reset pin is asynchronous and reaches only its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["fab_rst_n"]
to = ["u_reset.u_fabric_sync.stage*"]
reason = "the bus reset, synchronous to fab_clk, reaches the vector half of the crossing through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slave.request", "u_access.acknowledge", "u_reset.vector_ready"]
reason = "the four-phase request and acknowledge, and the vector side's state seen by the slave"

[[crossing]]
scheme = "qualified"
from = ["u_slave.request_address", "u_slave.request_write", "u_slave.request_wdata", "u_access.response_rdata", "u_access.response_error"]
reason = "request and response payload, loaded before the request or acknowledge rises and read only after its synchronizer"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves single transfers, so NONSEQ and SEQ are treated alike and only HTRANS[1] is read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's three chains are stitched by location after global placement; the partitions' chains are stitched in their own layouts"

# release 3.0's power goal, the four partitions included (specification, section Release 3.0)
[[goal]]
figure = "power_mw"
max = 45.0

# no timing margin given for the power: at least release 2.0's slacks
[[goal]]
figure = "setup_slack_ns"
min = 0.239

[[goal]]
figure = "hold_slack_ns"
min = 0.082

# mask flags, sticky and counts read back after CLEAR and after the vector
# reset alone, with no group behind either
[[extra_bench]]
top = "fmc_flags_tb"
files = ["model/fmc_model.sv", "tests/benches/fmc_flags_tb.sv"]
inc = ["rtl", "tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# bank pointers in test mode (scan_mode 1, scan enable low), read after the
# power-on reset, a test, the vector reset alone and one more test
[[extra_bench]]
top = "fmc_survivors_tb"
files = ["model/fmc_model.sv", "tests/benches/fmc_survivors_tb.sv"]
inc = ["rtl", "tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
