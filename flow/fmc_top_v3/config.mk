# Release 3.0 top: the top's settings, with spare clusters
SPARE_LEVEL_CONFIG := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(SPARE_LEVEL_CONFIG))../fmc_top/config.mk

# The compare input buffers hold the 30 um margins along the die's edge; no
# cluster goes there, and the buffers of rows that lie wholly in a margin are
# excepted from the reach. The keep-out and the SRAM halos are blockages,
# which the cluster script finds by itself.
export SPARE_DIE_MARGIN = 30
include $(COMMON_FLOW)/spares.mk

# The top's hold repair places buffers after the clusters are planned, and one
# stood 1.3 um beyond the reach of 150 um with 10 um held back, so 20 are.
export SPARE_PLAN_MARGIN = 20

# clock tree
# Sinks are clustered over up to 100 um, as in the partition, for fewer leaves.
export CTS_CLUSTER_DIAMETER = 100

# Hold is repaired with 0.15 ns in hand: with 0.1 the extracted top kept
# +0.061 ns at the fast corner, from scan_in[18] to the first flop of chain 18
# against fab_clk's hold uncertainty of 0.3 ns (release 2.0: +0.082).
export HOLD_SLACK_MARGIN = 0.15

# Setup is repaired with 0.3 ns in hand, so that paths near release 2.0's
# +0.239 ns are worked on too; with 0.1 the bus reset's path was left at
# +0.208 ns.
export SETUP_SLACK_MARGIN = 0.3

# The top's quiet gates stand beside the free-running sink nearest each
# clock's port. Beside the port they were more loads on fab_clk's port net,
# and fab_clk's mean arrival at the slow corner, from which the bus inputs
# count, came to 0.79 ns against 0.63 ns here (runs/layout-3.0.rst).
export SPARE_QUIET_PLACE = first_sink
