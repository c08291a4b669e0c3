# ============================================================================
# fill.mk : timing of the taped-out levels with their metal fill
# ============================================================================

# The fill stage writes each level's fill file, and no rule here makes one
FILL_FILE      ?= $(MCR_BUILD)/7_fill.txt
ECO3_FILL_FILE ?= $(ECO3_BUILD)/7_fill.txt
FILL_CORNERS   := slow typical fast
FILL_SUMMARY   := $(PYTHON) scripts/fill_summary.py

# Results repeat exactly only at a fixed thread count. The fill runs take
# four, so that two can run side by side. The count is private to these
# targets, since the layout stages' stamps hold their own count and a
# change would run them again.
FILL_THREADS   := 4

# A net of ECO 3 with free room on both sides of its longest wire
FILL_PROBE_BUILD    ?= $(ECO3_BUILD)
FILL_PROBE_REVISION ?= eco3
FILL_PROBE_NET      ?= net4616

.PHONY: fill-timing final-fill-timing eco3-fill-timing fill-probe

fill-timing final-fill-timing eco3-fill-timing fill-probe: private FLOW_THREADS := $(FILL_THREADS)

# ============================================================================
# Timing with and without fill
# ============================================================================

# Every corner of a level without fill and with it, then the table of both.
# A failed run does not stop the others, and the target fails after the
# table. Arguments: build folder, revision, fill file.
define fill_timing_runs
	@failed=""; mkdir -p $(1)/logs; \
	for corner in $(FILL_CORNERS); do \
	  for shapes in "" $(3); do \
	    if [ -n "$$shapes" ]; then tag=fill; name="$$corner with fill"; else tag=nofill; name=$$corner; fi; \
	    log=$(1)/logs/7_$${tag}_timing_$$corner.log; \
	    if env FLOW_BUILD=$(1) FLOW_REVISION=$(2) FILL_CORNER=$$corner $${shapes:+FILL_SHAPES=$$shapes} \
	        $(LAYOUT) flow/fill_timing.tcl > $$log 2>&1; then \
	      echo "PASS $$name"; \
	    else \
	      echo "FAIL $$name, see $$log"; grep -E "^(FAIL|Error)" $$log | sed 's/^/  /'; \
	      failed="$$failed $$corner-$$tag"; \
	    fi; \
	  done; \
	done; \
	$(FILL_SUMMARY) --build $(1) --corners $(FILL_CORNERS) || failed="$$failed summary"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

fill-timing: $(MCR_BUILD)/6_final.def $(FILL_FILE)
	$(call fill_timing_runs,$(MCR_BUILD),$(REVISION),$(FILL_FILE))

final-fill-timing: final-fill
	$(call fill_timing_runs,$(FINAL_BUILD),final,$(FINAL_BUILD)/7_fill.txt)

eco3-fill-timing: $(if $(filter $(ECO3_BUILD)/7_fill.txt,$(ECO3_FILL_FILE)),eco3-fill) $(ECO3_BUILD)/6_final.def $(ECO3_FILL_FILE)
	$(call fill_timing_runs,$(ECO3_BUILD),eco3,$(ECO3_FILL_FILE))

# ============================================================================
# Probe
# ============================================================================

# Capacitance of one net without fill, with fill objects beside it and with
# the same boxes as VSS wires, once in the layout tool and once in OpenROAD
# from the DEF, as the sign-off extracts
FILL_PROBE_RUN ?= openroad -exit -no_init -no_splash -threads $(FILL_THREADS)

fill-probe: $(FILL_PROBE_BUILD)/6_final.def
	env FLOW_BUILD=$(FILL_PROBE_BUILD) FLOW_REVISION=$(FILL_PROBE_REVISION) FILL_PROBE_NET=$(FILL_PROBE_NET) \
	  $(LAYOUT) flow/fill_probe.tcl
	env FLOW_BUILD=$(FILL_PROBE_BUILD) FLOW_REVISION=$(FILL_PROBE_REVISION) FILL_PROBE_NET=$(FILL_PROBE_NET) \
	  FILL_PROBE_DEF=$(FILL_PROBE_BUILD)/6_final.def $(FILL_PROBE_RUN) flow/fill_probe.tcl
