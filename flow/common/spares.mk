# Spare clusters of a level, made by spares.tcl at the end of the resize
# stage, after the level's own hook for that stage. A level's 3.0 config
# includes its own config, sets SPARE_DIE_MARGIN and includes this.

# Every logic cell has a complete cluster within this wire (Manhattan)
# distance of its centre (specification, section Release 2.0). The plan keeps
# 10 um of it back for the legalizer and for the buffers of later stages.
export SPARE_REACH = 150
export SPARE_PLAN_MARGIN = 10

# the gates that the design's logic uses most, a scan flop of its own type and
# the cluster's own ties; the gates' inputs are tied, their outputs open
export SPARE_GATES = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi

# The spare flop takes the clock of its nearest register, before any clock
# gate, behind that clock's quiet branch: a gate that never opens, so that the
# spare flops and the tree that reaches them draw no clock power.
export SPARE_CLOCK_GATES = sg13g2_*lgcp*
export SPARE_QUIET_GATE = sg13g2_slgcp_1

# The quiet gate and its enable register are two more free-running sinks,
# beside the clock's port unless a level places them otherwise. At the
# centre of the clock's sinks, which was tried, the partition's tree took
# 0.42 mW more and the top's fab_clk tree grew to five levels.
export SPARE_QUIET_PLACE = port

# A cluster stands within this distance of a free-running sink (a register,
# clock gate or SRAM clocked before any gate) where any site that reaches its
# logic does, so that a leaf of the free-running tree stands near its flop.
# Logic that no such site reaches gets a cluster elsewhere, whose reserved
# leaf may lie beyond the reach of 150 um (spare_leaves.tcl reports it).
export SPARE_LEAF_REACH = 130

export SPARE_PLAN_FILE = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/spares_plan.txt
export LEVEL_POST_RESIZE_TCL := $(POST_RESIZE_TCL)
export POST_RESIZE_TCL = $(COMMON_FLOW)/spares.tcl

# each spare flop's reserved leaf of its free-running clock, after the tree
export SPARE_LEAF_FILE = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/spare_leaves.txt
export LEVEL_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL = $(COMMON_FLOW)/spare_leaves.tcl

# the resize stage follows the cluster settings and script
SPARE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(SPARE_RESULTS)/3_4_place_resized.odb: $(COMMON_FLOW)/spares.tcl $(COMMON_FLOW)/spares.mk $(SPARE_LEVEL_CONFIG)
$(SPARE_RESULTS)/4_1_cts.odb: $(COMMON_FLOW)/spare_leaves.tcl $(COMMON_FLOW)/spares.mk $(SPARE_LEVEL_CONFIG)
