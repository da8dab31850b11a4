FMC_TOP_V2_ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 2.1 is a metal-only ECO on the routed 2.0 top, with the 2.0 top's spare cells.
FMC_TOP_V2_ECO_BUILD ?= $(REPO_ROOT)/build/fmc_top_v2_eco
FMC_TOP_V2_ECO_RESULTS := $(FMC_TOP_V2_ECO_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V2_ECO_REPORTS := $(FMC_TOP_V2_ECO_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_V2_ECO_LOGS := $(FMC_TOP_V2_ECO_BUILD)/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_V2_ECO_FINAL := $(FMC_TOP_V2_ECO_BUILD)/final
FMC_TOP_V2_ECO_BASE := $(FMC_TOP_V2_FINAL)/fmc_top.odb
FMC_TOP_V2_ECO_NETLIST := $(FMC_TOP_V2_ECO_BUILD)/synth/fmc_top.v
FMC_TOP_V2_ECO_USED := $(FMC_TOP_V2_ECO_REPORTS)/spares_used.txt
FMC_TOP_V2_ECO_SOURCES := $(foreach unit,$(FMC_TOP_UNITS),$(BRANCHED_SOURCES)/rtl/$(unit).v)
FMC_TOP_V2_ECO_SLOW_LIBS := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x32) $(FMC_PART_V2_VIEWS)/fmc_part_slow.lib
FMC_TOP_V2_ECO_FAST_LIBS := $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x32) $(FMC_PART_V2_VIEWS)/fmc_part_fast.lib

# every session of the ECO: the 2.0 top's libraries, constraints, estimates and routing settings
FMC_TOP_V2_ECO_SESSION = NUM_CORES=$(FLOW_THREADS) \
  SLOW_LIBS="$(FMC_TOP_V2_ECO_SLOW_LIBS)" FAST_LIBS="$(FMC_TOP_V2_ECO_FAST_LIBS)" \
  FLOW_SDC=$(FMC_TOP_SDC) LAYOUT_SDC=$(REPO_ROOT)/constraints/fmc_top_layout.sdc \
  PLATFORM_DIR=$(KIT_PLATFORM) LAYER_RC=$(COMMON_FLOW)/layer_rc.tcl \
  CORNER_CAP_SCALES="slow $(KIT_CAP_SCALE_slow) fast $(KIT_CAP_SCALE_fast)" \
  ROUTING_LAYERS=$(COMMON_FLOW)/global_route.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  ROUTING_LAYER_ADJUSTMENTS="Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0" \
  ANTENNA_RATIO_MARGIN=30 REPORTS_DIR=$(FMC_TOP_V2_ECO_REPORTS)

.PHONY: fmc_top_v2_eco-synth fmc_top_v2_eco-final fmc_top_v2_eco-picture fmc_top_v2_eco-paths fmc_top_v2_eco-base eco-base-2.0-record

# the doubly patched RTL, synthesized as 2.0 was, for the equivalence check alone
fmc_top_v2_eco-synth: $(BRANCHED_SOURCES)/patched
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_TOP_V2) FMC_TOP_BUILD=$(FMC_TOP_V2_ECO_BUILD) \
	  FMC_TOP_SOURCES="$(FMC_TOP_V2_ECO_SOURCES)" $(FMC_TOP_V2_ECO_NETLIST)

# the edits on spare cells, incremental global route and the new paths' timing
$(FMC_TOP_V2_ECO_RESULTS)/eco_1_edit.odb: $(FMC_TOP_V2_ECO_BASE) $(FMC_TOP_V2_ECO_FLOW)/edit.tcl $(FMC_TOP_SDC) \
  $(REPO_ROOT)/constraints/fmc_top_layout.sdc $(COMMON_FLOW)/layer_rc.tcl $(COMMON_FLOW)/global_route.tcl \
  $(FMC_TOP_V2_REPORTS)/scan_chains.txt
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_top_v2_eco-base
	mkdir -p $(dir $@) $(FMC_TOP_V2_ECO_REPORTS) $(FMC_TOP_V2_ECO_LOGS)
	$(FMC_TOP_V2_ECO_SESSION) BASE_ODB=$(FMC_TOP_V2_ECO_BASE) EDIT_ODB=$@ \
	  BASE_SCAN_RECORD=$(FMC_TOP_V2_REPORTS)/scan_chains.txt USED_SPARES=$(FMC_TOP_V2_ECO_USED) \
	$(PNR_BATCH) $(FMC_TOP_V2_ECO_FLOW)/edit.tcl > $(FMC_TOP_V2_ECO_LOGS)/eco_1_edit.log 2>&1 \
	  || (grep '^eco:' $(FMC_TOP_V2_ECO_LOGS)/eco_1_edit.log; tail -20 $(FMC_TOP_V2_ECO_LOGS)/eco_1_edit.log; exit 1)
	grep '^eco:' $(FMC_TOP_V2_ECO_LOGS)/eco_1_edit.log

# detailed route of the touched nets and antennas, left where the flow's final step reads them
$(FMC_TOP_V2_ECO_RESULTS)/6_1_fill.odb: $(FMC_TOP_V2_ECO_RESULTS)/eco_1_edit.odb $(FMC_TOP_V2_ECO_FLOW)/route.tcl
	$(FMC_TOP_V2_ECO_SESSION) EDIT_ODB=$< ROUTE_ODB=$@ \
	$(PNR_BATCH) $(FMC_TOP_V2_ECO_FLOW)/route.tcl > $(FMC_TOP_V2_ECO_LOGS)/eco_2_route.log 2>&1 \
	  || (tail -20 $(FMC_TOP_V2_ECO_LOGS)/eco_2_route.log; exit 1)
	cp $(FMC_TOP_V2_RESULTS)/6_final.sdc $(FMC_TOP_V2_ECO_RESULTS)/6_1_fill.sdc
	cp $(FMC_TOP_V2_RESULTS)/6_final.sdc $(FMC_TOP_V2_ECO_RESULTS)/5_route.sdc

# The flow's final step writes the netlist, DEF and GDS; the 2.0 top's own install then
# extracts and times the ECO in its folder.
fmc_top_v2_eco-final: $(FMC_TOP_V2_ECO_RESULTS)/6_1_fill.odb
	SCAN_USED_SPARES=$(FMC_TOP_V2_ECO_USED) \
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_TOP_V2) FMC_TOP_BUILD=$(FMC_TOP_V2_ECO_BUILD) \
	  fmc_top-report fmc_top-install

# The ECO names 2.0 cells and nets, so it starts only from the 2.0 layouts as released:
# their DEF and netlists must equal, byte for byte, those that make v2 built from the
# release 2.0 commit. releases/2.0.sha256 is that record, written by eco-base-2.0-record.
FMC_TOP_V2_ECO_BASE_FILES := build/fmc_part_v2/final/fmc_part.def build/fmc_part_v2/final/fmc_part.v \
  build/fmc_top_v2/final/fmc_top.def build/fmc_top_v2/final/fmc_top.v

fmc_top_v2_eco-base:
	cd $(REPO_ROOT) && sha256sum --strict -c releases/2.0.sha256

eco-base-2.0-record:
	cd $(REPO_ROOT) && sha256sum $(FMC_TOP_V2_ECO_BASE_FILES) > releases/2.0.sha256

# the used spares framed on the routed GDS
FMC_TOP_V2_ECO_PICTURE := $(FMC_TOP_V2_ECO_BUILD)/fmc_top_spares_used.png
fmc_top_v2_eco-picture:
	klayout -b -r $(FMC_TOP_V2_ECO_FLOW)/close_up.py -rd gds=$(FMC_TOP_V2_ECO_FINAL)/fmc_top.gds \
	  -rd def_file=$(FMC_TOP_V2_ECO_FINAL)/fmc_top.def -rd lef=$(KIT_CELL_LEF) -rd used=$(FMC_TOP_V2_ECO_USED) \
	  -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(FMC_TOP_V2_ECO_PICTURE)

# the new paths of the ECO in both modes at slow and fast, from the extracted top
define fmc_top_v2_eco_paths
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(3)" MODE_SDC=$(4) \
	ODB_FILE=$(FMC_TOP_V2_ECO_FINAL)/fmc_top.odb SPEF_FILE=$(FMC_TOP_V2_ECO_FINAL)/fmc_top_$(2).spef \
	REPORT_FILE=$(FMC_TOP_V2_ECO_REPORTS)/eco_paths_$(1)_$(2).txt \
	$(PNR_BATCH) $(FMC_TOP_V2_ECO_FLOW)/paths.tcl > $(FMC_TOP_V2_ECO_LOGS)/eco_paths_$(1)_$(2).log
	sed -n '1,9p' $(FMC_TOP_V2_ECO_REPORTS)/eco_paths_$(1)_$(2).txt

endef
fmc_top_v2_eco-paths:
	$(call fmc_top_v2_eco_paths,func,slow,$(FMC_TOP_V2_ECO_SLOW_LIBS),$(FMC_TOP_FUNC_SDC))
	$(call fmc_top_v2_eco_paths,func,fast,$(FMC_TOP_V2_ECO_FAST_LIBS),$(FMC_TOP_FUNC_SDC))
	$(call fmc_top_v2_eco_paths,shift,slow,$(FMC_TOP_V2_ECO_SLOW_LIBS),$(FMC_TOP_SHIFT_SDC))
	$(call fmc_top_v2_eco_paths,shift,fast,$(FMC_TOP_V2_ECO_FAST_LIBS),$(FMC_TOP_SHIFT_SDC))
