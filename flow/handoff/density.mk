HANDOFF_DIR ?= $(REPO_ROOT)/build/handoff

# layer densities of the assembled GDS as delivered, by the kit's density rules
DENSITY_GDS ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.gds
DENSITY_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS ?= 4
DENSITY_OUT := $(HANDOFF_DIR)/density

.PHONY: handoff-density

# The block carries no metal fill, so the deck reports the minimum densities as violated. The run
# counts as made when its report gives a density for every layer; the figures go to density.txt.
handoff-density:
	rm -rf $(DENSITY_OUT)
	mkdir -p $(DENSITY_OUT)
	-python3 $(DENSITY_DECK) --path=$(DENSITY_GDS) --topcell=fmc_top --density_only \
	  --density_thr=$(DENSITY_THREADS) --run_dir=$(DENSITY_OUT)/run > $(DENSITY_OUT)/density.log 2>&1
	python3 $(REPO_ROOT)/flow/handoff/density.py $(DENSITY_OUT)/run $(DENSITY_GDS) > $(DENSITY_OUT)/density.txt
	cat $(DENSITY_OUT)/density.txt
