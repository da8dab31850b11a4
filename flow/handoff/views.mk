HANDOFF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef KIT_PLATFORM
include $(HANDOFF_FLOW)/../common/kit.mk
endif
ifndef PNR_BATCH
include $(REPO_ROOT)/tools/tools.mk
endif

# routed results of both levels, as make routed leaves them
HANDOFF_TOP_FINAL ?= $(REPO_ROOT)/build/fmc_top_v3/final
HANDOFF_PART_FINAL ?= $(REPO_ROOT)/build/fmc_part_v3/final
HANDOFF_PART_VIEWS ?= $(REPO_ROOT)/build/fmc_part_v3/views
HANDOFF_DIR ?= $(REPO_ROOT)/build/handoff
HANDOFF_WORK ?= $(REPO_ROOT)/build/handoff-work

HANDOFF_INPUTS := $(addprefix $(HANDOFF_TOP_FINAL)/,fmc_top.odb fmc_top.gds fmc_top.v \
  fmc_top_slow.spef fmc_top_typ.spef fmc_top_fast.spef) \
  $(addprefix $(HANDOFF_PART_FINAL)/,fmc_part.v fmc_part_slow.spef fmc_part_typ.spef fmc_part_fast.spef) \
  $(addprefix $(HANDOFF_PART_VIEWS)/,fmc_part_slow.lib fmc_part_typ.lib fmc_part_fast.lib)
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_KEEPOUT ?= 879 1078 1179 1378

HANDOFF_LIBS_slow := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x32) $(HANDOFF_PART_VIEWS)/fmc_part_slow.lib
HANDOFF_LIBS_typ := $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x32) $(HANDOFF_PART_VIEWS)/fmc_part_typ.lib
HANDOFF_LIBS_fast := $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x32) $(HANDOFF_PART_VIEWS)/fmc_part_fast.lib

# the flat netlist's cells, by corner
HANDOFF_FLAT_LIBS_slow := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x64) $(call sram_slow_lib,256x32)
HANDOFF_FLAT_LIBS_typ := $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x64) $(call sram_typ_lib,256x32)
HANDOFF_FLAT_LIBS_fast := $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x64) $(call sram_fast_lib,256x32)

HANDOFF_THREADS := 4

.PHONY: handoff-inputs handoff-views handoff-readback test-handoff-readback

handoff-inputs:
	@missing=""; for file in $(HANDOFF_INPUTS); do [ -r $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: routed results missing (make routed builds them):$$missing"; exit 1; fi

# the top's parasitics of one corner
handoff_top_spef = $(HANDOFF_TOP_FINAL)/fmc_top_$(1).spef

# timing model of one corner, with that corner alone loaded
define handoff_liberty
	NUM_CORES=$(HANDOFF_THREADS) VIEW_CELL=fmc_top VIEW_CORNER=$(1) VIEW_LIBS="$(HANDOFF_LIBS_$(1))" \
	ODB_FILE=$(HANDOFF_TOP_FINAL)/fmc_top.odb SPEF_FILE=$(2) \
	VIEW_SDC=$(REPO_ROOT)/constraints/fmc_top_views.sdc LIB_FILE=$(HANDOFF_DIR)/fmc_top_$(1).lib \
	$(PNR_BATCH) $(HANDOFF_FLOW)/timing_view.tcl > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/liberty_$(1).log; exit 1)
	grep '^view:' $(HANDOFF_WORK)/liberty_$(1).log

endef

# constraints of one mode, standing alone
# The budgets' reference pin is chosen, and its arrival noted, at the corners that the read-back times.
# So is the clock arrival at the first stage of each reset synchronizer.
define handoff_sdc
	NUM_CORES=$(HANDOFF_THREADS) SDC_MODE=$(1) MODE_SDC=$(REPO_ROOT)/constraints/fmc_top_$(1).sdc \
	SDC_CORNERS="$(HANDOFF_SDC_CORNERS)" \
	SDC_LIBS="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner) {$(HANDOFF_LIBS_$(corner))})" \
	SDC_SPEFS="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner) $(call handoff_top_spef,$(corner)))" \
	ODB_FILE=$(HANDOFF_TOP_FINAL)/fmc_top.odb SDC_FILE=$(HANDOFF_DIR)/fmc_top_$(1).sdc \
	$(PNR_BATCH) $(HANDOFF_FLOW)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/sdc_$(1).log; exit 1)
	grep '^sdc:' $(HANDOFF_WORK)/sdc_$(1).log

endef

# every view of the block for the chip
handoff-views: handoff-inputs
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_TOP_FINAL)/fmc_top.gds $(HANDOFF_DIR)/fmc_top.gds
	klayout -b -r $(HANDOFF_FLOW)/gds_check.py -rd gds=$(HANDOFF_DIR)/fmc_top.gds \
	  -rd keepout="$(HANDOFF_KEEPOUT)" -rd report=$(HANDOFF_WORK)/gds.txt
	KEEPOUT="$(HANDOFF_KEEPOUT)" ODB_FILE=$(HANDOFF_TOP_FINAL)/fmc_top.odb \
	LEF_FILE=$(HANDOFF_WORK)/fmc_top_raw.lef PINS_FILE=$(HANDOFF_WORK)/fmc_top_pins.txt \
	$(PNR_BATCH) $(HANDOFF_FLOW)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/abstract.log; exit 1)
	python3 $(HANDOFF_FLOW)/abstract_lef.py $(HANDOFF_WORK)/fmc_top_raw.lef $(HANDOFF_DIR)/fmc_top.lef \
	  --keepout $(HANDOFF_KEEPOUT) --pins $(HANDOFF_WORK)/fmc_top_pins.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner),$(call handoff_top_spef,$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)))
	cp $(HANDOFF_TOP_FINAL)/fmc_top.v $(HANDOFF_PART_FINAL)/fmc_part.v $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_spef,$(corner))) $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_FINAL)/fmc_part_$(corner).spef) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# read-back: every view read by a timer or KLayout, the port paths of the abstract against flat timing
HANDOFF_READBACK ?= $(HANDOFF_WORK)/readback
HANDOFF_RECORD ?= $(HANDOFF_READBACK)/readback.txt
HANDOFF_FLAT_TIMER ?= $(PNR_BATCH)
HANDOFF_READBACK_MODES ?= $(HANDOFF_MODES)
HANDOFF_READBACK_CORNERS ?= $(HANDOFF_CORNERS)

# one mode and corner: the abstract and the flat netlist with the hand-off SDC in plain timers, and the
# flat netlist with the project's SDC as sign-off reads it, side by side on one thread each
define handoff_readback_runs
	( cd $(HANDOFF_READBACK) || exit 1; \
	  READ_OUT=abstract_$(1)_$(2) READ_LABEL="abstract $(1) $(2)" READ_CORNER=$(2) \
	  TECH_LEF=$(KIT_TECH_LEF) CELL_LEF=$(KIT_CELL_LEF) \
	  BLOCK_LEF=$(HANDOFF_DIR)/fmc_top.lef BLOCK_LIB=$(HANDOFF_DIR)/fmc_top_$(2).lib \
	  CELL_LIB=$(firstword $(HANDOFF_FLAT_LIBS_$(2))) READ_SDC=$(HANDOFF_DIR)/fmc_top_$(1).sdc \
	  KEEPOUT="$(HANDOFF_KEEPOUT)" \
	  openroad -no_init -no_splash -exit $(HANDOFF_FLOW)/abstract_ports.tcl > abstract_$(1)_$(2).log 2>&1 & \
	  READ_OUT=handoff_$(1)_$(2) READ_LABEL="flat-handoff $(1) $(2)" READ_LIBS="$(HANDOFF_FLAT_LIBS_$(2))" \
	  READ_PART_NETLIST=$(HANDOFF_DIR)/fmc_part.v READ_TOP_NETLIST=$(HANDOFF_DIR)/fmc_top.v \
	  READ_PART_SPEF=$(HANDOFF_DIR)/fmc_part_$(2).spef READ_TOP_SPEF=$(HANDOFF_DIR)/fmc_top_$(2).spef \
	  READ_SDC=$(HANDOFF_DIR)/fmc_top_$(1).sdc \
	  sta -no_init -no_splash -exit $(HANDOFF_FLOW)/flat_ports.tcl > handoff_$(1)_$(2).log 2>&1 & \
	  READ_OUT=project_$(1)_$(2) READ_LABEL="flat-project $(1) $(2)" READ_LIBS="$(HANDOFF_FLAT_LIBS_$(2))" \
	  READ_PART_NETLIST=$(HANDOFF_DIR)/fmc_part.v READ_TOP_NETLIST=$(HANDOFF_DIR)/fmc_top.v \
	  READ_PART_SPEF=$(HANDOFF_DIR)/fmc_part_$(2).spef READ_TOP_SPEF=$(HANDOFF_DIR)/fmc_top_$(2).spef \
	  READ_SDC=$(REPO_ROOT)/constraints/fmc_top_$(1).sdc \
	  $(HANDOFF_FLAT_TIMER) $(HANDOFF_FLOW)/flat_ports.tcl > project_$(1)_$(2).log 2>&1 & \
	  wait )

endef

handoff-readback:
	rm -rf $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READBACK)
	-klayout -b -r $(HANDOFF_FLOW)/gds_check.py -rd gds=$(HANDOFF_DIR)/fmc_top.gds \
	  -rd keepout="$(HANDOFF_KEEPOUT)" -rd report=$(HANDOFF_READBACK)/gds.txt > $(HANDOFF_READBACK)/gds.log 2>&1
	$(foreach mode,$(HANDOFF_READBACK_MODES),$(foreach corner,$(HANDOFF_READBACK_CORNERS),\
	  $(call handoff_readback_runs,$(mode),$(corner))))
	python3 $(HANDOFF_FLOW)/compare.py $(HANDOFF_READBACK) $(HANDOFF_RECORD) --views $(HANDOFF_DIR) \
	  --modes $(HANDOFF_READBACK_MODES) --corners $(HANDOFF_READBACK_CORNERS)

# The read-back must fail on each broken view of tests/cases/handoff_faults.tsv, in one mode and corner.
test-handoff-readback:
	python3 $(HANDOFF_FLOW)/readback_faults.py $(REPO_ROOT)/tests/cases/handoff_faults.tsv \
	  --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/faults --make "$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile"
