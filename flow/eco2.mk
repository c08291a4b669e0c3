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
