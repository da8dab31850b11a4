RELEASE_RECORDS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RELEASE_ROOT ?= $(abspath $(RELEASE_RECORDS)/..)
RELEASE_BUILD ?= $(RELEASE_ROOT)/build/releases

# release commit, its layout target, records to compare
# 1.1's ECO top has no record, so a 1.1 rebuild is judged on its 1.0 levels alone.
release_1.0 := 63965b4 routed 1.0.sha256
release_1.1 := e9b1d31 eco 1.0.sha256
release_2.0 := dec16c3 v2 2.0.sha256
release_2.1 := 36df11e v2-eco 2.0.sha256 2.1.sha256
release_3.0 := 37c5e5a routed 3.0.sha256

RELEASE_ENTRY = $(release_$(RELEASE))
RELEASE_TREE = $(RELEASE_BUILD)/$(RELEASE)
RELEASE_LOG = $(RELEASE_BUILD)/$(RELEASE).log

.PHONY: release-rebuild test-release-record release-known

release-known:
	@test -n "$(RELEASE_ENTRY)" || { echo "unknown RELEASE '$(RELEASE)', known: 1.0 1.1 2.0 2.1 3.0"; exit 1; }

# fresh worktree
release-rebuild: release-known
	mkdir -p $(RELEASE_BUILD)
	rm -f $(RELEASE_LOG)
	git -C $(RELEASE_ROOT) worktree remove --force $(RELEASE_TREE) 2>/dev/null || true
	rm -rf $(RELEASE_TREE)
	git -C $(RELEASE_ROOT) worktree prune
	git -C $(RELEASE_ROOT) worktree add --detach $(RELEASE_TREE) $(word 1,$(RELEASE_ENTRY))
	mkdir $(RELEASE_TREE)/build

# The commit's make is started without this make's flags and CONTENT_DATES,
# so no command-line variable reaches the old flow and it dates its own inputs.
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u CONTENT_DATES \
	  make -C $(RELEASE_TREE) $(word 2,$(RELEASE_ENTRY)) > $(RELEASE_BUILD)/$(RELEASE).make.log 2>&1; \
	status=$$?; \
	{ echo "release $(RELEASE)"; \
	  echo "commit $$(git -C $(RELEASE_TREE) rev-parse HEAD)"; \
	  echo "target $(word 2,$(RELEASE_ENTRY))"; \
	  echo "make exit status $$status"; \
	  echo "elapsed $$(( $$(date +%s) - start )) s"; } > $(RELEASE_LOG); \
	for record in $(wordlist 3,9,$(RELEASE_ENTRY)); do \
	  echo "record $$record" >> $(RELEASE_LOG); \
	  (cd $(RELEASE_TREE) && python3 $(RELEASE_RECORDS)/digest.py check $(RELEASE_RECORDS)/$$record) \
	    >> $(RELEASE_LOG) 2>&1 || status=1; \
	done; \
	cat $(RELEASE_LOG); \
	[ $$status = 0 ] && ! grep -q FAILED $(RELEASE_LOG)

# fault case: one digest changed
# The changed row must be reported as a differing digest, not as a missing file.
RELEASE_FAULT = $(RELEASE_BUILD)/$(RELEASE)-fault.sha256
test-release-record: release-known
	@test -d $(RELEASE_TREE)/build || { echo "$(RELEASE_TREE)/build missing, run release-rebuild first"; exit 1; }
	sed '1{s/^0/x/;s/^[1-9a-f]/0/;s/^x/1/}' $(RELEASE_RECORDS)/$(lastword $(RELEASE_ENTRY)) > $(RELEASE_FAULT)
	! cmp -s $(RELEASE_FAULT) $(RELEASE_RECORDS)/$(lastword $(RELEASE_ENTRY))
	cd $(RELEASE_TREE) && ! python3 $(RELEASE_RECORDS)/digest.py check $(RELEASE_FAULT) > $(RELEASE_FAULT).out 2>&1
	cat $(RELEASE_FAULT).out
	grep -q "^$$(sed -n '1s/^[0-9a-f]*  //p' $(RELEASE_FAULT)): FAILED (digest" $(RELEASE_FAULT).out
