# ============================================================================
# source.mk  Patched release 2.1 sources under build/
# ============================================================================
# Included by the top Makefile after eco/source.mk. The release 1.1 copy is
# copied again under ECO21_COPY_DIR, takes the patches in eco21/ and
# regenerates its own cases. The stamp holds a hash of the patches and of
# the release 1.1 copy's stamp, so the copy is redone only when either
# changes.

ECO21_COPY_DIR    := build/eco21
ECO21_COPY_TREES  := rtl model tb
ECO21_PATCH_FILES := $(sort $(wildcard eco21/*.patch))

# ----------------------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------------------
$(ECO21_COPY_DIR)/inputs.sha256: $(ECO_COPY_DIR)/patched FORCE
	$(call content_stamp,$(ECO21_PATCH_FILES) $(ECO_COPY_DIR)/patched eco21/source.mk,)

$(ECO21_COPY_DIR)/patched: $(ECO21_COPY_DIR)/inputs.sha256
	rm -rf $(addprefix $(ECO21_COPY_DIR)/,$(ECO21_COPY_TREES) tests)
	mkdir -p $(ECO21_COPY_DIR)/tests
	cp -r $(addprefix $(ECO_COPY_DIR)/,$(ECO21_COPY_TREES)) $(ECO21_COPY_DIR)/
	cp -r $(ECO_COPY_DIR)/tests/cases $(ECO21_COPY_DIR)/tests/
	for file in $(ECO21_PATCH_FILES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO21_COPY_DIR) -p1 --batch --no-backup-if-mismatch < $$file; \
	done
	cd $(ECO21_COPY_DIR) && python3 model/gen_cases.py | tee cases.log
	cd $(ECO21_COPY_DIR) && python3 model/gen_pair_cases.py | tee -a cases.log
	cp $< $@

.PHONY: eco21-source
eco21-source: $(ECO21_COPY_DIR)/patched

# ----------------------------------------------------------------------------
# Function checks of release 2.1
# ----------------------------------------------------------------------------
.PHONY: test-1200-eco
test-1200-eco: eco21-source
	$(SIGNOFF) run signoff/pelmo_cpe_1200_eco.toml --only lock,design,bench,mutants,coverage \
	  -j $(ECO_TEST_JOBS) --out build/signoff/test_1200_eco

.PHONY: test-pair-1200-eco
test-pair-1200-eco: eco21-source
	$(SIGNOFF) run signoff/pelmo_pair_1200_eco.toml --only lock,design,bench \
	  -j $(ECO_TEST_JOBS) --out build/signoff/test_pair_1200_eco
