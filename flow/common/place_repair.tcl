# setup repair on the global placement
# The flow's placement stage repairs only slew, load and fanout, so late
# paths are repaired here, before detailed placement legalizes the result.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
