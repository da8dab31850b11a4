# The project's own checks, run on the ECO top as on the 1.0 top, each in a folder of its own.
ECO_TOP_FINAL := $(FMC_TOP_ECO_FINAL)
ECO_TOP_RECORD := $(FMC_TOP_ECO_REPORTS)/scan_chains.txt
ECO_CHECKS_BUILD ?= $(REPO_ROOT)/build/eco-checks
ECO_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile

# the flat check on the ECO top, also read by the hand-off's pin map
ECO_FLAT = FLAT_TOP_NETLIST=$(ECO_TOP_FINAL)/fmc_top.v FLAT_TOP_SPEF_SLOW=$(ECO_TOP_FINAL)/fmc_top_slow.spef \
  FLAT_TOP_SPEF_FAST=$(ECO_TOP_FINAL)/fmc_top_fast.spef FLAT_BUILD=$(ECO_CHECKS_BUILD)/flat

.PHONY: eco-layout-gate eco-equiv eco-floorplan eco-sims eco-flat eco-clock eco-checks

# the ECO top judged by sign-off: what the 1.0 layout gate judges, and what the ECO keeps of 1.0
eco-layout-gate: eco
	$(SIGNOFF) run signoff/fmc_top_eco.toml --only $(LAYOUT_GATE),frozen --out build/signoff/fmc_top_eco.layout

# the ECO's netlist against the patched RTL
eco-equiv: eco
	$(ECO_MAKE) equiv-fmc_top EQUIV_TOP_NETLIST=$(ECO_TOP_FINAL)/fmc_top.v \
	  FMC_TOP_SOURCES="$(FMC_TOP_ECO_SOURCES)" EQUIV_BUILD=$(shell readlink -f $(REPO_ROOT)/build)/equiv-eco

# floorplan and scan targets of the routed ECO top
eco-floorplan: eco
	FMC_LEVEL=fmc_top FMC_STAGE=final FMC_DEF=$(ECO_TOP_FINAL)/fmc_top.def FMC_CONFIG=flow/fmc_top/config.mk \
	FMC_LEFS="$(FMC_TOP_LEFS)" FMC_PENDING=signoff/pending FMC_SCAN_CHAINS="16 18" $(FLOORPLAN_CHECK)

# scan shift through every chain, with STOPPED in its place, and reset from X
eco-sims: eco
	$(ECO_MAKE) check-scan-fmc_top check-reset-fmc_top SIMS_TOP_NETLIST=$(ECO_TOP_FINAL)/fmc_top.v \
	  SIMS_TOP_RECORD=$(ECO_TOP_RECORD) SIMS_BUILD=$(ECO_CHECKS_BUILD)/sims

# flat timing with the partitions, budgets in all four copies
eco-flat: eco
	$(ECO_MAKE) check-flat $(ECO_FLAT)

# insertion delay and skew of both clock trees at every corner
eco-clock: eco
	$(ECO_MAKE) check-clock-tree CLOCK_TREE_TOP_NETLIST=$(ECO_TOP_FINAL)/fmc_top.v \
	  CLOCK_TREE_TOP_SPEF_SLOW=$(ECO_TOP_FINAL)/fmc_top_slow.spef \
	  CLOCK_TREE_TOP_SPEF_TYP=$(ECO_TOP_FINAL)/fmc_top_typ.spef CLOCK_TREE_TOP_SPEF_FAST=$(ECO_TOP_FINAL)/fmc_top_fast.spef \
	  CLOCK_TREE_BUILD=$(ECO_CHECKS_BUILD)/clock_tree

eco-checks: eco-equiv eco-floorplan eco-sims eco-flat eco-clock
