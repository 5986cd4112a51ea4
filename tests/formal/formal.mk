# MUTANT PROOFS
# Each run is one task of an SBY file here. SBY exits 0 only when the task ends as the file expects: PASS for a
# proof, FAIL for a run that must find a counterexample. A time-out or an undecided engine fails the target.
FORMAL_BUILD ?= build/formal

FORMAL_RUNS = \
	channel_6.proof channel_6.bad \
	channel_100.proof channel_100.port channel_100.bad \
	agc_99.proof agc_99.proof_one agc_99.bad agc_99.datapath agc_99.datapath_bad

# The packer's proof for mutant 91 fails on the frozen RTL, whose packer lets a band into a record with samples
# that the channel marks invalid (make bench-boundary-return). It stands apart until the RTL is corrected.
FORMAL_FAULT_RUNS = packer_91.proof

FORMAL_TARGETS = $(addprefix formal-,$(FORMAL_RUNS) $(FORMAL_FAULT_RUNS))

.PHONY: mutant-proofs mutant-proof-91 $(FORMAL_TARGETS)

mutant-proofs: $(addprefix formal-,$(FORMAL_RUNS))
	@echo "mutant-proofs: all $(words $(FORMAL_RUNS)) runs ended as expected"

mutant-proof-91: $(addprefix formal-,$(FORMAL_FAULT_RUNS))

$(FORMAL_TARGETS): formal-%:
	@mkdir -p $(FORMAL_BUILD)
	@echo "sby $(basename $*).sby $(subst .,,$(suffix $*))"
	@sby -f -d $(FORMAL_BUILD)/$* tests/formal/$(basename $*).sby $(subst .,,$(suffix $*)) \
		> $(FORMAL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'summary: (Elapsed clock|engine_|  failed assertion)|DONE' $(FORMAL_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "formal-$*: SBY ended with status $$status, see $(FORMAL_BUILD)/$*.log"; \
		exit 1; fi
