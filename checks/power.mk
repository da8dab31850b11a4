POWER_GOAL := $(.DEFAULT_GOAL)
POWER_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/power
ifndef KIT_PLATFORM
include $(POWER_CHECKS)/../../flow/common/kit.mk
endif

POWER_BUILD ?= $(REPO_ROOT)/build/power

# the sign-off power runs of both levels; either may be left empty
POWER_PART_RUN ?= $(REPO_ROOT)/build/signoff/fmc_part_v3
POWER_TOP_RUN ?= $(REPO_ROOT)/build/signoff/fmc_top_v3

# The top's report counts each partition with the power of a run of the partition's own, which
# may be another run than POWER_PART_RUN. The groups are added up with this one.
POWER_COUNTED ?= $(POWER_PART_RUN)

# earlier breakdowns' CSVs, shown beside these with the difference
POWER_AGAINST_PART ?=
POWER_AGAINST_TOP ?=

# The router's batch mode cannot read the database that sign-off writes, so the open timer runs the
# session, on one thread.
POWER_TIMER ?= openroad -no_init -no_splash -threads 1 -exit

power_split = python3 $(POWER_CHECKS)/breakdown.py split

# run folder, then further options
power_level = $(power_split) $(1) --out $(POWER_BUILD)/$(notdir $(1)) \
  --cell-lib $(KIT_CELL_TYP_LIB) --timer "$(POWER_TIMER)" $(2)

# breakdown CSV of a run, then the earlier CSV
power_compare = python3 $(POWER_CHECKS)/breakdown.py compare $(2) \
  $(POWER_BUILD)/$(notdir $(1))/$(notdir $(1)).csv --out $(POWER_BUILD)/$(notdir $(1))

.PHONY: power-breakdown test-power-breakdown

# each SRAM by access type, clock tree, clock gates, register clock pins, registers, logic and leakage
power-breakdown:
	$(if $(POWER_PART_RUN),$(call power_level,$(POWER_PART_RUN)))
	$(if $(POWER_TOP_RUN),$(call power_level,$(POWER_TOP_RUN),--partition $(POWER_PART_RUN) --counted $(POWER_COUNTED)))
	$(if $(POWER_AGAINST_PART),$(call power_compare,$(POWER_PART_RUN),$(POWER_AGAINST_PART)))
	$(if $(POWER_AGAINST_TOP),$(call power_compare,$(POWER_TOP_RUN),$(POWER_AGAINST_TOP)))

# Each case is the small run in good/ with the case's own files laid over it, and the script must
# stop on it with the case's message. The good run must pass, so that a case fails on its own fault.
POWER_CASES ?= $(REPO_ROOT)/tests/cases/power
POWER_TEST = $(POWER_BUILD)/test
test-power-breakdown:
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)
	cp -r $(POWER_CASES)/good $(POWER_TEST)/good
	$(power_split) $(POWER_TEST)/good --session $(POWER_TEST)/good/session --out $(POWER_TEST)/good/out \
	  > $(POWER_TEST)/good.log 2>&1 || { cat $(POWER_TEST)/good.log; echo "test-power-breakdown: the good run failed"; exit 1; }
	grep -v '^#' $(POWER_CASES)/cases.txt | while IFS='|' read -r name says; do \
	  case=$(POWER_TEST)/$$name; \
	  cp -r $(POWER_CASES)/good $$case && cp -r $(POWER_CASES)/$$name/. $$case/ || exit 1; \
	  ! $(power_split) $$case --session $$case/session --out $$case/out > $$case.log 2>&1 \
	    || { echo "$$name: the script passed"; exit 1; }; \
	  grep -F "FAIL" $$case.log | grep -F -- "$$says" || { cat $$case.log; echo "$$name: no '$$says'"; exit 1; }; \
	done
	@echo "test-power-breakdown: the script failed on every case"

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(POWER_GOAL)
