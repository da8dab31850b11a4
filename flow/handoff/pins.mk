HANDOFF_DIR ?= $(REPO_ROOT)/build/handoff

# pin map and partition budgets from the routed layouts and the flat check
PINMAP_TOP_DEF ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.def
PINMAP_PART_DEF ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.def
PINMAP_FLAT ?= $(FLAT_BUILD)
pinmap = python3 $(REPO_ROOT)/flow/handoff/pinmap.py --top-def $(1) --part-def $(2) --flat $(3) \
  --modes "$(4)" --corners "$(5)" --out $(6)

.PHONY: handoff-pins handoff-timing test-handoff-pins

handoff-pins: check-flat
	$(call pinmap,$(PINMAP_TOP_DEF),$(PINMAP_PART_DEF),$(PINMAP_FLAT),$(FLAT_MODES),$(FLAT_CORNERS),$(HANDOFF_DIR)/pins)

# flat timing reports of every mode and corner
FLAT_REPORTS := $(foreach report,vec_clk fab_clk u_part_nw u_part_ne u_part_sw u_part_se,$(report)_setup.txt $(report)_hold.txt)
handoff-timing: check-flat
	rm -rf $(HANDOFF_DIR)/timing
	for session in $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS))); do \
	  mkdir -p $(HANDOFF_DIR)/timing/$$session; \
	  for report in $(FLAT_REPORTS); do \
	    cp $(FLAT_BUILD)/$$session/reports/$$report $(HANDOFF_DIR)/timing/$$session/ || exit 1; \
	  done; \
	done
	@echo "handoff-timing: $(words $(FLAT_REPORTS)) reports for each of $(FLAT_MODES) at $(FLAT_CORNERS) in $(HANDOFF_DIR)/timing"

# The generator must pass on a small layout and fail on a partition pin outside every budget group and on
# a flat run that lacks one group's item.
PINMAP_CASES := $(REPO_ROOT)/tests/cases/pinmap
PINMAP_TEST := $(REPO_ROOT)/build/handoff_test
test-handoff-pins:
	rm -rf $(PINMAP_TEST)
	mkdir -p $(PINMAP_TEST)/missing/func_slow
	$(call pinmap,$(PINMAP_CASES)/top.def,$(PINMAP_CASES)/part.def,$(PINMAP_CASES)/flat,func,slow,$(PINMAP_TEST)/good) \
	  > $(PINMAP_TEST)/good.log
	grep -q '^cmp_data\[0\],input,cmp-in,north,Metal2,810.240,879.640,north,840.480,2105.640,north,2148.480,2105.640,south,840.480,30.360,south,2148.480,30.360$$' \
	  $(PINMAP_TEST)/good/fmc_part_pins.csv
	! $(call pinmap,$(PINMAP_CASES)/top.def,$(PINMAP_CASES)/part_unknown_pin.def,$(PINMAP_CASES)/flat,func,slow,$(PINMAP_TEST)/unknown_pin) \
	  > $(PINMAP_TEST)/unknown_pin.log 2>&1
	grep 'pin probe_out (output) has no budget group' $(PINMAP_TEST)/unknown_pin.log
	cp $(PINMAP_CASES)/flat/func_slow/budget_groups.tsv $(PINMAP_TEST)/missing/func_slow/
	cp $(PINMAP_CASES)/items_missing_group.txt $(PINMAP_TEST)/missing/func_slow/items.txt
	! $(call pinmap,$(PINMAP_CASES)/top.def,$(PINMAP_CASES)/part.def,$(PINMAP_TEST)/missing,func,slow,$(PINMAP_TEST)/missing_group) \
	  > $(PINMAP_TEST)/missing_group.log 2>&1
	grep 'no item flat-func-slow-se-acc-out' $(PINMAP_TEST)/missing_group.log
	@echo "test-handoff-pins: the generator failed on both broken inputs"
