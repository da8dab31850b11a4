FMC_PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FMC_PART_FLOW)/../common/kit.mk
ifndef SYNTH_RUN
include $(REPO_ROOT)/tools/tools.mk
endif

FMC_PART_BUILD ?= $(REPO_ROOT)/build/fmc_part
FMC_PART_CONFIG := $(FMC_PART_FLOW)/config.mk
FMC_PART_UNITS := fmc_part fmc_access_port fmc_mask_unit fmc_channel fmc_capture_bank fmc_summary \
  fmc_sram_256x64 fmc_clock_gate
FMC_PART_SOURCES ?= $(foreach unit,$(FMC_PART_UNITS),$(REPO_ROOT)/rtl/$(unit).v)
FMC_PART_SDC ?= $(REPO_ROOT)/constraints/fmc_part_flow.sdc
FMC_PART_NETLIST := $(FMC_PART_BUILD)/synth/fmc_part.v
FMC_PART_RESULTS := $(FMC_PART_BUILD)/results/ihp-sg13g2/fmc_part/base
FMC_PART_REPORTS := $(FMC_PART_BUILD)/reports/ihp-sg13g2/fmc_part/base
FMC_PART_PLACED_DEF := $(FMC_PART_BUILD)/fmc_part_placed.def
FMC_PART_PICTURE := $(FMC_PART_BUILD)/fmc_part_placed.png

# the flow's make, on the netlist of the synthesis step
FMC_PART_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FMC_PART_CONFIG) WORK_HOME=$(FMC_PART_BUILD) SDC_FILE=$(FMC_PART_SDC) \
  $(PNR_FLOW_ARGS) -o $(FMC_PART_RESULTS)/1_2_yosys.v -o $(FMC_PART_RESULTS)/1_2_yosys.sdc

.PHONY: fmc_part-synth fmc_part-floorplan fmc_part-place fmc_part-placed fmc_part-cts fmc_part-route \
  fmc_part-clean-layout fmc_part-clean

# synthesis
$(FMC_PART_NETLIST): $(FMC_PART_SOURCES) $(wildcard $(REPO_ROOT)/constraints/fmc_part_*.sdc) $(SYNTH_SCRIPT) \
  $(REPO_ROOT)/rtl/fmc_config.vh
	mkdir -p $(dir $@)
	SYNTH_TOP=fmc_part \
	SYNTH_SOURCES="$(FMC_PART_SOURCES)" \
	SYNTH_INCLUDE=$(REPO_ROOT)/rtl \
	SYNTH_SDC=$(FMC_PART_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LEFS="$(KIT_TECH_LEF)" \
	SYNTH_LIBS="$(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x64)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=high \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_OUT_DIR=$(dir $@) \
	SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	cat $(dir $@)counts.txt

# a new netlist restarts the layout at its first step
$(FMC_PART_RESULTS)/1_2_yosys.v: $(FMC_PART_NETLIST)
	mkdir -p $(dir $@)
	rm -f $(FMC_PART_RESULTS)/1_synth.odb $(FMC_PART_RESULTS)/1_synth.sdc
	cp $< $@

# The constraints source files beside them, so the flow reads them in place.
$(FMC_PART_RESULTS)/1_2_yosys.sdc: $(FMC_PART_SDC)
	mkdir -p $(dir $@)
	rm -f $(FMC_PART_RESULTS)/1_synth.odb $(FMC_PART_RESULTS)/1_synth.sdc
	echo "source $<" > $@

fmc_part-synth: $(FMC_PART_RESULTS)/1_2_yosys.v $(FMC_PART_RESULTS)/1_2_yosys.sdc

# layout
fmc_part-floorplan: fmc_part-synth
	$(FMC_PART_LAYOUT) floorplan

fmc_part-place: fmc_part-synth
	$(FMC_PART_LAYOUT) place

fmc_part-cts: fmc_part-synth
	$(FMC_PART_LAYOUT) cts

fmc_part-route: fmc_part-synth
	$(FMC_PART_LAYOUT) route

# placed DEF for the early sign-off run, and a picture of it
fmc_part-placed: fmc_part-place
	ODB_FILE=$(FMC_PART_RESULTS)/3_place.odb DEF_FILE=$(FMC_PART_PLACED_DEF) \
	$(PNR_BATCH) $(COMMON_FLOW)/write_def.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)" \
	DEF_FILE=$(FMC_PART_PLACED_DEF) PICTURE_FILE=$(FMC_PART_PICTURE) \
	openroad -no_init -no_splash -exit $(COMMON_FLOW)/picture.tcl
	cat $(FMC_PART_REPORTS)/3_placed_floorplan.txt
	sed -n 6p $(FMC_PART_REPORTS)/3_placed_timing_func.txt

fmc_part-clean-layout:
	rm -rf $(FMC_PART_BUILD)/results $(FMC_PART_BUILD)/logs $(FMC_PART_BUILD)/reports $(FMC_PART_BUILD)/objects
	rm -f $(FMC_PART_PLACED_DEF) $(FMC_PART_PICTURE)

fmc_part-clean: fmc_part-clean-layout
	rm -rf $(FMC_PART_BUILD)/synth
