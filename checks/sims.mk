SIMS_GOAL := $(.DEFAULT_GOAL)
SIMS_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIMS_ROOT := $(abspath $(SIMS_CHECKS)/..)
SIMS_BUILD ?= $(SIMS_ROOT)/build/sims

# netlists: final by default, or placed (SIMS_STAGE=placed) until the back end
# has written the final ones
SIMS_STAGE ?= final
SIMS_PART_RESULTS ?= $(SIMS_ROOT)/build/fmc_part_v3/results/ihp-sg13g2/fmc_part/base
SIMS_TOP_RESULTS ?= $(SIMS_ROOT)/build/fmc_top_v3/results/ihp-sg13g2/fmc_top/base
SIMS_PART_RECORD ?= $(SIMS_ROOT)/build/fmc_part_v3/reports/ihp-sg13g2/fmc_part/base/scan_chains.txt
SIMS_TOP_RECORD ?= $(SIMS_ROOT)/build/fmc_top_v3/reports/ihp-sg13g2/fmc_top/base/scan_chains.txt

ifeq ($(SIMS_STAGE),placed)
SIMS_PART_NETLIST ?= $(SIMS_BUILD)/netlists/fmc_part_placed.v
SIMS_TOP_NETLIST ?= $(SIMS_BUILD)/netlists/fmc_top_placed.v
else
SIMS_PART_NETLIST ?= $(SIMS_ROOT)/build/fmc_part_v3/final/fmc_part.v
SIMS_TOP_NETLIST ?= $(SIMS_ROOT)/build/fmc_top_v3/final/fmc_top.v
endif

SIMS_SIM = $(SIM_RUN)
SIMS_SCAN_FAULT_CASES ?= $(SIMS_ROOT)/tests/cases/scan_faults.tsv

.PHONY: check-scan-fmc_part check-scan-fmc_top check-reset-fmc_part check-reset-fmc_top \
  test-scan-check test-reset-check

$(SIMS_BUILD)/netlists/fmc_part_placed.v: $(SIMS_PART_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR_BATCH) $(SIMS_CHECKS)/scan_shift/write_netlist.tcl

$(SIMS_BUILD)/netlists/fmc_top_placed.v: $(SIMS_TOP_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR_BATCH) $(SIMS_CHECKS)/scan_shift/write_netlist.tcl

# scan shift through every chain at 50 MHz; SIMS_*_LENGTHS names a release's
# chain lengths (LEVEL CHAIN LENGTH lines) that the netlist must keep,
# SIMS_TOP_GROWN_FROM those of which one chain must have grown by a flop, and
# SIMS_TOP_USED and SIMS_PART_USED the lists of used spare cells of each level,
# whose flops are scan flops
check-scan-fmc_part: $(SIMS_PART_NETLIST)
	python3 -B $(SIMS_CHECKS)/scan_shift/scan_check.py --level fmc_part --netlist $(SIMS_PART_NETLIST) \
	  --record $(SIMS_PART_RECORD) $(if $(SIMS_PART_LENGTHS),--lengths-of $(SIMS_PART_LENGTHS)) \
	  $(if $(SIMS_PART_USED),--used-spares $(SIMS_PART_USED)) --simulator "$(SIMS_SIM)" --work $(SIMS_BUILD)/scan_fmc_part

check-scan-fmc_top: $(SIMS_TOP_NETLIST) $(SIMS_PART_NETLIST)
	python3 -B $(SIMS_CHECKS)/scan_shift/scan_check.py --level fmc_top --netlist $(SIMS_TOP_NETLIST) \
	  --record $(SIMS_TOP_RECORD) --part-netlist $(SIMS_PART_NETLIST) --part-record $(SIMS_PART_RECORD) \
	  $(if $(SIMS_TOP_LENGTHS),--lengths-of $(SIMS_TOP_LENGTHS)) $(if $(SIMS_TOP_GROWN_FROM),--grown-from $(SIMS_TOP_GROWN_FROM)) \
	  $(if $(SIMS_TOP_USED),--used-spares $(SIMS_TOP_USED)) $(if $(SIMS_PART_USED),--part-used-spares $(SIMS_PART_USED)) \
	  --simulator "$(SIMS_SIM)" --work $(SIMS_BUILD)/scan_fmc_top

# control outputs known after the minimum reset, from X
check-reset-fmc_part: $(SIMS_PART_NETLIST)
	python3 -B $(SIMS_CHECKS)/reset_xcheck/reset_check.py --level fmc_part --netlist $(SIMS_PART_NETLIST) \
	  --simulator "$(SIMS_SIM)" --work $(SIMS_BUILD)/reset_fmc_part

check-reset-fmc_top: $(SIMS_TOP_NETLIST) $(SIMS_PART_NETLIST)
	python3 -B $(SIMS_CHECKS)/reset_xcheck/reset_check.py --level fmc_top --netlist $(SIMS_TOP_NETLIST) \
	  --part-netlist $(SIMS_PART_NETLIST) --simulator "$(SIMS_SIM)" --work $(SIMS_BUILD)/reset_fmc_top

# both checks must fail on netlist copies with broken chains or cut resets, and
# the scan check on a changed used list or file of lengths
test-scan-check: $(SIMS_PART_NETLIST) $(SIMS_TOP_NETLIST)
	python3 -B $(SIMS_CHECKS)/scan_shift/scan_faults.py $(foreach cases,$(SIMS_SCAN_FAULT_CASES),--cases $(cases)) \
	  --part-netlist $(SIMS_PART_NETLIST) --part-record $(SIMS_PART_RECORD) \
	  --top-netlist $(SIMS_TOP_NETLIST) --top-record $(SIMS_TOP_RECORD) \
	  $(if $(SIMS_PART_USED),--part-used-spares $(SIMS_PART_USED)) $(if $(SIMS_SCAN_LENGTHS),--lengths-of $(SIMS_SCAN_LENGTHS)) \
	  --simulator "$(SIMS_SIM)" --work $(SIMS_BUILD)/scan_faults

test-reset-check: $(SIMS_PART_NETLIST) $(SIMS_TOP_NETLIST)
	python3 -B $(SIMS_CHECKS)/reset_xcheck/reset_faults.py --cases $(SIMS_ROOT)/tests/cases/reset_faults.tsv \
	  --part-netlist $(SIMS_PART_NETLIST) --top-netlist $(SIMS_TOP_NETLIST) \
	  --simulator "$(SIMS_SIM)" --work $(SIMS_BUILD)/reset_faults

# Release 3.1: the routed partition after its metal-only change, alone and in the
# four places of the 3.0 top, whose own cells and wires it leaves as they are. The
# chains must hold the lengths of the committed 3.1 record.
PART_3.1_BUILD ?= $(SIMS_ROOT)/build/fmc_part_v3_eco
PART_3.1_USED ?= $(PART_3.1_BUILD)/reports/ihp-sg13g2/fmc_part/base/spares_used.txt
SIMS_PART_RECORD_3.1 ?= $(PART_3.1_BUILD)/reports/ihp-sg13g2/fmc_part/base/scan_chains.txt
SIMS_LENGTHS_3.1 ?= $(SIMS_CHECKS)/scan_shift/chain_lengths_3.1.txt
SIMS_3.1 = SIMS_PART_NETLIST=$(PART_3.1_BUILD)/final/fmc_part.v SIMS_PART_RECORD=$(SIMS_PART_RECORD_3.1) \
  SIMS_PART_USED=$(PART_3.1_USED) SIMS_BUILD=$(SIMS_ROOT)/build/sims-3.1

.PHONY: sims-3.1 scan-lengths-record-3.1

sims-3.1:
	$(MAKE) --no-print-directory -C $(SIMS_ROOT) check-scan-fmc_part check-scan-fmc_top check-reset-fmc_part check-reset-fmc_top \
	  $(SIMS_3.1) SIMS_PART_LENGTHS=$(SIMS_LENGTHS_3.1) SIMS_TOP_LENGTHS=$(SIMS_LENGTHS_3.1)
	$(MAKE) --no-print-directory -C $(SIMS_ROOT) test-scan-check test-reset-check $(SIMS_3.1) SIMS_SCAN_LENGTHS=$(SIMS_LENGTHS_3.1) \
	  SIMS_SCAN_FAULT_CASES="$(SIMS_ROOT)/tests/cases/scan_faults.tsv $(SIMS_ROOT)/tests/cases/scan_faults_3.1.tsv"

scan-lengths-record-3.1:
	( echo "# Chain lengths of the release 3.1 partition, alone and in the four places of the 3.0 top, with"; \
	  echo "# each used spare flop of the partition stitched into a chain."; \
	  echo "# Generated by make scan-lengths-record-3.1 (checks/sims.mk) with checks/scan_shift/records.py from the"; \
	  echo "# stitching records of the routed 3.1 partition and the routed 3.0 top."; \
	  echo "# level chain length"; \
	  python3 -B $(SIMS_CHECKS)/scan_shift/records.py lengths fmc_part $(SIMS_PART_RECORD_3.1) && \
	  python3 -B $(SIMS_CHECKS)/scan_shift/records.py lengths fmc_top $(SIMS_TOP_RECORD) --part-record $(SIMS_PART_RECORD_3.1) ) \
	  > $(SIMS_LENGTHS_3.1).new
	mv $(SIMS_LENGTHS_3.1).new $(SIMS_LENGTHS_3.1)

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(SIMS_GOAL)
