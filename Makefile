include tools/tools.mk
include flow/fmc_part/rules.mk
include flow/fmc_top/rules.mk
include flow/fmc_part_v3_eco/rules.mk
include flow/fmc_top_v3_eco/rules.mk flow/fmc_top_v3_eco2/rules.mk
include checks/sims.mk
include checks/flat.mk
include checks/clock_tree.mk
include checks/spares.mk
include tools/equiv.mk
include checks/mutant_proofs.mk
include flow/handoff/pins.mk
include flow/handoff/density.mk
include flow/handoff/views.mk
include flow/handoff/masks.mk flow/handoff/releases.mk
include checks/antenna.mk
include checks/power.mk
include releases/rules.mk
include eco/sources.mk
include checks/v3_eco.mk checks/v3_eco2.mk
include checks/floorplan.mk

SIGNOFF ?= signoff
FLOORPLAN_CHECK = $(PNR_BATCH) checks/floorplan.tcl

.PHONY: ci bench mutants-draw placed routed layout-gate early check-floorplan test-checks sims flat clock proofs equiv \
  spares checks handoff handoff-check signoff-runs signoff antenna-strict power-stream clean \
  eco-3.1 layout-gate-3.1 checks-3.1 release-3.0-record \
  bench-3.2 mutants-draw-3.2 eco-3.2 layout-gate-3.2 checks-3.2 signoff-runs-3.2 signoff-3.0 signoff-3.2

# What CI runs on every landing: release 3.2's bench with mutants at both levels, both 3.0 levels to
# GDS with their layout gates and early runs, the 3.1 partition ECO and the 3.2 top ECO on them with
# their layout gates, the project's own checks of 3.0, 3.1 and 3.2, and 3.2's hand-off read-back.
# 3.2's bench holds the function of 3.0 and 3.1 with 3.2's scan-mode handshake, which their tops
# fail. The proofs and the bench read sources alone and write folders of their own, so once the
# patched copies of the sources are made they run beside the layouts; the ECOs' own checks and 3.2's
# hand-off read-back, which read the built layouts, run beside the layout gates once the ECOs are
# built. Their logs follow once all are done.
ci:
	mkdir -p build
	$(MAKE) --no-print-directory scan-ready-sources
	$(MAKE) --no-print-directory proofs > build/ci-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory bench-3.2 > build/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory routed eco-3.2; built=$$?; eco=""; handoff=""; \
	if [ $$built -eq 0 ]; then \
	  $(MAKE) --no-print-directory checks-3.1 checks-3.2 > build/ci-checks-eco.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory handoff-check-3.2 > build/ci-handoff.log 2>&1 & handoff=$$!; \
	fi; \
	$(MAKE) --no-print-directory layout-gate layout-gate-3.1 layout-gate-3.2 early checks; rest=$$?; \
	wait $$proofs; status=$$?; wait $$bench; benches=$$?; checks=1; readback=1; \
	if [ -n "$$eco" ]; then wait $$eco; checks=$$?; fi; \
	if [ -n "$$handoff" ]; then wait $$handoff; readback=$$?; fi; \
	cat build/ci-proofs.log build/ci-bench.log; for log in build/ci-checks-eco.log build/ci-handoff.log; do [ -f $$log ] && cat $$log; done; \
	echo "ci: proofs exit status $$status, bench $$benches, ECO checks $$checks, hand-off read-back $$readback, build $$built, the rest $$rest"; \
	[ $$built -eq 0 ] && [ $$rest -eq 0 ] && [ $$status -eq 0 ] && [ $$benches -eq 0 ] && [ $$checks -eq 0 ] && [ $$readback -eq 0 ]

# the RTL and testbench against the specification, with mutants, each level in its own folder
bench:
	$(SIGNOFF) run signoff/fmc_part_v3.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_part_v3.bench
	$(SIGNOFF) run signoff/fmc_top_v3.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top_v3.bench

# a second mutant draw of the partition, whose seed was found by trying draws until one took a line of
# the 3.0 RTL change (runs/bench.rst)
mutants-draw:
	$(SIGNOFF) run signoff/fmc_part_v3.toml --only design,mutants --seed 1 --out build/signoff/fmc_part_v3.seed1

# the proofs that three surviving mutants of the partition and one of the top change no output, with the
# cases they must fail on
proofs:
	$(MAKE) --no-print-directory proof-mutants test-proof-mutants

# Release 3.2's patched RTL, model and testbench, with mutants, at both configurations. The
# partition's RTL is 3.1's; its bench runs it inside 3.2's top.
bench-3.2: scan-ready-sources
	$(SIGNOFF) run signoff/fmc_part_v3_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_part_v3_eco.bench
	$(SIGNOFF) run signoff/fmc_top_v3_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc_top_v3_eco2.bench

# a second mutant draw of each level, as for 3.0: the partition's RTL changed in 3.1, the top's in 3.2
mutants-draw-3.2: scan-ready-sources
	$(SIGNOFF) run signoff/fmc_part_v3_eco.toml --only design,mutants --seed 1 --out build/signoff/fmc_part_v3_eco.seed1
	$(SIGNOFF) run signoff/fmc_top_v3_eco2.toml --only design,mutants --seed 1 --out build/signoff/fmc_top_v3_eco2.seed1

# both levels placed at full size, with their pictures
placed: fmc_part-placed fmc_top-placed

# both levels routed to GDS, with the partition's views for the top
routed: placed
	$(MAKE) --no-print-directory fmc_part-final fmc_part-views
	$(MAKE) --no-print-directory fmc_top-final

# release 3.1: the metal-only ECO of the routed 3.0 partition, its views, and the 3.0 top assembled with it
eco-3.1: routed
	$(MAKE) --no-print-directory fmc_top_v3_eco-final

# release 3.2: the metal-only ECO of the routed 3.0 top, assembled with the 3.1 partition
eco-3.2: eco-3.1
	$(MAKE) --no-print-directory fmc_top_v3_eco2-final

# the routed layouts, judged by sign-off: slack, constraints, placement, macros, supplies, routing and antennas
LAYOUT_GATE := slack,constrained,sdc,exceptions,placement,macros,grid,routing,antenna
layout-gate: routed
	$(SIGNOFF) run signoff/fmc_part_v3.toml --only $(LAYOUT_GATE) --out build/signoff/fmc_part_v3.layout
	$(SIGNOFF) run signoff/fmc_top_v3.toml --only $(LAYOUT_GATE) --out build/signoff/fmc_top_v3.layout

# the 3.1 layouts, judged the same way and against 3.0's by [frozen]
layout-gate-3.1: eco-3.1
	$(SIGNOFF) run signoff/fmc_part_v3_eco.toml --only $(LAYOUT_GATE),frozen --out build/signoff/fmc_part_v3_eco.layout
	$(SIGNOFF) run signoff/fmc_top_v3_eco.toml --only $(LAYOUT_GATE),frozen --out build/signoff/fmc_top_v3_eco.layout

# the 3.2 top, judged the same way and against 3.0's by [frozen]; its partition is 3.1's
layout-gate-3.2: eco-3.2
	$(SIGNOFF) run signoff/fmc_top_v3_eco2.toml --only $(LAYOUT_GATE),frozen --out build/signoff/fmc_top_v3_eco2.layout

# constraints and taps of each placed level, in every mode and corner, spare flops among the registers
early: placed
	$(SIGNOFF) run signoff/fmc_part_v3.toml --early $(FMC_PART_PLACED_DEF) --out build/signoff/fmc_part_v3.early
	$(SIGNOFF) run signoff/fmc_top_v3.toml --early $(FMC_TOP_PLACED_DEF) --out build/signoff/fmc_top_v3.early

# floorplan and scan targets of both levels, placed and routed, spares counted apart
FMC_PART_CHECK_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)
check-floorplan: routed
	for stage in placed final; do \
	  def=$(FMC_PART_PLACED_DEF); [ $$stage = final ] && def=$(FMC_PART_FINAL)/fmc_part.def; \
	  FMC_LEVEL=fmc_part FMC_STAGE=$$stage FMC_DEF=$$def FMC_CONFIG=flow/fmc_part/config.mk \
	  FMC_LEFS="$(FMC_PART_CHECK_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="0 3" $(FLOORPLAN_CHECK) || exit 1; \
	  def=$(FMC_TOP_PLACED_DEF); [ $$stage = final ] && def=$(FMC_TOP_FINAL)/fmc_top.def; \
	  FMC_LEVEL=fmc_top FMC_STAGE=$$stage FMC_DEF=$$def FMC_CONFIG=flow/fmc_top/config.mk \
	  FMC_LEFS="$(FMC_TOP_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="16 18" $(FLOORPLAN_CHECK) || exit 1; \
	done

# the floorplan check must fail on a layout that breaks the plan
test-checks: placed
	sh tests/check_floorplan_faults.sh "$(FLOORPLAN_CHECK)" $(FMC_PART_PLACED_DEF) "$(FMC_PART_CHECK_LEFS)" \
	  $(FMC_TOP_PLACED_DEF) "$(FMC_TOP_LEFS)"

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

# the last netlist of each level's flow against its RTL
equiv: routed
	$(MAKE) --no-print-directory equiv-fmc_part equiv-fmc_top test-equiv

# the spare clusters of both levels, with the cases the check must fail on
spares: routed
	$(MAKE) --no-print-directory check-spares test-spares

# every own check of the routed levels
checks: check-floorplan test-checks sims flat clock equiv spares

# the project's own checks of the 3.1 layouts, on the results of eco-3.1: the ECO's record (abstract
# and top against 3.0's, the edit's floors), floorplan and scan, scan and reset simulations, spares,
# flat timing, clock trees and equivalence, each with its fault cases
checks-3.1:
	$(MAKE) --no-print-directory eco-3.1-checks test-fmc_part_v3_eco-edit check-floorplan-3.1 test-checks-3.1 \
	  sims-3.1 check-spares-3.1 test-spares-3.1 flat-3.1 clock-3.1 equiv-3.1

# the project's own checks of the 3.2 top, on the results of eco-3.2: the bench's scan-mode reset case
# against 3.1's sources and 3.2's, the edit's floors, floorplan and
# scan, scan and reset simulations, spares, flat timing, clock trees and equivalence, with the ECO top
# against 3.1's RTL, each with its fault cases
checks-3.2:
	$(MAKE) --no-print-directory test-scan-ready-bench test-fmc_top_v3_eco2-edit check-floorplan-3.2 test-checks-3.2 \
	  sims-3.2 check-spares-3.2 test-spares-3.2 flat-3.2 clock-3.2 equiv-3.2 test-equiv-3.2

# the hand-off views read back as the chip team would, with the cases the read-back must fail on
handoff-check: routed
	$(MAKE) --no-print-directory handoff-views handoff-readback test-handoff-readback

# everything for chip integration of release 3.2 in build/handoff-3.2: views of the 3.2 top
# assembled with the 3.1 partition and of that partition, pin map and budgets against 3.0's, flat
# timing reports, the mask change list, and the spare lists with the used spares marked; the
# hand-offs of 3.0 and 3.1 are make handoff-3.0 and make handoff-3.1
handoff: eco-3.2
	$(MAKE) --no-print-directory check-spares check-spares-3.1 check-spares-3.2
	$(MAKE) --no-print-directory handoff-pins $(HANDOFF_30)
	$(MAKE) --no-print-directory handoff-3.2

# The full sign-off of both levels of each release. The top's run reads the partition's report for
# the block that its DRC and LVS take as a black box, so it waits for that run.
signoff-runs:
	$(SIGNOFF) run signoff/fmc_part_v3.toml
	$(SIGNOFF) run signoff/fmc_top_v3.toml

signoff-runs-3.2:
	$(SIGNOFF) run signoff/fmc_part_v3_eco.toml
	$(SIGNOFF) run signoff/fmc_top_v3_eco2.toml

# Release 3.0 from its sources to GDS, checked against its layout record, release 3.1 as its
# partition's metal-only ECO and release 3.2 as its top's, with the project's own checks, the power
# breakdowns, the kit's antenna deck on each top and the hand-offs of 3.0 and 3.2. 3.0 and 3.2 are
# judged in full; 3.0's tops and 3.1's fail the testbench's scan-mode checks that 3.2 mends (listed
# in signoff/pending), and 3.1's top is judged on its layout alone, its partition being 3.2's. Once
# all are built the releases are judged side by side, the ECOs' own checks first, before 3.0's side
# reinstalls its routed results; 3.2's power against 3.0's and its hand-off, whose pins are judged
# against 3.0's, follow.
signoff: routed
	$(MAKE) --no-print-directory release-3.0-record
	$(MAKE) --no-print-directory eco-3.2
	$(MAKE) --no-print-directory signoff-3.0 > build/signoff-3.0.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-3.2 > build/signoff-3.2.log 2>&1; eco=$$?; \
	wait $$base; status=$$?; cat build/signoff-3.0.log build/signoff-3.2.log; \
	echo "signoff: 3.0 exit status $$status, 3.2 $$eco"; [ $$status -eq 0 ] && [ $$eco -eq 0 ]
	$(MAKE) --no-print-directory power-breakdown-3.2 handoff-3.2

signoff-3.0:
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory bench mutants-draw early checks proofs antenna-strict power-breakdown power-stream \
	  test-power-breakdown handoff-3.0

signoff-3.2:
	$(MAKE) --no-print-directory checks-3.1 checks-3.2
	$(MAKE) --no-print-directory signoff-runs-3.2
	$(MAKE) --no-print-directory layout-gate-3.1 mutants-draw-3.2 antenna-strict-3.2 power-stream-3.2

# the 3.0 layouts as this checkout built them, against the release record
release-3.0-record:
	cd $(REPO_ROOT) && python3 releases/digest.py check releases/3.0.sha256

# power over the compare stream, the same workload windowed on the bench's stream figures, broken down
# by group; the top's stream figure is its own cells over the stream and four times the partition's
power-stream:
	$(SIGNOFF) run signoff/fmc_part_v3_stream.toml --only power --out build/signoff/fmc_part_v3.stream
	$(SIGNOFF) run signoff/fmc_top_v3_stream.toml --only power --out build/signoff/fmc_top_v3.stream
	$(MAKE) --no-print-directory power-breakdown POWER_PART_RUN=$(REPO_ROOT)/build/signoff/fmc_part_v3.stream \
	  POWER_TOP_RUN=$(REPO_ROOT)/build/signoff/fmc_top_v3.stream POWER_COUNTED=$(REPO_ROOT)/build/signoff/fmc_part_v3

# the kit's stricter antenna deck on the top, with the cases it must fail on
antenna-strict: routed
	$(MAKE) --no-print-directory check-antenna-strict test-antenna-strict

clean:
	rm -rf build/*
