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
