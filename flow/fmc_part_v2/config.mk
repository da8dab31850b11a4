# Release 2.0 partition: the partition's own settings, with spare clusters
SPARE_LEVEL_CONFIG := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(SPARE_LEVEL_CONFIG))../fmc_part/config.mk

# The partition has no margin barred to clusters: its notch and the SRAMs'
# halos are blockages, which the cluster script finds by itself.
export SPARE_DIE_MARGIN = 0
include $(COMMON_FLOW)/spares.mk
