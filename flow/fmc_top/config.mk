TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_FLOW)/../common/kit.mk

export DESIGN_NAME = fmc_top
export DESIGN_NICKNAME = fmc_top
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(REPO_ROOT)/build/fmc_top_v3
export NUM_CORES = 4
export OR_SEED = 1

# synthesis
# The netlist comes from the team's synthesis step, run by rules.mk.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/fmc_top.v
export SDC_FILE ?= $(REPO_ROOT)/constraints/fmc_top_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC ?= $(REPO_ROOT)/constraints/fmc_top_func.sdc

# partitions and policy srams
# The partition is placed from the abstract and timing views that its own flow
# writes, and its layout is merged into the GDS.
export FMC_PART_VIEWS ?= $(REPO_ROOT)/build/fmc_part_v3/views
export FMC_PART_GDS ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.gds
export ADDITIONAL_LEFS = $(call sram_lef,256x32) $(FMC_PART_VIEWS)/fmc_part.lef
export ADDITIONAL_GDS = $(call sram_gds,256x32) $(FMC_PART_GDS)
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_fast_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(call sram_typ_lib,256x32) $(FMC_PART_VIEWS)/fmc_part_typ.lib
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl
export CORNER_CAP_SCALES = slow $(KIT_CAP_SCALE_slow) fast $(KIT_CAP_SCALE_fast)

# floorplan
# Rows run from the 0.48 um site grid and the 3.78 um row pitch, 563 rows.
export DIE_AREA = 0 0 2636 2136
export CORE_AREA = 4.80 3.78 2631.36 2131.92
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export TOP_METAL1_PITCH = 3.28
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

# scan
# Chains 0 to 15 belong to the partitions; the top stitches 16 and 17 on vec_clk
# and 18 on fab_clk. A synchronizer's first stage is stitched straight into its
# second, so it never ends a chain.
export SCAN_CHAIN_COUNT = 3
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAIN_CLOCKS = vec_clk vec_clk fab_clk
export SCAN_FIRST_STAGES = *_sync.stage*0*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_placed.tcl

# clock tree
# Liberty's fanout limit of 8 binds the tree too. The tree builder takes the
# partitions' insertion delay from their timing views. The post-tree hook buffers
# the clock and input ports left bare, reads the constraints again and repairs
# setup and hold at both corners, with 0.1 ns in hand for the extraction.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export LAYOUT_SDC = $(REPO_ROOT)/constraints/fmc_top_layout.sdc
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# routing
# Metal2 carries the cells' pin access, so global routing holds it back most. The
# band is tightest under the policy SRAMs' pins, and the upper layers are held
# back little so that it routes without overflow.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# antennas
# The flow's own repair is replaced by one with a margin below the kit's ratios,
# since the detailed routes differ from the guides.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/antennas.tcl
export ANTENNA_RATIO_MARGIN = 30

# fill
# Fill cells only: decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final report
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/scan_chains.tcl

# stages follow their hooks
# The flow's make knows each stage's inputs but not the hooks it sources, so a
# changed hook (or a change of these settings) restarts the stage that reads
# it, and the ones after it.
TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(COMMON_FLOW)/scan_swap.tcl \
  $(COMMON_FLOW)/make_tracks.tcl $(COMMON_FLOW)/routing_layers.tcl
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_FLOW)/rows.tcl $(COMMON_FLOW)/rows.tcl
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_FLOW)/pdn.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_FLOW)/place.tcl $(TOP_FLOW)/global_placed.tcl $(COMMON_FLOW)/scan_stitch.tcl \
  $(COMMON_FLOW)/scan_port_buffers.tcl $(COMMON_FLOW)/layer_rc.tcl
$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_FLOW)/placed_reports.tcl
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/fab_clk_sizes.tcl $(COMMON_FLOW)/post_cts.tcl $(COMMON_FLOW)/port_buffers.tcl $(LAYOUT_SDC)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_FLOW)/global_route.tcl $(COMMON_FLOW)/global_route.tcl $(COMMON_FLOW)/antennas.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(TOP_FLOW)/scan_chains.tcl
