# ============================================================================
# handoff.mk : hand-off views and the full sign-off run
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC     := $(notdir $(wildcard constraints/*.sdc))
HANDOFF_ENV      = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR)
VIEW_TIMER      ?= sta -no_init -no_splash -exit

HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_synth.v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                   $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC))

.PHONY: handoff handoff-check signoff-all

handoff: $(HANDOFF_VIEWS) handoff-check

# ============================================================================
# Views
# ============================================================================

# Both revisions tape out and hand off their filled GDS, and their
# parasitics and Liberty views take the fill in as extracted (flow/density.mk)
HANDOFF_FILL ?= $(if $(filter base final,$(REVISION)),$(MCR_BUILD)/7_fill.txt)
HANDOFF_GDS  := $(if $(HANDOFF_FILL),$(MCR_BUILD)/7_fill.gds,$(MCR_BUILD)/6_final.gds)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# The synthesized netlist, before scan and layout
$(HANDOFF_DIR)/$(TOP)_synth.v: $(MCR_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

# LEF abstract, both netlists and the pin file
$(HANDOFF_DIR)/$(TOP).lef: $(MCR_BUILD)/6_final.def FORCE
	$(STAMP) --stamp $(HANDOFF_DIR)/views.stamp --log $(HANDOFF_DIR)/logs/views.log \
	  --inputs $(MCR_BUILD)/6_final.odb flow/handoff.tcl $(FLOW_COMMON) \
	  --outputs $@ $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v $(HANDOFF_DIR)/$(TOP).pins -- \
	  $(HANDOFF_ENV) $(LAYOUT) flow/handoff.tcl

# Parasitics and Liberty, one session for each corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(MCR_BUILD)/6_final.def $(HANDOFF_FILL) FORCE
	$(STAMP) --stamp $(HANDOFF_DIR)/$*.stamp --log $(HANDOFF_DIR)/logs/$*.log \
	  --inputs $(MCR_BUILD)/6_final.odb flow/handoff_timing.tcl flow/timing.tcl $(HANDOFF_FILL) $(FLOW_COMMON) \
	  --outputs $@ $(HANDOFF_DIR)/$(TOP)_$*.spef \
	            $(HANDOFF_DIR)/reports/$*_outputs.txt $(HANDOFF_DIR)/reports/$*_inputs.txt \
	            $(HANDOFF_DIR)/work/$(TOP)_func_view.sdc -- \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$* $(if $(HANDOFF_FILL),HANDOFF_FILL=$(HANDOFF_FILL)) $(LAYOUT) flow/handoff_timing.tcl

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# View checks
# ============================================================================

# Each view is read back by the open timer around a wrapper and compared with
# the flat layout. The fast corner runs last, since it is also held against
# the slow arrivals.
handoff-check: $(HANDOFF_VIEWS)
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner $(VIEW_TIMER) flow/handoff_check.tcl \
	    > $(HANDOFF_DIR)/logs/check_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|worst|slow|typical|fast)' $(HANDOFF_DIR)/logs/check_$$corner.log | head -20; \
	  test $$status -eq 0 || exit 1; \
	done

# ============================================================================
# Full sign-off
# ============================================================================

# Both revisions are rebuilt from the sources and filled, then the sign-off
# command and the own checks run on each. All of them run even after a
# failure, and the target fails if any of them did. The final revision
# reads the base's floorplan and is compared with the base's routed layout,
# so it comes second. Each sign-off reads the filled GDS and records its
# figures in runs/signoff.csv.
signoff-all:
	rm -rf $(MCR_BUILD) $(HANDOFF_DIR) $(BASE_SOURCE) $(FINAL_BUILD) $(FINAL_SOURCE) $(FINAL_RELEASE) \
	  $(FINAL_HANDOFF) $(ECO1_SOURCE) $(ECO2_SOURCE) $(ECO3_SOURCE)
	$(MAKE) fill base-tb
	$(MAKE) final-fill
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run signoff         $(SIGNOFF) run $(CONFIG) --record --out $(BUILD)/signoff/$(TOP); \
	run handoff         $(MAKE) handoff; \
	run scan-shift      $(MAKE) scan-shift SCAN_LAYOUT=$(MCR_BUILD)/6_final.def; \
	run utilization     $(MAKE) utilization UTIL_DEF=$(MCR_BUILD)/6_final.def; \
	run xprop           $(MAKE) xprop; \
	run xprop-gate      $(MAKE) xprop-gate; \
	run clock-check     $(MAKE) clock-check; \
	run fill-timing     $(MAKE) fill-timing; \
	run check-floorplan $(PYTHON) scripts/check_floorplan.py \
	                      --def $(MCR_BUILD)/6_final.def --settings flow/settings.tcl; \
	run signoff-final   $(SIGNOFF) run $(FINAL_CONFIG) --record --out $(BUILD)/signoff/$(TOP)_final; \
	run handoff-final   $(MAKE) final-handoff; \
	run checks-final    $(MAKE) final-checks; \
	run fill-timing-final $(MAKE) final-fill-timing; \
	run flags-proof     $(MAKE) eco3-flags-proof; \
	run crossings-proof $(MAKE) crossings-proof; \
	run crossings-proof-final $(MAKE) final-crossings-proof; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "sign-off and own checks passed for both revisions"
