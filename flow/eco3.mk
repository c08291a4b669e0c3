# ============================================================================
# eco3.mk : ECO 3, metal-only with spare flops, on ECO 2
# ============================================================================

ECO3_DESIGN  := designs/mcr_final_eco3.json
ECO3_CONFIG  := signoff/mcr_final_eco3.toml
ECO3_BUILD   := $(BUILD)/$(TOP)_final_eco3
ECO3_SOURCE  := $(BUILD)/eco3
ECO3_RTL_PATCH   := eco/eco3_rtl.patch
ECO3_BENCH_PATCH := eco/eco3_bench.patch
ECO3_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO3_DESIGN)'))['files']))")
ECO3_BENCH   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO3_DESIGN)'))['bench']['files']))")

ECO3_RUNS     = $(call bench_runs,$(ECO3_DESIGN))
ECO3_HANDOFF := $(BUILD)/handoff_final_eco3

ECO3_MAKE = $(MAKE) --no-print-directory MCR_BUILD=$(ECO3_BUILD) RTL="$(ECO3_RTL)" REVISION=eco3 \
            HANDOFF_DIR=$(ECO3_HANDOFF) CHECKS_DIR=$(BUILD)/checks_eco3 \
            XPROP_DIR=$(BUILD)/checks_eco3/xprop \
            UTIL_TARGET=$(FINAL_UTIL) UTIL_TOLERANCE=$(FINAL_UTIL_TOLERANCE)

.PHONY: eco3-rtl eco3-tb eco3-lint eco3-sim eco3-bench

# ============================================================================
# Patched copies
# ============================================================================

# ECO 3's patches apply on top of ECO 2's copies
eco3-rtl: eco2-rtl
	$(call patched_copy,$(ECO2_SOURCE)/rtl,rtl,$(ECO3_RTL_PATCH),$(ECO3_SOURCE))

eco3-tb: eco2-tb
	$(call patched_copy,$(ECO2_SOURCE)/tb,tb,$(ECO3_BENCH_PATCH),$(ECO3_SOURCE))

# ============================================================================
# Bench and lint
# ============================================================================

eco3-lint: eco3-rtl
	$(MAKE) --no-print-directory lint RTL="$(ECO3_RTL)"

eco3-sim: eco3-rtl eco3-tb
	@test -n "$(ECO3_RUNS)" || { echo "FAIL: $(ECO3_DESIGN) names no bench runs"; exit 1; }
	$(MAKE) --no-print-directory sim RTL="$(ECO3_RTL)" BUILD=$(BUILD)/eco3_sim \
	  BENCH_FILES="$(ECO3_BENCH)" BENCH_RUNS="$(ECO3_RUNS)"

eco3-bench: eco3-rtl eco3-tb
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco3-function

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

.PHONY: eco3-synth
eco3-synth: eco3-rtl
	$(ECO3_MAKE) synth

# ============================================================================
# Patched bench on the RTL without the ECO
# ============================================================================

# The runs that hold the placed storms, on ECO 2's RTL. At least one of them
# must end in BENCH FAIL on the exact count of errors 6, 7 or 8, or the bench
# would not tell ECO 3's RTL from ECO 2's.
ECO3_UNPATCHED      := $(BUILD)/eco3_unpatched
ECO3_UNPATCHED_RUNS := errors bidir warp edges reset_mem reset_core
ECO3_COUNT_FAIL     := ^BENCH FAIL at .*: exact count:

.PHONY: eco3-bench-unpatched
eco3-bench-unpatched: eco2-rtl eco3-tb
	mkdir -p $(ECO3_UNPATCHED)
	$(SIM_BUILD) -Mdir $(ECO3_UNPATCHED)/obj $(ECO2_RTL) $(SIM_MODELS) $(ECO3_BENCH) \
	  > $(ECO3_UNPATCHED)/build.log 2>&1 || { echo "FAIL: the simulator build failed, see $(ECO3_UNPATCHED)/build.log"; exit 1; }
	@caught=0; for run in $(ECO3_UNPATCHED_RUNS); do \
	  log=$(ECO3_UNPATCHED)/$$run.log; \
	  timeout 300 $(ECO3_UNPATCHED)/obj/Vmcr_tb +test=$$run +revision=eco3 +period_ns=7.518 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL:" $$log && grep -Eq "$(ECO3_COUNT_FAIL)" $$log; then \
	    caught=$$((caught+1)); echo "FAIL $$run, on the exact count as wanted"; \
	    grep -E "$(ECO3_COUNT_FAIL)" $$log | sed 's/^/  /'; \
	  elif grep -q "^BENCH PASS" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run, not on the exact count, see $$log"; grep -h "BENCH FAIL" $$log | head -5 | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$caught -gt 0 ]; then echo "PASS eco3-bench-unpatched: $$caught run(s) failed on the exact count"; \
	else echo "FAIL eco3-bench-unpatched: no run failed on the exact count"; exit 1; fi
