# release 3.2: the 3.0 top with seq_ready loaded from vec_rst_n in scan mode
# and the input registers taking seq_valid only with seq_ready, in its metal,
# around the 3.1 partition, under the top's locked limits; RTL, model and
# testbench from the patched copy (make scan-ready-sources)
include = "signoff/fmc_top.limits.toml"
name = "fmc_top_v3_eco2"
design = "designs/fmc_top_v3_eco2.json"

# the patched RTL synthesized as 3.0's was, for the equivalence check
[files]
synth = "build/fmc_top_v3_eco2/synth/fmc_top.v"
def = "build/fmc_top_v3_eco2/final/fmc_top.def"
gds = "build/fmc_top_v3_eco2/final/fmc_top.gds"

# the 3.0 top's cells and their places, base layers, pins and their order,
# outline and clock tree
[frozen]
start = "build/fmc_top_v3/final/fmc_top.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 3.2 changes the top's metal alone, with two spare cells that 3.0 placed"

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
lef = "build/fmc_part_v3_eco/views/fmc_part.lef"
gds = "build/fmc_part_v3_eco/final/fmc_part.gds"
lib = { slow = "build/fmc_part_v3_eco/views/fmc_part_slow.lib", typical = "build/fmc_part_v3_eco/views/fmc_part_typ.lib", fast = "build/fmc_part_v3_eco/views/fmc_part_fast.lib" }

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

# the power goal of release 3.0, the four partitions included (specification, section Release 3.0)
[[goal]]
figure = "power_mw"
max = 45.0

# mask flags, sticky and counts read back after CLEAR and after the vector
# reset alone, with no group behind either
[[extra_bench]]
top = "fmc_flags_tb"
files = ["build/scan_ready/src/model/fmc_model.sv", "tests/benches/fmc_flags_tb.sv"]
inc = ["build/scan_ready/src/rtl", "build/scan_ready/src/tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# bank pointers in test mode (scan_mode 1, scan enable low), read after the
# power-on reset, a test, the vector reset alone and one more test
[[extra_bench]]
top = "fmc_survivors_tb"
files = ["build/scan_ready/src/model/fmc_model.sv", "tests/benches/fmc_survivors_tb.sv"]
inc = ["build/scan_ready/src/rtl", "build/scan_ready/src/tb", "tests/benches"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# the ECO's own targets (specification, section Release 3.2)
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
max = 20

# nothing of 3.0 given away
[[goal]]
figure = "setup_slack_ns"
min = 0.239

[[goal]]
figure = "hold_slack_ns"
min = 0.082
