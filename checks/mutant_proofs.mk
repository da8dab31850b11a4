PROOFS_GOAL := $(.DEFAULT_GOAL)
PROOFS_CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/mutant_proofs
PROOFS_ROOT := $(abspath $(PROOFS_CHECKS)/../..)
PROOFS_BUILD ?= $(PROOFS_ROOT)/build/proofs
PROOFS_SBY ?= sby

.PHONY: proof-mutants test-proof-mutants

# neither the first-fail gate of a channel fed the inverted clock, nor the mask SRAM's enable stuck at 1 out of
# reset, nor capture bank 2's load stuck at 1 changes an output of the partition; the AHB slave's answered
# flag taken in every state (survivor 93 of the top's second draw) changes no output of the slave as a master
# takes it, with the vector side held to the handshake
proof-mutants:
	sh $(PROOFS_CHECKS)/slave_prove.sh "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl $(PROOFS_BUILD)/slave_answered/proof \
	  'vector_ready & acknowledged'
	sh $(PROOFS_CHECKS)/prove.sh "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl $(PROOFS_BUILD)/first_gate u_first_gate
	sh $(PROOFS_CHECKS)/mask_prove.sh "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl $(PROOFS_BUILD)/mask_enable/proof
	sh $(PROOFS_CHECKS)/mask_prove.sh --unit capture "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl \
	  $(PROOFS_BUILD)/capture_enable/proof

# each proof must fail where the change does reach an output
test-proof-mutants:
	cases=0; \
	while IFS='	' read -r name proof change assertion; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  case "$$proof" in \
	    channel) script=prove.sh; options=; work=$(PROOFS_BUILD)/$$name ;; \
	    mask) script=mask_prove.sh; options=; work=$(PROOFS_BUILD)/mask_enable/$$name ;; \
	    capture) script=mask_prove.sh; options='--unit capture'; work=$(PROOFS_BUILD)/capture_enable/$$name ;; \
	    slave) script=slave_prove.sh; options=; work=$(PROOFS_BUILD)/slave_answered/$$name ;; \
	    *) echo "$$name: no proof called '$$proof'"; exit 1 ;; \
	  esac; \
	  sh $(PROOFS_CHECKS)/$$script $$options "$(PROOFS_SBY)" $(PROOFS_ROOT)/rtl $$work "$$change" "$$assertion" \
	    || exit 1; \
	  cases=$$((cases + 1)); \
	done < $(PROOFS_ROOT)/tests/cases/mutant_proofs.tsv && [ $$cases -gt 0 ]

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(PROOFS_GOAL)
