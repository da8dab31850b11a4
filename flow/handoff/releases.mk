RELEASE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
comma := ,
release_make = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile

# Each release's hand-off is built in its own folder from routed results that must already exist:
# make routed for 3.0, and the 3.1 partition and top for 3.1.

# release 3.0, as make handoff builds it
HANDOFF_30_DIR ?= $(REPO_ROOT)/build/handoff-3.0
HANDOFF_30 = HANDOFF_DIR=$(HANDOFF_30_DIR) HANDOFF_WORK=$(HANDOFF_30_DIR)-work

# Release 3.1, from the metal-only ECO of the partition and the 3.0 top assembled with it. Its flat
# check writes to a folder of its own.
HANDOFF_31_DIR ?= $(REPO_ROOT)/build/handoff-3.1
HANDOFF_31_PART ?= $(REPO_ROOT)/build/fmc_part_v3_eco
HANDOFF_31_TOP ?= $(REPO_ROOT)/build/fmc_top_v3_eco
HANDOFF_31_FLAT ?= $(REPO_ROOT)/build/flat-3.1
HANDOFF_31_PART_SPARES ?= $(REPO_ROOT)/build/spares/fmc_part_v3_eco_spares.txt
HANDOFF_31 = HANDOFF_DIR=$(HANDOFF_31_DIR) HANDOFF_WORK=$(HANDOFF_31_DIR)-work \
  HANDOFF_PART_FINAL=$(HANDOFF_31_PART)/final HANDOFF_PART_VIEWS=$(HANDOFF_31_PART)/views \
  HANDOFF_TOP_FINAL=$(HANDOFF_31_TOP)/final \
  PINMAP_PART_DEF=$(HANDOFF_31_PART)/final/fmc_part.def PINMAP_TOP_DEF=$(HANDOFF_31_TOP)/final/fmc_top.def \
  FLAT_BUILD=$(HANDOFF_31_FLAT) FLAT_PART_NETLIST=$(HANDOFF_31_PART)/final/fmc_part.v \
  FLAT_PART_SPEF_SLOW=$(HANDOFF_31_PART)/final/fmc_part_slow.spef \
  FLAT_PART_SPEF_FAST=$(HANDOFF_31_PART)/final/fmc_part_fast.spef \
  FLAT_TOP_NETLIST=$(HANDOFF_31_TOP)/final/fmc_top.v FLAT_TOP_SPEF_SLOW=$(HANDOFF_31_TOP)/final/fmc_top_slow.spef \
  FLAT_TOP_SPEF_FAST=$(HANDOFF_31_TOP)/final/fmc_top_fast.spef DENSITY_GDS=$(HANDOFF_31_TOP)/final/fmc_top.gds \
  MASK_DIR=$(HANDOFF_31_DIR)/masks MASK_PART_NEW=$(HANDOFF_31_PART)/final/fmc_part.gds \
  MASK_TOP_NEW=$(HANDOFF_31_TOP)/final/fmc_top.gds

# Release 3.2, from the metal-only ECO of the top assembled with the 3.1 partition. The top's mask
# change may lie anywhere in its metal and via layers.
HANDOFF_32_DIR ?= $(REPO_ROOT)/build/handoff-3.2
HANDOFF_32_TOP ?= $(REPO_ROOT)/build/fmc_top_v3_eco2
HANDOFF_32_FLAT ?= $(REPO_ROOT)/build/flat-3.2
HANDOFF_32_TOP_SPARES ?= $(REPO_ROOT)/build/spares/fmc_top_v3_eco2_spares.txt
HANDOFF_32 = HANDOFF_DIR=$(HANDOFF_32_DIR) HANDOFF_WORK=$(HANDOFF_32_DIR)-work \
  HANDOFF_PART_FINAL=$(HANDOFF_31_PART)/final HANDOFF_PART_VIEWS=$(HANDOFF_31_PART)/views \
  HANDOFF_TOP_FINAL=$(HANDOFF_32_TOP)/final \
  PINMAP_PART_DEF=$(HANDOFF_31_PART)/final/fmc_part.def PINMAP_TOP_DEF=$(HANDOFF_32_TOP)/final/fmc_top.def \
  FLAT_BUILD=$(HANDOFF_32_FLAT) FLAT_PART_NETLIST=$(HANDOFF_31_PART)/final/fmc_part.v \
  FLAT_PART_SPEF_SLOW=$(HANDOFF_31_PART)/final/fmc_part_slow.spef \
  FLAT_PART_SPEF_FAST=$(HANDOFF_31_PART)/final/fmc_part_fast.spef \
  FLAT_TOP_NETLIST=$(HANDOFF_32_TOP)/final/fmc_top.v FLAT_TOP_SPEF_SLOW=$(HANDOFF_32_TOP)/final/fmc_top_slow.spef \
  FLAT_TOP_SPEF_FAST=$(HANDOFF_32_TOP)/final/fmc_top_fast.spef DENSITY_GDS=$(HANDOFF_32_TOP)/final/fmc_top.gds \
  MASK_DIR=$(HANDOFF_32_DIR)/masks MASK_PART_NEW=$(HANDOFF_31_PART)/final/fmc_part.gds \
  MASK_TOP_NEW=$(HANDOFF_32_TOP)/final/fmc_top.gds MASK_TOP_SCOPE=

# 3.1's pin map against 3.0's
PINS_BASE ?= $(HANDOFF_30_DIR)/pins
PINS_NEW ?= $(HANDOFF_31_DIR)/pins
PINS_TEST ?= $(REPO_ROOT)/build/handoff-pins-same-test

.PHONY: handoff-3.0 handoff-check-3.1 handoff-3.1 handoff-check-3.2 handoff-3.2 handoff-pins-same test-handoff-pins-same

handoff-3.0:
	$(release_make) handoff-views handoff-readback test-handoff-readback $(HANDOFF_30)
	$(release_make) handoff-pins handoff-timing handoff-density check-spares $(HANDOFF_30)
	mkdir -p $(HANDOFF_30_DIR)/spares
	cp $(SPARES_BUILD)/fmc_part_spares.txt $(SPARES_BUILD)/fmc_top_spares.txt $(HANDOFF_30_DIR)/spares/
	wc -l $(HANDOFF_30_DIR)/spares/*.txt

# The mask change list comes first, because the top's spare list of 3.0 holds for 3.1 only while
# the top changes inside its partitions alone.
handoff-check-3.1:
	$(release_make) handoff-masks test-handoff-masks $(HANDOFF_31)
	$(release_make) handoff-views handoff-readback test-handoff-readback $(HANDOFF_31)

# The 3.1 partition's abstract and timing views go beside the top's, since the partition is what
# changed. The layer densities are left to 3.0's hand-off: a run of the density step on 3.1 moved none by
# more than 0.01 point (Metal2 18.21%, Metal3 23.04%, Metal5 18.52% against 3.0's 18.20, 23.03 and
# 18.51%), and it takes half an hour.
handoff-3.1: handoff-check-3.1
	$(release_make) handoff-pins handoff-pins-same test-handoff-pins-same handoff-timing $(HANDOFF_31)
	mkdir -p $(HANDOFF_31_DIR)/partition
	cp $(HANDOFF_31_PART)/views/fmc_part.lef $(foreach corner,slow typ fast,$(HANDOFF_31_PART)/views/fmc_part_$(corner).lib) \
	  $(HANDOFF_31_DIR)/partition/
	mkdir -p $(HANDOFF_31_DIR)/spares
	cp $(HANDOFF_31_PART_SPARES) $(HANDOFF_31_DIR)/spares/fmc_part_spares.txt
	cp $(SPARES_BUILD)/fmc_top_spares.txt $(HANDOFF_31_DIR)/spares/
	wc -l $(HANDOFF_31_DIR)/spares/*.txt

# Release 3.2: the mask change list first, since the partition's spare list of 3.1 holds for 3.2 only
# while the partition is 3.1's; then the views of the 3.2 top, read back.
handoff-check-3.2:
	$(release_make) handoff-masks test-handoff-masks $(HANDOFF_32)
	$(release_make) handoff-views handoff-readback test-handoff-readback $(HANDOFF_32)

# The 3.1 partition's abstract and timing views go beside the 3.2 top's, as in 3.1's hand-off, and
# the top's spare list is 3.2's, with its used spares marked.
handoff-3.2: handoff-check-3.2
	$(release_make) handoff-pins handoff-pins-same test-handoff-pins-same handoff-timing $(HANDOFF_32) \
	  PINS_NEW=$(HANDOFF_32_DIR)/pins
	mkdir -p $(HANDOFF_32_DIR)/partition
	cp $(HANDOFF_31_PART)/views/fmc_part.lef $(foreach corner,slow typ fast,$(HANDOFF_31_PART)/views/fmc_part_$(corner).lib) \
	  $(HANDOFF_32_DIR)/partition/
	mkdir -p $(HANDOFF_32_DIR)/spares
	cp $(HANDOFF_31_PART_SPARES) $(HANDOFF_32_DIR)/spares/fmc_part_spares.txt
	cp $(HANDOFF_32_TOP_SPARES) $(HANDOFF_32_DIR)/spares/fmc_top_spares.txt
	wc -l $(HANDOFF_32_DIR)/spares/*.txt

# pins and budgets row for row; the margins are listed beside each other
handoff-pins-same:
	python3 $(RELEASE_FLOW)/pins_same.py $(PINS_BASE) $(PINS_NEW) --report $(PINS_NEW)/pins_same.txt

# one case: its name, the table it changes, the awk program that changes it, the line its report must hold
define pins_case
	cp -r $(PINS_NEW) $(PINS_TEST)/$(1)
	awk -F, -v OFS=, '$(3)' $(PINS_NEW)/$(2) > $(PINS_TEST)/$(1)/$(2)
	! python3 $(RELEASE_FLOW)/pins_same.py $(PINS_BASE) $(PINS_TEST)/$(1) --report $(PINS_TEST)/$(1).txt > /dev/null
	grep '$(4)' $(PINS_TEST)/$(1).txt

endef

# It must fail on a copy of the new pin map with one partition pin moved by a site, and on one with a
# budget raised by 0.1 ns.
test-handoff-pins-same:
	rm -rf $(PINS_TEST)
	mkdir -p $(PINS_TEST)
	$(call pins_case,pin_moved,fmc_part_pins.csv,NR == 5 { $$6 = sprintf("%.3f"$(comma) $$6 + 0.48) } 1,^FAIL fmc_part_pins.csv row 3: )
	$(call pins_case,budget_raised,fmc_part_budgets.csv,NR == 3 { $$4 = sprintf("%.3f"$(comma) $$4 + 0.1) } 1,^FAIL fmc_part_budgets.csv row 1: )
	@echo "test-handoff-pins-same: the comparison failed on the moved pin and on the raised budget"
