include tools/tools.mk
include flow/fmc_part/rules.mk
include flow/fmc_top/rules.mk
include checks/sims.mk
include checks/flat.mk

SIGNOFF ?= signoff
LEVELS := fmc_part fmc_top
FLOORPLAN_CHECK = $(PNR_BATCH) checks/floorplan.tcl

.PHONY: ci bench early check-floorplan test-checks placed signoff clean

# what CI runs on every landing
ci: bench placed early check-floorplan test-checks

# specification checks of the RTL and testbench, each level in its own folder
bench:
	$(SIGNOFF) run signoff/fmc_part.toml --only lock,design,bench --out build/signoff/fmc_part.bench
	$(SIGNOFF) run signoff/fmc_top.toml --only lock,design,bench --out build/signoff/fmc_top.bench

# both levels placed at full size, with their pictures
placed: fmc_part-placed fmc_top-placed

# constraints and taps of each placed level, in every mode and corner
early: placed
	$(SIGNOFF) run signoff/fmc_part.toml --early $(FMC_PART_PLACED_DEF)
	$(SIGNOFF) run signoff/fmc_top.toml --early $(FMC_TOP_PLACED_DEF)

# floorplan and scan targets of the placed levels
check-floorplan: placed
	FMC_LEVEL=fmc_part FMC_DEF=$(FMC_PART_PLACED_DEF) FMC_CONFIG=flow/fmc_part/config.mk \
	FMC_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)" \
	FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="0 3" $(FLOORPLAN_CHECK)
	FMC_LEVEL=fmc_top FMC_DEF=$(FMC_TOP_PLACED_DEF) FMC_CONFIG=flow/fmc_top/config.mk \
	FMC_LEFS="$(FMC_TOP_LEFS)" \
	FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="16 18" $(FLOORPLAN_CHECK)

# the floorplan check must fail on a layout that breaks the plan
test-checks: placed
	sh tests/check_floorplan_faults.sh "$(FLOORPLAN_CHECK)" $(FMC_PART_PLACED_DEF) \
	  "$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)"

clean:
	rm -rf build/*
