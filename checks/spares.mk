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

# Release 3.1: the routed partition after its metal-only change, on the plan and leaf file of 3.0.
# Its used list marks the spare cells that the change took, and each used flop must sit on a leaf
# of registers with at most 8 loads.
PART_3.1_BUILD ?= $(REPO_ROOT)/build/fmc_part_v3_eco
PART_3.1_USED ?= $(PART_3.1_BUILD)/reports/ihp-sg13g2/fmc_part/base/spares_used.txt
SPARE_FAULT_CASES_3.1 ?= $(REPO_ROOT)/tests/cases/spares_faults_3.1.tsv
spare_odb_fmc_part_v3_eco_routed = $(PART_3.1_BUILD)/final/fmc_part.odb
spare_plan_fmc_part_v3_eco = $(spare_plan_fmc_part)
spare_leaves_fmc_part_v3_eco = $(spare_leaves_fmc_part)
spare_misses_fmc_part_v3_eco = $(REPO_ROOT)/checks/spare_records/fmc_part_v3_eco_leaves.txt
spare_reach_record_fmc_part_v3_eco = $(REPO_ROOT)/checks/spare_records/fmc_part_v3_eco_reach.txt
spare_margin_fmc_part_v3_eco = 0
spare_libs_fmc_part_v3_eco = $(spare_libs_fmc_part)
spare_sdcs_fmc_part_v3_eco = $(spare_sdcs_fmc_part)

# the check of the 3.1 partition, with further settings as arguments
spare_check_3.1 = $(call spare_check,fmc_part_v3_eco,routed,SPARE_USED=$(PART_3.1_USED) \
  SPARE_LEAVES=$(spare_leaves_fmc_part_v3_eco) SPARE_LEAF_MISSES=$(spare_misses_fmc_part_v3_eco) \
  SPARE_MISSES=$(spare_reach_record_fmc_part_v3_eco) $(1))

.PHONY: check-spares-3.1 test-spares-3.1 spare-records-3.1

check-spares-3.1:
	mkdir -p $(SPARES_BUILD)
	$(call spare_check_3.1,SPARE_LIST=$(SPARES_BUILD)/fmc_part_v3_eco_spares.txt \
	  SPARE_LEAF_MISSES_OUT=$(SPARES_BUILD)/fmc_part_v3_eco_leaf_misses.txt \
	  SPARE_MISSES_OUT=$(SPARES_BUILD)/fmc_part_v3_eco_reach_misses.txt)

# Every case of 3.0 must fail on the 3.1 partition as well, and each case of 3.1 must give its item
# the verdict it names. A case that must pass is judged on its item alone: a case that uses one more
# spare flop takes its cluster out of the reach, so that item may fail beside it. The lists and
# records that a case changes:
#   no_leaf       the leaf file without the line of the first spare flop with a leaf that is not used
#   stale_record  the record of leaves beyond reach with a flop more
#   stale_reach   the record of cells beyond reach with a cell more
#   unmarked      the used list without its flops
#   misnamed      the used list with each name changed
SPARE_CASES_3.1 = $(SPARES_BUILD)/cases-3.1
test-spares-3.1:
	mkdir -p $(SPARE_CASES_3.1)
	awk 'NR == FNR { if ($$1 !~ /^#/) used[$$1] = 1; next } !/^#/ && $$2 != "-" && !($$1 in used) && !dropped { dropped = 1; next } 1' \
	  $(PART_3.1_USED) $(spare_leaves_fmc_part_v3_eco) > $(SPARE_CASES_3.1)/no_leaf-leaves.txt
	{ cat $(spare_misses_fmc_part_v3_eco); echo "spare_99_flop 200.0"; } > $(SPARE_CASES_3.1)/stale_record.txt
	{ cat $(spare_reach_record_fmc_part_v3_eco); echo "spare_99_nand2_1 200.00"; } > $(SPARE_CASES_3.1)/stale_reach.txt
	awk '$$2 !~ /^sg13g2_sdf/' $(PART_3.1_USED) > $(SPARE_CASES_3.1)/unmarked.txt
	awk '!/^#/ { $$1 = $$1 "_unknown" } { print }' $(PART_3.1_USED) > $(SPARE_CASES_3.1)/misnamed.txt
	! cmp -s $(PART_3.1_USED) $(SPARE_CASES_3.1)/unmarked.txt || { echo "$(PART_3.1_USED) lists no flop"; exit 1; }
	{ grep -v '^#' $(SPARE_FAULT_CASES) | awk '{ reason = $$0; sub(/^[^\t]*\t[^\t]*\t/, "", reason); print $$1 "\tFAIL\t" $$2 "\t" reason }'; \
	  grep -v '^#' $(SPARE_FAULT_CASES_3.1); } | while IFS='	' read -r fault verdict item reason; do \
	  log=$(SPARE_CASES_3.1)/$$fault-$$item.log; used=$(PART_3.1_USED); leaves=$(spare_leaves_fmc_part_v3_eco); \
	  record=$(spare_misses_fmc_part_v3_eco); reach=$(spare_reach_record_fmc_part_v3_eco); \
	  case $$fault in \
	    no_leaf) leaves=$(SPARE_CASES_3.1)/no_leaf-leaves.txt ;; \
	    stale_record) record=$(SPARE_CASES_3.1)/stale_record.txt ;; \
	    stale_reach) reach=$(SPARE_CASES_3.1)/stale_reach.txt ;; \
	    unmarked|misnamed) used=$(SPARE_CASES_3.1)/$$fault.txt ;; \
	  esac; \
	  $(call spare_check,fmc_part_v3_eco,routed,SPARE_FAULT=$$fault SPARE_USED=$$used SPARE_LEAVES=$$leaves \
	    SPARE_LEAF_MISSES=$$record SPARE_MISSES=$$reach) < /dev/null > $$log 2>&1; status=$$?; \
	  if [ $$verdict = PASS ]; then \
	    grep -E "^spares fmc_part_v3_eco-$$item PASS.*$$reason" $$log || { echo "$$fault: $$item did not pass with $$reason"; exit 1; }; \
	    grep -E "^spares fmc_part_v3_eco-[a-z_]+ FAIL" $$log | cut -c1-160 | sed 's/^/  beside it: /'; \
	  else \
	    [ $$status -ne 0 ] || { echo "$$fault: the check passed"; exit 1; }; \
	    grep -E "^spares fmc_part_v3_eco-$$item FAIL.*$$reason" $$log || { echo "$$fault: $$item did not fail on $$reason"; exit 1; }; \
	  fi; \
	done
	@echo "test-spares-3.1: every case gave its item the verdict it names"

# The records of the routed 3.1 partition, as the check lists them: spare flops whose reserved leaf
# lies beyond reach, and logic cells beyond the reach of a complete cluster. The check fails until
# the records hold them, so only its lists are taken.
spare-records-3.1:
	mkdir -p $(SPARES_BUILD)
	rm -f $(SPARES_BUILD)/fmc_part_v3_eco_leaf_misses.txt $(SPARES_BUILD)/fmc_part_v3_eco_reach_misses.txt
	-$(call spare_check_3.1,SPARE_LEAF_MISSES_OUT=$(SPARES_BUILD)/fmc_part_v3_eco_leaf_misses.txt \
	  SPARE_MISSES_OUT=$(SPARES_BUILD)/fmc_part_v3_eco_reach_misses.txt) > $(SPARES_BUILD)/fmc_part_v3_eco_records.log 2>&1
	grep -E '^spares fmc_part_v3_eco-(reach|reserved_leaves) ' $(SPARES_BUILD)/fmc_part_v3_eco_records.log | cut -c1-240
	( echo "# Spare flops of the 3.1 partition whose reserved leaf lies beyond 150 um, a listed miss of release 3.1."; \
	  echo "# Generated by make spare-records-3.1 (checks/spares.mk) from the spare check of the routed 3.1 partition."; \
	  echo "# The check passes only while the layout's list equals this one."; \
	  echo "# flop distance_um"; \
	  sed '/^#/d' $(SPARES_BUILD)/fmc_part_v3_eco_leaf_misses.txt ) > $(spare_misses_fmc_part_v3_eco)
	( echo "# Logic cells of the 3.1 partition, used spare cells among them, beyond 150 um of a complete spare cluster,"; \
	  echo "# a listed miss of release 3.1: the clusters whose cells the change used are no longer complete."; \
	  echo "# Generated by make spare-records-3.1 (checks/spares.mk) from the spare check of the routed 3.1 partition."; \
	  echo "# The check passes only while the layout's list equals this one."; \
	  echo "# instance distance_um"; \
	  sed '/^#/d' $(SPARES_BUILD)/fmc_part_v3_eco_reach_misses.txt ) > $(spare_reach_record_fmc_part_v3_eco)
