# release 2.0: release 1.1's function (the patched sources) laid out afresh
# with spare clusters, on the 2.0 partition, under the top's locked limits
include = "signoff/fmc_top.limits.toml"
name = "fmc_top_v2"
design = "designs/fmc_top_eco.json"

[files]
synth = "build/fmc_top_v2/synth/fmc_top.v"
def = "build/fmc_top_v2/final/fmc_top.def"
gds = "build/fmc_top_v2/final/fmc_top.gds"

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
