# ============================================================================
# mutant_proofs.mk  Equivalence runs for surviving mutants
# ============================================================================
# make mutant-proofs proves every mutant in EQUAL_MUTANTS equal to the design
# at its ports and fails unless each proof is decided. make mutant-proof
# MUTANT=NAME runs one, settings_take_control included, which must fail.

MUTANT_DIR    ?= build/mutant_proofs
EQUAL_MUTANTS ?= settings_copy_reset pattern_read_scan pilot_seen

.PHONY: mutant-proofs mutant-proof
mutant-proofs:
	status=0; \
	for mutant in $(EQUAL_MUTANTS); do \
	  scripts/prove_mutant.sh scripts/mutants/$$mutant.patch $(MUTANT_DIR)/$$mutant || status=1; \
	done; \
	exit $$status

mutant-proof:
	test -n "$(MUTANT)" || { echo "give MUTANT=NAME"; exit 2; }
	scripts/prove_mutant.sh scripts/mutants/$(MUTANT).patch $(MUTANT_DIR)/$(MUTANT)
