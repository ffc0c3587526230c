# ============================================================================
# handoff.mk  Hand-off package of the routed block and its checks
# ============================================================================
# Included by the top Makefile after backend.mk and pair.mk.

HANDOFF_DIR      ?= build/handoff/$(DESIGN)
RUN_NAME         ?= unnamed
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_MODES    := func shift
HANDOFF_MEMORIES := fake(ram|regfile).*

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill and taps have no Liberty, so they are found by their LEF class. The
# LVS netlist keeps them and the supply connections of every cell.
define HANDOFF_NETLIST_SCRIPT
read_db $(LAYOUT_DIR)/final.odb

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$$library getMasters] {
        if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$$master getName]
        }
    }
}

write_verilog -remove_cells $$physical $(LAYOUT_DIR)/final_timing.v
write_verilog -include_pwr_gnd $(LAYOUT_DIR)/final_lvs.v
endef
export HANDOFF_NETLIST_SCRIPT

HANDOFF_NETLISTS := $(LAYOUT_DIR)/final_timing.v $(LAYOUT_DIR)/final_lvs.v

$(HANDOFF_NETLISTS) &: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	printf '%s\n' "$$HANDOFF_NETLIST_SCRIPT" \
	  | $(LAYPNR) -threads 4 -exit /dev/stdin > $(LAYOUT_DIR)/logs/handoff_netlists.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/handoff_netlists.log; exit 1; }
	@! grep -h -E "^\[ERROR" $(LAYOUT_DIR)/logs/handoff_netlists.log

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------
# The kit has one set of RC rules, so the three SPEF files hold the same
# parasitics; each corner still gets its own file, as the chip's scripts
# expect.
HANDOFF_FILES := \
  gds            -        $(VIEWS_DIR)/$(DESIGN).gds         $(DESIGN).gds \
  lef            -        $(VIEWS_DIR)/$(DESIGN).lef         $(DESIGN).lef \
  $(foreach corner,$(CORNERS), \
  liberty        $(corner) $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).lib) \
  netlist-timing -        $(LAYOUT_DIR)/final_timing.v       $(DESIGN).v \
  netlist-lvs    -        $(LAYOUT_DIR)/final_lvs.v          $(DESIGN).lvs.v \
  $(foreach corner,$(CORNERS), \
  spef           $(corner) $(VIEWS_DIR)/$(DESIGN)_$(corner).spef $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES), \
  sdc            $(mode)  $(VIEWS_DIR)/$(DESIGN).$(mode).sdc $(DESIGN).$(mode).sdc)

HANDOFF_ARGUMENTS := $(shell printf -- '--file %s %s %s %s ' $(HANDOFF_FILES))

.PHONY: handoff
handoff: $(VIEWS) $(HANDOFF_NETLISTS) $(LAYOUT_DIR)/final.spef scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) \
	  --design $(DESIGN) --run-name '$(RUN_NAME)' --memories '$(HANDOFF_MEMORIES)' \
	  $(HANDOFF_ARGUMENTS)

# ----------------------------------------------------------------------------
# Checks on the released views
# ----------------------------------------------------------------------------
# The views check also holds the LEF's pins to the routed block's
check-views: $(VIEWS_DIR)/$(DESIGN).lef

# Every check runs, and the target fails if any did. The ring timing reads
# the package's own Liberty models.
.PHONY: handoff-checks
handoff-checks: handoff
	status=0; \
	$(MAKE) --no-print-directory check-views || { echo "FAILED: check-views"; status=1; }; \
	$(MAKE) --no-print-directory layout-checks || { echo "FAILED: layout-checks"; status=1; }; \
	$(MAKE) --no-print-directory pair-timing PAIR_INPUTS=$(HANDOFF_DIR) || { echo "FAILED: pair-timing"; status=1; }; \
	exit $$status
