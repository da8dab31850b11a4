# the compare stream alone: from_ns and to_ns are the figures that the
# testbench prints as stream_start_ns and stream_end_ns on the workload run
include = "signoff/fmc_top_v3_eco2.toml"

[power]
from_ns = 45930
to_ns = 69680
