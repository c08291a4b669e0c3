# ============================================================================
# eco1.mk : ECO 1 on the routed final revision
# ============================================================================

ECO1_DESIGN  := designs/mcr_final_eco1.json
ECO1_CONFIG  := signoff/mcr_final_eco1.toml
ECO1_BUILD   := $(BUILD)/$(TOP)_final_eco1
ECO1_SOURCE  := $(BUILD)/eco1
ECO1_RTL_PATCH   := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch
ECO1_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_BENCH   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['bench']['files']))")
# Expanded where used, since bench_runs is defined after this include
ECO1_RUNS     = $(call bench_runs,$(ECO1_DESIGN))
ECO1_HANDOFF := $(BUILD)/handoff_final_eco1

ECO1_MAKE = $(MAKE) --no-print-directory MCR_BUILD=$(ECO1_BUILD) RTL="$(ECO1_RTL)" REVISION=eco1 \
            HANDOFF_DIR=$(ECO1_HANDOFF) CHECKS_DIR=$(BUILD)/checks_eco1 \
            XPROP_DIR=$(BUILD)/checks_eco1/xprop \
            UTIL_TARGET=$(FINAL_UTIL) UTIL_TOLERANCE=$(FINAL_UTIL_TOLERANCE)

.PHONY: eco1-rtl eco1-tb eco1-lint eco1-sim eco1-bench eco1-synth

# ============================================================================
# Patched copies
# ============================================================================

# The final revision's RTL and the bench are copied, and the ECO's patches
# are applied to the copies, so the frozen files stay as they are. A copy
# replaces the last one only where its content differs.
define replace_if_changed
	if diff -r -q $(1).new $(1) > /dev/null 2>&1; then \
	  rm -rf $(1).new; \
	else \
	  rm -rf $(1) && mv $(1).new $(1); \
	fi
endef

eco1-rtl: final-rtl
	rm -rf $(ECO1_SOURCE)/rtl.new
	mkdir -p $(ECO1_SOURCE)/rtl.new/rtl
	cp -p $(FINAL_SOURCE)/rtl/*.sv $(ECO1_SOURCE)/rtl.new/rtl/
	patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SOURCE)/rtl.new < $(ECO1_RTL_PATCH)
	mv $(ECO1_SOURCE)/rtl.new/rtl $(ECO1_SOURCE)/rtl.tmp && rmdir $(ECO1_SOURCE)/rtl.new && \
	  mv $(ECO1_SOURCE)/rtl.tmp $(ECO1_SOURCE)/rtl.new
	$(call replace_if_changed,$(ECO1_SOURCE)/rtl)

eco1-tb:
	rm -rf $(ECO1_SOURCE)/tb.new
	mkdir -p $(ECO1_SOURCE)/tb.new/tb
	cp -p tb/*.sv $(ECO1_SOURCE)/tb.new/tb/
	patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SOURCE)/tb.new < $(ECO1_BENCH_PATCH)
	mv $(ECO1_SOURCE)/tb.new/tb $(ECO1_SOURCE)/tb.tmp && rmdir $(ECO1_SOURCE)/tb.new && \
	  mv $(ECO1_SOURCE)/tb.tmp $(ECO1_SOURCE)/tb.new
	$(call replace_if_changed,$(ECO1_SOURCE)/tb)

# ============================================================================
# Bench and lint
# ============================================================================

eco1-lint: eco1-rtl
	$(MAKE) --no-print-directory lint RTL="$(ECO1_RTL)"

eco1-sim: eco1-rtl eco1-tb
	@test -n "$(ECO1_RUNS)" || { echo "FAIL: $(ECO1_DESIGN) names no bench runs"; exit 1; }
	$(MAKE) --no-print-directory sim RTL="$(ECO1_RTL)" BUILD=$(BUILD)/eco1_sim \
	  BENCH_FILES="$(ECO1_BENCH)" BENCH_RUNS="$(ECO1_RUNS)"

eco1-bench: eco1-rtl eco1-tb
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco1-function

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The netlist from which the ECO takes its changed cones, and the reference
# of the sign-off's equivalence check
eco1-synth: eco1-rtl
	$(ECO1_MAKE) synth

# ============================================================================
# Patched bench on the RTL without the ECO
# ============================================================================

# The runs that place failed answers, on the final revision's RTL. At least
# one of them must end in BENCH FAIL on the damage check, or the bench would
# not tell the ECO's RTL from the final revision's.
ECO1_UNPATCHED      := $(BUILD)/eco1_unpatched
ECO1_UNPATCHED_RUNS := errors pictures reset_mem reset_core reset_both reset_sweep
ECO1_DAMAGE_FAIL    := ^BENCH FAIL at .* (not )?marked damaged, with

.PHONY: eco1-bench-unpatched
eco1-bench-unpatched: final-rtl eco1-tb
	mkdir -p $(ECO1_UNPATCHED)
	$(SIM_BUILD) -Mdir $(ECO1_UNPATCHED)/obj $(FINAL_RTL) $(SIM_MODELS) $(ECO1_BENCH) \
	  > $(ECO1_UNPATCHED)/build.log 2>&1 || { echo "FAIL: the simulator build failed, see $(ECO1_UNPATCHED)/build.log"; exit 1; }
	@caught=0; for run in $(ECO1_UNPATCHED_RUNS); do \
	  log=$(ECO1_UNPATCHED)/$$run.log; \
	  timeout 300 $(ECO1_UNPATCHED)/obj/Vmcr_tb +test=$$run +revision=eco1 +period_ns=7.518 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL:" $$log && grep -Eq "$(ECO1_DAMAGE_FAIL)" $$log; then \
	    caught=$$((caught+1)); echo "FAIL $$run, on the damage check as wanted"; \
	    grep -E "$(ECO1_DAMAGE_FAIL)" $$log | sed 's/^/  /'; \
	  elif grep -q "^BENCH PASS" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run, not on the damage check, see $$log"; grep -h "BENCH FAIL" $$log | head -5 | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$caught -gt 0 ]; then echo "PASS eco1-bench-unpatched: $$caught run(s) failed on the damage check"; \
	else echo "FAIL eco1-bench-unpatched: no run failed on the damage check"; exit 1; fi
