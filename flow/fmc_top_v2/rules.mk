# Release 2.0 top: the top's own rules, run in a folder of its own with the 2.0
# config, on release 1.1's patched sources and the 2.0 partition's views.
FMC_TOP_V2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FMC_TOP_V2_BUILD := $(REPO_ROOT)/build/fmc_top_v2
FMC_TOP_V2_FINAL := $(FMC_TOP_V2_BUILD)/final
FMC_TOP_V2_PLACED_DEF := $(FMC_TOP_V2_BUILD)/fmc_top_placed.def
FMC_TOP_V2_REPORTS := $(FMC_TOP_V2_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_V2_RESULTS := $(FMC_TOP_V2_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V2 = $(FMC_PART_V2) FMC_PART_VIEWS=$(FMC_PART_V2_VIEWS) FMC_PART_GDS=$(FMC_PART_V2_FINAL)/fmc_part.gds \
  FMC_TOP_BUILD=$(FMC_TOP_V2_BUILD) FMC_TOP_CONFIG=$(FMC_TOP_V2_FLOW)/config.mk FMC_TOP_SOURCES="$(FMC_TOP_ECO_SOURCES)"

FMC_TOP_V2_TARGETS := fmc_top_v2-synth fmc_top_v2-placed fmc_top_v2-final fmc_top_v2-elapsed
.PHONY: $(FMC_TOP_V2_TARGETS)

$(FMC_TOP_V2_TARGETS): eco-sources
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_TOP_V2) $(subst fmc_top_v2-,fmc_top-,$@)
