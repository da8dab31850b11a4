# release 2.1: BRANCHED as a metal-only ECO on the routed 2.0 top, with the
# 2.0 top's spare cells, on the 2.0 partition, under the top's locked limits
include = "signoff/fmc_top.limits.toml"
name = "fmc_top_v2_eco"
design = "designs/fmc_top_v2_eco.json"

[files]
synth = "build/fmc_top_v2_eco/synth/fmc_top.v"
def = "build/fmc_top_v2_eco/final/fmc_top.def"
gds = "build/fmc_top_v2_eco/final/fmc_top.gds"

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
lef = "build/fmc_part_v2/views/fmc_part.lef"
gds = "build/fmc_part_v2/final/fmc_part.gds"
lib = { slow = "build/fmc_part_v2/views/fmc_part_slow.lib", typical = "build/fmc_part_v2/views/fmc_part_typ.lib", fast = "build/fmc_part_v2/views/fmc_part_fast.lib" }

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

# nothing of the 2.0 top's base layers changes: its cells, fill included, stay where they are, and its pins,
# outline and clock tree stay; the spare flop that becomes BRANCHED keeps its clock leaf
[frozen]
start = "build/fmc_top_v2/final/fmc_top.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "release 2.1 changes metal and via layers alone, with the spare cells that release 2.0 placed"

# the ECO's own targets, derived in the specification's section on release 2.1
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
max = 40
