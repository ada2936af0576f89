# MUTANT PROOFS
# Step proofs for the mutants that survive the bench, and mutants that the
# same harnesses must reject. Each proof takes two solver processes.
PROOF_WORK := build/proofs
PROOF_RUN := $(PYTHON) verify/proofs/mutant_proof.py
PROOF_HOLDS := bank_hazard writable_mask writeback_bank0 pop_unchanged reload_order
PROOF_EQUIVALENT := bank1_write_clock bank_zero_mask_write bank_idle_address held_advance result_index_load \
	bank1_read_always hazard_issue_pair0 hazard_issue_pair1 hazard_issue_pair2 hazard_issue_pair3
PROOF_DIFFERENT := bank1_write_clock_unguarded bank_zero_mask_write_unguarded bank_idle_address_unguarded \
	hazard_off first_inverted reject_held result_index_port0 bank1_read_never \
	hazard_compare_pair1 reload_word7
PROOF_ALL := $(PROOF_HOLDS) $(PROOF_EQUIVALENT) $(PROOF_DIFFERENT)

.PHONY: mutant-proofs $(addprefix proof-,$(PROOF_ALL))
mutant-proofs: $(addprefix proof-,$(PROOF_ALL))

$(addprefix proof-,$(PROOF_ALL)): proof-%:
	mkdir -p $(PROOF_WORK)
	$(PROOF_RUN) $* --work $(PROOF_WORK) | tee $(PROOF_WORK)/$*.txt

# FINAL REVISION
# The proofs behind the final revision's survivors in base logic, on its
# patched copy of the slice.
PROOF_FINAL := bank_hazard writable_mask pop_unchanged hazard_off

.PHONY: mutant-proofs-final $(addprefix proof-final-,$(PROOF_FINAL))
mutant-proofs-final: $(addprefix proof-final-,$(PROOF_FINAL))

$(addprefix proof-final-,$(PROOF_FINAL)): proof-final-%: final-sources
	mkdir -p $(PROOF_WORK)/final
	$(PROOF_RUN) $* --design designs/depth_slice_final.json --work $(PROOF_WORK)/final | tee $(PROOF_WORK)/final/$*.txt
