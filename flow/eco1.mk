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

# Rules from an ECO step's patched layout to the GDS, the same for every
# level: the patched step ($(1), such as 7_1_patch), the route step ($(2),
# such as 7_2), the pattern of the level's own cells for the timing report
# ($(3)) and further settings of the route ($(4)). The nets whose pins
# changed are routed in a copy in which every other net holds its wires as
# special wiring, and their routes are then spliced into the patched layout.
define eco_route_rules
$$(MCR_BUILD)/$(2)_held.def: $$(MCR_BUILD)/$(1).odb FORCE
	$$(STAMP) --stamp $$(MCR_BUILD)/$(2)_held.stamp --log $$(MCR_BUILD)/logs/$(2)_held.log \
	  --inputs $$(MCR_BUILD)/$(1).def $$(MCR_BUILD)/$(1).guide $$(MCR_BUILD)/$(1)_nets.txt \
	    scripts/hold_routes.py $(5) \
	  --outputs $$@ $$(MCR_BUILD)/$(2)_held.guide -- \
	  $$(PYTHON) scripts/hold_routes.py hold --def $$(MCR_BUILD)/$(1).def \
	    --nets $$(MCR_BUILD)/$(1)_nets.txt --lef $$(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    --guides $$(MCR_BUILD)/$(1).guide --guides-out $$(MCR_BUILD)/$(2)_held.guide --out $$@ \
	    $(if $(5),--keep-from $(5))

$$(MCR_BUILD)/$(2)_routed.def: $$(MCR_BUILD)/$(2)_held.def FORCE
	$$(STAMP) --stamp $$(MCR_BUILD)/$(2)_route.stamp --log $$(MCR_BUILD)/logs/$(2)_route.log \
	  --inputs $$< $$(MCR_BUILD)/$(2)_held.guide $$(MCR_BUILD)/$(1)_nets.txt flow/eco_route.tcl $$(FLOW_COMMON) \
	  --outputs $$@ -- \
	  $$(LAYOUT_ENV) ECO_ROUTE_STEP=$(2) ECO_NETS=$$(MCR_BUILD)/$(1)_nets.txt $(4) $$(LAYOUT) flow/eco_route.tcl

$$(MCR_BUILD)/$(2)_route.def: $$(MCR_BUILD)/$(2)_routed.def FORCE
	$$(STAMP) --stamp $$(MCR_BUILD)/$(2)_splice.stamp --log $$(MCR_BUILD)/logs/$(2)_splice.log \
	  --inputs $$< $$(MCR_BUILD)/$(1).def $$(MCR_BUILD)/$(1)_nets.txt scripts/hold_routes.py \
	  --outputs $$@ -- \
	  $$(PYTHON) scripts/hold_routes.py splice --def $$(MCR_BUILD)/$(1).def --routed $$< \
	    --nets $$(MCR_BUILD)/$(1)_nets.txt --out $$@

$$(MCR_BUILD)/6_final.def: $$(MCR_BUILD)/$(2)_route.def FORCE
	$$(STAMP) --stamp $$(MCR_BUILD)/6_final.stamp --log $$(MCR_BUILD)/logs/6_final.log \
	  --inputs $$< flow/eco_final.tcl $$(FLOW_COMMON) \
	  --outputs $$@ $$(MCR_BUILD)/6_final.odb $$(MCR_BUILD)/6_final.v $$(MCR_BUILD)/6_final.spef -- \
	  $$(LAYOUT_ENV) ECO_ROUTED_DEF=$$< ECO_CELL_PATTERN='$(3)' $$(LAYOUT) flow/eco_final.tcl

$$(MCR_BUILD)/6_final.gds: $$(MCR_BUILD)/6_final.def FORCE
	$$(STAMP) --stamp $$(MCR_BUILD)/6_final_gds.stamp --log $$(MCR_BUILD)/logs/6_final_gds.log \
	  --inputs $$< flow/stream_gds.py flow/settings.tcl --outputs $$@ -- \
	  $$(GDS_RUN) -rd def_file=$$< -rd gds_file=$$@ -r flow/stream_gds.py
endef

# ============================================================================
# Patched copies
# ============================================================================

# The final revision's RTL and the bench are copied, and the ECO's patches
# are applied to the copies, so the frozen files stay as they are. A copy
# replaces the last one only where its content differs. Arguments: source
# folder, folder name (rtl or tb), patch, destination.
define replace_if_changed
	if diff -r -q $(1).new $(1) > /dev/null 2>&1; then \
	  rm -rf $(1).new; \
	else \
	  rm -rf $(1) && mv $(1).new $(1); \
	fi
endef

define patched_copy
	rm -rf $(4)/$(2).new
	mkdir -p $(4)/$(2).new/$(2)
	cp -p $(1)/*.sv $(4)/$(2).new/$(2)/
	patch --quiet --no-backup-if-mismatch -p1 -d $(4)/$(2).new < $(3)
	mv $(4)/$(2).new/$(2) $(4)/$(2).tmp && rmdir $(4)/$(2).new && mv $(4)/$(2).tmp $(4)/$(2).new
	$(call replace_if_changed,$(4)/$(2))
endef

eco1-rtl: final-rtl
	$(call patched_copy,$(FINAL_SOURCE)/rtl,rtl,$(ECO1_RTL_PATCH),$(ECO1_SOURCE))

eco1-tb:
	$(call patched_copy,tb,tb,$(ECO1_BENCH_PATCH),$(ECO1_SOURCE))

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
# ECO on the routed database
# ============================================================================

# The start is the final revision's routed database as make builds it
ECO1_START   := $(FINAL_BUILD)
ECO1_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco1-layout eco1-patch

eco1-patch: eco1-synth final-gds
	$(ECO1_MAKE) $(ECO1_BUILD)/7_1_patch.odb

eco1-layout: eco1-synth final-gds
	$(ECO1_MAKE) gds

ifeq ($(REVISION),eco1)

# Registers whose next state changed, and the gates of their new cones
# that the layout lacks
$(MCR_BUILD)/eco1_patch.tcl: $(MCR_BUILD)/1_synth.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/eco1_patch.stamp --log $(MCR_BUILD)/logs/eco1_patch.log \
	  --inputs $< $(ECO1_START)/6_final.v $(ECO1_START)/6_final.def \
	    scripts/eco_patch.py scripts/cell_models.py scripts/scan_shift.py \
	  --outputs $@ $(MCR_BUILD)/eco1_patch.json -- \
	  $(PYTHON) scripts/eco_patch.py --new $< --layout $(ECO1_START)/6_final.v \
	    --def $(ECO1_START)/6_final.def $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	    --prefix eco1 --tcl $@ --report $(MCR_BUILD)/eco1_patch.json

$(MCR_BUILD)/7_1_patch.odb: $(MCR_BUILD)/eco1_patch.tcl FORCE
	$(STAMP) --stamp $(MCR_BUILD)/7_1_patch.stamp --log $(MCR_BUILD)/logs/7_1_patch.log \
	  --inputs $< $(ECO1_START)/6_final.odb flow/eco1_patch.tcl flow/eco_place.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/7_1_patch.def $(MCR_BUILD)/7_1_patch_nets.txt $(MCR_BUILD)/7_1_patch.guide -- \
	  $(LAYOUT_ENV) ECO_START_ODB=$(ECO1_START)/6_final.odb ECO_PATCH_TCL=$< \
	  $(LAYOUT) flow/eco1_patch.tcl

$(MCR_BUILD)/7_1_patch_nets.txt: $(MCR_BUILD)/7_1_patch.odb

$(eval $(call eco_route_rules,7_1_patch,7_2,eco1_cell_*,))

endif

# ============================================================================
# Hand-off views, own checks and sign-off
# ============================================================================

.PHONY: eco1-handoff eco1-checks eco1-signoff eco1-picture

# The ECO keeps the pins, so its pin file must equal the final revision's
# and the base's byte for byte
eco1-handoff: eco1-layout final-handoff handoff
	$(ECO1_MAKE) handoff
	cmp $(ECO1_HANDOFF)/$(TOP).pins $(FINAL_HANDOFF)/$(TOP).pins
	cmp $(ECO1_HANDOFF)/$(TOP).pins $(HANDOFF_DIR)/$(TOP).pins
	@echo "pin file identical to the final revision's and the base's"

# The four-state check reads the routed netlist, which is what the ECO changed
eco1-checks: eco1-layout
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run scan-shift      $(ECO1_MAKE) scan-shift SCAN_LAYOUT=$(ECO1_BUILD)/6_final.def; \
	run utilization     $(ECO1_MAKE) utilization UTIL_DEF=$(ECO1_BUILD)/6_final.def; \
	run xprop           $(ECO1_MAKE) xprop; \
	run xprop-gate      $(ECO1_MAKE) xprop-gate XPROP_NETLIST=$(ECO1_BUILD)/6_final.v; \
	run clock-check     $(ECO1_MAKE) clock-check; \
	run check-floorplan $(PYTHON) scripts/check_floorplan.py \
	                      --def $(ECO1_BUILD)/6_final.def --settings flow/settings.tcl --revision final; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO revision passed"

eco1-signoff: eco1-layout eco1-tb
	$(SIGNOFF) run $(ECO1_CONFIG) --out $(BUILD)/signoff/$(TOP)_final_eco1

eco1-picture: eco1-layout
	$(ECO1_MAKE) layout-picture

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
