# Release 2.1: the ECO top on the 2.0 partition, judged by the project's own checks as 2.0 is,
# with the spare cells that the ECO used taken as logic.
V2_ECO_CHECKS_BUILD ?= $(REPO_ROOT)/build/v2-eco-checks
V2_ECO_FINAL = $(FMC_TOP_V2_ECO_FINAL)
V2_ECO_RECORD = $(FMC_TOP_V2_ECO_REPORTS)/scan_chains.txt
V2_ECO_USED = $(FMC_TOP_V2_ECO_USED)
V2_ECO_LENGTHS := $(REPO_ROOT)/checks/scan_shift/chain_lengths_2.1.txt
V2_ECO_MISSES := $(REPO_ROOT)/checks/spare_misses_2.1.txt

.PHONY: v2-eco-floorplan v2-eco-spares test-v2-eco-spares v2-eco-sims test-v2-eco-scan v2-eco-flat v2-eco-clock \
  v2-eco-equiv v2-eco-checks v2-eco-lengths-record v2-eco-misses-record

# floorplan and scan targets of the routed 2.1 top
# 1 used spare list, 2 open items
v2_eco_floorplan = FMC_LEVEL=fmc_top FMC_STAGE=final FMC_DEF=$(V2_ECO_FINAL)/fmc_top.def FMC_CONFIG=flow/fmc_top/config.mk \
  FMC_LEFS="$(FMC_TOP_V2_LEFS)" FMC_PENDING=$(2) FMC_SCAN_CHAINS="16 18" FMC_USED_SPARES=$(1) $(FLOORPLAN_CHECK)
v2-eco-floorplan: v2-eco
	$(call v2_eco_floorplan,$(V2_ECO_USED),signoff/pending)

# the spares that 2.1 leaves: a cluster with a used cell is not complete, and the cells out of
# reach must be those of the record, a miss of 2.1
V2_ECO_SPARES = SPARE_USED=$(V2_ECO_USED) SPARE_MISSES=$(V2_ECO_MISSES)
v2_eco_spare_check = $(call spare_check,fmc_top,$(V2_ECO_FINAL)/fmc_top.odb,$(FMC_TOP_V2_PLAN),30,$(V2_ECO_SPARES) $(1))
v2-eco-spares: v2-eco
	mkdir -p $(V2_ECO_CHECKS_BUILD)/spares
	$(call v2_eco_spare_check,SPARE_LIST=$(V2_ECO_CHECKS_BUILD)/spares/fmc_top_spares.txt \
	  SPARE_MISSES_OUT=$(V2_ECO_CHECKS_BUILD)/spares/fmc_top_misses.txt)

# 1 case, 2 item that must fail, 3 settings of the case
define v2_eco_spare_fault
	! $(call v2_eco_spare_check,$(3)) > $(V2_ECO_CHECKS_BUILD)/spares/fault-$(1).log 2>&1 \
	  || { echo "$(1): the check passed"; exit 1; }
	grep -E "^spares fmc_top-$(2) FAIL" $(V2_ECO_CHECKS_BUILD)/spares/fault-$(1).log || { echo "$(1): $(2) did not fail"; exit 1; }

endef

# the check must fail with a cluster removed, a spare input left open, the used cells unmarked or
# misnamed, and a record of misses with a cell left out or a distance changed
V2_ECO_SPARE_FAULTS = $(V2_ECO_CHECKS_BUILD)/spares/faults
test-v2-eco-spares: v2-eco
	mkdir -p $(V2_ECO_SPARE_FAULTS)
	sed -n '/^#/p' $(V2_ECO_USED) > $(V2_ECO_SPARE_FAULTS)/unmarked.txt
	awk '!/^#/ { $$1 = $$1 "_unknown" } { print }' $(V2_ECO_USED) > $(V2_ECO_SPARE_FAULTS)/misnamed.txt
	awk '!/^#/ && !done { done = 1; next } { print }' $(V2_ECO_MISSES) > $(V2_ECO_SPARE_FAULTS)/left_out.txt
	awk '!/^#/ && !done { done = 1; $$2 = sprintf("%.2f", $$2 + 1) } { print }' $(V2_ECO_MISSES) \
	  > $(V2_ECO_SPARE_FAULTS)/changed.txt
	! cmp -s $(V2_ECO_MISSES) $(V2_ECO_SPARE_FAULTS)/left_out.txt || { echo "$(V2_ECO_MISSES) holds no cell"; exit 1; }
	$(call v2_eco_spare_fault,remove_cluster,clusters,SPARE_FAULT=remove_cluster)
	$(call v2_eco_spare_fault,open_input,tied,SPARE_FAULT=open_input)
	$(call v2_eco_spare_fault,unmarked,tied,SPARE_USED=$(V2_ECO_SPARE_FAULTS)/unmarked.txt)
	$(call v2_eco_spare_fault,misnamed,used,SPARE_USED=$(V2_ECO_SPARE_FAULTS)/misnamed.txt)
	$(call v2_eco_spare_fault,left_out,reach,SPARE_MISSES=$(V2_ECO_SPARE_FAULTS)/left_out.txt)
	$(call v2_eco_spare_fault,changed,reach,SPARE_MISSES=$(V2_ECO_SPARE_FAULTS)/changed.txt)
	@echo "test-v2-eco-spares: the check failed on every case"

# scan shift through every chain with the used flop on its chain, lengths as recorded for 2.1 and
# one chain a flop longer than in 2.0, and reset from X
V2_ECO_SIMS = SIMS_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v SIMS_PART_RECORD=$(FMC_PART_V2_REPORTS)/scan_chains.txt \
  SIMS_TOP_NETLIST=$(V2_ECO_FINAL)/fmc_top.v SIMS_TOP_RECORD=$(V2_ECO_RECORD) SIMS_TOP_USED=$(V2_ECO_USED)
v2-eco-sims: v2-eco
	$(V2_MAKE) check-scan-fmc_top check-reset-fmc_top $(V2_ECO_SIMS) SIMS_BUILD=$(V2_ECO_CHECKS_BUILD)/sims \
	  SIMS_TOP_LENGTHS=$(V2_ECO_LENGTHS) SIMS_TOP_GROWN_FROM=$(V2_LENGTHS)

# The scan and floorplan checks must fail on the 2.1 top with its used flop unmarked or misnamed,
# and the scan check with the lengths of 2.0 and 2.1 exchanged.
V2_ECO_SCAN_FAULTS = $(V2_ECO_CHECKS_BUILD)/scan_faults
test-v2-eco-scan: v2-eco
	mkdir -p $(V2_ECO_SCAN_FAULTS)
	awk '$$2 !~ /^sg13g2_sdf/' $(V2_ECO_USED) > $(V2_ECO_SCAN_FAULTS)/unmarked.txt
	awk '$$2 ~ /^sg13g2_sdf/ { $$1 = $$1 "_unknown" } { print }' $(V2_ECO_USED) > $(V2_ECO_SCAN_FAULTS)/misnamed.txt
	! cmp -s $(V2_ECO_USED) $(V2_ECO_SCAN_FAULTS)/unmarked.txt || { echo "$(V2_ECO_USED) lists no flop"; exit 1; }
	for fault in unmarked:spare_flops misnamed:used_spares lengths:one_flop_added; do \
	  name=$${fault%%:*}; item=$$(echo $${fault##*:} | tr _ ' '); log=$(V2_ECO_SCAN_FAULTS)/scan-$$name.log; \
	  settings="SIMS_TOP_USED=$(V2_ECO_SCAN_FAULTS)/$$name.txt"; \
	  [ $$name = lengths ] && settings="SIMS_TOP_LENGTHS=$(V2_LENGTHS) SIMS_TOP_GROWN_FROM=$(V2_ECO_LENGTHS)"; \
	  ! $(V2_MAKE) check-scan-fmc_top $(V2_ECO_SIMS) $$settings SIMS_BUILD=$(V2_ECO_SCAN_FAULTS)/$$name > $$log 2>&1 \
	    || { echo "scan $$name: the check passed"; exit 1; }; \
	  grep "^$$item FAIL" $$log || { echo "scan $$name: $$item did not fail"; exit 1; }; \
	done
	for fault in unmarked:scan-chains misnamed:used-spares; do \
	  name=$${fault%%:*}; item=$${fault##*:}; log=$(V2_ECO_SCAN_FAULTS)/floorplan-$$name.log; \
	  ! $(call v2_eco_floorplan,$(V2_ECO_SCAN_FAULTS)/$$name.txt,/dev/null) > $$log 2>&1 \
	    || { echo "floorplan $$name: the check passed"; exit 1; }; \
	  grep "^floorplan fmc_top-$$item FAIL" $$log || { echo "floorplan $$name: $$item did not fail"; exit 1; }; \
	done
	@echo "test-v2-eco-scan: the checks failed on every case"

# flat timing over the 2.0 partition and the 2.1 top, budgets in all four copies
V2_ECO_FLAT = FLAT_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v FLAT_PART_SPEF_SLOW=$(FMC_PART_V2_FINAL)/fmc_part_slow.spef \
  FLAT_PART_SPEF_FAST=$(FMC_PART_V2_FINAL)/fmc_part_fast.spef \
  FLAT_TOP_NETLIST=$(V2_ECO_FINAL)/fmc_top.v FLAT_TOP_SPEF_SLOW=$(V2_ECO_FINAL)/fmc_top_slow.spef \
  FLAT_TOP_SPEF_FAST=$(V2_ECO_FINAL)/fmc_top_fast.spef FLAT_BUILD=$(V2_ECO_CHECKS_BUILD)/flat
v2-eco-flat: v2-eco
	$(V2_MAKE) check-flat $(V2_ECO_FLAT)

# insertion delay and skew of both clock trees at every corner
v2-eco-clock: v2-eco
	$(V2_MAKE) check-clock-tree CLOCK_TREE_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v \
	  CLOCK_TREE_PART_SPEF_SLOW=$(FMC_PART_V2_FINAL)/fmc_part_slow.spef \
	  CLOCK_TREE_PART_SPEF_TYP=$(FMC_PART_V2_FINAL)/fmc_part_typ.spef \
	  CLOCK_TREE_PART_SPEF_FAST=$(FMC_PART_V2_FINAL)/fmc_part_fast.spef \
	  CLOCK_TREE_TOP_NETLIST=$(V2_ECO_FINAL)/fmc_top.v \
	  CLOCK_TREE_TOP_SPEF_SLOW=$(V2_ECO_FINAL)/fmc_top_slow.spef \
	  CLOCK_TREE_TOP_SPEF_TYP=$(V2_ECO_FINAL)/fmc_top_typ.spef CLOCK_TREE_TOP_SPEF_FAST=$(V2_ECO_FINAL)/fmc_top_fast.spef \
	  CLOCK_TREE_BUILD=$(V2_ECO_CHECKS_BUILD)/clock_tree

# the 2.1 netlist against the doubly patched RTL
v2-eco-equiv: v2-eco branched-sources
	$(V2_MAKE) equiv-fmc_top EQUIV_TOP_NETLIST=$(V2_ECO_FINAL)/fmc_top.v \
	  FMC_TOP_SOURCES="$(FMC_TOP_V2_ECO_SOURCES)" EQUIV_BUILD=$(shell readlink -f $(V2_ECO_CHECKS_BUILD))/equiv

v2-eco-checks: v2-eco-floorplan v2-eco-spares test-v2-eco-spares v2-eco-sims test-v2-eco-scan v2-eco-flat v2-eco-clock \
  v2-eco-equiv

# the 2.1 top's chain lengths, counted from its stitching record
v2-eco-lengths-record: v2-eco
	( echo "# Chain lengths of the release 2.1 top, whose chain with the BRANCHED register holds one flop"; \
	  echo "# more than in release 2.0. The partition is that of release 2.0."; \
	  echo "# Generated by make v2-eco-lengths-record from the stitching record of make v2-eco."; \
	  echo "# level chain length"; \
	  $(SCAN_RECORDS) lengths fmc_top $(V2_ECO_RECORD) ) > $(V2_ECO_LENGTHS)

# The cells out of reach on the routed 2.1 top, as the spare check lists them. The check fails
# here until the record holds them, so only its list is taken.
v2-eco-misses-record: v2-eco
	mkdir -p $(V2_ECO_CHECKS_BUILD)/spares
	rm -f $(V2_ECO_CHECKS_BUILD)/spares/misses_found.txt
	-$(call v2_eco_spare_check,SPARE_MISSES_OUT=$(V2_ECO_CHECKS_BUILD)/spares/misses_found.txt) \
	  > $(V2_ECO_CHECKS_BUILD)/spares/misses_record.log 2>&1
	grep '^spares fmc_top-reach ' $(V2_ECO_CHECKS_BUILD)/spares/misses_record.log
	( echo "# Logic cells of the release 2.1 top beyond the 150 um reach of a complete spare cluster,"; \
	  echo "# a miss of release 2.1: the clusters whose cells the ECO used are no longer complete."; \
	  echo "# Generated by make v2-eco-misses-record from the spare check of the routed 2.1 top."; \
	  echo "# instance distance_um"; \
	  sed '/^#/d' $(V2_ECO_CHECKS_BUILD)/spares/misses_found.txt ) > $(V2_ECO_MISSES)
