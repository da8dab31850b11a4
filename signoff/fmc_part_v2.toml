# release 2.0: the partition laid out afresh with spare clusters, under the
# partition's locked limits
include = "signoff/fmc_part.limits.toml"
name = "fmc_part_v2"
design = "designs/fmc_part.json"

[files]
synth = "build/fmc_part_v2/synth/fmc_part.v"
def = "build/fmc_part_v2/final/fmc_part.def"
gds = "build/fmc_part_v2/final/fmc_part.gds"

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
