# Release 3.2: the project's own checks on the 3.2 top, assembled with the
# 3.1 partition in its four places, each in folders of its own, so that the
# results of 3.0 and 3.1 stay as they are. They read the results of make
# eco-3.2 and build nothing, so that they can run beside other targets.
V3_ECO2_PART_FINAL = $(FMC_PART_V3_ECO_FINAL)
V3_ECO2_TOP_FINAL = $(FMC_TOP_V3_ECO2_FINAL)
V3_ECO2_TOP_USED = $(FMC_TOP_V3_ECO2_USED)
V3_ECO2_MAKE = $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile

.PHONY: flat-3.2 clock-3.2 equiv-3.2 test-equiv-3.2 test-equiv-3.2-against-3.1 antenna-strict-3.2 sims-3.2 check-floorplan-3.2 test-checks-3.2 check-spares-3.2 test-spares-3.2 \
  spare-records-3.2 power-breakdown-3.2 power-stream-3.2

# flat timing of the 3.2 top with the 3.1 partition and the partition budgets in its four places
flat-3.2:
	$(V3_ECO2_MAKE) check-flat test-flat-check FLAT_BUILD=$(REPO_ROOT)/build/flat-3.2 \
	  FLAT_PART_NETLIST=$(V3_ECO2_PART_FINAL)/fmc_part.v FLAT_PART_SPEF_SLOW=$(V3_ECO2_PART_FINAL)/fmc_part_slow.spef \
	  FLAT_PART_SPEF_FAST=$(V3_ECO2_PART_FINAL)/fmc_part_fast.spef FLAT_TOP_NETLIST=$(V3_ECO2_TOP_FINAL)/fmc_top.v \
	  FLAT_TOP_SPEF_SLOW=$(V3_ECO2_TOP_FINAL)/fmc_top_slow.spef FLAT_TOP_SPEF_FAST=$(V3_ECO2_TOP_FINAL)/fmc_top_fast.spef

# insertion delay, skew and the copies' spread of both clocks
clock-3.2:
	$(V3_ECO2_MAKE) check-clock-tree test-clock-tree-check CLOCK_TREE_BUILD=$(REPO_ROOT)/build/clock_tree-3.2 \
	  CLOCK_TREE_PART_NETLIST=$(V3_ECO2_PART_FINAL)/fmc_part.v \
	  CLOCK_TREE_PART_SPEF_SLOW=$(V3_ECO2_PART_FINAL)/fmc_part_slow.spef \
	  CLOCK_TREE_PART_SPEF_TYP=$(V3_ECO2_PART_FINAL)/fmc_part_typ.spef \
	  CLOCK_TREE_PART_SPEF_FAST=$(V3_ECO2_PART_FINAL)/fmc_part_fast.spef \
	  CLOCK_TREE_TOP_NETLIST=$(V3_ECO2_TOP_FINAL)/fmc_top.v CLOCK_TREE_TOP_SPEF_SLOW=$(V3_ECO2_TOP_FINAL)/fmc_top_slow.spef \
	  CLOCK_TREE_TOP_SPEF_TYP=$(V3_ECO2_TOP_FINAL)/fmc_top_typ.spef CLOCK_TREE_TOP_SPEF_FAST=$(V3_ECO2_TOP_FINAL)/fmc_top_fast.spef

# the ECO netlist of the top against the patched RTL, and the 3.1 partition's against its RTL, with their fault cases
equiv-3.2:
	$(V3_ECO2_MAKE) equiv-fmc_part equiv-fmc_top test-equiv EQUIV_BUILD=$(shell readlink -f $(REPO_ROOT)/build)/equiv-3.2 \
	  EQUIV_PART_NETLIST=$(V3_ECO2_PART_FINAL)/fmc_part.v EQUIV_TOP_NETLIST=$(V3_ECO2_TOP_FINAL)/fmc_top.v \
	  FMC_PART_SOURCES="$(FMC_PART_V3_ECO_SOURCES)" FMC_TOP_SOURCES="$(FMC_TOP_V3_ECO2_SOURCES)"

# The 3.2 top's netlist must differ from the top RTL of 3.1, whose seq_ready
# and input registers the change mends.
test-equiv-3.2:
	$(V3_ECO2_MAKE) test-equiv-3.2-against-3.1 EQUIV_BUILD=$(shell readlink -f $(REPO_ROOT)/build)/equiv-3.2 \
	  EQUIV_TOP_NETLIST=$(V3_ECO2_TOP_FINAL)/fmc_top.v \
	  FMC_TOP_SOURCES="$(foreach unit,$(FMC_TOP_UNITS),$(DROPPED_SOURCES)/rtl/$(unit).v)"

test-equiv-3.2-against-3.1:
	$(call equiv_prepare,fmc_top,$(EQUIV_BUILD)/test_fmc_top_against_3.1,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_REF),256x32)
	sh $(EQUIV_DIR)/prove.sh "$(EQUIV_RUN)" $(EQUIV_BUILD)/test_fmc_top_against_3.1 1

# the kit's stricter antenna deck on the assembled 3.2 top
antenna-strict-3.2:
	$(V3_ECO2_MAKE) check-antenna-strict ANTENNA_GDS=$(V3_ECO2_TOP_FINAL)/fmc_top.gds

# Scan shift through every chain and the reset simulation, with the 3.2 top
# and the 3.1 partition. The change adds no flop, so the chains keep the
# lengths of the 3.1 record; the top's used spares are gates alone.
sims-3.2:
	$(MAKE) --no-print-directory -C $(REPO_ROOT) check-scan-fmc_part check-scan-fmc_top check-reset-fmc_part \
	  check-reset-fmc_top $(SIMS_3.1) SIMS_BUILD=$(REPO_ROOT)/build/sims-3.2 \
	  SIMS_TOP_NETLIST=$(V3_ECO2_TOP_FINAL)/fmc_top.v SIMS_TOP_USED=$(V3_ECO2_TOP_USED) \
	  SIMS_PART_LENGTHS=$(SIMS_LENGTHS_3.1) SIMS_TOP_LENGTHS=$(SIMS_LENGTHS_3.1)
	$(MAKE) --no-print-directory -C $(REPO_ROOT) test-scan-check test-reset-check $(SIMS_3.1) \
	  SIMS_BUILD=$(REPO_ROOT)/build/sims-3.2 SIMS_TOP_NETLIST=$(V3_ECO2_TOP_FINAL)/fmc_top.v \
	  SIMS_SCAN_LENGTHS=$(SIMS_LENGTHS_3.1) \
	  SIMS_SCAN_FAULT_CASES="$(REPO_ROOT)/tests/cases/scan_faults.tsv $(REPO_ROOT)/tests/cases/scan_faults_3.1.tsv"

# the floorplan and scan targets of the routed 3.2 top, with its used spares marked
check-floorplan-3.2:
	FMC_LEVEL=fmc_top FMC_STAGE=final FMC_DEF=$(V3_ECO2_TOP_FINAL)/fmc_top.def FMC_CONFIG=$(REPO_ROOT)/flow/fmc_top/config.mk \
	  FMC_LEFS="$(FMC_TOP_V3_ECO2_LEFS)" FMC_PENDING=$(REPO_ROOT)/signoff/pending FMC_SCAN_CHAINS="16 18" \
	  FMC_USED_SPARES=$(V3_ECO2_TOP_USED) $(FLOORPLAN_CHECK)

# The check must fail on the 3.2 top judged with a used list whose names are wrong.
FLOORPLAN_BUILD_3.2 = $(REPO_ROOT)/build/floorplan-3.2
test-checks-3.2:
	mkdir -p $(FLOORPLAN_BUILD_3.2)
	awk '!/^#/ { $$1 = $$1 "_unknown" } { print }' $(V3_ECO2_TOP_USED) > $(FLOORPLAN_BUILD_3.2)/misnamed.txt
	! $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile check-floorplan-3.2 \
	  V3_ECO2_TOP_USED=$(FLOORPLAN_BUILD_3.2)/misnamed.txt > $(FLOORPLAN_BUILD_3.2)/misnamed.log 2>&1
	grep -E '^floorplan fmc_top-used-spares FAIL' $(FLOORPLAN_BUILD_3.2)/misnamed.log
	@echo "test-checks-3.2: the check failed on the misnamed list"

# The spare check of the routed 3.2 top, on the plan and leaf file of 3.0. Its
# used list marks the two spare gates that the change took.
spare_odb_fmc_top_v3_eco2_routed = $(V3_ECO2_TOP_FINAL)/fmc_top.odb
spare_plan_fmc_top_v3_eco2 = $(spare_plan_fmc_top)
spare_leaves_fmc_top_v3_eco2 = $(spare_leaves_fmc_top)
spare_misses_fmc_top_v3_eco2 = $(spare_misses_fmc_top)
spare_reach_record_fmc_top_v3_eco2 = $(REPO_ROOT)/checks/spare_records/fmc_top_v3_eco2_reach.txt
spare_margin_fmc_top_v3_eco2 = $(spare_margin_fmc_top)
spare_libs_fmc_top_v3_eco2 = $(KIT_CELL_TYP_LIB) $(call sram_typ_lib,256x32) $(FMC_PART_V3_ECO_VIEWS)/fmc_part_typ.lib
spare_sdcs_fmc_top_v3_eco2 = $(spare_sdcs_fmc_top)
spare_check_3.2 = $(call spare_check,fmc_top_v3_eco2,routed,SPARE_USED=$(V3_ECO2_TOP_USED) \
  SPARE_LEAVES=$(spare_leaves_fmc_top_v3_eco2) SPARE_LEAF_MISSES=$(spare_misses_fmc_top_v3_eco2) \
  SPARE_MISSES=$(spare_reach_record_fmc_top_v3_eco2) $(1))

check-spares-3.2:
	mkdir -p $(SPARES_BUILD)
	$(call spare_check_3.2,SPARE_LIST=$(SPARES_BUILD)/fmc_top_v3_eco2_spares.txt \
	  SPARE_LEAF_MISSES_OUT=$(SPARES_BUILD)/fmc_top_v3_eco2_leaf_misses.txt \
	  SPARE_MISSES_OUT=$(SPARES_BUILD)/fmc_top_v3_eco2_reach_misses.txt)

# The record of the routed 3.2 top, as the check lists it: logic cells beyond
# the reach of a complete cluster. The check fails until the record holds
# them, so only its list is taken.
spare-records-3.2:
	mkdir -p $(SPARES_BUILD)
	rm -f $(SPARES_BUILD)/fmc_top_v3_eco2_reach_misses.txt
	-$(call spare_check_3.2,SPARE_MISSES_OUT=$(SPARES_BUILD)/fmc_top_v3_eco2_reach_misses.txt) \
	  > $(SPARES_BUILD)/fmc_top_v3_eco2_records.log 2>&1
	grep -E '^spares fmc_top_v3_eco2-reach ' $(SPARES_BUILD)/fmc_top_v3_eco2_records.log | cut -c1-240
	( echo "# Logic cells of the 3.2 top beyond 150 um of a complete spare cluster,"; \
	  echo "# a listed miss of release 3.2: the cluster whose cells the change used is no longer complete."; \
	  echo "# Generated by make spare-records-3.2 (checks/v3_eco2.mk) from the spare check of the routed 3.2 top."; \
	  echo "# The check passes only while the layout's list equals this one."; \
	  echo "# instance distance_um"; \
	  sed '/^#/d' $(SPARES_BUILD)/fmc_top_v3_eco2_reach_misses.txt ) > $(spare_reach_record_fmc_top_v3_eco2)

# The check must fail on the 3.2 top judged with a used list whose names are
# wrong (used), and with a reach record that names one cell more (reach).
SPARE_CASES_3.2 = $(SPARES_BUILD)/cases-3.2
test-spares-3.2:
	mkdir -p $(SPARE_CASES_3.2)
	awk '!/^#/ { $$1 = $$1 "_unknown" } { print }' $(V3_ECO2_TOP_USED) > $(SPARE_CASES_3.2)/misnamed.txt
	{ cat $(spare_reach_record_fmc_top_v3_eco2); echo "spare_99_nand2_1 200.00"; } > $(SPARE_CASES_3.2)/stale_reach.txt
	! $(call spare_check_3.2,SPARE_USED=$(SPARE_CASES_3.2)/misnamed.txt) > $(SPARE_CASES_3.2)/misnamed.log 2>&1
	grep -E '^spares fmc_top_v3_eco2-used FAIL' $(SPARE_CASES_3.2)/misnamed.log
	! $(call spare_check_3.2,SPARE_MISSES=$(SPARE_CASES_3.2)/stale_reach.txt) > $(SPARE_CASES_3.2)/stale_reach.log 2>&1
	grep -E '^spares fmc_top_v3_eco2-reach FAIL' $(SPARE_CASES_3.2)/stale_reach.log | cut -c1-240
	@echo "test-spares-3.2: the check failed on both cases"

# power by group of the 3.2 levels, against 3.0's breakdown (make power-breakdown)
power-breakdown-3.2:
	$(V3_ECO2_MAKE) power-breakdown POWER_BUILD=$(REPO_ROOT)/build/power-3.2 \
	  POWER_PART_RUN=$(REPO_ROOT)/build/signoff/fmc_part_v3_eco POWER_TOP_RUN=$(REPO_ROOT)/build/signoff/fmc_top_v3_eco2 \
	  POWER_AGAINST_PART=$(REPO_ROOT)/build/power/fmc_part_v3/fmc_part_v3.csv \
	  POWER_AGAINST_TOP=$(REPO_ROOT)/build/power/fmc_top_v3/fmc_top_v3.csv

# power over the compare stream on the 3.2 levels, as power-stream does for 3.0
power-stream-3.2:
	$(SIGNOFF) run signoff/fmc_part_v3_eco_stream.toml --only power --out build/signoff/fmc_part_v3_eco.stream
	$(SIGNOFF) run signoff/fmc_top_v3_eco2_stream.toml --only power --out build/signoff/fmc_top_v3_eco2.stream
	$(V3_ECO2_MAKE) power-breakdown POWER_BUILD=$(REPO_ROOT)/build/power-3.2-stream \
	  POWER_PART_RUN=$(REPO_ROOT)/build/signoff/fmc_part_v3_eco.stream \
	  POWER_TOP_RUN=$(REPO_ROOT)/build/signoff/fmc_top_v3_eco2.stream POWER_COUNTED=$(REPO_ROOT)/build/signoff/fmc_part_v3_eco

# The testbench's scan-mode vector reset case must fail on release 3.1's
# sources, whose seq_ready follows the synchronizer in scan mode, and pass on
# 3.2's. The clock gate cell is the statetable model of the mutant proofs.
SCAN_READY_TEST = $(REPO_ROOT)/build/scan_ready_test
scan_ready_files = $(foreach unit,$(sort $(FMC_TOP_UNITS) $(FMC_PART_UNITS)),$(1)/rtl/$(unit).v) \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(REPO_ROOT)/checks/mutant_proofs/clock_gate_cell.v \
  $(1)/model/fmc_model.sv $(1)/tb/fmc_tb.sv
define scan_ready_case
	mkdir -p $(SCAN_READY_TEST)/$(1)
	printf '%s\n' +incdir+$(2)/rtl +incdir+$(2)/tb +define+FUNCTIONAL $(call scan_ready_files,$(2)) > $(SCAN_READY_TEST)/$(1)/files.f
	cd $(SCAN_READY_TEST)/$(1) && $(SIM_RUN) -f files.f --top fmc_tb +test=scan_vector_reset +seed=1 > run.log 2>&1; \
	  status=$$?; grep -m3 -E 'BENCH|scan_vector_reset:' run.log; [ $$status $(3) 0 ]

endef

.PHONY: test-scan-ready-bench
test-scan-ready-bench: $(DROPPED_SOURCES)/patched $(SCAN_READY_SOURCES)/patched
	$(call scan_ready_case,3.1,$(DROPPED_SOURCES),-ne)
	grep -q 'seq_ready 1 after edge' $(SCAN_READY_TEST)/3.1/run.log
	$(call scan_ready_case,3.2,$(SCAN_READY_SOURCES),-eq)
	grep -q '^BENCH PASS' $(SCAN_READY_TEST)/3.2/run.log
	@echo "test-scan-ready-bench: the case fails on 3.1's sources and passes on 3.2's"
