EQUIV_GOAL := $(.DEFAULT_GOAL)
EQUIV_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv
ifndef SYNTH_RUN
include $(EQUIV_DIR)/../tools.mk
endif
ifndef FMC_PART_FLOW
include $(EQUIV_DIR)/../../flow/fmc_part/rules.mk
endif
ifndef FMC_TOP_FLOW
include $(EQUIV_DIR)/../../flow/fmc_top/rules.mk
endif

# The checker refuses paths through links, and build/ is one.
EQUIV_BUILD ?= $(shell readlink -f $(REPO_ROOT)/build)/equiv
EQUIV_PART_NETLIST ?= $(REPO_ROOT)/build/fmc_part_v3/final/fmc_part.v
EQUIV_TOP_NETLIST ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.v
EQUIV_CELL_LIB := $(realpath $(KIT_CELL_SLOW_LIB))

# The top's reference reads the partition's RTL for its pins alone, so the
# partition is a black box of the RTL's port list in both designs.
EQUIV_PART_REF = --lib $(realpath $(call sram_slow_lib,256x64)) $(FMC_PART_SOURCES)
EQUIV_TOP_REF = --lib $(realpath $(call sram_slow_lib,256x32)) --blackbox fmc_part \
  $(FMC_TOP_SOURCES) $(REPO_ROOT)/rtl/fmc_part.v

# reference, netlist copy and job in a folder of their own
# 1 level, 2 folder, 3 netlist, 4 reference arguments, 5 SRAM size
define equiv_prepare
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) --lib $(EQUIV_CELL_LIB) $(4) -I $(REPO_ROOT)/rtl --remove-port scan_out \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	sed -n '/^\(wire\|module\|memory\|file\|box\) /!s/^/$(1) reference: /p' $(2)/in/findings.txt
	tclsh $(EQUIV_DIR)/drop_ports.tcl $(1) $(3) $(2)/in/net.v scan_out
	sed -e 's#@CELL_LIB@#$(EQUIV_CELL_LIB)#' -e 's#@SRAM_LIB@#$(realpath $(call sram_slow_lib,$(5)))#' \
	  $(EQUIV_DIR)/$(1).yaml > $(2)/job.yaml
endef

.PHONY: equiv-fmc_part equiv-fmc_top test-equiv

# final netlist of each level against its RTL
equiv-fmc_part: $(EQUIV_PART_NETLIST)
	$(call equiv_prepare,fmc_part,$(EQUIV_BUILD)/fmc_part,$(EQUIV_PART_NETLIST),$(EQUIV_PART_REF),256x64)
	sh $(EQUIV_DIR)/prove.sh "$(EQUIV_RUN)" $(EQUIV_BUILD)/fmc_part

equiv-fmc_top: $(EQUIV_TOP_NETLIST)
	$(call equiv_prepare,fmc_top,$(EQUIV_BUILD)/fmc_top,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_REF),256x32)
	sh $(EQUIV_DIR)/prove.sh "$(EQUIV_RUN)" $(EQUIV_BUILD)/fmc_top

# one NAND of each final netlist made a NOR, which the proof must find
test-equiv: $(EQUIV_PART_NETLIST) $(EQUIV_TOP_NETLIST)
	mkdir -p $(EQUIV_BUILD)/broken
	tclsh $(EQUIV_DIR)/break_gate.tcl $(EQUIV_PART_NETLIST) $(EQUIV_BUILD)/broken/fmc_part.v sg13g2_nand2_1 sg13g2_nor2_1
	$(call equiv_prepare,fmc_part,$(EQUIV_BUILD)/test_fmc_part,$(EQUIV_BUILD)/broken/fmc_part.v,$(EQUIV_PART_REF),256x64)
	sh $(EQUIV_DIR)/prove.sh "$(EQUIV_RUN)" $(EQUIV_BUILD)/test_fmc_part 1
	tclsh $(EQUIV_DIR)/break_gate.tcl $(EQUIV_TOP_NETLIST) $(EQUIV_BUILD)/broken/fmc_top.v sg13g2_nand2_1 sg13g2_nor2_1
	$(call equiv_prepare,fmc_top,$(EQUIV_BUILD)/test_fmc_top,$(EQUIV_BUILD)/broken/fmc_top.v,$(EQUIV_TOP_REF),256x32)
	sh $(EQUIV_DIR)/prove.sh "$(EQUIV_RUN)" $(EQUIV_BUILD)/test_fmc_top 1

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(EQUIV_GOAL)
