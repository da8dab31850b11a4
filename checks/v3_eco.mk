# Release 3.1: the project's own checks of 3.0 on the 3.1 partition in its
# four places and on the 3.1 top, each in folders of its own, so that 3.0's
# results stay as they are. They read the results of make eco-3.1 and build
# nothing, so that they can run beside other targets.
V3_ECO_PART_FINAL = $(FMC_PART_V3_ECO_FINAL)
V3_ECO_TOP_FINAL = $(FMC_TOP_V3_ECO_FINAL)
V3_ECO_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile

.PHONY: flat-3.1 clock-3.1 equiv-3.1 antenna-strict-3.1 power-stream-3.1 power-breakdown-3.1 eco-3.1-checks

# flat timing with the 3.1 partition and the partition budgets in its four places
flat-3.1:
	$(V3_ECO_MAKE) check-flat test-flat-check FLAT_BUILD=$(REPO_ROOT)/build/flat-3.1 \
	  FLAT_PART_NETLIST=$(V3_ECO_PART_FINAL)/fmc_part.v FLAT_PART_SPEF_SLOW=$(V3_ECO_PART_FINAL)/fmc_part_slow.spef \
	  FLAT_PART_SPEF_FAST=$(V3_ECO_PART_FINAL)/fmc_part_fast.spef FLAT_TOP_NETLIST=$(V3_ECO_TOP_FINAL)/fmc_top.v \
	  FLAT_TOP_SPEF_SLOW=$(V3_ECO_TOP_FINAL)/fmc_top_slow.spef FLAT_TOP_SPEF_FAST=$(V3_ECO_TOP_FINAL)/fmc_top_fast.spef

# insertion delay, skew and the copies' spread of both clocks, with the four joined leaves
clock-3.1:
	$(V3_ECO_MAKE) check-clock-tree test-clock-tree-check CLOCK_TREE_BUILD=$(REPO_ROOT)/build/clock_tree-3.1 \
	  CLOCK_TREE_PART_NETLIST=$(V3_ECO_PART_FINAL)/fmc_part.v \
	  CLOCK_TREE_PART_SPEF_SLOW=$(V3_ECO_PART_FINAL)/fmc_part_slow.spef \
	  CLOCK_TREE_PART_SPEF_TYP=$(V3_ECO_PART_FINAL)/fmc_part_typ.spef \
	  CLOCK_TREE_PART_SPEF_FAST=$(V3_ECO_PART_FINAL)/fmc_part_fast.spef \
	  CLOCK_TREE_TOP_NETLIST=$(V3_ECO_TOP_FINAL)/fmc_top.v CLOCK_TREE_TOP_SPEF_SLOW=$(V3_ECO_TOP_FINAL)/fmc_top_slow.spef \
	  CLOCK_TREE_TOP_SPEF_TYP=$(V3_ECO_TOP_FINAL)/fmc_top_typ.spef CLOCK_TREE_TOP_SPEF_FAST=$(V3_ECO_TOP_FINAL)/fmc_top_fast.spef

# the ECO netlist of the partition against the patched RTL, and the top's against its RTL, with their fault cases
equiv-3.1:
	$(V3_ECO_MAKE) equiv-fmc_part equiv-fmc_top test-equiv EQUIV_BUILD=$(shell readlink -f $(REPO_ROOT)/build)/equiv-3.1 \
	  EQUIV_PART_NETLIST=$(V3_ECO_PART_FINAL)/fmc_part.v EQUIV_TOP_NETLIST=$(V3_ECO_TOP_FINAL)/fmc_top.v \
	  FMC_PART_SOURCES="$(FMC_PART_V3_ECO_SOURCES)"

# the kit's stricter antenna deck on the assembled 3.1 top
antenna-strict-3.1:
	$(V3_ECO_MAKE) check-antenna-strict ANTENNA_GDS=$(V3_ECO_TOP_FINAL)/fmc_top.gds

# power by group of both 3.1 levels, against 3.0's breakdown (make power-breakdown)
power-breakdown-3.1:
	$(V3_ECO_MAKE) power-breakdown POWER_BUILD=$(REPO_ROOT)/build/power-3.1 \
	  POWER_PART_RUN=$(REPO_ROOT)/build/signoff/fmc_part_v3_eco POWER_TOP_RUN=$(REPO_ROOT)/build/signoff/fmc_top_v3_eco \
	  POWER_AGAINST_PART=$(REPO_ROOT)/build/power/fmc_part_v3/fmc_part_v3.csv \
	  POWER_AGAINST_TOP=$(REPO_ROOT)/build/power/fmc_top_v3/fmc_top_v3.csv

# power over the compare stream on the 3.1 levels, as power-stream does for 3.0
power-stream-3.1:
	$(SIGNOFF) run signoff/fmc_part_v3_eco_stream.toml --only power --out build/signoff/fmc_part_v3_eco.stream
	$(SIGNOFF) run signoff/fmc_top_v3_eco_stream.toml --only power --out build/signoff/fmc_top_v3_eco.stream
	$(V3_ECO_MAKE) power-breakdown POWER_BUILD=$(REPO_ROOT)/build/power-3.1-stream \
	  POWER_PART_RUN=$(REPO_ROOT)/build/signoff/fmc_part_v3_eco.stream \
	  POWER_TOP_RUN=$(REPO_ROOT)/build/signoff/fmc_top_v3_eco.stream POWER_COUNTED=$(REPO_ROOT)/build/signoff/fmc_part_v3_eco

# the ECO's own record: the abstract against 3.0's, and the top against 3.0's, each with its fault case
eco-3.1-checks: fmc_part_v3_eco-abstract-check fmc_top_v3_eco-frozen-check
