# ============================================================================
# source.mk  Patched release 1.1 sources under build/
# ============================================================================
# Included by the top Makefile. The release 1.0 sources stay as committed.
# Their copy under ECO_COPY_DIR takes the patches in eco/ and regenerates its
# own cases. The stamp holds a hash of the patches and of every copied file,
# so the copy is redone only when their content changes.

ECO_COPY_DIR    := build/eco
ECO_COPY_TREES  := rtl model tb tests/cases
ECO_COPY_FILES   = $(shell find $(ECO_COPY_TREES) -type f ! -name '*.pyc' | LC_ALL=C sort)
ECO_PATCH_FILES := $(sort $(wildcard eco/*.patch))
ECO_TEST_JOBS   ?= 4

# ----------------------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------------------
$(ECO_COPY_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH_FILES) $(ECO_COPY_FILES) eco/source.mk,)

$(ECO_COPY_DIR)/patched: $(ECO_COPY_DIR)/inputs.sha256
	rm -rf $(ECO_COPY_DIR)/rtl $(ECO_COPY_DIR)/model $(ECO_COPY_DIR)/tb $(ECO_COPY_DIR)/tests
	mkdir -p $(ECO_COPY_DIR)/tests
	cp -r rtl model tb $(ECO_COPY_DIR)/
	cp -r tests/cases $(ECO_COPY_DIR)/tests/
	for file in $(ECO_PATCH_FILES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO_COPY_DIR) -p1 --batch --no-backup-if-mismatch < $$file; \
	done
	cd $(ECO_COPY_DIR) && python3 model/gen_cases.py | tee cases.log
	cd $(ECO_COPY_DIR) && python3 model/gen_pair_cases.py | tee -a cases.log
	cp $< $@

.PHONY: eco-source
eco-source: $(ECO_COPY_DIR)/patched

# ----------------------------------------------------------------------------
# Function checks of release 1.1
# ----------------------------------------------------------------------------
.PHONY: test-eco
test-eco: eco-source
	$(SIGNOFF) run signoff/pelmo_cpe_eco.toml --only lock,design,bench,mutants,coverage \
	  -j $(ECO_TEST_JOBS) --out build/signoff/test_eco

.PHONY: test-pair-eco
test-pair-eco: eco-source
	$(SIGNOFF) run signoff/pelmo_pair_eco.toml --only lock,design,bench \
	  -j $(ECO_TEST_JOBS) --out build/signoff/test_pair_eco
