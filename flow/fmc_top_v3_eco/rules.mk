FMC_TOP_V3_ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 3.1's top is the routed 3.0 top as it stands, assembled with the 3.1
# partition: its database, DEF and wires are 3.0's, and its GDS, timing and
# reports are made again on the 3.1 partition's views and layout.
FMC_TOP_V3_ECO_BUILD ?= $(REPO_ROOT)/build/fmc_top_v3_eco
FMC_TOP_V3_ECO_RESULTS := $(FMC_TOP_V3_ECO_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_LOGS := $(FMC_TOP_V3_ECO_BUILD)/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_REPORTS := $(FMC_TOP_V3_ECO_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_RESULTS := $(REPO_ROOT)/build/fmc_top_v3/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_LOGS := $(REPO_ROOT)/build/fmc_top_v3/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_TOP_BUILD=$(FMC_TOP_V3_ECO_BUILD) \
  FMC_PART_VIEWS=$(FMC_PART_V3_ECO_VIEWS) FMC_PART_GDS=$(FMC_PART_V3_ECO_FINAL)/fmc_part.gds

.PHONY: fmc_top_v3_eco-final fmc_top_v3_eco-gds

# the 3.0 top's final results and the logs that its reports read
fmc_top_v3_eco-gds: fmc_part_v3_eco-views
	mkdir -p $(FMC_TOP_V3_ECO_RESULTS) $(FMC_TOP_V3_ECO_LOGS) $(FMC_TOP_V3_ECO_REPORTS)
	for file in 6_final.odb 6_final.def 6_final.sdc 6_final.v; do \
	  $(call install_changed,$(FMC_TOP_V3_RESULTS)/$$file,$(FMC_TOP_V3_ECO_RESULTS)/$$file); \
	done
	$(FMC_TOP_V3_ECO_MAKE) fmc_top-gds

# the top's own install on the assembled GDS: netlist, parasitics, keep-out
# checks, timing with the 3.1 partition's views, picture
fmc_top_v3_eco-final: fmc_top_v3_eco-gds
	$(FMC_TOP_V3_ECO_MAKE) fmc_top-install
