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
