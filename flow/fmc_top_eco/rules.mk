FMC_TOP_ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 1.1 is an ECO on the routed 1.0 top, which make routed builds as released.
FMC_TOP_ECO_BUILD ?= $(REPO_ROOT)/build/fmc_top_eco
FMC_TOP_ECO_RESULTS := $(FMC_TOP_ECO_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_ECO_REPORTS := $(FMC_TOP_ECO_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_ECO_LOGS := $(FMC_TOP_ECO_BUILD)/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_ECO_FINAL := $(FMC_TOP_ECO_BUILD)/final
FMC_TOP_ECO_BASE := $(FMC_TOP_FINAL)/fmc_top.odb
FMC_TOP_ECO_NETLIST := $(FMC_TOP_ECO_BUILD)/synth/fmc_top.v
FMC_TOP_ECO_SOURCES := $(foreach unit,$(FMC_TOP_UNITS),$(ECO_SOURCES)/rtl/$(unit).v)

# every session of the ECO: the 1.0 top's libraries, constraints, estimates and routing settings
FMC_TOP_ECO_SESSION = NUM_CORES=$(FLOW_THREADS) \
  SLOW_LIBS="$(FMC_TOP_SLOW_LIBS)" FAST_LIBS="$(FMC_TOP_FAST_LIBS)" \
  FLOW_SDC=$(FMC_TOP_SDC) LAYOUT_SDC=$(REPO_ROOT)/constraints/fmc_top_layout.sdc \
  PLATFORM_DIR=$(KIT_PLATFORM) LAYER_RC=$(COMMON_FLOW)/layer_rc.tcl \
  CORNER_CAP_SCALES="slow $(KIT_CAP_SCALE_slow) fast $(KIT_CAP_SCALE_fast)" \
  ROUTING_LAYERS=$(COMMON_FLOW)/global_route.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  ROUTING_LAYER_ADJUSTMENTS="Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0" \
  ANTENNA_RATIO_MARGIN=30 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
  REPORTS_DIR=$(FMC_TOP_ECO_REPORTS)

.PHONY: fmc_top_eco-synth fmc_top_eco-final

# the patched RTL, synthesized as 1.0 was, for the equivalence check alone
fmc_top_eco-synth: $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_TOP_BUILD=$(FMC_TOP_ECO_BUILD) \
	  FMC_TOP_SOURCES="$(FMC_TOP_ECO_SOURCES)" $(FMC_TOP_ECO_NETLIST)

# edits, placement and repair of the new cells, incremental global route and antennas
$(FMC_TOP_ECO_RESULTS)/eco_1_edit.odb: $(FMC_TOP_ECO_BASE) $(FMC_TOP_ECO_FLOW)/edit.tcl $(FMC_TOP_SDC) \
  $(REPO_ROOT)/constraints/fmc_top_layout.sdc $(COMMON_FLOW)/layer_rc.tcl $(COMMON_FLOW)/global_route.tcl \
  $(FMC_TOP_REPORTS)/scan_chains.txt
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_top_eco-base
	mkdir -p $(dir $@) $(FMC_TOP_ECO_REPORTS) $(FMC_TOP_ECO_LOGS)
	$(FMC_TOP_ECO_SESSION) BASE_ODB=$(FMC_TOP_ECO_BASE) EDIT_ODB=$@ \
	  BASE_SCAN_RECORD=$(FMC_TOP_REPORTS)/scan_chains.txt \
	$(PNR_BATCH) $(FMC_TOP_ECO_FLOW)/edit.tcl > $(FMC_TOP_ECO_LOGS)/eco_1_edit.log 2>&1 \
	  || (tail -20 $(FMC_TOP_ECO_LOGS)/eco_1_edit.log; exit 1)
	grep '^eco:' $(FMC_TOP_ECO_LOGS)/eco_1_edit.log

# detailed route, antennas, fillers and supplies, left where the flow's final step reads them
$(FMC_TOP_ECO_RESULTS)/6_1_fill.odb: $(FMC_TOP_ECO_RESULTS)/eco_1_edit.odb $(FMC_TOP_ECO_FLOW)/route.tcl
	$(FMC_TOP_ECO_SESSION) EDIT_ODB=$< ROUTE_ODB=$@ \
	$(PNR_BATCH) $(FMC_TOP_ECO_FLOW)/route.tcl > $(FMC_TOP_ECO_LOGS)/eco_2_route.log 2>&1 \
	  || (tail -20 $(FMC_TOP_ECO_LOGS)/eco_2_route.log; exit 1)
	cp $(FMC_TOP_RESULTS)/6_final.sdc $(FMC_TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(FMC_TOP_RESULTS)/6_final.sdc $(FMC_TOP_ECO_RESULTS)/5_route.sdc

# The flow's final step writes the netlist, DEF and GDS; the 1.0 top's own install then
# extracts and times the ECO in its folder.
fmc_top_eco-final: $(FMC_TOP_ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_TOP_BUILD=$(FMC_TOP_ECO_BUILD) fmc_top-report fmc_top-install

# The ECO names 1.0 cells and nets, so it starts only from the 1.0 layouts as released:
# their DEF and netlists must equal, byte for byte, those that make routed built from
# the release 1.0 commit. releases/1.0.sha256 is that record, written by eco-base-record.
FMC_TOP_ECO_BASE_FILES := build/fmc_part/final/fmc_part.def build/fmc_part/final/fmc_part.v \
  build/fmc_top/final/fmc_top.def build/fmc_top/final/fmc_top.v

.PHONY: fmc_top_eco-base eco-base-record

fmc_top_eco-base:
	cd $(REPO_ROOT) && sha256sum --strict -c releases/1.0.sha256

eco-base-record:
	cd $(REPO_ROOT) && sha256sum $(FMC_TOP_ECO_BASE_FILES) > releases/1.0.sha256
