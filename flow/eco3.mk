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
# Metal-only ECO on ECO 2's routed database
# ============================================================================

# The start is ECO 2's routed database as make builds it. The counts' low
# bits keep the three pending flops of ECO 2, renamed by the RTL; their
# other bits are new registers on spare flops.
ECO3_START        := $(ECO2_BUILD)
ECO3_KEPT_LAYERS  := $(ECO2_KEPT_LAYERS)
ECO3_TYPES        := $(ECO2_TYPES)
ECO3_LIBERTY      := $(ECO1_LIBERTY)
ECO3_UNITS        := u_status u_cmd_front
ECO3_RENAMED      := u_status.memory_pending[0]=u_status.read_any \
                     u_status.memory_pending[1]=u_status.write_any \
                     u_status.memory_pending[2]=u_status.reset_waiting

.PHONY: eco3-patch eco3-layout

eco3-patch: eco3-synth eco2-layout
	$(ECO3_MAKE) $(ECO3_BUILD)/9_1_patch.odb

eco3-layout: eco3-synth eco2-layout
	$(ECO3_MAKE) gds

ifeq ($(REVISION),eco3)

# Changed and new registers of the two changed units, with the gates of
# their new cones that the layout lacks, proved as for ECO 2
$(MCR_BUILD)/eco3_patch.v: $(MCR_BUILD)/1_synth.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco3_patch.stamp --log $(MCR_BUILD)/logs/eco3_patch.log \
	  --inputs $< $(ECO3_START)/6_final.v $(ECO3_START)/6_final.def \
	    scripts/eco_patch.py scripts/cell_models.py scripts/scan_shift.py \
	  --outputs $@ $(MCR_BUILD)/eco3_patch.json $(MCR_BUILD)/eco3_patch.tcl -- \
	  $(PYTHON) scripts/eco_patch.py --new $< --layout $(ECO3_START)/6_final.v \
	    --def $(ECO3_START)/6_final.def $(addprefix --liberty ,$(ECO3_LIBERTY)) \
	    --prefix eco3 --ignore spare_ $(addprefix --avoid-layer ,$(ECO3_KEPT_LAYERS)) \
	    $(addprefix --unit ,$(ECO3_UNITS)) $(foreach pair,$(ECO3_RENAMED),--rename '$(pair)') \
	    --new-registers --prove $(MCR_BUILD)/eco3_proof \
	    --tcl $(MCR_BUILD)/eco3_patch.tcl \
	    --report $(MCR_BUILD)/eco3_patch.json --verilog $@

# The counts' next state lies between spare flops in groups 100 um and more
# apart, so the patch is built for the least depth (run 41)
ECO3_MAX_DELAY := 0.3

$(MCR_BUILD)/eco3_mapped.v: $(MCR_BUILD)/eco3_patch.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco3_mapped.stamp --log $(MCR_BUILD)/logs/eco3_mapped.log \
	  --inputs $< $(PATCH_SYNTH_SCRIPT) $(SPARE_SETTINGS) --outputs $@ -- \
	  $(PATCH_SYNTH) top eco3_patch file $< cells "$(ECO3_TYPES)" max_delay $(ECO3_MAX_DELAY) out $@

# Gates on the nearest free spares, and the new registers on spare flops
# with their clock, reset, scan enable and chain joins. Spares between the
# macro rows of the changed registers come first, since a net across CB2
# needs Metal5 (run 34).
ECO3_MACRO_LEFS := $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                   $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

ECO3_REFINE := 60000

$(MCR_BUILD)/eco3_map.tcl: $(MCR_BUILD)/eco3_mapped.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco3_map.stamp --log $(MCR_BUILD)/logs/eco3_map.log \
	  --inputs $< $(MCR_BUILD)/eco3_patch.json $(ECO3_START)/6_final.def scripts/spare_map.py $(ECO3_MACRO_LEFS) \
	  --outputs $@ $(MCR_BUILD)/eco3_map.json -- \
	  $(PYTHON) scripts/spare_map.py --mapped $< --patch $(MCR_BUILD)/eco3_patch.json \
	    --def $(ECO3_START)/6_final.def --prefix eco3 --tcl $@ --report $(MCR_BUILD)/eco3_map.json \
	    --same-band $(addprefix --macro-lef ,$(ECO3_MACRO_LEFS)) --fanout-buffers --refine $(ECO3_REFINE)

# ECO 2's patch stage, which moves pins from tie nets to the patch, with the
# global routes on the layers of the detailed route. The next state of
# sts_err_valid, below CB2, comes from the counts above it, so the route
# needs Metal5 to cross the macro (run 34: held to Metal4, 11 nets were sent
# round CB2's west end beside the pins and shorted).
ECO3_ROUTE_LAYERS := Metal2-Metal5

$(MCR_BUILD)/9_1_patch.odb: $(MCR_BUILD)/eco3_map.tcl FORCE
	$(STAMP) --stamp $(MCR_BUILD)/9_1_patch.stamp --log $(MCR_BUILD)/logs/9_1_patch.log \
	  --inputs $< $(ECO3_START)/6_final.odb flow/eco2_patch.tcl flow/eco_place.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/9_1_patch.def $(MCR_BUILD)/9_1_patch_nets.txt $(MCR_BUILD)/9_1_patch.guide -- \
	  $(LAYOUT_ENV) ECO_START_ODB=$(ECO3_START)/6_final.odb ECO_PATCH_TCL=$< \
	  ECO_ROUTE_LAYERS=$(ECO3_ROUTE_LAYERS) $(LAYOUT) flow/eco2_patch.tcl

# A tapped net that only gains pins goes into the router's copy with its
# wiring from ECO 2, so that it can be branched (run 41)
$(eval $(call eco_route_rules,9_1_patch,9_2,spare_g*,ECO_ROUTE_LAYERS=$(ECO3_ROUTE_LAYERS),$(ECO3_START)/6_final.def))

endif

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

# ============================================================================
# Proof of the waiting flags
# ============================================================================

# Each flag must equal its count's compare with zero in every reachable
# state of the status unit, its inputs free. ECO3_FLAGS_STATUS can name
# another copy of the unit, for example one with a fault, to see the proof fail.
ECO3_FORMAL       := $(BUILD)/eco3_formal
ECO3_FLAGS_STATUS ?= $(FINAL_RELEASE)/rtl/mcr_status.sv

.PHONY: eco3-flags-proof
eco3-flags-proof: final-sources
	mkdir -p $(ECO3_FORMAL)
	@FLAGS_PACKAGE=$(FINAL_RELEASE)/rtl/mcr_pkg.sv FLAGS_STATUS=$(ECO3_FLAGS_STATUS) \
	  sby -f -j 2 --prefix $(ECO3_FORMAL)/flags tests/formal/eco3_flags.sby > $(ECO3_FORMAL)/flags.log 2>&1; \
	  code=$$?; failed=""; \
	  for task in prove cover; do \
	    status=$$(cut -d' ' -f1 $(ECO3_FORMAL)/flags_$$task/status 2>/dev/null); \
	    echo "$${status:-ERROR} $$task"; \
	    test "$$status" = PASS || failed="$$failed $$task"; \
	  done; \
	  if [ $$code -ne 0 ] || [ -n "$$failed" ]; then \
	    grep -E "summary: |DONE|ERROR" $(ECO3_FORMAL)/flags.log | sed 's/^/  /'; \
	    echo "FAIL eco3-flags-proof, see $(ECO3_FORMAL)/flags.log"; exit 1; \
	  fi; \
	  echo "PASS eco3-flags-proof: flags equal their counts by k-induction"

# ============================================================================
# Hand-off views, own checks and sign-off
# ============================================================================

.PHONY: eco3-handoff eco3-checks eco3-signoff eco3-picture

# The views of ECO 3, the spare list with the spares that ECO 2 and ECO 3
# use, and a pin file equal to the base's byte for byte
eco3-handoff: eco3-fill spares-handoff handoff
	$(ECO3_MAKE) handoff HANDOFF_FILL=$(ECO3_BUILD)/7_fill.txt
	$(SPARE_CHECK) --def $(ECO3_BUILD)/6_final.def --list $(ECO3_HANDOFF)/$(TOP)_spares.csv
	cmp $(ECO3_HANDOFF)/$(TOP).pins $(HANDOFF_DIR)/$(TOP).pins
	@echo "pin file identical to the base's"

# The scan checks count the six used spare flops on their chain, and the
# spare check holds their clock, reset and scan-enable joins
eco3-checks: eco3-layout
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run scan-shift      $(ECO3_MAKE) scan-shift SCAN_LAYOUT=$(ECO3_BUILD)/6_final.def SCAN_OPTIONS="--spare-prefix spare_g"; \
	run utilization     $(ECO3_MAKE) utilization UTIL_DEF=$(ECO3_BUILD)/6_final.def; \
	run xprop           $(ECO3_MAKE) xprop; \
	run xprop-gate      $(ECO3_MAKE) xprop-gate XPROP_NETLIST=$(ECO3_BUILD)/6_final.v; \
	run clock-check     $(ECO3_MAKE) clock-check; \
	run check-floorplan $(PYTHON) scripts/check_floorplan.py --def $(ECO3_BUILD)/6_final.def \
	                      --settings flow/settings.tcl --revision final --spare-prefix spare_g; \
	run check-spares    $(SPARE_CHECK) --def $(ECO3_BUILD)/6_final.def; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks of ECO 3 passed"

eco3-signoff: eco3-layout eco3-tb
	$(SIGNOFF) run $(ECO3_CONFIG) --out $(BUILD)/signoff/$(TOP)_final_eco3

# Placed cells and macros, with the spare groups circled, the spares that
# ECO 2 used in cyan and those that ECO 3 used in yellow
eco3-picture: eco3-layout
	$(ECO3_MAKE) layout-picture PICTURE_MARK="$(PYTHON) scripts/mark_groups.py --plan $(SPARES_BUILD)/spare_plan.json \
	  --used $(ECO2_BUILD)/eco2_map.json:cyan --used $(ECO3_BUILD)/eco3_map.json:yellow"
