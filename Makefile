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

SIGNOFF ?= signoff
LEVELS := fmc_part fmc_top
FLOORPLAN_CHECK = $(PNR_BATCH) checks/floorplan.tcl

.PHONY: ci bench eco eco-bench routed layout-gate early check-floorplan test-checks sims flat clock proofs handoff handoff-check \
  handoff-1.1 equiv placed signoff clean

# what CI runs on every landing: release 2.0 in full, from the benches to the hand-off's read-back.
# The 1.0 rebuild with its byte-for-byte comparison and the 1.1 ECO are judged by make signoff.
ci: bench eco-bench proofs v2 v2-layout-gate v2-early v2-checks handoff-check

# the RTL and testbench against the specification, with mutants, each level in its own folder
bench:
	$(SIGNOFF) run signoff/fmc_part.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_part.bench
	$(SIGNOFF) run signoff/fmc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top.bench

# the release 1.1 testbench on the patched RTL, with mutants
eco-bench: eco-sources
	$(SIGNOFF) run signoff/fmc_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top_eco.bench

# the proof that a surviving mutant changes no output, with the case it must fail on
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

# The hand-off is of release 2.0: views, pin map, flat timing, densities and spare lists of the 2.0 levels.
HANDOFF_V2 = HANDOFF_TOP_FINAL=$(FMC_TOP_V2_FINAL) HANDOFF_PART_FINAL=$(FMC_PART_V2_FINAL) \
  HANDOFF_PART_VIEWS=$(FMC_PART_V2_VIEWS) PINMAP_TOP_DEF=$(FMC_TOP_V2_FINAL)/fmc_top.def \
  PINMAP_PART_DEF=$(FMC_PART_V2_FINAL)/fmc_part.def DENSITY_GDS=$(FMC_TOP_V2_FINAL)/fmc_top.gds $(V2_FLAT)

# Release 1.1's hand-off, of the ECO top on the 1.0 partition, in a folder of its own.
HANDOFF_ECO = HANDOFF_TOP_FINAL=$(FMC_TOP_ECO_FINAL) PINMAP_TOP_DEF=$(FMC_TOP_ECO_FINAL)/fmc_top.def \
  DENSITY_GDS=$(FMC_TOP_ECO_FINAL)/fmc_top.gds $(ECO_FLAT) \
  HANDOFF_DIR=$(REPO_ROOT)/build/handoff-1.1 HANDOFF_WORK=$(REPO_ROOT)/build/handoff-work-1.1

# the hand-off views read back as the chip team would, with the cases the read-back must fail on
handoff-check: v2
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback $(HANDOFF_V2)

# everything for chip integration in build/handoff: views, pin map and budgets, flat timing
# reports, layer densities and the spare cells of both levels
handoff: handoff-check
	$(MAKE) --no-print-directory handoff-pins handoff-timing handoff-density $(HANDOFF_V2)
	$(MAKE) --no-print-directory v2-spares
	mkdir -p build/handoff/spares
	cp $(V2_CHECKS_BUILD)/spares/fmc_part_spares.txt $(V2_CHECKS_BUILD)/spares/fmc_top_spares.txt build/handoff/spares/
	wc -l build/handoff/spares/*.txt

# release 1.1's hand-off, as it was released, in build/handoff-1.1
handoff-1.1: eco
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback $(HANDOFF_ECO)
	$(MAKE) --no-print-directory handoff-pins handoff-timing handoff-density $(HANDOFF_ECO)

# every release from its sources to GDS and judged in full, with the project's own checks: the 1.0
# levels as released, the 1.1 ECO top on them and the 2.0 levels, and the hand-offs of 2.0 and 1.1
signoff: eco v2
	$(SIGNOFF) run signoff/fmc_part.toml
	$(SIGNOFF) run signoff/fmc_top.toml
	$(SIGNOFF) run signoff/fmc_top_eco.toml
	$(SIGNOFF) run signoff/fmc_part_v2.toml
	$(SIGNOFF) run signoff/fmc_top_v2.toml
	$(MAKE) --no-print-directory early check-floorplan test-checks sims flat clock proofs equiv \
	  eco-checks check-scan-lengths-record v2-early v2-checks handoff handoff-1.1

clean:
	rm -rf build/*
