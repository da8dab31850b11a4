# spare cells of both levels, placed and routed (specification, sections Release 2.0 and Release 3.0)
SPARES_BUILD ?= $(REPO_ROOT)/build/spares
SPARE_FAULT_CASES ?= $(REPO_ROOT)/tests/cases/spares_faults.tsv

# layouts, plans and leaf files of each level and stage
spare_odb_fmc_part_placed = $(FMC_PART_RESULTS)/3_place.odb
spare_odb_fmc_part_routed = $(FMC_PART_FINAL)/fmc_part.odb
spare_odb_fmc_top_placed = $(FMC_TOP_RESULTS)/3_place.odb
spare_odb_fmc_top_routed = $(FMC_TOP_FINAL)/fmc_top.odb
spare_plan_fmc_part = $(FMC_PART_REPORTS)/spares_plan.txt
spare_plan_fmc_top = $(FMC_TOP_REPORTS)/spares_plan.txt
spare_leaves_fmc_part = $(FMC_PART_REPORTS)/spare_leaves.txt
spare_leaves_fmc_top = $(FMC_TOP_REPORTS)/spare_leaves.txt
spare_misses_fmc_part = $(REPO_ROOT)/checks/spare_records/fmc_part_leaves.txt
spare_misses_fmc_top = $(REPO_ROOT)/checks/spare_records/fmc_top_leaves.txt
spare_reach_fmc_top = SPARE_MISSES=$(REPO_ROOT)/checks/spare_records/fmc_top_reach.txt
spare_margin_fmc_part = 0
spare_margin_fmc_top = 30

# the timer's view of each level: one corner, both modes
spare_libs_fmc_part = $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x64)
spare_libs_fmc_top = $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_typ.lib
spare_sdcs_fmc_part = func $(REPO_ROOT)/constraints/fmc_part_func.sdc shift $(REPO_ROOT)/constraints/fmc_part_shift.sdc
spare_sdcs_fmc_top = func $(REPO_ROOT)/constraints/fmc_top_func.sdc shift $(REPO_ROOT)/constraints/fmc_top_shift.sdc

# the check of one level at one stage, with further settings as arguments (VARIABLE=VALUE)
spare_check = SPARE_LEVEL=$(1)$(if $(filter placed,$(2)),-placed) SPARE_STAGE=$(2) SPARE_ODB=$(spare_odb_$(1)_$(2)) \
  SPARE_PLAN=$(spare_plan_$(1)) SPARE_CHECK_REACH=150 SPARE_CHECK_MARGIN=$(spare_margin_$(1)) \
  SPARE_LIBS="$(spare_libs_$(1))" SPARE_SDCS="$(spare_sdcs_$(1))" $(3) \
  $(PNR_BATCH) $(REPO_ROOT)/checks/spares.tcl

.PHONY: check-spares test-spares

check-spares:
	mkdir -p $(SPARES_BUILD)
	$(call spare_check,fmc_part,placed,)
	$(call spare_check,fmc_top,placed,)
	$(call spare_check,fmc_part,routed,SPARE_LEAVES=$(spare_leaves_fmc_part) SPARE_LIST=$(SPARES_BUILD)/fmc_part_spares.txt \
	  SPARE_LEAF_MISSES=$(spare_misses_fmc_part) SPARE_LEAF_MISSES_OUT=$(SPARES_BUILD)/fmc_part_leaf_misses.txt)
	$(call spare_check,fmc_top,routed,SPARE_LEAVES=$(spare_leaves_fmc_top) SPARE_LIST=$(SPARES_BUILD)/fmc_top_spares.txt \
	  SPARE_LEAF_MISSES=$(spare_misses_fmc_top) SPARE_LEAF_MISSES_OUT=$(SPARES_BUILD)/fmc_top_leaf_misses.txt \
	  $(spare_reach_fmc_top) SPARE_MISSES_OUT=$(SPARES_BUILD)/fmc_top_reach_misses.txt)

# The check must fail on each case of the routed level, with the case's item failing for the
# reason the case gives. The no_leaf case is judged with a copy of the leaf file that lacks the
# line of the first flop with a leaf, and the stale_record case with a record of leaves beyond
# reach that names one flop more than the layout has.
spare_faults = grep -v '^\#' $(SPARE_FAULT_CASES) | while read -r fault item reason; do \
  log=$(SPARES_BUILD)/$(1)-$$fault-$$item.log; leaves=$(spare_leaves_$(1)); \
  misses=$(spare_misses_$(1)); \
  if [ $$fault = no_leaf ]; then \
    leaves=$(SPARES_BUILD)/$(1)-no_leaf-leaves.txt; \
    awk '!/^\#/ && $$2 != "-" && !dropped { dropped = 1; next } 1' $(spare_leaves_$(1)) > $$leaves; \
  fi; \
  if [ $$fault = stale_record ]; then \
    misses=$(SPARES_BUILD)/$(1)-stale-record.txt; \
    { cat $(spare_misses_$(1)); echo "spare_99_flop 200.0"; } > $$misses; \
  fi; \
  ! $(call spare_check,$(1),routed,SPARE_FAULT=$$fault SPARE_LEAVES=$$leaves SPARE_LEAF_MISSES=$$misses $(spare_reach_$(1))) < /dev/null > $$log 2>&1 \
    || { echo "$(1) $$fault: the check passed"; exit 1; }; \
  grep -E "^spares $(1)-$$item FAIL.*$$reason" $$log || { echo "$(1) $$fault: $$item did not fail on $$reason"; exit 1; }; \
done

test-spares:
	mkdir -p $(SPARES_BUILD)
	$(call spare_faults,fmc_part)
	$(call spare_faults,fmc_top)
	@echo "test-spares: the check failed on every case"
