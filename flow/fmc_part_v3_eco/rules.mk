FMC_PART_V3_ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 3.1 is a metal-only ECO on the routed 3.0 partition, with the 3.0 partition's spare cells.
FMC_PART_V3_ECO_BUILD ?= $(REPO_ROOT)/build/fmc_part_v3_eco
FMC_PART_V3_ECO_RESULTS := $(FMC_PART_V3_ECO_BUILD)/results/ihp-sg13g2/fmc_part/base
FMC_PART_V3_ECO_REPORTS := $(FMC_PART_V3_ECO_BUILD)/reports/ihp-sg13g2/fmc_part/base
FMC_PART_V3_ECO_LOGS := $(FMC_PART_V3_ECO_BUILD)/logs/ihp-sg13g2/fmc_part/base
FMC_PART_V3_ECO_FINAL := $(FMC_PART_V3_ECO_BUILD)/final
FMC_PART_V3_ECO_VIEWS := $(FMC_PART_V3_ECO_BUILD)/views
FMC_PART_V3_ECO_USED := $(FMC_PART_V3_ECO_REPORTS)/spares_used.txt
FMC_PART_V3_BUILD := $(REPO_ROOT)/build/fmc_part_v3
FMC_PART_V3_FINAL := $(FMC_PART_V3_BUILD)/final
FMC_PART_V3_REPORTS := $(FMC_PART_V3_BUILD)/reports/ihp-sg13g2/fmc_part/base
FMC_PART_V3_RESULTS := $(FMC_PART_V3_BUILD)/results/ihp-sg13g2/fmc_part/base
DROPPED_SOURCES ?= $(REPO_ROOT)/build/dropped/src
FMC_PART_V3_ECO_SOURCES = $(foreach unit,$(FMC_PART_UNITS),$(DROPPED_SOURCES)/rtl/$(unit).v)

# every session of the ECO: the 3.0 partition's libraries, routing settings and estimates
FMC_PART_V3_ECO_SESSION = NUM_CORES=$(FLOW_THREADS) \
  SLOW_LIBS="$(FMC_PART_LIBS_slow)" FAST_LIBS="$(FMC_PART_LIBS_fast)" \
  PLATFORM_DIR=$(KIT_PLATFORM) LAYER_RC=$(COMMON_FLOW)/layer_rc.tcl \
  CORNER_CAP_SCALES="slow $(KIT_CAP_SCALE_slow) fast $(KIT_CAP_SCALE_fast)" \
  ROUTING_LAYERS=$(COMMON_FLOW)/global_route.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  ROUTING_LAYER_ADJUSTMENTS="Metal2 0 Metal3 0.05 Metal4 0 Metal5 0.05" \
  ANTENNA_RATIO_MARGIN=30 REPORTS_DIR=$(FMC_PART_V3_ECO_REPORTS)

# The edit session of each mode: both make the same edit and time it, the
# functional one writes the database. The floors are the partition's goals
# (specification, section Release 3.1).
define fmc_part_v3_eco_edit
	$(FMC_PART_V3_ECO_SESSION) EDIT_MODE=$(1) MODE_SDC=$(REPO_ROOT)/constraints/fmc_part_$(1).sdc \
	BASE_ODB=$(FMC_PART_V3_FINAL)/fmc_part.odb SLOW_SPEF=$(FMC_PART_V3_FINAL)/fmc_part_slow.spef \
	FAST_SPEF=$(FMC_PART_V3_FINAL)/fmc_part_fast.spef SPARE_LEAVES=$(FMC_PART_V3_REPORTS)/spare_leaves.txt \
	SPARE_REACH=150 SETUP_FLOOR=0.256 HOLD_FLOOR=0.066 \
	BASE_SCAN_RECORD=$(FMC_PART_V3_REPORTS)/scan_chains.txt USED_SPARES=$(FMC_PART_V3_ECO_USED) \
	EDIT_ODB=$(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.odb EDIT_DEF=$(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.def \
	TOUCHED_NETS=$(FMC_PART_V3_ECO_RESULTS)/eco_touched_nets.txt DONT_TOUCH=$(FMC_PART_V3_ECO_RESULTS)/eco_dont_touch.txt \
	DROPPED_CHOICES=$(FMC_PART_V3_ECO_RESULTS)/eco_dropped_choices.txt \
	EDIT_REPORT=$(FMC_PART_V3_ECO_REPORTS)/eco_edit_$(1).txt \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/edit.tcl > $(FMC_PART_V3_ECO_LOGS)/eco_1_edit_$(1).log 2>&1 \
	  || (grep '^eco:' $(FMC_PART_V3_ECO_LOGS)/eco_1_edit_$(1).log; tail -20 $(FMC_PART_V3_ECO_LOGS)/eco_1_edit_$(1).log; exit 1)
	grep '^eco:' $(FMC_PART_V3_ECO_LOGS)/eco_1_edit_$(1).log | grep -v ' from '

endef

.PHONY: fmc_part_v3_eco-base fmc_part_v3_eco-synth fmc_part_v3_eco-final fmc_part_v3_eco-views fmc_part_v3_eco \
  fmc_part_v3_eco-edit-modes

# one edit, timed in shift mode and then in func mode, which writes the database
fmc_part_v3_eco-edit-modes:
	$(call fmc_part_v3_eco_edit,shift)
	$(call fmc_part_v3_eco_edit,func)

# The ECO names 3.0 cells and nets, so it starts only from the 3.0 layouts as released:
# their DEF, netlists and GDS must equal those of the release record.
fmc_part_v3_eco-base:
	cd $(REPO_ROOT) && python3 releases/digest.py check releases/3.0.sha256

# the patched RTL, synthesized as 3.0 was, for the equivalence check alone
fmc_part_v3_eco-synth: $(DROPPED_SOURCES)/patched
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_PART_BUILD=$(FMC_PART_V3_ECO_BUILD) \
	  FMC_PART_SOURCES="$(FMC_PART_V3_ECO_SOURCES)" $(FMC_PART_V3_ECO_BUILD)/synth/fmc_part.v

# the edit on spare cells, incremental global route and the timing of what it touches, in both modes
$(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.odb: $(FMC_PART_V3_FINAL)/fmc_part.odb $(FMC_PART_V3_ECO_FLOW)/edit.tcl \
  $(REPO_ROOT)/constraints/fmc_part_func.sdc $(REPO_ROOT)/constraints/fmc_part_shift.sdc \
  $(COMMON_FLOW)/layer_rc.tcl $(COMMON_FLOW)/global_route.tcl
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_part_v3_eco-base
	mkdir -p $(FMC_PART_V3_ECO_RESULTS) $(FMC_PART_V3_ECO_REPORTS) $(FMC_PART_V3_ECO_LOGS)
	rm -f $@ $(FMC_PART_V3_ECO_RESULTS)/eco_dropped_choices.txt
	for try in 1 2 3; do \
	  $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_part_v3_eco-edit-modes && break; \
	  [ -s $(FMC_PART_V3_ECO_RESULTS)/eco_dropped_choices.txt ] && [ $$try -lt 3 ] || exit 1; \
	  echo "fmc_part_v3_eco: edit $$try dropped $$(cat $(FMC_PART_V3_ECO_RESULTS)/eco_dropped_choices.txt)"; \
	done
	cp $(FMC_PART_V3_ECO_LOGS)/eco_1_edit_func.log $(FMC_PART_V3_ECO_LOGS)/5_1_grt.log

# Detailed route of the touched nets alone. A first route on the edit's
# database lets the router move other wires, which gives the touched nets
# direct paths; the wires of 3.0 are then put back and held as special wiring
# in a scratch design, in which the router mends the touched nets around them,
# and the result is spliced back into the edit's DEF, so that no wire of 3.0
# that the edit did not touch moves. Held alone from the start, the touched
# nets took detours of up to twice their length.
FMC_PART_V3_ECO_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)
$(FMC_PART_V3_ECO_RESULTS)/6_1_fill.odb: $(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.odb $(FMC_PART_V3_ECO_FLOW)/route.tcl \
  $(FMC_PART_V3_ECO_FLOW)/first_route.tcl $(FMC_PART_V3_ECO_FLOW)/held_nets.py $(FMC_PART_V3_ECO_FLOW)/load.tcl
	NUM_CORES=$(FLOW_THREADS) EDIT_ODB=$< FIRST_DEF=$(FMC_PART_V3_ECO_RESULTS)/eco_2_first.def \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/first_route.tcl > $(FMC_PART_V3_ECO_LOGS)/eco_2_first_route.log 2>&1 \
	  || (tail -20 $(FMC_PART_V3_ECO_LOGS)/eco_2_first_route.log; exit 1)
	python3 $(FMC_PART_V3_ECO_FLOW)/held_nets.py splice $(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.def \
	  $(FMC_PART_V3_ECO_RESULTS)/eco_2_first.def $(FMC_PART_V3_ECO_RESULTS)/eco_touched_nets.txt \
	  $(FMC_PART_V3_FINAL)/fmc_part.def $(FMC_PART_V3_ECO_RESULTS)/eco_2_start.def
	python3 $(FMC_PART_V3_ECO_FLOW)/held_nets.py hold $(FMC_PART_V3_ECO_RESULTS)/eco_2_start.def \
	  $(FMC_PART_V3_ECO_RESULTS)/eco_touched_nets.txt $(KIT_TECH_LEF) $(FMC_PART_V3_ECO_RESULTS)/eco_2_held.def
	$(FMC_PART_V3_ECO_SESSION) LEFS="$(FMC_PART_V3_ECO_LEFS)" HELD_DEF=$(FMC_PART_V3_ECO_RESULTS)/eco_2_held.def \
	  ROUTED_DEF=$(FMC_PART_V3_ECO_RESULTS)/eco_2_routed.def USED_SPARES=$(FMC_PART_V3_ECO_USED) \
	  RELEASED_NETS=$(FMC_PART_V3_ECO_RESULTS)/eco_released_nets.txt \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/route.tcl > $(FMC_PART_V3_ECO_LOGS)/5_2_route.log 2>&1 \
	  || (tail -20 $(FMC_PART_V3_ECO_LOGS)/5_2_route.log; exit 1)
	cat $(FMC_PART_V3_ECO_RESULTS)/eco_touched_nets.txt $(FMC_PART_V3_ECO_RESULTS)/eco_released_nets.txt \
	  > $(FMC_PART_V3_ECO_RESULTS)/eco_routed_nets.txt
	python3 $(FMC_PART_V3_ECO_FLOW)/held_nets.py splice $(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.def \
	  $(FMC_PART_V3_ECO_RESULTS)/eco_2_routed.def $(FMC_PART_V3_ECO_RESULTS)/eco_routed_nets.txt \
	  $(FMC_PART_V3_FINAL)/fmc_part.def $(FMC_PART_V3_ECO_RESULTS)/eco_3_spliced.def
	LEFS="$(FMC_PART_V3_ECO_LEFS)" SPLICED_DEF=$(FMC_PART_V3_ECO_RESULTS)/eco_3_spliced.def ROUTE_ODB=$@.new \
	  DONT_TOUCH=$(FMC_PART_V3_ECO_RESULTS)/eco_dont_touch.txt \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/load.tcl > $(FMC_PART_V3_ECO_LOGS)/eco_3_load.log 2>&1 \
	  || (tail -20 $(FMC_PART_V3_ECO_LOGS)/eco_3_load.log; exit 1)
	cp $(FMC_PART_V3_RESULTS)/6_final.sdc $(FMC_PART_V3_ECO_RESULTS)/6_1_fill.sdc
	cp $(FMC_PART_V3_RESULTS)/6_final.sdc $(FMC_PART_V3_ECO_RESULTS)/5_route.sdc
	mv $@.new $@

# The flow's final report and GDS, then the partition's own install: netlist,
# parasitics, timing of each mode and corner, and the views for the top.
FMC_PART_V3_ECO_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_PART_BUILD=$(FMC_PART_V3_ECO_BUILD) \
  FMC_PART_SOURCES="$(FMC_PART_V3_ECO_SOURCES)" FMC_PART_FINISH=

$(FMC_PART_V3_ECO_RESULTS)/6_final.odb: $(FMC_PART_V3_ECO_RESULTS)/6_1_fill.odb
	$(FMC_PART_V3_ECO_MAKE) fmc_part-report

fmc_part_v3_eco-final: fmc_part_v3_eco-synth
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_PART_V3_ECO_RESULTS)/6_final.odb
	$(FMC_PART_V3_ECO_MAKE) fmc_part-final

fmc_part_v3_eco-views: fmc_part_v3_eco-final
	$(FMC_PART_V3_ECO_MAKE) fmc_part-views

fmc_part_v3_eco: fmc_part_v3_eco-views

# The ECO's database is read from its DEF, so its abstract writes the supply
# pins first; the 3.1 abstract must still give 3.0's pins and obstructions,
# shape for shape. The check must fail on a copy with one shape moved by a
# grid step.
FMC_PART_V3_ECO_ABSTRACT_FAULT := $(FMC_PART_V3_ECO_BUILD)/abstract_fault.lef
.PHONY: fmc_part_v3_eco-abstract fmc_part_v3_eco-abstract-check
fmc_part_v3_eco-abstract: fmc_part_v3_eco-views
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_part_v3_eco-abstract-check

fmc_part_v3_eco-abstract-check:
	python3 $(FMC_PART_V3_ECO_FLOW)/abstract_same.py $(FMC_PART_V3_BUILD)/views/fmc_part.lef $(FMC_PART_V3_ECO_VIEWS)/fmc_part.lef
	awk '!moved && $$1 == "RECT" { $$5 = sprintf("%.3f", $$5 + 0.005); moved = 1 } 1' \
	  $(FMC_PART_V3_ECO_VIEWS)/fmc_part.lef > $(FMC_PART_V3_ECO_ABSTRACT_FAULT)
	! python3 $(FMC_PART_V3_ECO_FLOW)/abstract_same.py $(FMC_PART_V3_BUILD)/views/fmc_part.lef $(FMC_PART_V3_ECO_ABSTRACT_FAULT)

# The edit session must stop, and drop the choices whose own endpoints miss,
# when a floor stands above what the edit gives: a setup floor of 2 ns.
FMC_PART_V3_ECO_TEST := $(FMC_PART_V3_ECO_BUILD)/test
.PHONY: test-fmc_part_v3_eco-edit
test-fmc_part_v3_eco-edit: $(FMC_PART_V3_ECO_RESULTS)/eco_1_edit.odb
	rm -rf $(FMC_PART_V3_ECO_TEST)
	mkdir -p $(FMC_PART_V3_ECO_TEST)
	! $(FMC_PART_V3_ECO_SESSION) REPORTS_DIR=$(FMC_PART_V3_ECO_TEST) EDIT_MODE=func \
	  MODE_SDC=$(REPO_ROOT)/constraints/fmc_part_func.sdc BASE_ODB=$(FMC_PART_V3_FINAL)/fmc_part.odb \
	  SLOW_SPEF=$(FMC_PART_V3_FINAL)/fmc_part_slow.spef FAST_SPEF=$(FMC_PART_V3_FINAL)/fmc_part_fast.spef \
	  SPARE_LEAVES=$(FMC_PART_V3_REPORTS)/spare_leaves.txt SPARE_REACH=150 SETUP_FLOOR=2.0 HOLD_FLOOR=0.066 \
	  BASE_SCAN_RECORD=$(FMC_PART_V3_REPORTS)/scan_chains.txt USED_SPARES=$(FMC_PART_V3_ECO_TEST)/spares_used.txt \
	  EDIT_ODB=$(FMC_PART_V3_ECO_TEST)/edit.odb EDIT_DEF=$(FMC_PART_V3_ECO_TEST)/edit.def \
	  TOUCHED_NETS=$(FMC_PART_V3_ECO_TEST)/touched.txt DONT_TOUCH=$(FMC_PART_V3_ECO_TEST)/dont_touch.txt DROPPED_CHOICES=$(FMC_PART_V3_ECO_TEST)/dropped.txt \
	  EDIT_REPORT=$(FMC_PART_V3_ECO_TEST)/edit.txt \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/edit.tcl > $(FMC_PART_V3_ECO_TEST)/edit.log 2>&1
	grep -m3 'under the floor' $(FMC_PART_V3_ECO_TEST)/edit.log
	grep 'dropped for the next edit' $(FMC_PART_V3_ECO_TEST)/edit.log
	test -s $(FMC_PART_V3_ECO_TEST)/dropped.txt && test ! -e $(FMC_PART_V3_ECO_TEST)/edit.odb
	@echo "test-fmc_part_v3_eco-edit: the edit stopped below the floor and dropped $$(cat $(FMC_PART_V3_ECO_TEST)/dropped.txt)"

# the used spares framed on the routed GDS
FMC_PART_V3_ECO_PICTURE := $(FMC_PART_V3_ECO_BUILD)/fmc_part_spares_used.png
.PHONY: fmc_part_v3_eco-picture
fmc_part_v3_eco-picture:
	klayout -b -r $(FMC_PART_V3_ECO_FLOW)/close_up.py -rd gds=$(FMC_PART_V3_ECO_FINAL)/fmc_part.gds \
	  -rd def_file=$(FMC_PART_V3_ECO_FINAL)/fmc_part.def -rd lef=$(KIT_CELL_LEF) -rd used=$(FMC_PART_V3_ECO_USED) \
	  -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(FMC_PART_V3_ECO_PICTURE)
