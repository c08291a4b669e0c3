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
