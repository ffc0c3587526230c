# ============================================================================
# mutant_proofs.mk  Equivalence runs for surviving mutants
# ============================================================================
# make mutant-proofs proves every mutant in EQUAL_MUTANTS equal to the design
# at its ports and fails unless each proof is decided. make mutant-proof
# MUTANT=NAME runs one, settings_take_control included, which must fail.
# make mutant-proofs-eco repeats the proofs on the release 1.1 sources.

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

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------
# The patches in eco/ leave the three mutants' modules as they are, so the
# same mutant patches apply to the copy. Each proof is a target of its own,
# and make -j runs them side by side.
MUTANT_ECO_DIR ?= build/mutant_proofs_eco

.PHONY: mutant-proofs-eco
mutant-proofs-eco: $(addprefix mutant-proof-eco-,$(EQUAL_MUTANTS))

mutant-proof-eco-%: eco-source
	SOURCE_DIR=build/eco/rtl DESIGN_JSON=designs/pelmo_cpe_eco.json \
	  scripts/prove_mutant.sh scripts/mutants/$*.patch $(MUTANT_ECO_DIR)/$*
