# Release 2.0 partition: the partition's own rules, run in a folder of its own
# with the 2.0 config, which adds the spare clusters to the partition's settings.
FMC_PART_V2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FMC_PART_V2_BUILD := $(REPO_ROOT)/build/fmc_part_v2
FMC_PART_V2_FINAL := $(FMC_PART_V2_BUILD)/final
FMC_PART_V2_VIEWS := $(FMC_PART_V2_BUILD)/views
FMC_PART_V2_PLACED_DEF := $(FMC_PART_V2_BUILD)/fmc_part_placed.def
FMC_PART_V2_REPORTS := $(FMC_PART_V2_BUILD)/reports/ihp-sg13g2/fmc_part/base
FMC_PART_V2_RESULTS := $(FMC_PART_V2_BUILD)/results/ihp-sg13g2/fmc_part/base
FMC_PART_V2 = FMC_PART_BUILD=$(FMC_PART_V2_BUILD) FMC_PART_CONFIG=$(FMC_PART_V2_FLOW)/config.mk \
  FMC_PART_VIEW_SDC=$(REPO_ROOT)/constraints/fmc_part_views_scan.sdc

FMC_PART_V2_TARGETS := fmc_part_v2-synth fmc_part_v2-placed fmc_part_v2-final fmc_part_v2-views fmc_part_v2-elapsed
.PHONY: $(FMC_PART_V2_TARGETS)

$(FMC_PART_V2_TARGETS):
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_PART_V2) $(subst fmc_part_v2-,fmc_part-,$@)
