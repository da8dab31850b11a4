PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PART_FLOW)/../common/kit.mk

export DESIGN_NAME = fmc_part
export DESIGN_NICKNAME = fmc_part
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(REPO_ROOT)/build/fmc_part_v3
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

# wire estimates of each corner
# Repairs see the corners' wire capacitance as sign-off extracts it. With
# the platform's one set of values, a weak gate on a long wire met timing at
# global route and missed by 0.18 ns at the slow corner once extracted.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl
export CORNER_CAP_SCALES = slow $(KIT_CAP_SCALE_slow) fast $(KIT_CAP_SCALE_fast)

# floorplan
# The core holds 231 rows of 3.78 um on the 0.48 um site grid, both on the
# track grid, with margins under 5 um.
export DIE_AREA = 0 0 1268 880
export CORE_AREA = 4.80 3.78 1262.88 876.96
export PART_NOTCH = 839 0 1159 162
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
export STRIP_ROUTING_FILL = 0.9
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
# Liberty's fanout limit of 8 binds the tree too. The tree builder clocks
# the SRAMs about 0.9 ns ahead of the registers, and the mask SRAM's read
# path needs that: it meets the slow corner by 0.6 ns with it, and would
# miss by about 0.25 ns without. The registers stay within 0.1 ns of their
# mean arrival, so the skew is left unbounded.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
# Global routing holds back 5% of the horizontal layers and nothing of the
# vertical ones. Vertical wires pass the SRAM column only at its east end
# and along the 10 um west margin, and the via stacks under each TopMetal1
# strap already take tracks there. With larger shares the gcells along the
# column's east edge ran over, where detailed routing still had room.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0 Metal3 0.05 Metal4 0 Metal5 0.05
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route.tcl
# The flow's own antenna repair after global routing keeps no margin.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/antennas.tcl
export ANTENNA_RATIO_MARGIN = 30
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final reports
export POST_FINAL_REPORT_TCL = $(PART_FLOW)/final_reports.tcl

# stages follow their hooks
# The flow's make knows each stage's inputs but not the hooks it sources, so
# a changed hook (or a change of these settings) restarts the stage that reads
# it, and the ones after it.
PART_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(PART_RESULTS)/2_1_floorplan.odb: $(PART_FLOW)/config.mk $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/pins.tcl $(COMMON_FLOW)/rows.tcl \
  $(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/make_tracks.tcl
$(PART_RESULTS)/2_2_floorplan_macro.odb: $(PART_FLOW)/macro_place.tcl $(PART_FLOW)/macro_channels.tcl
$(PART_RESULTS)/2_4_floorplan_pdn.odb: $(PART_FLOW)/pdn.tcl
$(PART_RESULTS)/3_3_place_gp.odb: $(PART_FLOW)/place.tcl $(PART_FLOW)/strips.tcl $(PART_FLOW)/global_placed.tcl \
  $(COMMON_FLOW)/routing_layers.tcl $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/scan_port_buffers.tcl $(COMMON_FLOW)/layer_rc.tcl
$(PART_RESULTS)/3_4_place_resized.odb: $(COMMON_FLOW)/place_repair.tcl
$(PART_RESULTS)/3_5_place_dp.odb: $(PART_FLOW)/placed_reports.tcl $(PART_FLOW)/utilization.tcl
$(PART_RESULTS)/4_1_cts.odb: $(COMMON_FLOW)/post_cts.tcl $(COMMON_FLOW)/port_buffers.tcl
$(PART_RESULTS)/5_1_grt.odb: $(COMMON_FLOW)/global_route.tcl $(COMMON_FLOW)/antennas.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(PART_FLOW)/final_reports.tcl
