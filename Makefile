include tools/tools.mk
include flow/fmc_part/rules.mk
include flow/fmc_top/rules.mk
include checks/sims.mk
include checks/flat.mk
include checks/clock_tree.mk
include tools/equiv.mk
include checks/mutant_proofs.mk
include flow/handoff/pins.mk
include flow/handoff/density.mk
include flow/handoff/views.mk
include eco/sources.mk
include flow/fmc_top_eco/rules.mk
include checks/eco.mk
include flow/fmc_part_v2/rules.mk
include flow/fmc_top_v2/rules.mk
include checks/v2.mk
include flow/fmc_top_v2_eco/rules.mk
include checks/v2_eco.mk
include flow/handoff/mask.mk
include checks/antenna.mk

SIGNOFF ?= signoff
LEVELS := fmc_part fmc_top
FLOORPLAN_CHECK = $(PNR_BATCH) checks/floorplan.tcl

.PHONY: ci bench eco eco-bench v2-eco v2-eco-bench v2-eco-mutants-draw v2-eco-layout-gate routed layout-gate early check-floorplan test-checks sims flat clock proofs handoff handoff-check \
  handoff-2.0 handoff-1.1 antenna-strict signoff-runs equiv placed signoff clean

# what CI runs on every landing: the 2.0 levels and the 2.1 ECO on them, from the benches to the
# hand-off's read-back of 2.1. The 1.0 rebuild with its byte-for-byte comparison, the 1.1 ECO and
# bench, and the 2.0 hand-off are judged by make signoff.
ci: bench v2-eco-bench proofs v2 v2-layout-gate v2-early v2-checks v2-eco v2-eco-layout-gate v2-eco-checks handoff-check

# the RTL and testbench against the specification, with mutants, each level in its own folder
bench:
	$(SIGNOFF) run signoff/fmc_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_part.bench
	$(SIGNOFF) run signoff/fmc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top.bench

# the release 1.1 testbench on the patched RTL, with mutants
eco-bench: eco-sources
	$(SIGNOFF) run signoff/fmc_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top_eco.bench

# the release 2.1 testbench on the doubly patched RTL, with mutants
v2-eco-bench: branched-sources
	$(SIGNOFF) run signoff/fmc_top_v2_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top_v2_eco.bench

# a second mutant draw of 2.1, whose seed was found by trying draws until one took a line of the
# BRANCHED patch (runs/bench.rst)
v2-eco-mutants-draw: branched-sources
	$(SIGNOFF) run signoff/fmc_top_v2_eco.toml --only design,mutants --seed 10 --out build/signoff/fmc_top_v2_eco.seed10

# the 2.1 ECO top judged by sign-off: what the layout gate judges, and what the ECO keeps of 2.0
v2-eco-layout-gate: v2-eco
	$(SIGNOFF) run signoff/fmc_top_v2_eco.toml --only $(LAYOUT_GATE),frozen --out build/signoff/fmc_top_v2_eco.layout

# the proofs that two surviving mutants of the partition change no output, with the cases they must fail on
proofs:
	$(MAKE) --no-print-directory proof-mutants test-proof-mutants

# both levels placed at full size, with their pictures
placed: fmc_part-placed fmc_top-placed

# both levels routed to GDS, with the partition's views for the top
routed: placed
	$(MAKE) --no-print-directory fmc_part-final fmc_part-views
	$(MAKE) --no-print-directory fmc_top-final

# release 1.1: the ECO on the routed 1.0 top, and the patched RTL synthesized for its equivalence check
eco: routed
	$(MAKE) --no-print-directory fmc_top_eco-synth fmc_top_eco-final

# release 2.1: the BRANCHED ECO on the routed 2.0 top, and the doubly patched RTL synthesized for its equivalence check
v2-eco: v2
	$(MAKE) --no-print-directory fmc_top_v2_eco-synth fmc_top_v2_eco-final fmc_top_v2_eco-paths fmc_top_v2_eco-picture

# the routed layouts, judged by sign-off: slack, constraints, placement, macros, supplies, routing and antennas
LAYOUT_GATE := slack,constrained,sdc,exceptions,placement,macros,grid,routing,antenna
layout-gate: routed
	$(SIGNOFF) run signoff/fmc_part.toml --only $(LAYOUT_GATE) --out build/signoff/fmc_part.layout
	$(SIGNOFF) run signoff/fmc_top.toml --only $(LAYOUT_GATE) --out build/signoff/fmc_top.layout

# the last netlist of each level's flow against its RTL
equiv: routed
	$(MAKE) --no-print-directory equiv-fmc_part equiv-fmc_top test-equiv

# netlist simulations of scan and reset, with the cases they must fail on
sims: routed
	$(MAKE) --no-print-directory check-scan-fmc_part check-scan-fmc_top check-reset-fmc_part check-reset-fmc_top
	$(MAKE) --no-print-directory test-scan-check test-reset-check

# flat timing across both levels and the partition budgets in their four places
flat: routed
	$(MAKE) --no-print-directory check-flat test-flat-check test-handoff-pins

# insertion delay and skew of both clock trees at every corner, with the cases they must fail on
clock: routed
	$(MAKE) --no-print-directory check-clock-tree test-clock-tree-check

# constraints and taps of each placed level, in every mode and corner
early: placed
	$(SIGNOFF) run signoff/fmc_part.toml --early $(FMC_PART_PLACED_DEF)
	$(SIGNOFF) run signoff/fmc_top.toml --early $(FMC_TOP_PLACED_DEF)

# floorplan and scan targets of both levels, placed and routed
FMC_PART_CHECK_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)
check-floorplan: routed
	for stage in placed final; do \
	  def=$(FMC_PART_PLACED_DEF); [ $$stage = final ] && def=build/fmc_part/final/fmc_part.def; \
	  FMC_LEVEL=fmc_part FMC_STAGE=$$stage FMC_DEF=$$def FMC_CONFIG=flow/fmc_part/config.mk \
	  FMC_LEFS="$(FMC_PART_CHECK_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="0 3" $(FLOORPLAN_CHECK) || exit 1; \
	  def=$(FMC_TOP_PLACED_DEF); [ $$stage = final ] && def=build/fmc_top/final/fmc_top.def; \
	  FMC_LEVEL=fmc_top FMC_STAGE=$$stage FMC_DEF=$$def FMC_CONFIG=flow/fmc_top/config.mk \
	  FMC_LEFS="$(FMC_TOP_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="16 18" $(FLOORPLAN_CHECK) || exit 1; \
	done

# the floorplan check must fail on a layout that breaks the plan
test-checks: placed
	sh tests/check_floorplan_faults.sh "$(FLOORPLAN_CHECK)" $(FMC_PART_PLACED_DEF) "$(FMC_PART_CHECK_LEFS)" \
	  $(FMC_TOP_PLACED_DEF) "$(FMC_TOP_LEFS)"

# The hand-off is of release 2.1: views, pin map, flat timing, densities and spare lists of the 2.1
# top on the 2.0 partition, with the mask change list against the 2.0 top.
HANDOFF_V2_ECO = HANDOFF_TOP_FINAL=$(FMC_TOP_V2_ECO_FINAL) HANDOFF_PART_FINAL=$(FMC_PART_V2_FINAL) \
  HANDOFF_PART_VIEWS=$(FMC_PART_V2_VIEWS) PINMAP_TOP_DEF=$(FMC_TOP_V2_ECO_FINAL)/fmc_top.def \
  PINMAP_PART_DEF=$(FMC_PART_V2_FINAL)/fmc_part.def DENSITY_GDS=$(FMC_TOP_V2_ECO_FINAL)/fmc_top.gds $(V2_ECO_FLAT)

# Release 2.0's hand-off, of the 2.0 levels, in a folder of its own.
HANDOFF_V2 = HANDOFF_TOP_FINAL=$(FMC_TOP_V2_FINAL) HANDOFF_PART_FINAL=$(FMC_PART_V2_FINAL) \
  HANDOFF_PART_VIEWS=$(FMC_PART_V2_VIEWS) PINMAP_TOP_DEF=$(FMC_TOP_V2_FINAL)/fmc_top.def \
  PINMAP_PART_DEF=$(FMC_PART_V2_FINAL)/fmc_part.def DENSITY_GDS=$(FMC_TOP_V2_FINAL)/fmc_top.gds $(V2_FLAT) \
  HANDOFF_DIR=$(REPO_ROOT)/build/handoff-2.0 HANDOFF_WORK=$(REPO_ROOT)/build/handoff-work-2.0

# Release 1.1's hand-off, of the ECO top on the 1.0 partition, in a folder of its own.
HANDOFF_ECO = HANDOFF_TOP_FINAL=$(FMC_TOP_ECO_FINAL) PINMAP_TOP_DEF=$(FMC_TOP_ECO_FINAL)/fmc_top.def \
  DENSITY_GDS=$(FMC_TOP_ECO_FINAL)/fmc_top.gds $(ECO_FLAT) \
  HANDOFF_DIR=$(REPO_ROOT)/build/handoff-1.1 HANDOFF_WORK=$(REPO_ROOT)/build/handoff-work-1.1

# the hand-off views read back as the chip team would, with the cases the read-back must fail on
handoff-check: v2-eco
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback $(HANDOFF_V2_ECO)

# everything for chip integration in build/handoff: views, pin map and budgets, flat timing
# reports, layer densities, the layers whose masks 2.1 changes, and the spare cells of both
# levels, each used spare of the top with its new function
handoff: handoff-check
	$(MAKE) --no-print-directory handoff-pins handoff-timing handoff-density $(HANDOFF_V2_ECO)
	$(MAKE) --no-print-directory handoff-mask-changes test-mask-changes
	$(MAKE) --no-print-directory v2-spares v2-eco-spares
	mkdir -p build/handoff/spares
	cp $(V2_CHECKS_BUILD)/spares/fmc_part_spares.txt build/handoff/spares/
	( cat $(V2_ECO_CHECKS_BUILD)/spares/fmc_top_spares.txt; \
	  echo "# spare cells that release 2.1 uses: instance cell function"; \
	  sed -n 's/^\(spare_[^ ]*\)/used \1/p' $(FMC_TOP_V2_ECO_USED) ) > build/handoff/spares/fmc_top_spares.txt
	wc -l build/handoff/spares/*.txt

# release 2.0's hand-off, as it was released, in build/handoff-2.0
handoff-2.0: v2
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback $(HANDOFF_V2)
	$(MAKE) --no-print-directory handoff-pins handoff-timing handoff-density $(HANDOFF_V2)
	$(MAKE) --no-print-directory v2-spares
	mkdir -p build/handoff-2.0/spares
	cp $(V2_CHECKS_BUILD)/spares/fmc_part_spares.txt $(V2_CHECKS_BUILD)/spares/fmc_top_spares.txt build/handoff-2.0/spares/

# release 1.1's hand-off, as it was released, in build/handoff-1.1
handoff-1.1: eco
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback $(HANDOFF_ECO)
	$(MAKE) --no-print-directory handoff-pins handoff-timing handoff-density $(HANDOFF_ECO)

# the kit's stricter antenna deck on both ECO tops, whose edits sign-off's antenna check judged
# from the technology LEF alone, with the cases it must fail on
antenna-strict: eco v2-eco
	$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(FMC_TOP_ECO_FINAL)/fmc_top.gds
	$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(FMC_TOP_V2_ECO_FINAL)/fmc_top.gds
	$(MAKE) --no-print-directory test-antenna-strict

# The full sign-off of every configuration, three side by side. A top's run reads its partition's
# report for the blocks that its DRC and LVS take as black boxes, so it waits for that run.
SIGNOFF_CONFIGS := fmc_part fmc_part_v2 fmc_top fmc_top_eco fmc_top_v2 fmc_top_v2_eco
signoff-runs: $(SIGNOFF_CONFIGS:%=signoff-run-%)
signoff-run-fmc_top signoff-run-fmc_top_eco: signoff-run-fmc_part
signoff-run-fmc_top_v2 signoff-run-fmc_top_v2_eco: signoff-run-fmc_part_v2
signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml

# every release from its sources to GDS and judged in full, with the project's own checks: the 1.0
# levels as released, the 1.1 ECO top on them, the 2.0 levels and the 2.1 ECO top on them, and the
# hand-offs of 2.1, 2.0 and 1.1
signoff: eco v2-eco
	$(MAKE) --no-print-directory -j3 --output-sync=target signoff-runs
	$(MAKE) --no-print-directory early check-floorplan test-checks sims flat clock proofs equiv \
	  eco-checks check-scan-lengths-record v2-early v2-checks v2-eco-checks v2-eco-mutants-draw antenna-strict \
	  handoff handoff-2.0 handoff-1.1

clean:
	rm -rf build/*
