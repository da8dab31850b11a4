# Release 3.0 partition: the partition's settings, with spare clusters
SPARE_LEVEL_CONFIG := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(SPARE_LEVEL_CONFIG))../fmc_part/config.mk

# The partition has no margin barred to clusters: its notch and the SRAMs'
# halos are blockages, which the cluster script finds by itself.
export SPARE_DIE_MARGIN = 0
include $(COMMON_FLOW)/spares.mk

# repair
# Weak drivers are mended by slew before timing (constraints/fmc_part_layout.sdc),
# and hold is repaired with 0.15 ns in hand: with 0.1 the extracted layout kept
# +0.019 ns at the fast corner, on an input port whose register the tree clocks
# 0.19 ns after the mean.
export LAYOUT_SDC = $(REPO_ROOT)/constraints/fmc_part_layout.sdc
export HOLD_SLACK_MARGIN = 0.15
$(PART_RESULTS)/4_1_cts.odb: $(LAYOUT_SDC)
