# ============================================================================
# Makefile : build, test and sign-off targets of Biscuit-MCR
# ============================================================================

SHELL   := /bin/bash
TOP     := mcr
BUILD   := build
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/mcr.toml

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test ci lint model-test bench bench-full early check-floorplan signoff model clean

all: place

# ============================================================================
# Sources
# ============================================================================

# The base's RTL and bench stay as frozen, and their repairs are patches
# that make applies to copies. A copy replaces the last one only where its
# content differs, and later stages look at its content, not its dates.
BASE_SOURCE      := $(BUILD)/base
BASE_RTL_PATCH   := eco/repair_base_rtl.patch
BASE_BENCH_PATCH := eco/repair_base_bench.patch

.PHONY: base-rtl base-tb

base-rtl:
	$(call patched_copy,rtl,rtl,$(BASE_RTL_PATCH),$(BASE_SOURCE))

base-tb:
	$(call patched_copy,tb,tb,$(BASE_BENCH_PATCH),$(BASE_SOURCE))

# ============================================================================
# Checks run on every landing
# ============================================================================

test: ci

ci: lint model-test bench reset-split place layout-check equivalence early check-floorplan final-lint final-bench

lint: base-rtl
	verilator --lint-only -Wall -DFUNCTIONAL --top-module $(TOP) tb/models/lint.vlt $(RTL) $(SIM_MODELS)

model-test: base-rtl
	$(PYTHON) -m pytest -q tests

bench: base-rtl base-tb
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

early: $(BUILD)/$(TOP)/4_place.def
	$(SIGNOFF) run $(CONFIG) --early $< --out $(BUILD)/signoff/ci-early

check-floorplan: $(BUILD)/$(TOP)/4_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# ============================================================================
# Sign-off, outside CI
# ============================================================================

signoff: signoff-all

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/signoff $(BUILD)/handoff

include tools/tools.mk
include tools/xprop.mk
include flow/flow.mk
include flow/handoff.mk
include flow/final.mk
include flow/eco1.mk
include flow/spares.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/fill.mk
include flow/density.mk
include flow/repair.mk
include scripts/checks.mk
-include model/model.mk

# Synthesis and the four-state run read the base's copy
$(MCR_BUILD)/1_synth.v xprop: base-rtl

# ============================================================================
# Own simulation of the bench on the RTL
# ============================================================================

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS  := tb/models/sg13g2_slgcp_1.sv \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Runs are named as the sign-off names them, test=strong,revision=eco3 for
# the plusargs +test=strong +revision=eco3
bench_runs   = $(shell $(PYTHON) -c "import json; print(' '.join(','.join(word.lstrip('+') for word in entry.split()) for entry in json.load(open('$(1)'))['bench']['plusargs']))")
BENCH_RUNS  := $(call bench_runs,design.json)

# Replaces the list of the final revision's make include, which keeps only
# the test name of each run and so would lose +revision=eco3
FINAL_BENCH_RUNS := $(call bench_runs,$(FINAL_DESIGN))

SIM_BUILD   := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module mcr_tb

.PHONY: sim
sim: base-rtl base-tb
	mkdir -p $(BUILD)/sim
	$(SIM_BUILD) -Mdir $(BUILD)/sim/obj $(RTL) $(SIM_MODELS) $(BENCH_FILES) > $(BUILD)/sim/build.log 2>&1
	@test -n "$(strip $(BENCH_RUNS))" || { echo "no bench runs named"; exit 1; }
	@pass=0; fail=0; for run in $(BENCH_RUNS); do \
	  $(BUILD)/sim/obj/Vmcr_tb +$${run//,/ +} +period_ns=7.518 > $(BUILD)/sim/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BUILD)/sim/$$run.log && ! grep -q "BENCH FAIL" $(BUILD)/sim/$$run.log; then \
	    pass=$$((pass+1)); echo "PASS $$run"; else fail=$$((fail+1)); echo "FAIL $$run"; fi; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# ============================================================================
# Own check reset_split, outside the sign-off bench
# ============================================================================

# The probe reads inside the tile tags, which no sign-off bench file may do,
# so it is compiled only here
SPLIT_PROBE    := tb/own/mcr_tb_split_probe.sv
SPLIT_DIR      ?= $(BUILD)/reset_split
SPLIT_PLUSARGS ?= +test=reset_split

.PHONY: reset-split
reset-split: base-rtl base-tb
	mkdir -p $(SPLIT_DIR)
	$(SIM_BUILD) -Mdir $(SPLIT_DIR)/obj $(RTL) $(SIM_MODELS) $(BENCH_FILES) $(SPLIT_PROBE) \
	  > $(SPLIT_DIR)/build.log 2>&1 || { echo "FAIL reset_split: the simulator build failed, see $(SPLIT_DIR)/build.log"; exit 1; }
	@if $(SPLIT_DIR)/obj/Vmcr_tb $(SPLIT_PLUSARGS) +period_ns=7.518 > $(SPLIT_DIR)/run.log 2>&1 \
	    && grep -q "^BENCH PASS" $(SPLIT_DIR)/run.log && ! grep -q "BENCH FAIL" $(SPLIT_DIR)/run.log; then \
	  echo "PASS reset_split"; \
	else \
	  grep "BENCH FAIL" $(SPLIT_DIR)/run.log | head -5; echo "FAIL reset_split, see $(SPLIT_DIR)/run.log"; exit 1; \
	fi

# ============================================================================
# Own check of the final revision's strong groups, outside the sign-off bench
# ============================================================================

# The bench takes its case folders from the test name, so each run gets a
# folder of its own whose tests/cases holds every committed case and, in
# place of the one named before the equals sign, the one named after it.
# Runs are name:test:cases:plusargs, with plusargs split by commas.
STRONG_PROBE := tb/own/mcr_tb_strong_probe.sv
STRONG_DIR   ?= $(BUILD)/final_strong_check
STRONG_CASES ?= tests/cases
STRONG_RUNS  := backpressure:backpressure:small=strong_wide: \
                reset_core:reset_core:small=strong_wide: \
                reset_both:reset_both:small=strong_wide: \
                reset_mem:reset_mem:small=strong_wide: \
                reset_sweep:reset_sweep:small=strong_qcif: \
                resets_strong:strong::strong_resets=36,timeout_us=100000 \
                resets_backpressure:backpressure:small=strong_wide:strong_resets=36,timeout_us=200000 \
                intra:workload:workload_strong=strong_intra:

.PHONY: final-strong-check
final-strong-check: final-sources
	mkdir -p $(STRONG_DIR)
	$(SIM_BUILD) -Mdir $(STRONG_DIR)/obj $(FINAL_RTL) $(SIM_MODELS) $(FINAL_BENCH) $(STRONG_PROBE) \
	  > $(STRONG_DIR)/build.log 2>&1 || { echo "FAIL strong check: the simulator build failed, see $(STRONG_DIR)/build.log"; exit 1; }
	@pass=0; fail=0; for run in $(STRONG_RUNS); do \
	  IFS=: read -r name test swap extra <<< "$$run"; \
	  folder=$(STRONG_DIR)/$$name; rm -rf $$folder; mkdir -p $$folder/tests/cases; \
	  for case in $(abspath $(STRONG_CASES))/*/; do ln -s "$${case%/}" $$folder/tests/cases/; done; \
	  if [ -n "$$swap" ] && [ ! -d $(STRONG_CASES)/$${swap#*=} ]; then \
	    fail=$$((fail+1)); echo "FAIL $$name: no case $${swap#*=} in $(STRONG_CASES)"; continue; fi; \
	  if [ -n "$$swap" ]; then ln -sfn $(abspath $(STRONG_CASES))/$${swap#*=} $$folder/tests/cases/$${swap%=*}; fi; \
	  plusargs="+test=$$test +revision=eco3 +period_ns=7.518"; \
	  if [ -n "$$extra" ]; then plusargs="$$plusargs +$${extra//,/ +}"; fi; \
	  ( cd $$folder && timeout 900 $(abspath $(STRONG_DIR))/obj/Vmcr_tb $$plusargs > run.log 2>&1 ); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$folder/run.log && ! grep -q "BENCH FAIL" $$folder/run.log \
	      && grep -q "^STRONG PROBE PASS" $$folder/run.log; then \
	    pass=$$((pass+1)); echo "PASS $$name"; \
	  else \
	    fail=$$((fail+1)); grep -h "BENCH FAIL\|STRONG PROBE FAIL" $$folder/run.log | head -5; \
	    echo "FAIL $$name, see $$folder/run.log"; \
	  fi; \
	  grep -h "^FIGURE\|^STRONG PROBE PASS" $$folder/run.log | sed 's/^/  /'; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0 && echo "PASS strong check" || { echo "FAIL strong check"; exit 1; }

# ============================================================================
# Bench at the lane counts other than the default, outside CI
# ============================================================================

LANES_RUNS    := warp bidir edges
LANES_DEFAULT := $(shell sed -n 's/^`define MCR_LANES *\([0-9][0-9]*\).*/\1/p' rtl/mcr_pkg.sv)

.PHONY: lanes-check
lanes-check:
	@test -n "$(LANES_DEFAULT)" || { echo "FAIL: rtl/mcr_pkg.sv defines no default MCR_LANES"; exit 1; }
	@fail=0; for lanes in 3 4 5 6; do \
	  if [ $$lanes -eq $(LANES_DEFAULT) ]; then continue; fi; \
	  folder=$(BUILD)/lanes$$lanes; mkdir -p $$folder; \
	  if ! $(SIM_BUILD) -DMCR_LANES=$$lanes -Mdir $$folder/obj $(RTL) $(SIM_MODELS) $(BENCH_FILES) \
	      > $$folder/build.log 2>&1; then \
	    echo "FAIL lanes $$lanes: the simulator build failed, see $$folder/build.log"; fail=1; continue; \
	  fi; \
	  result=PASS; for run in $(LANES_RUNS); do \
	    $$folder/obj/Vmcr_tb +test=$$run +period_ns=7.518 > $$folder/$$run.log 2>&1; \
	    if ! grep -q "^BENCH PASS" $$folder/$$run.log || grep -q "BENCH FAIL" $$folder/$$run.log; then \
	      result=FAIL; echo "  lanes $$lanes: $$run failed, see $$folder/$$run.log"; fi; \
	  done; \
	  echo "$$result lanes $$lanes"; if [ $$result = FAIL ]; then fail=1; fi; \
	done; test $$fail -eq 0

# ============================================================================
# Layout picture for the README
# ============================================================================

.PHONY: layout-picture
layout-picture: $(MCR_BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(MCR_BUILD)/6_final.png \
	  $(PICTURE_RUN) flow/picture.tcl
	$(if $(PICTURE_MARK),$(PICTURE_MARK) --def $< --png $(MCR_BUILD)/6_final.png)
	convert $(MCR_BUILD)/6_final.png -resize 640x -colors 64 runs/layout.png
