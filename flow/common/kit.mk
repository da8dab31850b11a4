COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(COMMON_FLOW)/../..)

# standard cells, as the flow's platform holds them
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_CELL_SLOW_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_TYP_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_FAST_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# extraction rules, which are nominal only
# Sign-off scales the extracted wire capacitance of the slow (max RC) and
# fast (min RC) corners by the spread of the kit's other rule sets, and the
# flow takes the same factors.
KIT_RCX_RULES := $(KIT_PLATFORM)/IHP_rcx_patterns.rules
KIT_CAP_SCALE_slow := 1.12
KIT_CAP_SCALE_typ := 1
KIT_CAP_SCALE_fast := 0.88

# SRAM macros from the PDK, whose Liberty gives the output load limits in pF
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lef = $(KIT_SRAM)/lef/RM_IHPSG13_1P_$(1)_c2_bm_bist.lef
sram_gds = $(KIT_SRAM)/gds/RM_IHPSG13_1P_$(1)_c2_bm_bist.gds
sram_slow_lib = $(KIT_SRAM)/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_slow_1p08V_125C.lib
sram_fast_lib = $(KIT_SRAM)/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_fast_1p32V_m55C.lib
sram_typ_lib = $(KIT_SRAM)/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_typ_1p20V_25C.lib

# port budget procedures that the constraints source
SIGNOFF_SDC_DIR := /opt/signoff

# cells that synthesis leaves alone: scan flops come in by the swap after the
# floorplan, and the clock gate only where the RTL instantiates it
SYNTH_DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*

# threads of every step, fixed so that runs repeat exactly
FLOW_THREADS := 8

# content, not dates
# Every make first gives each committed input whose content is unchanged its
# date of last time back (content_dates.py), so a stage is redone when the
# content of a file that it reads changes, not its date. Generated files that
# later stages read are installed only when their content changes. The first
# make exports the result, so the flow's own makes below it do not redo it.
ifndef CONTENT_DATES
CONTENT_DATES := $(shell python3 $(COMMON_FLOW)/content_dates.py $(REPO_ROOT) $(REPO_ROOT)/build/content_dates.tsv || echo failed)
ifeq ($(lastword $(CONTENT_DATES)),failed)
$(error content_dates.py failed: $(CONTENT_DATES))
endif
export CONTENT_DATES
endif
install_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# A GDS is written again on every make, with the time in its header, and is
# installed only when the rest of it changes.
install_gds = python3 $(COMMON_FLOW)/gds_same.py $(1) $(2) || cp $(1) $(2)

# a rule that runs on every make
.PHONY: every-time
every-time: ;
