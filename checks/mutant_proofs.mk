PROOFS_GOAL := $(.DEFAULT_GOAL)
PROOFS_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/mutant_proofs
PROOFS_ROOT := $(abspath $(PROOFS_CHECKS)/../..)
PROOFS_BUILD ?= $(PROOFS_ROOT)/build/proofs
PROOFS_SBY ?= sby

.PHONY: proof-mutants test-proof-mutants

# the first-fail gate of a channel fed the inverted clock changes no output of the partition
proof-mutants:
	sh $(PROOFS_CHECKS)/prove.sh "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl $(PROOFS_BUILD)/first_gate u_first_gate

# the proof must fail where the inverted clock does change an output
test-proof-mutants:
	cases=0; \
	while IFS='	' read -r name gate assertion; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  sh $(PROOFS_CHECKS)/prove.sh "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl $(PROOFS_BUILD)/$$name $$gate "$$assertion" \
	    || exit 1; \
	  cases=$$((cases + 1)); \
	done < $(PROOFS_ROOT)/tests/cases/mutant_proofs.tsv && [ $$cases -gt 0 ]

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(PROOFS_GOAL)
