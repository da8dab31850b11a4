FMC_TOP_V3_ECO2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 3.2 is a metal-only ECO on the routed 3.0 top, with the 3.0 top's
# spare cells, assembled with the 3.1 partition: in scan mode seq_ready is
# loaded from vec_rst_n, and the input registers take seq_valid only with
# seq_ready.
FMC_TOP_V3_ECO2_BUILD ?= $(REPO_ROOT)/build/fmc_top_v3_eco2
FMC_TOP_V3_ECO2_RESULTS := $(FMC_TOP_V3_ECO2_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO2_REPORTS := $(FMC_TOP_V3_ECO2_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO2_LOGS := $(FMC_TOP_V3_ECO2_BUILD)/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO2_FINAL := $(FMC_TOP_V3_ECO2_BUILD)/final
FMC_TOP_V3_ECO2_USED := $(FMC_TOP_V3_ECO2_REPORTS)/spares_used.txt
FMC_TOP_V3_FINAL := $(REPO_ROOT)/build/fmc_top_v3/final
SCAN_READY_SOURCES ?= $(REPO_ROOT)/build/scan_ready/src
FMC_TOP_V3_ECO2_SOURCES = $(foreach unit,$(FMC_TOP_UNITS),$(SCAN_READY_SOURCES)/rtl/$(unit).v)
FMC_TOP_V3_ECO2_SLOW_LIBS = $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x32) $(FMC_PART_V3_ECO_VIEWS)/fmc_part_slow.lib
FMC_TOP_V3_ECO2_FAST_LIBS = $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x32) $(FMC_PART_V3_ECO_VIEWS)/fmc_part_fast.lib
FMC_TOP_V3_ECO2_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x32) $(FMC_PART_V3_ECO_VIEWS)/fmc_part.lef

# every session of the ECO: the 3.0 top's libraries with the 3.1 partition's
# views, routing settings and estimates
FMC_TOP_V3_ECO2_SESSION = NUM_CORES=$(FLOW_THREADS) \
  SLOW_LIBS="$(FMC_TOP_V3_ECO2_SLOW_LIBS)" FAST_LIBS="$(FMC_TOP_V3_ECO2_FAST_LIBS)" \
  PLATFORM_DIR=$(KIT_PLATFORM) LAYER_RC=$(COMMON_FLOW)/layer_rc.tcl \
  CORNER_CAP_SCALES="slow $(KIT_CAP_SCALE_slow) fast $(KIT_CAP_SCALE_fast)" \
  ROUTING_LAYERS=$(COMMON_FLOW)/global_route.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  ROUTING_LAYER_ADJUSTMENTS="Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0" \
  ANTENNA_RATIO_MARGIN=30 REPORTS_DIR=$(FMC_TOP_V3_ECO2_REPORTS)

# The edit session of each mode: both make the same edit and time it, the
# functional one writes the database. The floors are the top's goals
# (specification, section Release 3.2).
define fmc_top_v3_eco2_edit
	$(FMC_TOP_V3_ECO2_SESSION) EDIT_MODE=$(1) MODE_SDC=$(REPO_ROOT)/constraints/fmc_top_$(1).sdc \
	BASE_ODB=$(FMC_TOP_V3_FINAL)/fmc_top.odb SETUP_FLOOR=0.239 HOLD_FLOOR=0.082 \
	USED_SPARES=$(FMC_TOP_V3_ECO2_USED) EDIT_ODB=$(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.odb EDIT_DEF=$(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.def \
	TOUCHED_NETS=$(FMC_TOP_V3_ECO2_RESULTS)/eco_touched_nets.txt DONT_TOUCH=$(FMC_TOP_V3_ECO2_RESULTS)/eco_dont_touch.txt \
	EDIT_REPORT=$(FMC_TOP_V3_ECO2_REPORTS)/eco_edit_$(1).txt \
	$(PNR_BATCH) $(FMC_TOP_V3_ECO2_FLOW)/edit.tcl > $(FMC_TOP_V3_ECO2_LOGS)/eco_1_edit_$(1).log 2>&1 \
	  || (grep '^eco:' $(FMC_TOP_V3_ECO2_LOGS)/eco_1_edit_$(1).log; tail -20 $(FMC_TOP_V3_ECO2_LOGS)/eco_1_edit_$(1).log; exit 1)
	grep '^eco:' $(FMC_TOP_V3_ECO2_LOGS)/eco_1_edit_$(1).log

endef

.PHONY: fmc_top_v3_eco2-synth fmc_top_v3_eco2-final fmc_top_v3_eco2-picture test-fmc_top_v3_eco2-edit

# the patched RTL, synthesized as 3.0 was, for the equivalence check alone
fmc_top_v3_eco2-synth: $(SCAN_READY_SOURCES)/patched
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_TOP_BUILD=$(FMC_TOP_V3_ECO2_BUILD) \
	  FMC_TOP_SOURCES="$(FMC_TOP_V3_ECO2_SOURCES)" $(FMC_TOP_V3_ECO2_BUILD)/synth/fmc_top.v

# The edit on spare cells, incremental global route and the timing of what it
# touches, in shift mode and then in func mode, which writes the database. It
# names 3.0 cells and nets, so it starts only from the 3.0 layouts as released.
$(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.odb: $(FMC_TOP_V3_FINAL)/fmc_top.odb $(FMC_TOP_V3_ECO2_FLOW)/edit.tcl \
  $(REPO_ROOT)/constraints/fmc_top_func.sdc $(REPO_ROOT)/constraints/fmc_top_shift.sdc \
  $(COMMON_FLOW)/layer_rc.tcl $(COMMON_FLOW)/global_route.tcl $(FMC_PART_V3_ECO_VIEWS)/fmc_part_slow.lib
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_part_v3_eco-base
	mkdir -p $(FMC_TOP_V3_ECO2_RESULTS) $(FMC_TOP_V3_ECO2_REPORTS) $(FMC_TOP_V3_ECO2_LOGS)
	rm -f $@
	$(call fmc_top_v3_eco2_edit,shift)
	$(call fmc_top_v3_eco2_edit,func)
	cp $(FMC_TOP_V3_ECO2_LOGS)/eco_1_edit_func.log $(FMC_TOP_V3_ECO2_LOGS)/5_1_grt.log

# Detailed route of the touched nets alone, as release 3.1's ECO routes them:
# a first route lets the router move other wires, the 3.0 wires are then put
# back and held as special wiring while the touched nets are routed around
# them, and the result is spliced into the edit's DEF.
$(FMC_TOP_V3_ECO2_RESULTS)/6_1_fill.odb: $(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.odb $(FMC_PART_V3_ECO_FLOW)/route.tcl $(FMC_PART_V3_ECO_FLOW)/first_route.tcl \
  $(FMC_PART_V3_ECO_FLOW)/held_nets.py $(FMC_PART_V3_ECO_FLOW)/load.tcl
	NUM_CORES=$(FLOW_THREADS) EDIT_ODB=$< FIRST_DEF=$(FMC_TOP_V3_ECO2_RESULTS)/eco_2_first.def \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/first_route.tcl > $(FMC_TOP_V3_ECO2_LOGS)/eco_2_first_route.log 2>&1 \
	  || (tail -20 $(FMC_TOP_V3_ECO2_LOGS)/eco_2_first_route.log; exit 1)
	python3 $(FMC_PART_V3_ECO_FLOW)/held_nets.py splice $(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.def $(FMC_TOP_V3_ECO2_RESULTS)/eco_2_first.def \
	  $(FMC_TOP_V3_ECO2_RESULTS)/eco_touched_nets.txt $(FMC_TOP_V3_FINAL)/fmc_top.def $(FMC_TOP_V3_ECO2_RESULTS)/eco_2_start.def
	python3 $(FMC_PART_V3_ECO_FLOW)/held_nets.py hold $(FMC_TOP_V3_ECO2_RESULTS)/eco_2_start.def $(FMC_TOP_V3_ECO2_RESULTS)/eco_touched_nets.txt \
	  $(KIT_TECH_LEF) $(FMC_TOP_V3_ECO2_RESULTS)/eco_2_held.def
	$(FMC_TOP_V3_ECO2_SESSION) LEFS="$(FMC_TOP_V3_ECO2_LEFS)" HELD_DEF=$(FMC_TOP_V3_ECO2_RESULTS)/eco_2_held.def \
	  ROUTED_DEF=$(FMC_TOP_V3_ECO2_RESULTS)/eco_2_routed.def USED_SPARES=$(FMC_TOP_V3_ECO2_USED) RELEASED_NETS=$(FMC_TOP_V3_ECO2_RESULTS)/eco_released_nets.txt \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/route.tcl > $(FMC_TOP_V3_ECO2_LOGS)/5_2_route.log 2>&1 \
	  || (tail -20 $(FMC_TOP_V3_ECO2_LOGS)/5_2_route.log; exit 1)
	cat $(FMC_TOP_V3_ECO2_RESULTS)/eco_touched_nets.txt $(FMC_TOP_V3_ECO2_RESULTS)/eco_released_nets.txt > $(FMC_TOP_V3_ECO2_RESULTS)/eco_routed_nets.txt
	python3 $(FMC_PART_V3_ECO_FLOW)/held_nets.py splice $(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.def $(FMC_TOP_V3_ECO2_RESULTS)/eco_2_routed.def \
	  $(FMC_TOP_V3_ECO2_RESULTS)/eco_routed_nets.txt $(FMC_TOP_V3_FINAL)/fmc_top.def $(FMC_TOP_V3_ECO2_RESULTS)/eco_3_spliced.def
	LEFS="$(FMC_TOP_V3_ECO2_LEFS)" SPLICED_DEF=$(FMC_TOP_V3_ECO2_RESULTS)/eco_3_spliced.def ROUTE_ODB=$@.new DONT_TOUCH=$(FMC_TOP_V3_ECO2_RESULTS)/eco_dont_touch.txt \
	$(PNR_BATCH) $(FMC_PART_V3_ECO_FLOW)/load.tcl > $(FMC_TOP_V3_ECO2_LOGS)/eco_3_load.log 2>&1 \
	  || (tail -20 $(FMC_TOP_V3_ECO2_LOGS)/eco_3_load.log; exit 1)
	cp $(FMC_TOP_V3_RESULTS)/6_final.sdc $(FMC_TOP_V3_ECO2_RESULTS)/6_1_fill.sdc
	cp $(FMC_TOP_V3_RESULTS)/6_final.sdc $(FMC_TOP_V3_ECO2_RESULTS)/5_route.sdc
	mv $@.new $@

# The flow's final step and GDS with the 3.1 partition, then the top's own
# install: netlist, parasitics, keep-out checks, timing of each mode and
# corner, picture.
FMC_TOP_V3_ECO2_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_TOP_BUILD=$(FMC_TOP_V3_ECO2_BUILD) \
  FMC_TOP_SOURCES="$(FMC_TOP_V3_ECO2_SOURCES)" FMC_PART_VIEWS=$(FMC_PART_V3_ECO_VIEWS) \
  FMC_PART_GDS=$(FMC_PART_V3_ECO_FINAL)/fmc_part.gds

$(FMC_TOP_V3_ECO2_RESULTS)/6_final.odb: $(FMC_TOP_V3_ECO2_RESULTS)/6_1_fill.odb
	$(FMC_TOP_V3_ECO2_MAKE) fmc_top-report

fmc_top_v3_eco2-final: fmc_part_v3_eco-views fmc_top_v3_eco2-synth
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_TOP_V3_ECO2_RESULTS)/6_final.odb
	$(FMC_TOP_V3_ECO2_MAKE) fmc_top-install

# The edit session must stop before routing when a floor stands above what the
# edit gives: a setup floor of 2 ns.
FMC_TOP_V3_ECO2_TEST := $(FMC_TOP_V3_ECO2_BUILD)/test
test-fmc_top_v3_eco2-edit: $(FMC_TOP_V3_ECO2_RESULTS)/eco_1_edit.odb
	rm -rf $(FMC_TOP_V3_ECO2_TEST)
	mkdir -p $(FMC_TOP_V3_ECO2_TEST)
	! $(FMC_TOP_V3_ECO2_SESSION) REPORTS_DIR=$(FMC_TOP_V3_ECO2_TEST) EDIT_MODE=func \
	  MODE_SDC=$(REPO_ROOT)/constraints/fmc_top_func.sdc BASE_ODB=$(FMC_TOP_V3_FINAL)/fmc_top.odb \
	  SETUP_FLOOR=2.0 HOLD_FLOOR=0.082 USED_SPARES=$(FMC_TOP_V3_ECO2_TEST)/spares_used.txt \
	  EDIT_ODB=$(FMC_TOP_V3_ECO2_TEST)/edit.odb EDIT_DEF=$(FMC_TOP_V3_ECO2_TEST)/edit.def \
	  TOUCHED_NETS=$(FMC_TOP_V3_ECO2_TEST)/touched.txt DONT_TOUCH=$(FMC_TOP_V3_ECO2_TEST)/dont_touch.txt \
	  EDIT_REPORT=$(FMC_TOP_V3_ECO2_TEST)/edit.txt \
	$(PNR_BATCH) $(FMC_TOP_V3_ECO2_FLOW)/edit.tcl > $(FMC_TOP_V3_ECO2_TEST)/edit.log 2>&1
	grep -m3 'under the floor' $(FMC_TOP_V3_ECO2_TEST)/edit.log
	test ! -e $(FMC_TOP_V3_ECO2_TEST)/edit.odb
	@echo "test-fmc_top_v3_eco2-edit: the edit stopped below the floor and wrote no database"

# the used spares framed on the routed GDS
FMC_TOP_V3_ECO2_PICTURE := $(FMC_TOP_V3_ECO2_BUILD)/fmc_top_spares_used.png
fmc_top_v3_eco2-picture:
	klayout -b -r $(FMC_PART_V3_ECO_FLOW)/close_up.py -rd gds=$(FMC_TOP_V3_ECO2_FINAL)/fmc_top.gds \
	  -rd def_file=$(FMC_TOP_V3_ECO2_FINAL)/fmc_top.def -rd lef=$(KIT_CELL_LEF) -rd used=$(FMC_TOP_V3_ECO2_USED) \
	  -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(FMC_TOP_V3_ECO2_PICTURE)
