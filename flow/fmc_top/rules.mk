FMC_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef KIT_PLATFORM
include $(FMC_TOP_FLOW)/../common/kit.mk
endif

FMC_TOP_BUILD ?= $(REPO_ROOT)/build/fmc_top_v3
FMC_TOP_CONFIG ?= $(REPO_ROOT)/flow/fmc_top_v3/config.mk
FMC_TOP_UNITS := fmc_top fmc_reset_control fmc_tag_input fmc_station fmc_decision fmc_group_stage \
  fmc_policy_table fmc_control fmc_access_engine fmc_ahb_slave fmc_sram_256x32 fmc_clock_gate fmc_sync
FMC_TOP_SOURCES ?= $(foreach unit,$(FMC_TOP_UNITS),$(REPO_ROOT)/rtl/$(unit).v)
FMC_TOP_SDC ?= $(REPO_ROOT)/constraints/fmc_top_flow.sdc
FMC_TOP_FUNC_SDC ?= $(REPO_ROOT)/constraints/fmc_top_func.sdc
FMC_TOP_SHIFT_SDC ?= $(REPO_ROOT)/constraints/fmc_top_shift.sdc
FMC_TOP_NETLIST := $(FMC_TOP_BUILD)/synth/fmc_top.v
FMC_TOP_RESULTS := $(FMC_TOP_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_REPORTS := $(FMC_TOP_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_PLACED_DEF := $(FMC_TOP_BUILD)/fmc_top_placed.def
FMC_TOP_PICTURE := $(FMC_TOP_BUILD)/fmc_top_placed.png
FMC_TOP_BAND_PICTURE := $(FMC_TOP_BUILD)/fmc_top_placed_band.png
FMC_TOP_FINAL := $(FMC_TOP_BUILD)/final
FMC_TOP_FINAL_PICTURE := $(FMC_TOP_BUILD)/fmc_top_final.png
FMC_TOP_FINAL_BAND_PICTURE := $(FMC_TOP_BUILD)/fmc_top_final_band.png

# The partitions come in as hardened blocks, from the views of the partition flow.
FMC_PART_VIEWS ?= $(REPO_ROOT)/build/fmc_part_v3/views
FMC_PART_GDS ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.gds
FMC_TOP_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x32) $(FMC_PART_VIEWS)/fmc_part.lef

# timing views of each corner, for the final timing
FMC_TOP_SLOW_LIBS := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_slow.lib
FMC_TOP_FAST_LIBS := $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_fast.lib

# the flow's make, on the netlist of the synthesis step
FMC_TOP_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FMC_TOP_CONFIG) WORK_HOME=$(FMC_TOP_BUILD) SDC_FILE=$(FMC_TOP_SDC) \
  FUNC_SDC=$(FMC_TOP_FUNC_SDC) FMC_PART_VIEWS=$(FMC_PART_VIEWS) FMC_PART_GDS=$(FMC_PART_GDS) \
  $(PNR_FLOW_ARGS) -o $(FMC_TOP_RESULTS)/1_2_yosys.v -o $(FMC_TOP_RESULTS)/1_2_yosys.sdc

.PHONY: fmc_top-synth fmc_top-floorplan fmc_top-place fmc_top-placed fmc_top-cts fmc_top-route \
  fmc_top-final fmc_top-report fmc_top-gds fmc_top-install fmc_top-elapsed \
  fmc_top-clean-layout fmc_top-clean

# the partition's views and layout, from its own flow
# Its flow is asked every time and redoes only what changed; the views and the
# GDS are installed only when their content changes, so the top follows them.
$(FMC_PART_VIEWS)/fmc_part.lef $(FMC_PART_VIEWS)/fmc_part_slow.lib $(FMC_PART_VIEWS)/fmc_part_fast.lib \
  $(FMC_PART_VIEWS)/fmc_part_typ.lib $(FMC_PART_GDS) &: every-time
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_part-views

# synthesis
$(FMC_TOP_NETLIST): $(FMC_TOP_SOURCES) $(wildcard $(REPO_ROOT)/constraints/fmc_top_*.sdc) $(SYNTH_SCRIPT) \
  $(REPO_ROOT)/rtl/fmc_config.vh $(FMC_PART_VIEWS)/fmc_part.lef $(FMC_PART_VIEWS)/fmc_part_slow.lib
	mkdir -p $(dir $@)
	SYNTH_TOP=fmc_top \
	SYNTH_SOURCES="$(FMC_TOP_SOURCES)" \
	SYNTH_INCLUDE=$(REPO_ROOT)/rtl \
	SYNTH_SDC=$(FMC_TOP_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LEFS="$(FMC_TOP_LEFS)" \
	SYNTH_LIBS="$(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_slow.lib" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=high \
	SYNTH_THREADS=4 \
	SYNTH_OUT_DIR=$(dir $@) \
	SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	cat $(dir $@)counts.txt

# a new netlist restarts the layout at its first step
$(FMC_TOP_RESULTS)/1_2_yosys.v: $(FMC_TOP_NETLIST)
	mkdir -p $(dir $@)
	rm -f $(FMC_TOP_RESULTS)/1_synth.odb $(FMC_TOP_RESULTS)/1_synth.sdc
	cp $< $@

# The constraints source files beside them, so the flow reads them in place.
$(FMC_TOP_RESULTS)/1_2_yosys.sdc: $(FMC_TOP_SDC)
	mkdir -p $(dir $@)
	rm -f $(FMC_TOP_RESULTS)/1_synth.odb $(FMC_TOP_RESULTS)/1_synth.sdc
	echo "source $(FMC_TOP_SDC)" > $@

fmc_top-synth: $(FMC_TOP_RESULTS)/1_2_yosys.v $(FMC_TOP_RESULTS)/1_2_yosys.sdc

# layout
fmc_top-floorplan: fmc_top-synth
	$(FMC_TOP_LAYOUT) floorplan

fmc_top-place: fmc_top-synth
	$(FMC_TOP_LAYOUT) place

fmc_top-cts: fmc_top-synth
	$(FMC_TOP_LAYOUT) cts

fmc_top-route: fmc_top-synth
	$(FMC_TOP_LAYOUT) route

# placed DEF for the early sign-off run, and a picture of it
fmc_top-placed: fmc_top-place
	ODB_FILE=$(FMC_TOP_RESULTS)/3_place.odb DEF_FILE=$(FMC_TOP_PLACED_DEF) \
	$(PNR_BATCH) $(COMMON_FLOW)/write_def.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FMC_TOP_LEFS)" \
	DEF_FILE=$(FMC_TOP_PLACED_DEF) PICTURE_FILE=$(FMC_TOP_PICTURE) PICTURE_BAND_FILE=$(FMC_TOP_BAND_PICTURE) \
	openroad -no_init -no_splash -exit $(FMC_TOP_FLOW)/picture.tcl
	head -5 $(FMC_TOP_REPORTS)/3_placed_timing_flow.txt $(FMC_TOP_REPORTS)/3_placed_timing_func.txt

# one timing session of the final layout: mode, corner, libraries, constraints
define fmc_top_timing
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(3)" MODE_SDC=$(4) \
	ODB_FILE=$(FMC_TOP_FINAL)/fmc_top.odb SPEF_FILE=$(FMC_TOP_FINAL)/fmc_top_$(2).spef \
	REPORT_FILE=$(FMC_TOP_REPORTS)/6_timing_$(1)_$(2).txt \
	$(PNR_BATCH) $(FMC_TOP_FLOW)/final_timing.tcl > $(FMC_TOP_REPORTS)/6_timing_$(1)_$(2).log
endef

# parasitics of one corner: the extraction with its share of the capacitance,
# slow for max RC, fast for min RC and typical for the typical views and clocks
define fmc_top_spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF/*C_UNIT $(KIT_CAP_SCALE_$(1)) PF/' \
	  $(FMC_TOP_FINAL)/fmc_top.spef > $(FMC_TOP_FINAL)/fmc_top_$(1).spef
endef

# routed and assembled layout, with its parasitics, checks, timing and picture
fmc_top-final: fmc_top-synth
	$(FMC_TOP_LAYOUT) finish
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_top-install

# the flow's final step and GDS alone, for a build whose routed database comes from the ECO
fmc_top-report:
	$(FMC_TOP_LAYOUT) do-6_final.sdc do-6_report do-gds

# the flow's GDS step alone, for a build that takes a routed top as it stands with other partition views
fmc_top-gds:
	$(FMC_TOP_LAYOUT) do-gds

# The flow's last results are installed in final/ when their content changes, and checked there.
# An ECO build installs its own the same way, with FMC_TOP_BUILD naming its folder.
fmc_top-install:
	mkdir -p $(FMC_TOP_FINAL)
	$(call install_changed,$(FMC_TOP_RESULTS)/6_final.odb,$(FMC_TOP_FINAL)/fmc_top.odb)
	$(call install_changed,$(FMC_TOP_RESULTS)/6_final.def,$(FMC_TOP_FINAL)/fmc_top.def)
	$(call install_gds,$(FMC_TOP_RESULTS)/6_final.gds,$(FMC_TOP_FINAL)/fmc_top.gds)
	ODB_FILE=$(FMC_TOP_FINAL)/fmc_top.odb NETLIST_FILE=$(FMC_TOP_FINAL)/fmc_top.v $(PNR_BATCH) $(COMMON_FLOW)/write_netlist.tcl
	NUM_CORES=4 ODB_FILE=$(FMC_TOP_FINAL)/fmc_top.odb TECH_LEF=$(KIT_TECH_LEF) \
	RCX_RULES=$(KIT_RCX_RULES) SPEF_FILE=$(FMC_TOP_FINAL)/fmc_top.spef \
	$(PNR_BATCH) $(COMMON_FLOW)/extract.tcl > $(FMC_TOP_REPORTS)/6_extract.log
	grep -q '^\*C_UNIT 1 PF' $(FMC_TOP_FINAL)/fmc_top.spef
	$(call fmc_top_spef,slow)
	$(call fmc_top_spef,fast)
	$(call fmc_top_spef,typ)
	CHECK_LEFS="$(FMC_TOP_LEFS)" DEF_FILE=$(FMC_TOP_FINAL)/fmc_top.def REPORT_FILE=$(FMC_TOP_REPORTS)/6_keepout_def.txt \
	$(PNR_BATCH) $(FMC_TOP_FLOW)/keepout.tcl
	klayout -b -r $(FMC_TOP_FLOW)/keepout_gds.py \
	  -rd gds=$(FMC_TOP_FINAL)/fmc_top.gds -rd report=$(FMC_TOP_REPORTS)/6_keepout_gds.txt
	$(call fmc_top_timing,func,slow,$(FMC_TOP_SLOW_LIBS),$(FMC_TOP_FUNC_SDC))
	$(call fmc_top_timing,func,fast,$(FMC_TOP_FAST_LIBS),$(FMC_TOP_FUNC_SDC))
	$(call fmc_top_timing,shift,slow,$(FMC_TOP_SLOW_LIBS),$(FMC_TOP_SHIFT_SDC))
	$(call fmc_top_timing,shift,fast,$(FMC_TOP_FAST_LIBS),$(FMC_TOP_SHIFT_SDC))
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FMC_TOP_LEFS)" \
	DEF_FILE=$(FMC_TOP_FINAL)/fmc_top.def PICTURE_FILE=$(FMC_TOP_FINAL_PICTURE) \
	PICTURE_BAND_FILE=$(FMC_TOP_FINAL_BAND_PICTURE) \
	openroad -no_init -no_splash -exit $(FMC_TOP_FLOW)/picture.tcl
	head -3 $(FMC_TOP_REPORTS)/6_timing_*.txt

# run time of each stage
fmc_top-elapsed:
	$(FMC_TOP_LAYOUT) elapsed

fmc_top-clean-layout:
	rm -rf $(FMC_TOP_BUILD)/results $(FMC_TOP_BUILD)/logs $(FMC_TOP_BUILD)/reports $(FMC_TOP_BUILD)/objects
	rm -rf $(FMC_TOP_FINAL)
	rm -f $(FMC_TOP_PLACED_DEF) $(FMC_TOP_PICTURE) $(FMC_TOP_BAND_PICTURE)
	rm -f $(FMC_TOP_FINAL_PICTURE) $(FMC_TOP_FINAL_BAND_PICTURE)

fmc_top-clean: fmc_top-clean-layout
	rm -rf $(FMC_TOP_BUILD)/synth
