# ============================================================================
# eco2.mk : ECO 2, metal-only, on the spare-cell level
# ============================================================================

ECO2_DESIGN  := designs/mcr_final_eco2.json
ECO2_CONFIG  := signoff/mcr_final_eco2.toml
ECO2_BUILD   := $(BUILD)/$(TOP)_final_eco2
ECO2_SOURCE  := $(BUILD)/eco2
ECO2_RTL_PATCH   := eco/eco2_rtl.patch
ECO2_BENCH_PATCH := eco/eco2_bench.patch
ECO2_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))")
ECO2_BENCH   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['bench']['files']))")

ECO2_RUNS     = $(call bench_runs,$(ECO2_DESIGN))
ECO2_HANDOFF := $(BUILD)/handoff_final_eco2

ECO2_MAKE = $(MAKE) --no-print-directory MCR_BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" REVISION=eco2 \
            HANDOFF_DIR=$(ECO2_HANDOFF) CHECKS_DIR=$(BUILD)/checks_eco2 \
            XPROP_DIR=$(BUILD)/checks_eco2/xprop \
            UTIL_TARGET=$(FINAL_UTIL) UTIL_TOLERANCE=$(FINAL_UTIL_TOLERANCE)

.PHONY: eco2-rtl eco2-tb eco2-lint eco2-sim eco2-bench

# ============================================================================
# Patched copies
# ============================================================================

# ECO 2's patches apply on top of ECO 1's copies
eco2-rtl: eco1-rtl
	$(call patched_copy,$(ECO1_SOURCE)/rtl,rtl,$(ECO2_RTL_PATCH),$(ECO2_SOURCE))

eco2-tb: eco1-tb
	$(call patched_copy,$(ECO1_SOURCE)/tb,tb,$(ECO2_BENCH_PATCH),$(ECO2_SOURCE))

# ============================================================================
# Bench and lint
# ============================================================================

eco2-lint: eco2-rtl
	$(MAKE) --no-print-directory lint RTL="$(ECO2_RTL)"

eco2-sim: eco2-rtl eco2-tb
	@test -n "$(ECO2_RUNS)" || { echo "FAIL: $(ECO2_DESIGN) names no bench runs"; exit 1; }
	$(MAKE) --no-print-directory sim RTL="$(ECO2_RTL)" BUILD=$(BUILD)/eco2_sim \
	  BENCH_FILES="$(ECO2_BENCH)" BENCH_RUNS="$(ECO2_RUNS)"

eco2-bench: eco2-rtl eco2-tb
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco2-function

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The netlist from which the ECO takes its changed cones, and the reference
# of the sign-off's equivalence check
.PHONY: eco2-synth
eco2-synth: eco2-rtl
	$(ECO2_MAKE) synth

# ============================================================================
# Metal-only ECO on the spare level's routed database
# ============================================================================

# The start is the spare level's routed database as make builds it. The
# patch is routed below Metal5 and taps no net that has wiring on a kept
# layer where another net carries the same value, so those layers keep
# every shape.
ECO2_START        := $(SPARES_BUILD)
ECO2_KEPT_LAYERS  := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO2_TYPES   := $(shell sed -n 's/^set spare_patch_types *{\(.*\)}.*/\1/p' $(SPARE_SETTINGS))
ECO2_LIBERTY := $(ECO1_LIBERTY)

.PHONY: eco2-patch eco2-layout

eco2-patch: eco2-synth spares-layout
	$(ECO2_MAKE) $(ECO2_BUILD)/9_1_patch.odb

eco2-layout: eco2-synth spares-layout
	$(ECO2_MAKE) gds

ifeq ($(REVISION),eco2)

# Registers and clock-gate enables whose next state changed, and the gates
# of their new cones that the layout lacks, as equations. Every register and
# clock gate of the changed units, and every net taken from the layout, is
# proved by SAT, since the random values of the simulation missed the
# select-3 case (run 29).
$(MCR_BUILD)/eco2_patch.v: $(MCR_BUILD)/1_synth.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco2_patch.stamp --log $(MCR_BUILD)/logs/eco2_patch.log \
	  --inputs $< $(ECO2_START)/6_final.v $(ECO2_START)/6_final.def \
	    scripts/eco_patch.py scripts/cell_models.py scripts/scan_shift.py \
	  --outputs $@ $(MCR_BUILD)/eco2_patch.json $(MCR_BUILD)/eco2_patch.tcl -- \
	  $(PYTHON) scripts/eco_patch.py --new $< --layout $(ECO2_START)/6_final.v \
	    --def $(ECO2_START)/6_final.def $(addprefix --liberty ,$(ECO2_LIBERTY)) \
	    --prefix eco2 --ignore spare_ $(addprefix --avoid-layer ,$(ECO2_KEPT_LAYERS)) \
	    --prove $(MCR_BUILD)/eco2_proof \
	    --tcl $(MCR_BUILD)/eco2_patch.tcl \
	    --report $(MCR_BUILD)/eco2_patch.json --verilog $@

# The same gates synthesized to the spare cells' types
$(MCR_BUILD)/eco2_mapped.v: $(MCR_BUILD)/eco2_patch.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco2_mapped.stamp --log $(MCR_BUILD)/logs/eco2_mapped.log \
	  --inputs $< $(PATCH_SYNTH_SCRIPT) $(SPARE_SETTINGS) --outputs $@ -- \
	  $(PATCH_SYNTH) top eco2_patch file $< cells "$(ECO2_TYPES)" out $@

# Each gate on the nearest free spare of its type
$(MCR_BUILD)/eco2_map.tcl: $(MCR_BUILD)/eco2_mapped.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco2_map.stamp --log $(MCR_BUILD)/logs/eco2_map.log \
	  --inputs $< $(MCR_BUILD)/eco2_patch.json $(ECO2_START)/6_final.def scripts/spare_map.py \
	  --outputs $@ $(MCR_BUILD)/eco2_map.json -- \
	  $(PYTHON) scripts/spare_map.py --mapped $< --patch $(MCR_BUILD)/eco2_patch.json \
	    --def $(ECO2_START)/6_final.def --prefix eco2 --tcl $@ --report $(MCR_BUILD)/eco2_map.json

$(MCR_BUILD)/9_1_patch.odb: $(MCR_BUILD)/eco2_map.tcl FORCE
	$(STAMP) --stamp $(MCR_BUILD)/9_1_patch.stamp --log $(MCR_BUILD)/logs/9_1_patch.log \
	  --inputs $< $(ECO2_START)/6_final.odb flow/eco2_patch.tcl flow/eco_place.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/9_1_patch.def $(MCR_BUILD)/9_1_patch_nets.txt $(MCR_BUILD)/9_1_patch.guide -- \
	  $(LAYOUT_ENV) ECO_START_ODB=$(ECO2_START)/6_final.odb ECO_PATCH_TCL=$< \
	  $(LAYOUT) flow/eco2_patch.tcl

# The changed nets are routed beside held wiring, below the kept layers
ECO2_ROUTE_LAYERS := Metal2-Metal4

$(eval $(call eco_route_rules,9_1_patch,9_2,spare_g*,ECO_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS)))

endif

# ============================================================================
# Patched bench on the RTL without the ECO
# ============================================================================

# The runs that hold select-3 BASE packets, on ECO 1's RTL. At least one of
# them must end in BENCH FAIL on the error 10 check, or the bench would not
# tell ECO 2's RTL from ECO 1's.
ECO2_UNPATCHED      := $(BUILD)/eco2_unpatched
ECO2_UNPATCHED_RUNS := errors pictures bidir edges reset_mem reset_core reset_both
ECO2_SELECT_FAIL    := ^BENCH FAIL at .*: expected error 10, saw

.PHONY: eco2-bench-unpatched
eco2-bench-unpatched: eco1-rtl eco2-tb
	mkdir -p $(ECO2_UNPATCHED)
	$(SIM_BUILD) -Mdir $(ECO2_UNPATCHED)/obj $(ECO1_RTL) $(SIM_MODELS) $(ECO2_BENCH) \
	  > $(ECO2_UNPATCHED)/build.log 2>&1 || { echo "FAIL: the simulator build failed, see $(ECO2_UNPATCHED)/build.log"; exit 1; }
	@caught=0; for run in $(ECO2_UNPATCHED_RUNS); do \
	  log=$(ECO2_UNPATCHED)/$$run.log; \
	  timeout 300 $(ECO2_UNPATCHED)/obj/Vmcr_tb +test=$$run +revision=eco2 +period_ns=7.518 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL:" $$log && grep -Eq "$(ECO2_SELECT_FAIL)" $$log; then \
	    caught=$$((caught+1)); echo "FAIL $$run, on the error 10 check as wanted"; \
	    grep -E "$(ECO2_SELECT_FAIL)" $$log | sed 's/^/  /'; \
	  elif grep -q "^BENCH PASS" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run, not on the error 10 check, see $$log"; grep -h "BENCH FAIL" $$log | head -5 | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$caught -gt 0 ]; then echo "PASS eco2-bench-unpatched: $$caught run(s) failed on the error 10 check"; \
	else echo "FAIL eco2-bench-unpatched: no run failed on the error 10 check"; exit 1; fi

# ============================================================================
# Hand-off views, own checks and sign-off
# ============================================================================

.PHONY: eco2-handoff eco2-checks eco2-signoff eco2-picture

# The views of ECO 2, the spare cells with those the patch uses, and a pin
# file equal to the base's byte for byte
eco2-handoff: eco2-layout spares-handoff handoff
	$(ECO2_MAKE) handoff
	$(SPARE_CHECK) --def $(ECO2_BUILD)/6_final.def --list $(ECO2_HANDOFF)/$(TOP)_spares.csv
	cmp $(ECO2_HANDOFF)/$(TOP).pins $(HANDOFF_DIR)/$(TOP).pins
	@echo "pin file identical to the base's"

eco2-checks: eco2-layout
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run scan-shift      $(ECO2_MAKE) scan-shift SCAN_LAYOUT=$(ECO2_BUILD)/6_final.def SCAN_OPTIONS="--spare-prefix spare_g"; \
	run utilization     $(ECO2_MAKE) utilization UTIL_DEF=$(ECO2_BUILD)/6_final.def; \
	run xprop           $(ECO2_MAKE) xprop; \
	run xprop-gate      $(ECO2_MAKE) xprop-gate XPROP_NETLIST=$(ECO2_BUILD)/6_final.v; \
	run clock-check     $(ECO2_MAKE) clock-check; \
	run check-floorplan $(PYTHON) scripts/check_floorplan.py --def $(ECO2_BUILD)/6_final.def \
	                      --settings flow/settings.tcl --revision final --spare-prefix spare_g; \
	run check-spares    $(SPARE_CHECK) --def $(ECO2_BUILD)/6_final.def; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks of ECO 2 passed"

eco2-signoff: eco2-layout eco2-tb
	$(SIGNOFF) run $(ECO2_CONFIG) --out $(BUILD)/signoff/$(TOP)_final_eco2

# Placed cells and macros, with the spare groups marked
eco2-picture: eco2-layout
	$(ECO2_MAKE) layout-picture PICTURE_MARK="$(PYTHON) scripts/mark_groups.py --plan $(SPARES_BUILD)/spare_plan.json"
