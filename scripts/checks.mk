# ============================================================================
# checks.mk : scan shift and utilization checks of the layout
# ============================================================================

CHECKS_DIR     ?= $(BUILD)/checks
SCAN_LAYOUT    ?= $(MCR_BUILD)/4_place.def
SCAN_DIR       ?= $(CHECKS_DIR)/scan
SCAN_NETLIST   := $(SCAN_DIR)/$(basename $(notdir $(SCAN_LAYOUT))).v
UTIL_DEF       ?= $(MCR_BUILD)/4_place.def
UTIL_TARGET    ?= $(shell awk '$$2 == "target_util_pct" { print $$3 }' flow/settings.tcl)
UTIL_TOLERANCE ?= $(shell awk '$$2 == "util_tolerance_pct" { print $$3 }' flow/settings.tcl)

.PHONY: scan-shift utilization own-checks

own-checks: scan-shift utilization xprop

# The netlist is written from the layout, then every chain is flushed
scan-shift: $(SCAN_LAYOUT)
	mkdir -p $(SCAN_DIR)
	$(LAYOUT_ENV) NETLIST_LAYOUT=$< NETLIST_OUT=$(SCAN_NETLIST) \
	  $(LAYOUT) scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --chains 8 --work $(SCAN_DIR) $(SCAN_OPTIONS)

utilization: $(UTIL_DEF)
	$(PYTHON) scripts/utilization.py --def $< --target $(UTIL_TARGET) --tolerance $(UTIL_TOLERANCE)
