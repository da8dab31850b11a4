ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# release 3.1 sources: the 3.0 RTL, model and testbench with the DROPPED patch applied
DROPPED_SOURCES ?= $(REPO_ROOT)/build/dropped/src
DROPPED_PATCH := $(ECO_DIR)/dropped.patch
DROPPED_BASE_FILES := $(wildcard $(REPO_ROOT)/rtl/* $(REPO_ROOT)/model/* $(REPO_ROOT)/tb/*)

# The patch is not among the inputs whose dates follow their content, so its checksum stands in for it. The
# checksum file is written again only when the patch changes, and a checkout alone rebuilds nothing.
DROPPED_PATCH_SUM := $(dir $(DROPPED_SOURCES))dropped.patch.sha256

$(DROPPED_PATCH_SUM): every-time
	mkdir -p $(@D)
	sha256sum < $(DROPPED_PATCH) > $@.new
	$(call install_changed,$@.new,$@)

.PHONY: dropped-sources

dropped-sources: $(DROPPED_SOURCES)/patched

$(DROPPED_SOURCES)/patched: $(DROPPED_BASE_FILES) $(DROPPED_PATCH_SUM)
	rm -rf $(DROPPED_SOURCES)
	mkdir -p $(DROPPED_SOURCES)
	cp -r $(REPO_ROOT)/rtl $(REPO_ROOT)/model $(REPO_ROOT)/tb $(DROPPED_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(DROPPED_SOURCES) < $(DROPPED_PATCH)
	touch $@

# release 3.2 sources: those of 3.1 with the scan-mode seq_ready patch applied
SCAN_READY_SOURCES ?= $(REPO_ROOT)/build/scan_ready/src
SCAN_READY_PATCH := $(ECO_DIR)/scan_ready.patch
SCAN_READY_PATCH_SUM := $(dir $(SCAN_READY_SOURCES))scan_ready.patch.sha256

$(SCAN_READY_PATCH_SUM): every-time
	mkdir -p $(@D)
	sha256sum < $(SCAN_READY_PATCH) > $@.new
	$(call install_changed,$@.new,$@)

.PHONY: scan-ready-sources

scan-ready-sources: $(SCAN_READY_SOURCES)/patched

$(SCAN_READY_SOURCES)/patched: $(DROPPED_SOURCES)/patched $(SCAN_READY_PATCH_SUM)
	rm -rf $(SCAN_READY_SOURCES)
	mkdir -p $(SCAN_READY_SOURCES)
	cp -r $(DROPPED_SOURCES)/rtl $(DROPPED_SOURCES)/model $(DROPPED_SOURCES)/tb $(SCAN_READY_SOURCES)/
	patch -p1 --no-backup-if-mismatch -d $(SCAN_READY_SOURCES) < $(SCAN_READY_PATCH)
	touch $@
