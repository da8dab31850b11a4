PART_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
include $(PART_FLOW)/../common/kit.mk

export DESIGN_NAME = fmc_part
export DESIGN_NICKNAME = fmc_part
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(REPO_ROOT)/build/fmc_part
export NUM_CORES = $(FLOW_THREADS)
export OR_SEED = 1

# synthesis
# The netlist comes from the team's synthesis step, run by rules.mk.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/fmc_part.v
# The flow times with scan_en and scan_mode free, which also covers shift.
export SDC_FILE ?= $(REPO_ROOT)/constraints/fmc_part_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC ?= $(REPO_ROOT)/constraints/fmc_part_func.sdc

# macros and corners
export ADDITIONAL_LEFS = $(call sram_lef,256x64)
export ADDITIONAL_GDS = $(call sram_gds,256x64)
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_lib,256x64)
export ADDITIONAL_FAST_LIBS = $(call sram_fast_lib,256x64)
export ADDITIONAL_TYP_LIBS = $(call sram_typ_lib,256x64)
export CORNERS = slow fast

# floorplan
# The core holds 247 rows of 3.78 um on the 0.48 um site grid, both on the
# track grid, with margins under 5 um.
export DIE_AREA = 0 0 1360 940
export CORE_AREA = 4.80 3.78 1355.04 937.44
export PART_NOTCH = 900 0 1220 162
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/routing_layers.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PART_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(PART_FLOW)/pins.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macro_place.tcl
export MACRO_HALO_PIN_SIDE = 10
export MACRO_HALO_OTHER = 5
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/macro_channels.tcl
export STRIP_MIN_HEIGHT = 40
export STRIP_ROUTING_FILL = 0.75
export STRIP_LAYER_ADJUSTMENT = 0.15

# power grid
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# scan
export SCAN_CHAIN_COUNT = 4
export SCAN_FIRST_STAGES =
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/global_placed.tcl

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PART_FLOW)/place.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/placed_reports.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
