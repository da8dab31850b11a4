TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# team tools
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# synthesis, driven by the SYNTH_* variables of the calling rule
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route: the flow's make takes the router as its OpenROAD
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)

# one session on a saved layout, for DEF and reports
PNR_BATCH = $(PNR_EXE) -no_init -no_splash -exit

# simulation and equivalence, for the rules that call them
SIM_RUN = $(SIM_TOOL) sim --threads 4 --build-threads 4
EQUIV_RUN = $(EQUIV_TOOL) --config
