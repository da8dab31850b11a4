ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# release 1.1 sources: a copy of the 1.0 RTL, model and testbench with the STOPPED patch applied
ECO_SOURCES ?= $(REPO_ROOT)/build/eco/src
ECO_PATCH := $(ECO_DIR)/stopped.patch
ECO_BASE_FILES := $(wildcard $(REPO_ROOT)/rtl/* $(REPO_ROOT)/model/* $(REPO_ROOT)/tb/*)

.PHONY: eco-sources

eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/patched: $(ECO_BASE_FILES) $(ECO_PATCH)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/model $(REPO_ROOT)/tb $(ECO_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $(ECO_PATCH)
	touch $@

# release 2.1 sources: the release 1.1 sources with the BRANCHED patch applied after the STOPPED patch
BRANCHED_SOURCES ?= $(REPO_ROOT)/build/branched/src
BRANCHED_PATCH := $(ECO_DIR)/branched.patch

.PHONY: branched-sources

branched-sources: $(BRANCHED_SOURCES)/patched

$(BRANCHED_SOURCES)/patched: $(ECO_BASE_FILES) $(ECO_PATCH) $(BRANCHED_PATCH)
	rm -rf $(BRANCHED_SOURCES)
	mkdir -p $(BRANCHED_SOURCES)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/model $(REPO_ROOT)/tb $(BRANCHED_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(BRANCHED_SOURCES) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(BRANCHED_SOURCES) < $(BRANCHED_PATCH)
	touch $@
