ANTENNA_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/antenna

# The kit's KLayout antenna deck, layout rules Ant.a to Ant.i. Sign-off's antenna check runs check_antennas
# with the technology LEF's rules, and its drc leaves this deck out. The deck also limits poly and contact
# area, sums the via area over all cut layers and checks the protection diodes themselves.
ANTENNA_GDS ?= $(REPO_ROOT)/build/fmc_top_v3/final/fmc_top.gds
ANTENNA_TOP ?= fmc_top

# results in build/antenna, under the name of the build folder that holds the GDS
ANTENNA_NAME ?= $(notdir $(patsubst %/final,%,$(patsubst %/,%,$(dir $(abspath $(ANTENNA_GDS))))))
ANTENNA_OUT = $(REPO_ROOT)/build/antenna/$(ANTENNA_NAME)
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
ANTENNA_THREADS ?= 4

.PHONY: check-antenna-strict test-antenna-strict

# The runner exits 1 on any marker, and the report alone is judged.
check-antenna-strict:
	rm -rf $(ANTENNA_OUT)
	mkdir -p $(ANTENNA_OUT)
	-python3 $(ANTENNA_DECK) --path=$(ANTENNA_GDS) --topcell=$(ANTENNA_TOP) --antenna_only --run_mode=deep \
	  --density_thr=$(ANTENNA_THREADS) --mp=1 --run_dir=$(ANTENNA_OUT)/run > $(ANTENNA_OUT)/antenna.log 2>&1
	python3 $(ANTENNA_CHECKS)/antenna_report.py $(ANTENNA_OUT)/run $(ANTENNA_GDS) $(ANTENNA_TOP) \
	  > $(ANTENNA_OUT)/antenna.txt; status=$$?; cat $(ANTENNA_OUT)/antenna.txt; exit $$status

# The check must fail on a gate with 1000 um of Metal1 and no diode, on a run with no report and on a
# report cut short, and pass on the same gate with its contact landing alone.
ANTENNA_TEST = $(REPO_ROOT)/build/antenna/test
test-antenna-strict:
	rm -rf $(ANTENNA_TEST)
	mkdir -p $(ANTENNA_TEST)/empty $(ANTENNA_TEST)/cut
	python3 $(ANTENNA_CHECKS)/wire_on_gate.py $(ANTENNA_TEST)/wire_on_gate.gds 1000
	python3 $(ANTENNA_CHECKS)/wire_on_gate.py $(ANTENNA_TEST)/landing.gds 0
	! $(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile check-antenna-strict ANTENNA_GDS=$(ANTENNA_TEST)/wire_on_gate.gds \
	  ANTENNA_TOP=wire_on_gate ANTENNA_NAME=test/wire_on_gate > $(ANTENNA_TEST)/wire_on_gate.log 2>&1 \
	  || { cat $(ANTENNA_TEST)/wire_on_gate.log; echo "test-antenna-strict: the long wire passed"; exit 1; }
	grep -E '^FAIL Ant.b_Metal1 in wire_on_gate' $(ANTENNA_TEST)/wire_on_gate.log \
	  || { echo "test-antenna-strict: no Ant.b_Metal1 marker on the long wire"; exit 1; }
	$(MAKE) --no-print-directory -f $(REPO_ROOT)/Makefile check-antenna-strict ANTENNA_GDS=$(ANTENNA_TEST)/landing.gds \
	  ANTENNA_TOP=wire_on_gate ANTENNA_NAME=test/landing > $(ANTENNA_TEST)/landing.log 2>&1 \
	  || { cat $(ANTENNA_TEST)/landing.log; echo "test-antenna-strict: the landing alone failed"; exit 1; }
	! python3 $(ANTENNA_CHECKS)/antenna_report.py $(ANTENNA_TEST)/empty $(ANTENNA_TEST)/landing.gds wire_on_gate \
	  || { echo "test-antenna-strict: a run without report passed"; exit 1; }
	head -c 4000 $(ANTENNA_TEST)/landing/run/landing_wire_on_gate_antenna.lyrdb > $(ANTENNA_TEST)/cut/landing_wire_on_gate_antenna.lyrdb
	! python3 $(ANTENNA_CHECKS)/antenna_report.py $(ANTENNA_TEST)/cut $(ANTENNA_TEST)/landing.gds wire_on_gate \
	  || { echo "test-antenna-strict: a report cut short passed"; exit 1; }
	@echo "test-antenna-strict: the check failed on the long wire, the missing report and the report cut short, and passed the landing"
