FMC_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FMC_TOP_FLOW)/../common/kit.mk

FMC_TOP_BUILD ?= $(REPO_ROOT)/build/fmc_top
FMC_TOP_CONFIG := $(FMC_TOP_FLOW)/config.mk
FMC_TOP_UNITS := fmc_top fmc_reset_control fmc_tag_input fmc_station fmc_decision fmc_group_stage \
  fmc_policy_table fmc_control fmc_access_engine fmc_ahb_slave fmc_sram_256x32 fmc_clock_gate fmc_sync
FMC_TOP_SOURCES ?= $(foreach unit,$(FMC_TOP_UNITS),$(REPO_ROOT)/rtl/$(unit).v)
FMC_TOP_SDC ?= $(REPO_ROOT)/constraints/fmc_top_flow.sdc
FMC_TOP_FUNC_SDC ?= $(REPO_ROOT)/constraints/fmc_top_func.sdc
FMC_TOP_NETLIST := $(FMC_TOP_BUILD)/synth/fmc_top.v
FMC_TOP_RESULTS := $(FMC_TOP_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_REPORTS := $(FMC_TOP_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_PLACED_DEF := $(FMC_TOP_BUILD)/fmc_top_placed.def
FMC_TOP_PICTURE := $(FMC_TOP_BUILD)/fmc_top_placed.png
FMC_TOP_BAND_PICTURE := $(FMC_TOP_BUILD)/fmc_top_placed_band.png

# The partitions come in as hardened blocks, from the abstract of the partition flow.
FMC_PART_VIEWS ?= $(REPO_ROOT)/build/fmc_part/results/ihp-sg13g2/fmc_part/base
FMC_TOP_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x32) $(FMC_PART_VIEWS)/fmc_part.lef

# the flow's make, on the netlist of the synthesis step
FMC_TOP_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FMC_TOP_CONFIG) WORK_HOME=$(FMC_TOP_BUILD) SDC_FILE=$(FMC_TOP_SDC) \
  FUNC_SDC=$(FMC_TOP_FUNC_SDC) FMC_PART_VIEWS=$(FMC_PART_VIEWS) \
  $(PNR_FLOW_ARGS) -o $(FMC_TOP_RESULTS)/1_2_yosys.v -o $(FMC_TOP_RESULTS)/1_2_yosys.sdc

.PHONY: fmc_top-synth fmc_top-floorplan fmc_top-place fmc_top-placed fmc_top-elapsed \
  fmc_top-clean-layout fmc_top-clean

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
	echo "source $<" > $@

fmc_top-synth: $(FMC_TOP_RESULTS)/1_2_yosys.v $(FMC_TOP_RESULTS)/1_2_yosys.sdc

# layout
fmc_top-floorplan: fmc_top-synth
	$(FMC_TOP_LAYOUT) floorplan

fmc_top-place: fmc_top-synth
	$(FMC_TOP_LAYOUT) place

# placed DEF for the early sign-off run, and a picture of it
fmc_top-placed: fmc_top-place
	ODB_FILE=$(FMC_TOP_RESULTS)/3_place.odb DEF_FILE=$(FMC_TOP_PLACED_DEF) \
	$(PNR_BATCH) $(COMMON_FLOW)/write_def.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FMC_TOP_LEFS)" \
	DEF_FILE=$(FMC_TOP_PLACED_DEF) PICTURE_FILE=$(FMC_TOP_PICTURE) PICTURE_BAND_FILE=$(FMC_TOP_BAND_PICTURE) \
	openroad -no_init -no_splash -exit $(FMC_TOP_FLOW)/picture.tcl
	head -5 $(FMC_TOP_REPORTS)/3_placed_timing_flow.txt $(FMC_TOP_REPORTS)/3_placed_timing_func.txt

# run time of each stage
fmc_top-elapsed:
	$(FMC_TOP_LAYOUT) elapsed

fmc_top-clean-layout:
	rm -rf $(FMC_TOP_BUILD)/results $(FMC_TOP_BUILD)/logs $(FMC_TOP_BUILD)/reports $(FMC_TOP_BUILD)/objects
	rm -f $(FMC_TOP_PLACED_DEF) $(FMC_TOP_PICTURE) $(FMC_TOP_BAND_PICTURE)

fmc_top-clean: fmc_top-clean-layout
	rm -rf $(FMC_TOP_BUILD)/synth
