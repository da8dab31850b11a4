# Release 2.0: both levels laid out afresh with spare clusters, judged by
# sign-off and by the project's own checks, each check in a folder of its own.
V2_CHECKS_BUILD ?= $(REPO_ROOT)/build/v2-checks
V2_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile
FMC_PART_V2_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)
FMC_TOP_V2_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x32) $(FMC_PART_V2_VIEWS)/fmc_part.lef
FMC_PART_V2_PLAN = $(FMC_PART_V2_REPORTS)/spares_plan.txt
FMC_TOP_V2_PLAN = $(FMC_TOP_V2_REPORTS)/spares_plan.txt

# the flat check on the 2.0 levels, also read by the hand-off's pin map
V2_FLAT = FLAT_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v FLAT_PART_SPEF_SLOW=$(FMC_PART_V2_FINAL)/fmc_part_slow.spef \
  FLAT_PART_SPEF_FAST=$(FMC_PART_V2_FINAL)/fmc_part_fast.spef \
  FLAT_TOP_NETLIST=$(FMC_TOP_V2_FINAL)/fmc_top.v FLAT_TOP_SPEF_SLOW=$(FMC_TOP_V2_FINAL)/fmc_top_slow.spef \
  FLAT_TOP_SPEF_FAST=$(FMC_TOP_V2_FINAL)/fmc_top_fast.spef FLAT_BUILD=$(V2_CHECKS_BUILD)/flat

.PHONY: v2-placed v2 v2-layout-gate v2-early v2-floorplan v2-spares test-v2-spares v2-sims v2-flat \
  v2-clock v2-equiv v2-checks

# both 2.0 levels placed, with their pictures
v2-placed:
	$(V2_MAKE) fmc_part_v2-placed
	$(V2_MAKE) fmc_top_v2-placed

# both 2.0 levels routed to GDS, with the partition's views for the top
v2: v2-placed
	$(V2_MAKE) fmc_part_v2-final fmc_part_v2-views
	$(V2_MAKE) fmc_top_v2-final

# the routed 2.0 layouts, judged by sign-off as the 1.0 layouts are
v2-layout-gate: v2
	$(SIGNOFF) run signoff/fmc_part_v2.toml --only $(LAYOUT_GATE) --out build/signoff/fmc_part_v2.layout
	$(SIGNOFF) run signoff/fmc_top_v2.toml --only $(LAYOUT_GATE) --out build/signoff/fmc_top_v2.layout

# constraints and taps of each placed 2.0 level, spare flops among the registers
v2-early: v2-placed
	$(SIGNOFF) run signoff/fmc_part_v2.toml --early $(FMC_PART_V2_PLACED_DEF) --out build/signoff/fmc_part_v2.early
	$(SIGNOFF) run signoff/fmc_top_v2.toml --early $(FMC_TOP_V2_PLACED_DEF) --out build/signoff/fmc_top_v2.early

# floorplan and scan targets of both 2.0 levels, placed and routed, spares counted apart
v2-floorplan: v2
	for stage in placed final; do \
	  def=$(FMC_PART_V2_PLACED_DEF); [ $$stage = final ] && def=$(FMC_PART_V2_FINAL)/fmc_part.def; \
	  FMC_LEVEL=fmc_part FMC_STAGE=$$stage FMC_DEF=$$def FMC_CONFIG=flow/fmc_part/config.mk \
	  FMC_LEFS="$(FMC_PART_V2_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="0 3" $(FLOORPLAN_CHECK) || exit 1; \
	  def=$(FMC_TOP_V2_PLACED_DEF); [ $$stage = final ] && def=$(FMC_TOP_V2_FINAL)/fmc_top.def; \
	  FMC_LEVEL=fmc_top FMC_STAGE=$$stage FMC_DEF=$$def FMC_CONFIG=flow/fmc_top/config.mk \
	  FMC_LEFS="$(FMC_TOP_V2_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="16 18" $(FLOORPLAN_CHECK) || exit 1; \
	done

# the spare clusters of both levels, placed and routed: count, reach, barred areas,
# ties, dont_touch, clocks and open outputs (reach 150 um, the top's 30 um margins barred,
# specification, section Release 2.0)
spare_check = SPARE_LEVEL=$(1) SPARE_ODB=$(2) SPARE_PLAN=$(3) SPARE_CHECK_REACH=150 SPARE_CHECK_MARGIN=$(4) $(5) \
  $(PNR_BATCH) $(REPO_ROOT)/checks/spares.tcl
v2-spares: v2
	mkdir -p $(V2_CHECKS_BUILD)/spares
	$(call spare_check,fmc_part-placed,$(FMC_PART_V2_RESULTS)/3_place.odb,$(FMC_PART_V2_PLAN),0,)
	$(call spare_check,fmc_top-placed,$(FMC_TOP_V2_RESULTS)/3_place.odb,$(FMC_TOP_V2_PLAN),30,)
	$(call spare_check,fmc_part,$(FMC_PART_V2_FINAL)/fmc_part.odb,$(FMC_PART_V2_PLAN),0,\
	  SPARE_LIST=$(V2_CHECKS_BUILD)/spares/fmc_part_spares.txt)
	$(call spare_check,fmc_top,$(FMC_TOP_V2_FINAL)/fmc_top.odb,$(FMC_TOP_V2_PLAN),30,\
	  SPARE_LIST=$(V2_CHECKS_BUILD)/spares/fmc_top_spares.txt)

# the spare check must fail on a layout with one cluster removed and on one with a spare input left open
test-v2-spares: v2
	mkdir -p $(V2_CHECKS_BUILD)/spares
	for level in fmc_part fmc_top; do \
	  odb=$(FMC_PART_V2_FINAL)/fmc_part.odb; plan=$(FMC_PART_V2_PLAN); margin=0; \
	  [ $$level = fmc_top ] && { odb=$(FMC_TOP_V2_FINAL)/fmc_top.odb; plan=$(FMC_TOP_V2_PLAN); margin=30; }; \
	  for fault in remove_cluster:clusters open_input:tied; do \
	    log=$(V2_CHECKS_BUILD)/spares/$$level-$${fault%%:*}.log; \
	    ! $(call spare_check,$$level,$$odb,$$plan,$$margin,SPARE_FAULT=$${fault%%:*}) > $$log 2>&1 \
	      || { echo "$$level $${fault%%:*}: the check passed"; exit 1; }; \
	    grep -E "^spares $$level-$${fault##*:} FAIL" $$log || { echo "$$level $${fault%%:*}: $${fault##*:} did not fail"; exit 1; }; \
	  done; \
	done
	@echo "test-v2-spares: the check failed on every case"

# scan shift through every chain, lengths as in 1.0 (partition) and 1.1 (top), and reset from X
V2_SIMS = SIMS_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v SIMS_PART_RECORD=$(FMC_PART_V2_REPORTS)/scan_chains.txt \
  SIMS_TOP_NETLIST=$(FMC_TOP_V2_FINAL)/fmc_top.v SIMS_TOP_RECORD=$(FMC_TOP_V2_REPORTS)/scan_chains.txt \
  SIMS_BUILD=$(V2_CHECKS_BUILD)/sims
V2_LENGTHS := $(REPO_ROOT)/checks/scan_shift/released_chain_lengths.txt
v2-sims: v2
	$(V2_MAKE) check-scan-fmc_part check-scan-fmc_top check-reset-fmc_part check-reset-fmc_top $(V2_SIMS) \
	  SIMS_PART_LENGTHS=$(V2_LENGTHS) SIMS_TOP_LENGTHS=$(V2_LENGTHS)

# the released chain lengths, counted from the stitching records of the 1.0 partition and the 1.1 top;
# make signoff, which builds both, checks that the committed record still equals them
SCAN_RECORDS = python3 -B $(REPO_ROOT)/checks/scan_shift/records.py
define scan_lengths
	( echo "# Chain lengths of the released stitching, which release 2.0 keeps: the partition's"; \
	  echo "# chains 0 to 3 of release 1.0 and the top's chains 16 to 18 of release 1.1."; \
	  echo "# Generated by make scan-lengths-record from the stitching records of make routed and make eco."; \
	  echo "# level chain length"; \
	  $(SCAN_RECORDS) lengths fmc_part $(FMC_PART_REPORTS)/scan_chains.txt && \
	  $(SCAN_RECORDS) lengths fmc_top $(FMC_TOP_ECO_REPORTS)/scan_chains.txt ) > $(1)
endef

.PHONY: scan-lengths-record check-scan-lengths-record
scan-lengths-record: eco
	$(call scan_lengths,$(V2_LENGTHS))

check-scan-lengths-record: eco
	mkdir -p $(V2_CHECKS_BUILD)
	$(call scan_lengths,$(V2_CHECKS_BUILD)/released_chain_lengths.txt)
	cmp $(V2_LENGTHS) $(V2_CHECKS_BUILD)/released_chain_lengths.txt

# flat timing over both 2.0 levels, budgets in all four copies
v2-flat: v2
	$(V2_MAKE) check-flat $(V2_FLAT)

# insertion delay and skew of both clock trees at every corner, spare flops among the sinks
v2-clock: v2
	$(V2_MAKE) check-clock-tree CLOCK_TREE_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v \
	  CLOCK_TREE_PART_SPEF_SLOW=$(FMC_PART_V2_FINAL)/fmc_part_slow.spef \
	  CLOCK_TREE_PART_SPEF_TYP=$(FMC_PART_V2_FINAL)/fmc_part_typ.spef \
	  CLOCK_TREE_PART_SPEF_FAST=$(FMC_PART_V2_FINAL)/fmc_part_fast.spef \
	  CLOCK_TREE_TOP_NETLIST=$(FMC_TOP_V2_FINAL)/fmc_top.v \
	  CLOCK_TREE_TOP_SPEF_SLOW=$(FMC_TOP_V2_FINAL)/fmc_top_slow.spef \
	  CLOCK_TREE_TOP_SPEF_TYP=$(FMC_TOP_V2_FINAL)/fmc_top_typ.spef CLOCK_TREE_TOP_SPEF_FAST=$(FMC_TOP_V2_FINAL)/fmc_top_fast.spef \
	  CLOCK_TREE_BUILD=$(V2_CHECKS_BUILD)/clock_tree

# the 2.0 netlists against their RTL: the partition's, and the top's patched sources
v2-equiv: v2
	$(V2_MAKE) equiv-fmc_part EQUIV_PART_NETLIST=$(FMC_PART_V2_FINAL)/fmc_part.v \
	  EQUIV_BUILD=$(shell readlink -f $(REPO_ROOT)/build)/equiv-v2
	$(V2_MAKE) equiv-fmc_top EQUIV_TOP_NETLIST=$(FMC_TOP_V2_FINAL)/fmc_top.v \
	  FMC_TOP_SOURCES="$(FMC_TOP_ECO_SOURCES)" EQUIV_BUILD=$(shell readlink -f $(REPO_ROOT)/build)/equiv-v2

v2-checks: v2-floorplan v2-spares test-v2-spares v2-sims v2-flat v2-clock v2-equiv
