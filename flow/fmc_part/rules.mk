FMC_PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef KIT_PLATFORM
include $(FMC_PART_FLOW)/../common/kit.mk
endif
ifndef SYNTH_RUN
include $(REPO_ROOT)/tools/tools.mk
endif

FMC_PART_BUILD ?= $(REPO_ROOT)/build/fmc_part_v3
FMC_PART_CONFIG ?= $(REPO_ROOT)/flow/fmc_part_v3/config.mk
FMC_PART_UNITS := fmc_part fmc_access_port fmc_mask_unit fmc_channel fmc_capture_bank fmc_summary \
  fmc_sram_256x64 fmc_clock_gate
FMC_PART_SOURCES ?= $(foreach unit,$(FMC_PART_UNITS),$(REPO_ROOT)/rtl/$(unit).v)
FMC_PART_SDC ?= $(REPO_ROOT)/constraints/fmc_part_flow.sdc
FMC_PART_VIEW_SDC ?= $(REPO_ROOT)/constraints/fmc_part_views.sdc
FMC_PART_NETLIST := $(FMC_PART_BUILD)/synth/fmc_part.v
FMC_PART_RESULTS := $(FMC_PART_BUILD)/results/ihp-sg13g2/fmc_part/base
FMC_PART_REPORTS := $(FMC_PART_BUILD)/reports/ihp-sg13g2/fmc_part/base
FMC_PART_LOGS := $(FMC_PART_BUILD)/logs/ihp-sg13g2/fmc_part/base
FMC_PART_SESSION_LOGS := $(FMC_PART_BUILD)/sessions
FMC_PART_PLACED_DEF := $(FMC_PART_BUILD)/fmc_part_placed.def
FMC_PART_PICTURE := $(FMC_PART_BUILD)/fmc_part_placed.png
FMC_PART_FINAL := $(FMC_PART_BUILD)/final
FMC_PART_FINAL_PICTURE := $(FMC_PART_BUILD)/fmc_part_final.png
FMC_PART_VIEWS := $(FMC_PART_BUILD)/views
FMC_PART_CORNERS := slow typ fast
FMC_PART_LIBS_slow := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x64)
FMC_PART_LIBS_typ := $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x64)
FMC_PART_LIBS_fast := $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x64)

# the flow's make, on the netlist of the synthesis step
FMC_PART_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FMC_PART_CONFIG) WORK_HOME=$(FMC_PART_BUILD) SDC_FILE=$(FMC_PART_SDC) \
  $(PNR_FLOW_ARGS) -o $(FMC_PART_RESULTS)/1_2_yosys.v -o $(FMC_PART_RESULTS)/1_2_yosys.sdc

.PHONY: fmc_part-synth fmc_part-floorplan fmc_part-place fmc_part-placed fmc_part-cts fmc_part-route fmc_part-report \
  fmc_part-final fmc_part-views fmc_part-elapsed fmc_part-clean-layout fmc_part-clean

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
	echo "source $(FMC_PART_SDC)" > $@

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

# the flow's final report and GDS alone, for a build whose routed database comes from an ECO
fmc_part-report:
	$(FMC_PART_LAYOUT) do-6_final.sdc do-6_report do-gds

# The flow is asked on every make and redoes only what changed. Each stage below it reads files whose
# dates change with their content alone, and runs when one of them is newer than its own result.
$(FMC_PART_RESULTS)/3_place.odb $(FMC_PART_RESULTS)/3_place.sdc &: fmc_part-synth
	$(FMC_PART_LAYOUT) place

# placed DEF for the early sign-off run, and a picture of it
$(FMC_PART_PLACED_DEF): $(FMC_PART_RESULTS)/3_place.odb $(COMMON_FLOW)/write_def.tcl
	ODB_FILE=$< DEF_FILE=$@ \
	$(PNR_BATCH) $(COMMON_FLOW)/write_def.tcl
	cat $(FMC_PART_REPORTS)/3_placed_floorplan.txt
	sed -n 6p $(FMC_PART_REPORTS)/3_placed_timing_func.txt

$(FMC_PART_PICTURE): $(FMC_PART_PLACED_DEF) $(COMMON_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)" \
	DEF_FILE=$< PICTURE_FILE=$@ \
	openroad -no_init -no_splash -exit $(COMMON_FLOW)/picture.tcl

fmc_part-placed: $(FMC_PART_PLACED_DEF) $(FMC_PART_PICTURE)

# routed layout, installed in final/ when its content changes
# An ECO build, whose final results come from its own sessions and
# fmc_part-report, leaves the flow's finish out.
FMC_PART_FINISH ?= finish
$(FMC_PART_FINAL)/fmc_part.odb $(FMC_PART_FINAL)/fmc_part.def &: fmc_part-synth
	$(if $(FMC_PART_FINISH),$(FMC_PART_LAYOUT) $(FMC_PART_FINISH))
	mkdir -p $(FMC_PART_FINAL) $(FMC_PART_SESSION_LOGS)
	$(call install_changed,$(FMC_PART_RESULTS)/6_final.odb,$(FMC_PART_FINAL)/fmc_part.odb)
	$(call install_changed,$(FMC_PART_RESULTS)/6_final.def,$(FMC_PART_FINAL)/fmc_part.def)
	$(call install_gds,$(FMC_PART_RESULTS)/6_final.gds,$(FMC_PART_FINAL)/fmc_part.gds)

# Results of the sessions below are written beside their place and moved there when complete, so a
# session that stops leaves no result that would count as up to date.
$(FMC_PART_FINAL)/fmc_part.v: $(FMC_PART_FINAL)/fmc_part.odb $(COMMON_FLOW)/write_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@.new $(PNR_BATCH) $(COMMON_FLOW)/write_netlist.tcl
	mv $@.new $@
	cat $(FMC_PART_REPORTS)/6_final_layout.txt

# parasitics, and each corner's share of the capacitance
$(FMC_PART_FINAL)/fmc_part.spef: $(FMC_PART_FINAL)/fmc_part.odb $(COMMON_FLOW)/extract.tcl $(KIT_TECH_LEF) $(KIT_RCX_RULES)
	NUM_CORES=$(FLOW_THREADS) ODB_FILE=$< TECH_LEF=$(KIT_TECH_LEF) \
	RCX_RULES=$(KIT_RCX_RULES) SPEF_FILE=$@.new \
	$(PNR_BATCH) $(COMMON_FLOW)/extract.tcl > $(FMC_PART_SESSION_LOGS)/6_extract.log
	grep -q '^\*C_UNIT 1 PF' $@.new
	mv $@.new $@

$(FMC_PART_FINAL)/fmc_part_%.spef: $(FMC_PART_FINAL)/fmc_part.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF/*C_UNIT $(KIT_CAP_SCALE_$*) PF/' $< > $@

# timing of the final layout in each mode and corner
FMC_PART_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,$(FMC_PART_CORNERS),\
  $(FMC_PART_REPORTS)/6_timing_$(mode)_$(corner).txt))
FMC_PART_CORNER_SPEFS := $(foreach corner,$(FMC_PART_CORNERS),$(FMC_PART_FINAL)/fmc_part_$(corner).spef)
FMC_PART_MODE_SDCS := $(addprefix $(REPO_ROOT)/constraints/fmc_part_,func.sdc shift.sdc boundary.sdc interface.sdc)

$(FMC_PART_REPORTS)/6_timing_%.txt: $(FMC_PART_FINAL)/fmc_part.odb $(FMC_PART_CORNER_SPEFS) $(FMC_PART_MODE_SDCS) \
  $(FMC_PART_FLOW)/final_timing.tcl
	NUM_CORES=$(FLOW_THREADS) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	TIMING_LIBS="$(FMC_PART_LIBS_$(word 2,$(subst _, ,$*)))" \
	ODB_FILE=$(FMC_PART_FINAL)/fmc_part.odb SPEF_FILE=$(FMC_PART_FINAL)/fmc_part_$(word 2,$(subst _, ,$*)).spef \
	MODE_SDC=$(REPO_ROOT)/constraints/fmc_part_$(word 1,$(subst _, ,$*)).sdc REPORT_FILE=$@.new \
	$(PNR_BATCH) $(FMC_PART_FLOW)/final_timing.tcl > $(FMC_PART_SESSION_LOGS)/6_timing_$*.log
	mv $@.new $@
	head -n 3 $@

$(FMC_PART_FINAL_PICTURE): $(FMC_PART_FINAL)/fmc_part.def $(COMMON_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call sram_lef,256x64)" \
	DEF_FILE=$< PICTURE_FILE=$@ \
	openroad -no_init -no_splash -exit $(COMMON_FLOW)/picture.tcl > $(FMC_PART_SESSION_LOGS)/6_picture.log 2>&1

# routed layout, its netlist, and its parasitics and timing at each corner
fmc_part-final: $(FMC_PART_FINAL)/fmc_part.v $(FMC_PART_TIMING_REPORTS) $(FMC_PART_FINAL_PICTURE)

# timing model of one corner, in a session with that corner alone loaded
$(FMC_PART_VIEWS)/new/fmc_part_%.lib: $(FMC_PART_FINAL)/fmc_part.odb $(FMC_PART_FINAL)/fmc_part_%.spef \
  $(FMC_PART_VIEW_SDC) $(REPO_ROOT)/constraints/fmc_part_interface.sdc $(COMMON_FLOW)/timing_view.tcl
	mkdir -p $(dir $@)
	$(call install_changed,$(FMC_PART_FINAL)/fmc_part_$*.spef,$(FMC_PART_VIEWS)/fmc_part_$*.spef)
	NUM_CORES=$(FLOW_THREADS) VIEW_CELL=fmc_part VIEW_CORNER=$* VIEW_LIBS="$(FMC_PART_LIBS_$*)" \
	ODB_FILE=$(FMC_PART_FINAL)/fmc_part.odb SPEF_FILE=$(FMC_PART_VIEWS)/fmc_part_$*.spef \
	VIEW_SDC=$(FMC_PART_VIEW_SDC) LIB_FILE=$@ \
	$(PNR_BATCH) $(COMMON_FLOW)/timing_view.tcl > $(FMC_PART_SESSION_LOGS)/7_view_$*.log
	$(call install_changed,$@,$(FMC_PART_VIEWS)/fmc_part_$*.lib)

$(FMC_PART_VIEWS)/new/fmc_part.lef: $(FMC_PART_FINAL)/fmc_part.odb $(FMC_PART_FLOW)/abstract.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< LEF_FILE=$@ \
	$(PNR_BATCH) $(FMC_PART_FLOW)/abstract.tcl > $(FMC_PART_SESSION_LOGS)/7_abstract.log
	$(call install_changed,$@,$(FMC_PART_VIEWS)/fmc_part.lef)
	grep '^abstract:' $(FMC_PART_SESSION_LOGS)/7_abstract.log

# views for the top: the abstract, and the timing model and parasitics of each corner
fmc_part-views: fmc_part-final $(foreach corner,$(FMC_PART_CORNERS),$(FMC_PART_VIEWS)/new/fmc_part_$(corner).lib) \
  $(FMC_PART_VIEWS)/new/fmc_part.lef

# run time of each stage
fmc_part-elapsed:
	$(FMC_PART_LAYOUT) elapsed

fmc_part-clean-layout:
	rm -rf $(FMC_PART_BUILD)/results $(FMC_PART_BUILD)/logs $(FMC_PART_BUILD)/reports $(FMC_PART_BUILD)/objects
	rm -rf $(FMC_PART_FINAL) $(FMC_PART_VIEWS) $(FMC_PART_SESSION_LOGS)
	rm -f $(FMC_PART_PLACED_DEF) $(FMC_PART_PICTURE) $(FMC_PART_FINAL_PICTURE)

fmc_part-clean: fmc_part-clean-layout
	rm -rf $(FMC_PART_BUILD)/synth
