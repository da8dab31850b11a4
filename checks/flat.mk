FLAT_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef KIT_PLATFORM
include $(FLAT_CHECKS)/../flow/common/kit.mk
endif
ifndef PNR_BATCH
include $(REPO_ROOT)/tools/tools.mk
endif

FLAT_BUILD ?= $(REPO_ROOT)/build/flat
FLAT_VIEWS := $(FLAT_BUILD)/views

# libraries of each corner, read in a session of its own
FLAT_SLOW_LIBS := $(KIT_CELL_SLOW_LIB) $(call sram_slow_lib,256x64) $(call sram_slow_lib,256x32)
FLAT_FAST_LIBS := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_fast_lib,256x64) \
  $(call sram_fast_lib,256x32)

# hand-off netlists and parasitics of both levels, or with FLAT_FROM=layout those of their newest databases
FLAT_FROM ?= final
ifeq ($(FLAT_FROM),layout)
FLAT_PART_NETLIST ?= $(FLAT_VIEWS)/fmc_part.v
FLAT_PART_SPEF_SLOW ?= $(FLAT_VIEWS)/fmc_part_slow.spef
FLAT_PART_SPEF_FAST ?= $(FLAT_VIEWS)/fmc_part_fast.spef
FLAT_TOP_NETLIST ?= $(FLAT_VIEWS)/fmc_top.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_VIEWS)/fmc_top_slow.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_VIEWS)/fmc_top_fast.spef
else
FLAT_PART_NETLIST ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.v
FLAT_PART_SPEF_SLOW ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part_slow.spef
FLAT_PART_SPEF_FAST ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part_fast.spef
FLAT_TOP_NETLIST ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.v
FLAT_TOP_SPEF_SLOW ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top_slow.spef
FLAT_TOP_SPEF_FAST ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top_fast.spef
endif

# four sessions side by side, one thread each
FLAT_JOBS ?= 4
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_PENDING ?= $(REPO_ROOT)/signoff/pending

# the check, with further settings as arguments (VARIABLE=VALUE)
flat_check = env FLAT_TIMER="$(PNR_BATCH)" FLAT_OUT=$(FLAT_BUILD) FLAT_JOBS=$(FLAT_JOBS) \
  FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_PENDING=$(FLAT_PENDING) \
  FLAT_CORNER_LIBS="slow {$(FLAT_SLOW_LIBS)} fast {$(FLAT_FAST_LIBS)}" \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PART_SPEFS="slow $(FLAT_PART_SPEF_SLOW) fast $(FLAT_PART_SPEF_FAST)" \
  FLAT_TOP_SPEFS="slow $(FLAT_TOP_SPEF_SLOW) fast $(FLAT_TOP_SPEF_FAST)" \
  $(1) tclsh $(FLAT_CHECKS)/flat_timing.tcl

# newest database of each level
flat_newest = $(firstword $(wildcard $(addprefix $(REPO_ROOT)/build/$(1)/results/ihp-sg13g2/$(1)/base/, \
  6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
FLAT_PART_DB ?= $(call flat_newest,fmc_part)
FLAT_TOP_DB ?= $(call flat_newest,fmc_top)

.PHONY: check-flat test-flat-check flat-views

# flat setup and hold over both levels, and the partition budgets in all four places
check-flat: $(if $(filter layout,$(FLAT_FROM)),flat-views)
	$(call flat_check,)

# netlists and parasitics written from the layouts themselves
flat-views:
	mkdir -p $(FLAT_VIEWS)
	VIEW_DB=$(FLAT_PART_DB) VIEW_LIBS="$(FLAT_SLOW_LIBS)" VIEW_RC=$(KIT_PLATFORM)/setRC.tcl \
	VIEW_RULES=$(KIT_PLATFORM)/IHP_rcx_patterns.rules VIEW_NETLIST=$(FLAT_VIEWS)/fmc_part.v \
	VIEW_SPEF_SLOW=$(FLAT_VIEWS)/fmc_part_slow.spef VIEW_SPEF_FAST=$(FLAT_VIEWS)/fmc_part_fast.spef \
	$(PNR_BATCH) $(FLAT_CHECKS)/flat/layout_views.tcl > $(FLAT_VIEWS)/fmc_part.log 2>&1 || (tail -5 $(FLAT_VIEWS)/fmc_part.log; exit 1)
	VIEW_DB=$(FLAT_TOP_DB) VIEW_LIBS="$(FLAT_SLOW_LIBS) $(wildcard $(REPO_ROOT)/build/fmc_part_v3/views/fmc_part_slow.lib)" \
	VIEW_RC=$(KIT_PLATFORM)/setRC.tcl VIEW_RULES=$(KIT_PLATFORM)/IHP_rcx_patterns.rules \
	VIEW_NETLIST=$(FLAT_VIEWS)/fmc_top.v \
	VIEW_SPEF_SLOW=$(FLAT_VIEWS)/fmc_top_slow.spef VIEW_SPEF_FAST=$(FLAT_VIEWS)/fmc_top_fast.spef \
	$(PNR_BATCH) $(FLAT_CHECKS)/flat/layout_views.tcl > $(FLAT_VIEWS)/fmc_top.log 2>&1 || (tail -5 $(FLAT_VIEWS)/fmc_top.log; exit 1)
	grep -h "^views of" $(FLAT_VIEWS)/fmc_part.log $(FLAT_VIEWS)/fmc_top.log

# The check must fail on a budget cut by 2 ns and on a netlist whose SE copy has its clock pin open.
# Both run in one mode and corner, without the pending list.
FLAT_TEST := $(FLAT_BUILD)/test
FLAT_TEST_CUT ?= 2.0
test-flat-check: $(if $(filter layout,$(FLAT_FROM)),flat-views)
	rm -rf $(FLAT_TEST)
	mkdir -p $(FLAT_TEST)
	! $(call flat_check,FLAT_OUT=$(FLAT_TEST)/budget_cut FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PENDING=/dev/null FLAT_BUDGET_CUT=$(FLAT_TEST_CUT)) > $(FLAT_TEST)/budget_cut.log 2>&1
	grep -E '^flat-func-slow-(nw|ne|sw|se)-[a-z_]+-(in|out) FAIL latest .* \(margin -' $(FLAT_TEST)/budget_cut.log \
	  > $(FLAT_TEST)/budget_cut.fails
	head -3 $(FLAT_TEST)/budget_cut.fails
	tclsh $(FLAT_CHECKS)/flat/open_clock.tcl $(FLAT_TOP_NETLIST) u_part_se $(FLAT_TEST)/fmc_top_open_clock.v
	! $(call flat_check,FLAT_OUT=$(FLAT_TEST)/open_clock FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PENDING=/dev/null FLAT_TOP_NETLIST=$(FLAT_TEST)/fmc_top_open_clock.v) > $(FLAT_TEST)/open_clock.log 2>&1
	grep -E '^flat-func-slow-clocks FAIL .*u_part_se 0/' $(FLAT_TEST)/open_clock.log
	@echo "test-flat-check: the check failed on both broken inputs"
