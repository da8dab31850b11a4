MASK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# release 2.1 is a metal-only ECO on the 2.0 top
MASK_BASE_GDS ?= $(REPO_ROOT)/build/fmc_top_v2/final/fmc_top.gds
MASK_ECO_GDS ?= $(REPO_ROOT)/build/fmc_top_v2_eco/final/fmc_top.gds
MASK_CHANGES ?= $(REPO_ROOT)/build/handoff/mask_changes.txt
MASK_BUILD ?= $(REPO_ROOT)/build/mask
MASK_THREADS ?= 4
MASK_RUN = python3 $(MASK_FLOW)/mask_changes.py --threads $(MASK_THREADS)

.PHONY: handoff-mask-changes test-mask-changes

# the layers whose masks change, which must all be metal or via layers
handoff-mask-changes:
	$(MASK_RUN) $(MASK_BASE_GDS) $(MASK_ECO_GDS) --report $(MASK_CHANGES)

# The list must be empty for the base against itself, hold Metal2 alone when one Metal2 shape of the top
# is moved, and stop on one GatPoly shape moved in one instance.
MASK_TEST = $(MASK_BUILD)/test
test-mask-changes:
	rm -rf $(MASK_TEST)
	mkdir -p $(MASK_TEST)
	$(MASK_RUN) $(MASK_BASE_GDS) $(MASK_BASE_GDS) --report $(MASK_TEST)/same.txt > $(MASK_TEST)/same.log 2>&1 \
	  || { cat $(MASK_TEST)/same.log; echo "test-mask-changes: the base against itself failed"; exit 1; }
	grep '^mask-changes: PASS, 0 layers differ' $(MASK_TEST)/same.txt \
	  || { echo "test-mask-changes: the base against itself lists layers"; exit 1; }

	python3 $(MASK_FLOW)/mask_fault.py $(MASK_BASE_GDS) $(MASK_TEST)/metal2_moved.gds --layer 10/0 --by 0.5,0
	$(MASK_RUN) $(MASK_BASE_GDS) $(MASK_TEST)/metal2_moved.gds --report $(MASK_TEST)/metal2_moved.txt \
	  > $(MASK_TEST)/metal2_moved.log 2>&1 \
	  || { cat $(MASK_TEST)/metal2_moved.log; echo "test-mask-changes: a Metal2 move stopped the check"; exit 1; }
	grep -E '^(Metal2.drawing|mask-changes: PASS, 1 layers differ)' $(MASK_TEST)/metal2_moved.txt
	[ $$(grep -cE '^(Metal2.drawing +10/0 +metal|mask-changes: PASS, 1 layers differ)' $(MASK_TEST)/metal2_moved.txt) -eq 2 ] \
	  || { echo "test-mask-changes: the Metal2 move is not listed as Metal2 alone"; exit 1; }

	python3 $(MASK_FLOW)/mask_fault.py $(MASK_BASE_GDS) $(MASK_TEST)/gatpoly_moved.gds --layer 5/0 --by 0.5,0 \
	  --cell sg13g2_nand2_1
	! $(MASK_RUN) $(MASK_BASE_GDS) $(MASK_TEST)/gatpoly_moved.gds --report $(MASK_TEST)/gatpoly_moved.txt \
	  > $(MASK_TEST)/gatpoly_moved.log 2>&1 \
	  || { cat $(MASK_TEST)/gatpoly_moved.log; echo "test-mask-changes: a GatPoly move passed"; exit 1; }
	grep '^FAIL base layer GatPoly.drawing (5/0)' $(MASK_TEST)/gatpoly_moved.txt \
	  || { echo "test-mask-changes: the GatPoly move is not named"; exit 1; }
	@echo "test-mask-changes: nothing listed for the same file, Metal2 alone for the Metal2 move, and the GatPoly move stopped the check"
