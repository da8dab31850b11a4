# Release 3.1: the floorplan and scan targets of the routed partition after its metal-only change.
# The spare flops that its used list marks are ordinary scan flops, and every other spare flop must
# stay off the chains.
PART_3.1_BUILD ?= $(REPO_ROOT)/build/fmc_part_v3_eco
PART_3.1_USED ?= $(PART_3.1_BUILD)/reports/ihp-sg13g2/fmc_part/base/spares_used.txt
FLOORPLAN_BUILD_3.1 ?= $(REPO_ROOT)/build/floorplan-3.1

# 1 used list, 2 open items
floorplan_3.1 = FMC_LEVEL=fmc_part FMC_STAGE=final FMC_DEF=$(PART_3.1_BUILD)/final/fmc_part.def \
  FMC_CONFIG=$(REPO_ROOT)/flow/fmc_part/config.mk FMC_LEFS="$(FMC_PART_CHECK_LEFS)" FMC_PENDING=$(2) \
  FMC_SCAN_CHAINS="0 3" FMC_USED_SPARES=$(1) $(PNR_BATCH) $(REPO_ROOT)/checks/floorplan.tcl

.PHONY: check-floorplan-3.1 test-checks-3.1

check-floorplan-3.1:
	$(call floorplan_3.1,$(PART_3.1_USED),$(REPO_ROOT)/signoff/pending)

# The check must fail on the 3.1 partition judged with a used list that lacks every flop (unmarked),
# that lacks its first flop (shortened) or that names each flop wrongly (misnamed).
test-checks-3.1:
	mkdir -p $(FLOORPLAN_BUILD_3.1)
	awk '$$2 !~ /^sg13g2_sdf/' $(PART_3.1_USED) > $(FLOORPLAN_BUILD_3.1)/unmarked.txt
	awk '$$2 ~ /^sg13g2_sdf/ && !done { done = 1; next } { print }' $(PART_3.1_USED) > $(FLOORPLAN_BUILD_3.1)/shortened.txt
	awk '$$2 ~ /^sg13g2_sdf/ { $$1 = $$1 "_unknown" } { print }' $(PART_3.1_USED) > $(FLOORPLAN_BUILD_3.1)/misnamed.txt
	! cmp -s $(PART_3.1_USED) $(FLOORPLAN_BUILD_3.1)/unmarked.txt || { echo "$(PART_3.1_USED) lists no flop"; exit 1; }
	for case in unmarked:scan-chains shortened:scan-chains misnamed:used-spares; do \
	  name=$${case%%:*}; item=$${case##*:}; log=$(FLOORPLAN_BUILD_3.1)/$$name.log; \
	  ! $(call floorplan_3.1,$(FLOORPLAN_BUILD_3.1)/$$name.txt,/dev/null) > $$log 2>&1 \
	    || { echo "case $$name: the check passed"; exit 1; }; \
	  grep "^floorplan fmc_part-$$item FAIL" $$log || { echo "case $$name: $$item did not fail"; exit 1; }; \
	done
	@echo "test-checks-3.1: the check failed on every case"
