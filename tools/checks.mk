# ============================================================================
# checks.mk  Own simulation checks and the power report
# ============================================================================

SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v

.PHONY: scan-shift four-state
scan-shift:
	tools/check_scan_shift.sh $(SCAN_NETLIST)

four-state:
	tools/check_four_state.sh

# ----------------------------------------------------------------------------
# Power at SS, TT and FF on the workload
# ----------------------------------------------------------------------------
POWER_DIR        ?= build/$(DESIGN)/power
SIGNOFF_REPORT   ?= build/signoff/$(DESIGN)/report.json
LIMITS_FILE      ?= signoff/$(DESIGN).limits.toml
POWER_ENV         = FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) LAYOUT_DIR=$(LAYOUT_DIR) \
                    POWER_DIR=$(POWER_DIR) SDC=$(FUNC_SDC) LIMITS=$(LIMITS_FILE)

# The TT total is held to the sign-off run's, read from its report unless
# SIGNOFF_POWER_MW is given
.PHONY: power-corners
power-corners:
	@mkdir -p $(POWER_DIR)
	export SIGNOFF_POWER_MW=$${SIGNOFF_POWER_MW:-$$(python3 -c 'import json, sys; \
	  print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])' \
	  $(SIGNOFF_REPORT))} || exit 1; \
	status=0; pids=; \
	for corner in ss tt ff; do \
	  $(POWER_ENV) CORNER=$$corner $(STA) -no_init -threads 1 -exit scripts/report_power.tcl \
	    > $(POWER_DIR)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^POWER FAILED" $(POWER_DIR)/*.log || true; \
	$(POWER_ENV) $(STA) -no_init -exit scripts/report_power.tcl || status=1; \
	exit $$status
