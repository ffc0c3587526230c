# ============================================================================
# layout.mk  Layout stages with laypnr, pictures with openroad
# ============================================================================
# Included by the top Makefile after synthesis.mk, which sets SYNTH_NETLIST,
# SYNTH_SDC and MACRO_LIBS.

LAYPNR        ?= laypnr
OPENROAD      ?= openroad
SIGNOFF       ?= signoff
LAYOUT_DIR    ?= build/$(DESIGN)/layout
LAYOUT_SCRATCH ?= build/layout_scratch

LAYOUT_NETLIST    ?= $(SYNTH_NETLIST)
LAYOUT_SDC        ?= $(SYNTH_SDC)
LAYOUT_MACRO_LIBS ?= $(MACRO_LIBS)

# Spare cell groups after the first placement: empty for releases 1.0 and 1.1
LAYOUT_SPARES     ?=

LAYOUT_SETTINGS := flow/settings.tcl flow/read_libraries.tcl

# Each stage runs in a session of its own and leaves an .odb and a DEF
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) \
             LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
             LAYOUT_SDC=$(LAYOUT_SDC) \
             LAYOUT_MACRO_LIBS='$(LAYOUT_MACRO_LIBS)' \
             LAYOUT_DIR=$(LAYOUT_DIR) \
             LAYOUT_SPARES='$(LAYOUT_SPARES)'

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(LAYPNR) -exit $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@grep -h -E "^(FLOORPLAN|SCAN|PDN|PLACE)" $(LAYOUT_DIR)/logs/$(2).log || true
	@! grep -h -E "^\[ERROR" $(LAYOUT_DIR)/logs/$(2).log
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SETTINGS) flow/floorplan.tcl
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SETTINGS) flow/scan_swap.tcl
	$(call layout_stage,flow/scan_swap.tcl,2_scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan_swap.odb $(LAYOUT_SETTINGS) flow/pdn.tcl
	$(call layout_stage,flow/pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(call layout_stage,flow/place.tcl,4_place)

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/4_place.odb flow/picture.tcl
	$(LAYOUT_ENV) LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/4_place.def LAYOUT_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

.PHONY: floorplan pdn place layout-picture layout-checks layout-early layout
floorplan: $(LAYOUT_DIR)/2_scan_swap.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
layout-picture: $(LAYOUT_DIR)/placed.png

# Floorplan and scan targets, pin mates
CHECK_SWAP_DEF    ?= $(LAYOUT_DIR)/2_scan_swap.def
CHECK_PLACED_DEF  ?= $(LAYOUT_DIR)/4_place.def
CHECK_PLACED_FROM ?= $(LAYOUT_DIR)/4_place.odb
CHECK_UTILIZATION_MAX ?=
CHECK_ENV = $(LAYOUT_ENV) \
            CHECK_SWAP_DEF=$(CHECK_SWAP_DEF) \
            CHECK_PLACED_DEF=$(CHECK_PLACED_DEF) \
            CHECK_UTILIZATION_MAX=$(CHECK_UTILIZATION_MAX)

layout-checks: $(CHECK_PLACED_FROM)
	$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_pin_mates.tcl

# Constraints and taps on the placed DEF
layout-early: $(LAYOUT_DIR)/4_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/4_place.def --out $(LAYOUT_SCRATCH)/early

layout: layout-picture layout-checks
