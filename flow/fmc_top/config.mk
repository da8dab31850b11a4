TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_FLOW)/../common/kit.mk

export DESIGN_NAME = fmc_top
export DESIGN_NICKNAME = fmc_top
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(REPO_ROOT)/build/fmc_top
export NUM_CORES = 4
export OR_SEED = 1

# synthesis
# The netlist comes from the team's synthesis step, run by rules.mk.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/fmc_top.v
export SDC_FILE ?= $(REPO_ROOT)/constraints/fmc_top_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC ?= $(REPO_ROOT)/constraints/fmc_top_func.sdc

# partitions and policy srams
# The partition is placed from the abstract that its own flow writes.
export FMC_PART_VIEWS ?= $(REPO_ROOT)/build/fmc_part/results/ihp-sg13g2/fmc_part/base
export ADDITIONAL_LEFS = $(call sram_lef,256x32) $(FMC_PART_VIEWS)/fmc_part.lef
export ADDITIONAL_GDS = $(call sram_gds,256x32)
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_fast_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(call sram_typ_lib,256x32)
export CORNERS = slow fast

# floorplan
# Rows run from the 0.48 um site grid and the 3.78 um row pitch, 595 rows.
export DIE_AREA = 0 0 2820 2256
export CORE_AREA = 4.80 3.78 2815.20 2252.88
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl

# macro placement
# Partitions and srams are placed by the floorplan hook, with the sram halos drawn
# as blockages there, so the macro placer finds nothing to move and adds no halo.
export MACRO_PLACE_HALO = 0 0

# rows and power grid
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/placed_reports.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# scan
# Chains 0 to 15 belong to the partitions; the top stitches 16 and 17 on vec_clk
# and 18 on fab_clk. A synchronizer's first stage is stitched straight into its
# second, so it never ends a chain.
export SCAN_CHAIN_COUNT = 3
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAIN_CLOCKS = vec_clk vec_clk fab_clk
export SCAN_FIRST_STAGES = *_sync.stage*0*
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
