FMC_TOP_V3_ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 3.1's top is the routed 3.0 top as it stands, assembled with the 3.1
# partition: its database, DEF and wires are 3.0's, and its GDS, timing and
# reports are made again on the 3.1 partition's views and layout.
FMC_TOP_V3_ECO_BUILD ?= $(REPO_ROOT)/build/fmc_top_v3_eco
FMC_TOP_V3_ECO_RESULTS := $(FMC_TOP_V3_ECO_BUILD)/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_LOGS := $(FMC_TOP_V3_ECO_BUILD)/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_REPORTS := $(FMC_TOP_V3_ECO_BUILD)/reports/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_FINAL := $(FMC_TOP_V3_ECO_BUILD)/final
FMC_TOP_V3_RESULTS := $(REPO_ROOT)/build/fmc_top_v3/results/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_LOGS := $(REPO_ROOT)/build/fmc_top_v3/logs/ihp-sg13g2/fmc_top/base
FMC_TOP_V3_ECO_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile FMC_TOP_BUILD=$(FMC_TOP_V3_ECO_BUILD) \
  FMC_PART_VIEWS=$(FMC_PART_V3_ECO_VIEWS) FMC_PART_GDS=$(FMC_PART_V3_ECO_FINAL)/fmc_part.gds

.PHONY: fmc_top_v3_eco-final

# the 3.0 top's final results, assembled with the 3.1 partition's layout
$(FMC_TOP_V3_ECO_RESULTS)/6_final.gds: $(FMC_PART_V3_ECO_FINAL)/fmc_part.gds $(FMC_TOP_V3_RESULTS)/6_final.odb \
  $(FMC_TOP_V3_RESULTS)/6_final.def
	mkdir -p $(FMC_TOP_V3_ECO_RESULTS) $(FMC_TOP_V3_ECO_LOGS) $(FMC_TOP_V3_ECO_REPORTS)
	for file in 6_final.odb 6_final.def 6_final.sdc 6_final.v; do \
	  $(call install_changed,$(FMC_TOP_V3_RESULTS)/$$file,$(FMC_TOP_V3_ECO_RESULTS)/$$file); \
	done
	$(FMC_TOP_V3_ECO_MAKE) fmc_top-gds

# the top's own install on the assembled GDS: netlist, parasitics, keep-out
# checks, timing with the 3.1 partition's views, picture
FMC_TOP_V3_ECO_INSTALLED := $(FMC_TOP_V3_ECO_BUILD)/installed
$(FMC_TOP_V3_ECO_INSTALLED): $(FMC_TOP_V3_ECO_RESULTS)/6_final.gds $(FMC_PART_V3_ECO_VIEWS)/fmc_part.lef \
  $(foreach corner,slow typ fast,$(FMC_PART_V3_ECO_VIEWS)/fmc_part_$(corner).lib)
	$(FMC_TOP_V3_ECO_MAKE) fmc_top-install
	touch $@

fmc_top_v3_eco-final: fmc_part_v3_eco-views
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile $(FMC_TOP_V3_ECO_INSTALLED)

# The 3.1 top is the 3.0 top: its DEF and netlists must equal 3.0's byte for
# byte, so no cell is added, removed, moved or resized and no net rerouted.
# Sign-off's own comparison refuses a start that equals the final layout
# (signoff/pending), so this stands in. It must fail on a copy of the DEF
# with one cell moved by a site.
FMC_TOP_V3_ECO_FROZEN_FAULT := $(FMC_TOP_V3_ECO_BUILD)/frozen_fault.def
.PHONY: fmc_top_v3_eco-frozen fmc_top_v3_eco-frozen-check
fmc_top_v3_eco-frozen: fmc_top_v3_eco-final
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile fmc_top_v3_eco-frozen-check

fmc_top_v3_eco-frozen-check:
	for file in final/fmc_top.def final/fmc_top.v final/fmc_top.spef; do \
	  cmp $(REPO_ROOT)/build/fmc_top_v3/$$file $(FMC_TOP_V3_ECO_BUILD)/$$file || exit 1; \
	done
	@echo "fmc_top_v3_eco-frozen: DEF, routed netlist and parasitics equal 3.0's"
	awk '!moved && match($$0, /\+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 11, RLENGTH - 12); \
	  sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( " x + 480 " "); moved = 1 } 1' \
	  $(FMC_TOP_V3_ECO_FINAL)/fmc_top.def > $(FMC_TOP_V3_ECO_FROZEN_FAULT)
	! cmp -s $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.def $(FMC_TOP_V3_ECO_FROZEN_FAULT)
	@echo "fmc_top_v3_eco-frozen: the copy with one cell moved differs"
