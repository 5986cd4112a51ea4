# MUTANT PROOFS
# Each run is one task of an SBY file here. SBY exits 0 only when the task ends as the file expects: PASS for a
# proof, FAIL for a run that must find a counterexample. A time-out or an undecided engine fails the target.
FORMAL_BUILD ?= build/formal

FORMAL_RUNS = \
	channel_6.proof channel_6.bad \
	channel_100.proof channel_100.port channel_100.bad \
	agc_99.proof agc_99.proof_one agc_99.bad agc_99.datapath agc_99.datapath_bad \
	packer_91.proof channel_91.proof channel_91.every_cycle \
	top_9.packer top_9.packer_free top_9.packer_bad top_9.packer_modes_bad top_9.channel top_9.channel_bad

# Mutant 9 on the whole unit of packer, band-align stage and four channels, which the split tasks above settle
# in a minute. The whole-unit proof takes about 17 minutes, so it runs by hand.
MUTANT_9_WHOLE_RUNS = top_9.proof top_9.bad top_9.modes_bad

# PACKER PROOFS
# The packer alone on free inputs, with the channel's validity as an assumption, and that assumption against the
# channel as built. The bad runs read a copy of the RTL with the packer's band-enable correction undone.
PACKER_RUNS = \
	packer_enable.proof packer_enable.bad_enable packer_enable.bad_codes \
	packer_enable.validity packer_enable.validity_bad

FORMAL_UNCORRECTED = $(FORMAL_BUILD)/packer_uncorrected

# GATE ENABLE PROOFS
# The bank units' data-in gates open on a register loaded a cycle ahead. The proof holds them open in every
# cycle in which the crossbar writes the pair, on free inputs. The bad run reads a copy of the crossbar whose
# enables leave out the memory window.
GATE_RUNS = gate_enable.proof gate_enable.bad

FORMAL_WINDOW_DROPPED = $(FORMAL_BUILD)/window_enable_dropped

FORMAL_TARGETS = $(addprefix formal-,$(FORMAL_RUNS) $(PACKER_RUNS) $(MUTANT_9_WHOLE_RUNS) $(GATE_RUNS))

.PHONY: mutant-proofs mutant-proof-91 mutant-proof-9-whole packer-proof gate-proof $(FORMAL_TARGETS)

mutant-proofs: $(addprefix formal-,$(FORMAL_RUNS))
	@echo "mutant-proofs: all $(words $(FORMAL_RUNS)) runs ended as expected"

mutant-proof-91: formal-packer_91.proof

mutant-proof-9-whole: $(addprefix formal-,$(MUTANT_9_WHOLE_RUNS))
	@echo "mutant-proof-9-whole: all $(words $(MUTANT_9_WHOLE_RUNS)) runs ended as expected"

packer-proof: $(addprefix formal-,$(PACKER_RUNS))
	@echo "packer-proof: all $(words $(PACKER_RUNS)) runs ended as expected"

gate-proof: $(addprefix formal-,$(GATE_RUNS))
	@echo "gate-proof: all $(words $(GATE_RUNS)) runs ended as expected"

formal-gate_enable.bad: $(FORMAL_WINDOW_DROPPED)/rtl/rpk_bank_xbar.sv

$(FORMAL_WINDOW_DROPPED)/rtl/rpk_bank_xbar.sv: $(wildcard rtl/*.sv) tests/formal/window_enable_dropped.patch
	rm -rf $(FORMAL_WINDOW_DROPPED) $(FORMAL_WINDOW_DROPPED).new
	mkdir -p $(FORMAL_WINDOW_DROPPED).new
	cp -r rtl $(FORMAL_WINDOW_DROPPED).new/
	patch -s -p1 -d $(FORMAL_WINDOW_DROPPED).new < tests/formal/window_enable_dropped.patch
	mv $(FORMAL_WINDOW_DROPPED).new $(FORMAL_WINDOW_DROPPED)

formal-packer_enable.bad_enable formal-packer_enable.bad_codes: $(FORMAL_UNCORRECTED)/rtl/rpk_packer.sv

# The copy is patched beside its place and moved in whole, so that a patch that no longer applies leaves no copy
# that make would take as up to date.
$(FORMAL_UNCORRECTED)/rtl/rpk_packer.sv: $(wildcard rtl/*.sv) tests/faults/packer_uncorrected.patch
	rm -rf $(FORMAL_UNCORRECTED) $(FORMAL_UNCORRECTED).new
	mkdir -p $(FORMAL_UNCORRECTED).new
	cp -r rtl $(FORMAL_UNCORRECTED).new/
	patch -s -p1 -d $(FORMAL_UNCORRECTED).new < tests/faults/packer_uncorrected.patch
	mv $(FORMAL_UNCORRECTED).new $(FORMAL_UNCORRECTED)

$(FORMAL_TARGETS): formal-%:
	@mkdir -p $(FORMAL_BUILD)
	@echo "sby $(basename $*).sby $(subst .,,$(suffix $*))"
	@FORMAL_UNCORRECTED=$(abspath $(FORMAL_UNCORRECTED)) FORMAL_WINDOW_DROPPED=$(abspath $(FORMAL_WINDOW_DROPPED)) \
	sby -f -d $(FORMAL_BUILD)/$* tests/formal/$(basename $*).sby $(subst .,,$(suffix $*)) \
		> $(FORMAL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'summary: (Elapsed clock|engine_|  failed assertion)|DONE' $(FORMAL_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "formal-$*: SBY ended with status $$status, see $(FORMAL_BUILD)/$*.log"; \
		exit 1; fi
