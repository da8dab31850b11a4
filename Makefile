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

.PHONY: ci bench eco eco-bench routed layout-gate early check-floorplan test-checks sims flat clock proofs handoff handoff-check equiv placed signoff clean

# what CI runs on every landing
ci: bench eco-bench proofs routed layout-gate equiv early check-floorplan test-checks sims flat clock \
  eco eco-layout-gate eco-checks handoff-check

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

# The hand-off is of release 1.1: views, pin map, flat timing and densities of the ECO top.
HANDOFF_ECO = HANDOFF_TOP_FINAL=$(FMC_TOP_ECO_FINAL) PINMAP_TOP_DEF=$(FMC_TOP_ECO_FINAL)/fmc_top.def \
  DENSITY_GDS=$(FMC_TOP_ECO_FINAL)/fmc_top.gds $(ECO_FLAT)

# the hand-off views read back as the chip team would, with the cases the read-back must fail on
handoff-check: eco
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback $(HANDOFF_ECO)

# everything for chip integration in build/handoff: views, pin map and budgets, flat timing
# reports and layer densities
handoff: handoff-check
	$(MAKE) --no-print-directory handoff-pins handoff-timing handoff-density $(HANDOFF_ECO)

# every level from its sources to GDS, the 1.0 top and the 1.1 ECO top judged in full, with the project's own checks
signoff: eco
	$(SIGNOFF) run signoff/fmc_part.toml
	$(SIGNOFF) run signoff/fmc_top.toml
	$(SIGNOFF) run signoff/fmc_top_eco.toml
	$(MAKE) --no-print-directory check-floorplan test-checks sims flat clock proofs equiv eco-checks handoff

clean:
	rm -rf build/*
