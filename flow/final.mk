# ============================================================================
# final.mk : final revision, patched RTL and layout in the base floorplan
# ============================================================================

# The final revision as it ships is the final drop with the RTL changes of
# ECO 1 to ECO 3 and its repairs, laid out anew in the base's floorplan.
# Its RTL and bench are the ECO 3 copies with the repair patches on top.

FINAL_DESIGN  := designs/mcr_final.json
FINAL_CONFIG  := signoff/mcr_final.toml
FINAL_BUILD   := $(BUILD)/$(TOP)_final
FINAL_SOURCE  := $(BUILD)/final
FINAL_PATCH   := rtl/final/base.patch
FINAL_NEW     := $(wildcard rtl/final/*.sv)
FINAL_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FINAL_DESIGN)'))['files']))")
FINAL_BENCH   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FINAL_DESIGN)'))['bench']['files']))")
FINAL_RELEASE := $(BUILD)/production
FINAL_RTL_REPAIR   := eco/repair_final_rtl.patch
FINAL_BENCH_REPAIR := eco/repair_final_bench.patch
FINAL_HANDOFF := $(BUILD)/handoff_final

# Everything the base's own layout makes is read, never made again. Its
# floorplan is reduced to outline, macros, pins and grid, since the other
# netlist shares no standard cell with it.
BASE_FLOORPLAN_DEF := $(MCR_BUILD)/2_floorplan.def
BASE_FRAME_DEF     := $(FINAL_BUILD)/base_frame.def

FINAL_UTIL   := $(shell awk '$$2 == "final_util_pct" { print $$3 }' flow/settings.tcl)
FINAL_UTIL_TOLERANCE := $(shell awk '$$2 == "final_util_tolerance_pct" { print $$3 }' flow/settings.tcl)

FINAL_MAKE = $(MAKE) --no-print-directory MCR_BUILD=$(FINAL_BUILD) RTL="$(FINAL_RTL)" REVISION=final \
             FLOORPLAN_TCL=flow/floorplan_final.tcl FLOORPLAN_INPUTS=$(BASE_FRAME_DEF) \
             BASE_FLOORPLAN=$(BASE_FRAME_DEF) HANDOFF_DIR=$(FINAL_HANDOFF) \
             CHECKS_DIR=$(BUILD)/checks_final XPROP_DIR=$(BUILD)/checks_final/xprop \
             UTIL_TARGET=$(FINAL_UTIL) UTIL_TOLERANCE=$(FINAL_UTIL_TOLERANCE)

.PHONY: final-rtl final-sources final-synth final-place final-cts final-route final-gds final-picture final-lint final-sim final-reset-split final-bench \
        final-handoff final-checks final-signoff

# ============================================================================
# RTL
# ============================================================================

# The base's files are copied and the final drop's patch is applied to the
# copy, so the base's own files stay as frozen. The copy replaces the last
# one only where its content differs, and later stages look at its
# content, not its dates.
final-rtl:
	rm -rf $(FINAL_SOURCE).new
	mkdir -p $(FINAL_SOURCE).new/rtl
	cp -p rtl/*.sv $(FINAL_SOURCE).new/rtl/
	patch --quiet --no-backup-if-mismatch -p1 -d $(FINAL_SOURCE).new < $(FINAL_PATCH)
	cp -p $(FINAL_NEW) $(FINAL_SOURCE).new/rtl/
	if diff -r -q $(FINAL_SOURCE).new $(FINAL_SOURCE) > /dev/null 2>&1; then \
	  rm -rf $(FINAL_SOURCE).new; \
	else \
	  rm -rf $(FINAL_SOURCE) && mv $(FINAL_SOURCE).new $(FINAL_SOURCE); \
	fi

# The copies that the final revision is built and tested from
final-sources: eco3-rtl eco3-tb
	$(call patched_copy,$(ECO3_SOURCE)/rtl,rtl,$(FINAL_RTL_REPAIR),$(FINAL_RELEASE))
	$(call patched_copy,$(ECO3_SOURCE)/tb,tb,$(FINAL_BENCH_REPAIR),$(FINAL_RELEASE))

# ============================================================================
# Layout
# ============================================================================

$(BASE_FLOORPLAN_DEF): FORCE
	$(MAKE) --no-print-directory floorplan

$(BASE_FRAME_DEF): $(BASE_FLOORPLAN_DEF) flow/frame_def.py
	mkdir -p $(@D)
	$(PYTHON) flow/frame_def.py $< $@

final-synth: final-sources
	$(FINAL_MAKE) synth

final-place: final-sources $(BASE_FRAME_DEF)
	$(FINAL_MAKE) place

final-cts: final-sources $(BASE_FRAME_DEF)
	$(FINAL_MAKE) cts

final-route: final-sources $(BASE_FRAME_DEF)
	$(FINAL_MAKE) route

final-gds: final-sources $(BASE_FRAME_DEF)
	$(FINAL_MAKE) gds

final-handoff: final-gds
	$(FINAL_MAKE) handoff

# The picture of the README, drawn from the final revision's layout
final-picture: final-gds
	$(FINAL_MAKE) layout-picture

# ============================================================================
# Bench and checks
# ============================================================================

final-lint: final-sources
	$(MAKE) --no-print-directory lint RTL="$(FINAL_RTL)"

final-sim: final-sources
	$(MAKE) --no-print-directory sim RTL="$(FINAL_RTL)" BUILD=$(BUILD)/final_sim \
	  BENCH_FILES="$(FINAL_BENCH)" BENCH_RUNS="$(FINAL_BENCH_RUNS)"

final-reset-split: final-sources
	$(MAKE) --no-print-directory reset-split RTL="$(FINAL_RTL)" SPLIT_DIR=$(BUILD)/final_reset_split \
	  BENCH_FILES="$(FINAL_BENCH)" SPLIT_PLUSARGS="+test=reset_split +revision=eco3"

final-bench: final-sources
	$(SIGNOFF) run $(FINAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-final-function

final-checks: final-gds
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run scan-shift      $(FINAL_MAKE) scan-shift SCAN_LAYOUT=$(FINAL_BUILD)/6_final.def; \
	run utilization     $(FINAL_MAKE) utilization UTIL_DEF=$(FINAL_BUILD)/6_final.def; \
	run xprop           $(FINAL_MAKE) xprop; \
	run xprop-gate      $(FINAL_MAKE) xprop-gate; \
	run clock-check     $(FINAL_MAKE) clock-check; \
	run check-floorplan $(PYTHON) scripts/check_floorplan.py \
	                      --def $(FINAL_BUILD)/6_final.def --settings flow/settings.tcl --revision final; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks of the final revision passed"

final-signoff: final-gds
	$(SIGNOFF) run $(FINAL_CONFIG) --out $(BUILD)/signoff/$(TOP)_final
