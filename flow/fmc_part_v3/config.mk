# Release 3.0 partition: the partition's settings, with spare clusters
SPARE_LEVEL_CONFIG := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(SPARE_LEVEL_CONFIG))../fmc_part/config.mk

# The partition has no margin barred to clusters: its notch and the SRAMs'
# halos are blockages, which the cluster script finds by itself.
export SPARE_DIE_MARGIN = 0
include $(COMMON_FLOW)/spares.mk

# clock tree
# Sinks are clustered over up to 100 um. At 60 um most leaves held two to four
# registers, since the registers behind each clock gate stand apart: 100 um
# took the tree from 1,278 to 868 buffers and 0.19 mW less, and kept the
# registers within 0.13 ns of their mean arrival.
export CTS_CLUSTER_DIAMETER = 100

# repair
# Weak drivers are mended by slew on the data paths before timing
# (constraints/fmc_part_layout.sdc), and hold is repaired with 0.12 ns in hand.
# With 0.1 one layout kept +0.019 ns at the fast corner, on an input port whose
# register the tree clocks 0.19 ns after the mean; 0.15 cost 550 hold buffers
# more than 0.1.
export LAYOUT_SDC = $(REPO_ROOT)/constraints/fmc_part_layout.sdc
export HOLD_SLACK_MARGIN = 0.12

# Setup is repaired with 0.3 ns in hand, so that the extracted layout keeps
# release 2.0's +0.256 ns; without a margin one layout kept +0.110 ns, on a
# path from the mask modes to a capture bank's write register.
export SETUP_SLACK_MARGIN = 0.3
$(PART_RESULTS)/4_1_cts.odb: $(LAYOUT_SDC)
