MASK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# release 3.1 against 3.0: the partition, and the top it is assembled in
MASK_DIR ?= $(REPO_ROOT)/build/handoff-3.1/masks
MASK_PART_BASE ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.gds
MASK_PART_NEW ?= $(REPO_ROOT)/build/fmc_part_v3_eco/final/fmc_part.gds
MASK_TOP_BASE ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.gds
MASK_TOP_NEW ?= $(REPO_ROOT)/build/fmc_top_v3_eco/final/fmc_top.gds
MASK_TOP_DEF ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.def
# where the top may change: inside the partitions alone (3.1), or anywhere in its metal (3.2)
MASK_TOP_SCOPE ?= --partitions $(MASK_TOP_DEF)
MASK_THREADS ?= 4
mask_changes = python3 $(MASK_FLOW)/mask_changes.py --threads $(MASK_THREADS)

.PHONY: handoff-masks test-handoff-masks

# The partition may change in its metal and via layers alone, and the top only inside the four
# partitions, or in its own metal and via layers where MASK_TOP_SCOPE is empty. Both lists are
# written before the target fails on either.
handoff-masks:
	rm -rf $(MASK_DIR)
	mkdir -p $(MASK_DIR)
	status=0; \
	$(mask_changes) $(MASK_PART_BASE) $(MASK_PART_NEW) --top fmc_part --list $(MASK_DIR)/fmc_part.txt || status=1; \
	$(mask_changes) $(MASK_TOP_BASE) $(MASK_TOP_NEW) --top fmc_top $(MASK_TOP_SCOPE) \
	  --list $(MASK_DIR)/fmc_top.txt || status=1; \
	exit $$status

# one case: its name, the exit status it must give, the pair with its options, a line its list must hold
MASK_TEST ?= $(REPO_ROOT)/build/handoff-masks-test
define mask_case
	rm -f $(MASK_TEST)/$(1).txt
	$(mask_changes) $(3) --list $(MASK_TEST)/$(1).txt > $(MASK_TEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -E '$(4)' $(MASK_TEST)/$(1).txt; then \
	  tail -3 $(MASK_TEST)/$(1).log; echo "test-handoff-masks: case $(1) exits $$status, not $(2), or lacks '$(4)'"; exit 1; \
	fi

endef

# Cases on the 3.0 layouts: each against itself lists nothing, nor do added labels and new dates;
# a GatPoly box in the partition fails, and so do a Metal3 box in the top between the partitions, a
# cell of the top moved by one site, and a DEF that places one partition a site away from the GDS.
# A Metal5 box over a partition is listed and passes.
mask_fault = python3 $(MASK_FLOW)/gds_fault.py
test-handoff-masks:
	rm -rf $(MASK_TEST)
	mkdir -p $(MASK_TEST)
	$(mask_fault) $(MASK_PART_BASE) $(MASK_TEST)/part_labels.gds --text 8/25 spare_label 1 1 --text 63/0 spare_label 2 2
	! python3 $(COMMON_FLOW)/gds_same.py $(MASK_PART_BASE) $(MASK_TEST)/part_labels.gds
	$(mask_fault) $(MASK_PART_BASE) $(MASK_TEST)/part_gatpoly.gds --box 5/0 1 1 1.5 1.5
	$(mask_fault) $(MASK_TOP_BASE) $(MASK_TEST)/top_outside.gds --box 30/0 1310 1000 1312 1002
	$(mask_fault) $(MASK_TOP_BASE) $(MASK_TEST)/top_inside.gds --box 67/0 600 1600 602 1602
	$(mask_fault) $(MASK_TOP_BASE) $(MASK_TEST)/top_cell_moved.gds --move sg13g2_nand2_1 0.48 0
	awk '$$2 == "u_part_ne" && $$3 == "fmc_part" { $$7 += 480 } 1' $(MASK_TOP_DEF) > $(MASK_TEST)/part_moved.def
	! cmp -s $(MASK_TOP_DEF) $(MASK_TEST)/part_moved.def
	$(call mask_case,part_same,0,$(MASK_PART_BASE) $(MASK_PART_BASE) --top fmc_part,^mask-changes: PASS. no layer changed$$)
	$(call mask_case,top_same,0,$(MASK_TOP_BASE) $(MASK_TOP_BASE) --top fmc_top --partitions $(MASK_TOP_DEF),^mask-changes: PASS. no layer changed$$)
	$(call mask_case,part_labels,0,$(MASK_PART_BASE) $(MASK_TEST)/part_labels.gds --top fmc_part,^mask-changes: PASS. no layer changed$$)
	$(call mask_case,part_gatpoly,1,$(MASK_PART_BASE) $(MASK_TEST)/part_gatpoly.gds --top fmc_part,^FAIL base layer GatPoly.drawing \(5/0\) differs)
	$(call mask_case,top_outside,1,$(MASK_TOP_BASE) $(MASK_TEST)/top_outside.gds --top fmc_top --partitions $(MASK_TOP_DEF),^FAIL Metal3.drawing \(30/0\) differs outside the partitions)
	$(call mask_case,top_inside,0,$(MASK_TOP_BASE) $(MASK_TEST)/top_inside.gds --top fmc_top --partitions $(MASK_TOP_DEF),^Metal5.drawing +67/0 +metal +1 +4.000 +0 +0.000$$)
	$(call mask_case,top_cell_moved,1,$(MASK_TOP_BASE) $(MASK_TEST)/top_cell_moved.gds --top fmc_top --partitions $(MASK_TOP_DEF),^FAIL base layer GatPoly.drawing \(5/0\) differs)
	$(call mask_case,def_moved,1,$(MASK_TOP_BASE) $(MASK_TOP_BASE) --top fmc_top --partitions $(MASK_TEST)/part_moved.def,^FAIL the base GDS places fmc_part 4 times. at .1338.24,1226)
	grep '^mask-changes:' $(MASK_TEST)/*.txt
	@echo "test-handoff-masks: 8 cases as expected, the GatPoly box, the Metal3 box outside, the moved cell and the moved partition failed"
