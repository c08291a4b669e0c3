# ============================================================================
# spares.mk : spare-cell groups in ECO 1's routed layout
# ============================================================================

SPARES_CONFIG  := signoff/mcr_final_eco1_spares.toml
SPARES_BUILD   := $(BUILD)/$(TOP)_final_eco1_spares
SPARES_HANDOFF := $(BUILD)/handoff_final_eco1_spares

# The level's function, RTL and bench are ECO 1's
SPARES_MAKE = $(MAKE) --no-print-directory MCR_BUILD=$(SPARES_BUILD) RTL="$(ECO1_RTL)" REVISION=spares \
              HANDOFF_DIR=$(SPARES_HANDOFF) CHECKS_DIR=$(BUILD)/checks_spares \
              XPROP_DIR=$(BUILD)/checks_spares/xprop \
              UTIL_TARGET=$(FINAL_UTIL) UTIL_TOLERANCE=$(FINAL_UTIL_TOLERANCE)

SPARE_SETTINGS := flow/spare_settings.tcl
SPARE_SCRIPTS  := scripts/spare_plan.py scripts/check_floorplan.py

.PHONY: spares-plan spares-layout

spares-plan: eco1-layout
	$(SPARES_MAKE) $(SPARES_BUILD)/spare_plan.tcl

spares-layout: eco1-layout
	$(SPARES_MAKE) gds

ifeq ($(REVISION),spares)

# The start is ECO 1's routed database as make builds it
SPARES_START := $(ECO1_BUILD)

# Group centres from the register map of the start layout
$(MCR_BUILD)/spare_plan.tcl: FORCE
	mkdir -p $(MCR_BUILD)
	$(STAMP) --stamp $(MCR_BUILD)/spare_plan.stamp --log $(MCR_BUILD)/logs/spare_plan.log \
	  --inputs $(SPARES_START)/6_final.def flow/settings.tcl $(SPARE_SETTINGS) $(SPARE_SCRIPTS) \
	  --outputs $@ $(MCR_BUILD)/spare_plan.json -- \
	  $(PYTHON) scripts/spare_plan.py --def $(SPARES_START)/6_final.def --settings flow/settings.tcl \
	    --spare-settings $(SPARE_SETTINGS) --tcl $@ --report $(MCR_BUILD)/spare_plan.json

$(MCR_BUILD)/8_1_spares.odb: $(MCR_BUILD)/spare_plan.tcl FORCE
	$(STAMP) --stamp $(MCR_BUILD)/8_1_spares.stamp --log $(MCR_BUILD)/logs/8_1_spares.log \
	  --inputs $< $(SPARES_START)/6_final.odb flow/spares.tcl flow/eco_place.tcl $(SPARE_SETTINGS) $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/8_1_spares.def $(MCR_BUILD)/8_1_spares_nets.txt $(MCR_BUILD)/8_1_spares.guide -- \
	  $(LAYOUT_ENV) SPARE_START_ODB=$(SPARES_START)/6_final.odb SPARE_PLAN_TCL=$< \
	  $(LAYOUT) flow/spares.tcl

# The tie nets are routed beside held wiring, as ECO 1's nets are
$(eval $(call eco_route_rules,8_1_spares,8_2,spare_g*,))

endif

# ============================================================================
# Hand-off views, own checks and sign-off
# ============================================================================

SPARE_CHECK = $(PYTHON) scripts/check_spares.py --plan $(SPARES_BUILD)/spare_plan.json \
              --settings flow/settings.tcl --spare-settings $(SPARE_SETTINGS)

.PHONY: spares-handoff spares-checks spares-signoff spares-picture

# The views of the spare level, its list of spare cells, and a pin file
# equal to the base's byte for byte
spares-handoff: spares-layout handoff
	$(SPARES_MAKE) handoff
	$(SPARE_CHECK) --def $(SPARES_BUILD)/6_final.def --list $(SPARES_HANDOFF)/$(TOP)_spares.csv
	cmp $(SPARES_HANDOFF)/$(TOP).pins $(HANDOFF_DIR)/$(TOP).pins
	@echo "pin file identical to the base's"

spares-checks: spares-layout
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run scan-shift      $(SPARES_MAKE) scan-shift SCAN_LAYOUT=$(SPARES_BUILD)/6_final.def SCAN_OPTIONS="--spare-prefix spare_g"; \
	run utilization     $(SPARES_MAKE) utilization UTIL_DEF=$(SPARES_BUILD)/6_final.def; \
	run xprop           $(SPARES_MAKE) xprop; \
	run xprop-gate      $(SPARES_MAKE) xprop-gate XPROP_NETLIST=$(SPARES_BUILD)/6_final.v; \
	run clock-check     $(SPARES_MAKE) clock-check; \
	run check-floorplan $(PYTHON) scripts/check_floorplan.py --def $(SPARES_BUILD)/6_final.def \
	                      --settings flow/settings.tcl --revision final --spare-prefix spare_g; \
	run check-spares    $(SPARE_CHECK) --def $(SPARES_BUILD)/6_final.def; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks of the spare level passed"

spares-signoff: spares-layout
	$(SIGNOFF) run $(SPARES_CONFIG) --out $(BUILD)/signoff/$(TOP)_final_eco1_spares

spares-picture: spares-layout
	$(SPARES_MAKE) layout-picture
