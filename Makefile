# ============================================================================
# Makefile  Pelmo-CPE build, checks and hand-off views
# ============================================================================
# The tool steps live in tools/ (see tools/README.rst). Each stage keeps a
# stamp that holds a hash of its inputs, and is redone only when that hash
# changes, whatever the files' dates say.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

DESIGN      := pelmo_cpe
DESIGN_JSON := designs/$(DESIGN).json
SIGNOFF     ?= signoff

empty :=
space := $(empty) $(empty)
comma := ,

# RTL in the order of the design description, packages first without it
RTL_FILES ?= $(strip $(if $(wildcard $(DESIGN_JSON)),\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),\
  $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,FILES,SETTINGS) rewrites the target only when the
# hash of the files and settings differs from the one that it holds.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	  { sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/synthesis.mk
include tools/layout.mk
include tools/backend.mk
include tools/pair.mk
include tools/checks.mk
include tools/handoff.mk
include scripts/mutant_proofs.mk
include eco/source.mk
include tools/eco.mk

# ----------------------------------------------------------------------------
# Sign-off checks
# ----------------------------------------------------------------------------
.PHONY: test
test:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/test

# Constraints and taps before routing, on every level. A level is judged on
# its placed DEF where CI places it, else on its synthesized netlist.
EARLY_LEVELS          ?= $(DESIGN) $(if $(wildcard signoff/pelmo_pair.toml),pelmo_pair)
EARLY_DB_$(DESIGN)    ?= $(SYNTH_NETLIST)
EARLY_STEP_$(DESIGN)  ?= synth
EARLY_DB_pelmo_pair   ?= $(PAIR_NETLIST)
EARLY_STEP_pelmo_pair ?= synth-pair

.PHONY: early
early: $(foreach level,$(EARLY_LEVELS),early-$(level))

.PHONY: $(foreach level,$(EARLY_LEVELS),early-$(level))
$(foreach level,$(EARLY_LEVELS),early-$(level)): early-%: FORCE
	$(if $(EARLY_STEP_$*),$(MAKE) --no-print-directory $(EARLY_STEP_$*))
	test -f $(EARLY_DB_$*) || { echo "$(EARLY_DB_$*) is missing"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_DB_$*) --out build/signoff/early/$*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The layout include gives the placement, its DEF and netlist, and the
# floorplan check. Without it CI fails. The function checks of release 1.0
# and of the patched release 1.1 RTL run side by side.
LAYOUT_PLACE_TARGET ?= place
LAYOUT_CHECK_TARGET ?= layout-checks
PLACED_DEF          ?= $(LAYOUT_DIR)/4_place.def
PLACED_NETLIST      ?= $(LAYOUT_DIR)/4_place.v

.PHONY: ci
ci:
	test -f tools/layout.mk || { echo "tools/layout.mk is missing: nothing to place"; exit 1; }
	$(MAKE) --no-print-directory -j 2 test test-eco
	$(MAKE) --no-print-directory $(LAYOUT_PLACE_TARGET)
	$(MAKE) --no-print-directory equiv-placed
	$(MAKE) --no-print-directory early EARLY_DB_$(DESIGN)=$(PLACED_DEF) EARLY_STEP_$(DESIGN)=$(LAYOUT_PLACE_TARGET)
	$(MAKE) --no-print-directory $(LAYOUT_CHECK_TARGET)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Rebuilds release 1.0 to GDS, the ECO block of release 1.1 on it and the 1.1
# pair over that block, runs the sign-off command on the released levels and
# then the project's own checks on the ECO layout and the pair. Every check
# runs, and the target fails if any did. The block's run records its figures
# in runs/signoff.csv; the pair's compares, as its record stays open until it
# is signed off.
SIGNOFF_RECORD    ?= --record
SIGNOFF_JOBS      ?= 8
PAIR_SIGNOFF_JOBS ?= 6

# The pair's run reads the block's report, so it starts after it, beside the
# own checks of the ECO layout.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory backend
	$(MAKE) --no-print-directory eco-synth eco-backend
	$(MAKE) --no-print-directory pair-eco-layout
	status=0; \
	$(SIGNOFF) run signoff/pelmo_cpe_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	mkdir -p build/signoff; \
	$(SIGNOFF) run signoff/pelmo_pair_eco.toml -j $(PAIR_SIGNOFF_JOBS) > build/signoff/pelmo_pair_eco.log 2>&1 & pair=$$!; \
	$(MAKE) --no-print-directory eco-checks || { echo "FAILED: eco-checks"; status=1; }; \
	wait $$pair || status=1; \
	cat build/signoff/pelmo_pair_eco.log; \
	$(MAKE) --no-print-directory pair-eco-checks || { echo "FAILED: pair-eco-checks"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# CI, the sign-off of release 1.1's levels, the hand-off package of the ECO
# block and its checks, in one piece from a clean checkout. Every step runs,
# and the target fails if any did.
RELEASE_RUN ?= unnamed

.PHONY: release
release:
	status=0; \
	for step in ci signoff "eco-handoff RUN_NAME=$(RELEASE_RUN)" "eco-handoff-checks RUN_NAME=$(RELEASE_RUN)"; do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status
