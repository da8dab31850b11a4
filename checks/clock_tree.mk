CLOCK_TREE_GOAL := $(.DEFAULT_GOAL)
CLOCK_TREE_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef KIT_PLATFORM
include $(CLOCK_TREE_CHECKS)/../flow/common/kit.mk
endif
ifndef PNR_BATCH
include $(REPO_ROOT)/tools/tools.mk
endif

CLOCK_TREE_BUILD ?= $(REPO_ROOT)/build/clock_tree

# bounds in ns, derived in the specification's Clocking section
CLOCK_TREE_BOUNDS ?= skew 1.0 spread 0.35 offset 0.35 \
  insertion_vec_clk_slow 3.4 insertion_vec_clk_typ 2.2 insertion_vec_clk_fast 1.4 \
  insertion_fab_clk_slow 0.7 insertion_fab_clk_typ 0.4 insertion_fab_clk_fast 0.3

# libraries of each corner, read in a session of its own
CLOCK_TREE_SLOW_LIBS := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x64) $(call sram_slow_lib,256x32)
CLOCK_TREE_TYP_LIBS := $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x64) $(call sram_typ_lib,256x32)
CLOCK_TREE_FAST_LIBS := $(KIT_CELL_FAST_LIB) $(call sram_fast_lib,256x64) $(call sram_fast_lib,256x32)

# routed netlists and parasitics of both levels
CLOCK_TREE_PART_NETLIST ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.v
CLOCK_TREE_PART_SPEF_SLOW ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part_slow.spef
CLOCK_TREE_PART_SPEF_TYP ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part_typ.spef
CLOCK_TREE_PART_SPEF_FAST ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part_fast.spef
CLOCK_TREE_TOP_NETLIST ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.v
CLOCK_TREE_TOP_SPEF_SLOW ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top_slow.spef
CLOCK_TREE_TOP_SPEF_TYP ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top_typ.spef
CLOCK_TREE_TOP_SPEF_FAST ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top_fast.spef
CLOCK_TREE_SDC ?= $(REPO_ROOT)/constraints/fmc_top_func.sdc

# three sessions side by side, one thread each
CLOCK_TREE_CORNERS ?= slow typ fast
CLOCK_TREE_JOBS ?= 3

# the check, with further settings as arguments (VARIABLE=VALUE)
clock_tree_check = env CLOCK_TIMER="$(PNR_BATCH)" CLOCK_OUT=$(CLOCK_TREE_BUILD) CLOCK_JOBS=$(CLOCK_TREE_JOBS) \
  CLOCK_CORNERS="$(CLOCK_TREE_CORNERS)" CLOCK_BOUNDS="$(CLOCK_TREE_BOUNDS)" CLOCK_SDC=$(CLOCK_TREE_SDC) \
  CLOCK_CORNER_LIBS="slow {$(CLOCK_TREE_SLOW_LIBS)} typ {$(CLOCK_TREE_TYP_LIBS)} fast {$(CLOCK_TREE_FAST_LIBS)}" \
  CLOCK_PART_NETLIST=$(CLOCK_TREE_PART_NETLIST) CLOCK_TOP_NETLIST=$(CLOCK_TREE_TOP_NETLIST) \
  CLOCK_PART_SPEFS="slow $(CLOCK_TREE_PART_SPEF_SLOW) typ $(CLOCK_TREE_PART_SPEF_TYP) fast $(CLOCK_TREE_PART_SPEF_FAST)" \
  CLOCK_TOP_SPEFS="slow $(CLOCK_TREE_TOP_SPEF_SLOW) typ $(CLOCK_TREE_TOP_SPEF_TYP) fast $(CLOCK_TREE_TOP_SPEF_FAST)" \
  $(1) tclsh $(CLOCK_TREE_CHECKS)/clock_tree.tcl

.PHONY: check-clock-tree test-clock-tree-check

# insertion delay, skew and the copies' spread of both clocks at every corner
check-clock-tree:
	$(call clock_tree_check,)

# The check must fail on each case, at the slow corner alone, with the case's item among the failures.
CLOCK_TREE_CASES ?= $(REPO_ROOT)/tests/cases/clock_tree_faults.tsv
CLOCK_TREE_TEST := $(CLOCK_TREE_BUILD)/test
test-clock-tree-check:
	rm -rf $(CLOCK_TREE_TEST)
	mkdir -p $(CLOCK_TREE_TEST)
	grep -v '^#' $(CLOCK_TREE_CASES) | while read -r name fault copy value item; do \
	  case=$(CLOCK_TREE_TEST)/$$name; \
	  tclsh $(CLOCK_TREE_CHECKS)/clock_tree/fault_inputs.tcl $$fault $$copy $$value \
	    $(CLOCK_TREE_TOP_NETLIST) $(CLOCK_TREE_TOP_SPEF_SLOW) $$case || exit 1; \
	  ! $(call clock_tree_check,CLOCK_OUT=$$case/check CLOCK_CORNERS=slow CLOCK_TOP_NETLIST=$$case/fmc_top.v \
	    CLOCK_TOP_SPEFS="slow $$case/fmc_top_slow.spef") > $$case.log 2>&1 || { echo "$$name: the check passed"; exit 1; }; \
	  grep -E "^clock-slow-$$item FAIL" $$case.log || { echo "$$name: $$item did not fail"; exit 1; }; \
	done
	@echo "test-clock-tree-check: the check failed on every case"

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(CLOCK_TREE_GOAL)
