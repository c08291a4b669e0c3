# ============================================================================
# repair.mk : repaired bench against the RTL without the repairs
# ============================================================================

# Each run that tests a repair must end in BENCH FAIL on the RTL without it,
# on both revisions, or the bench would not tell the repaired RTL from the
# old one. Item 3, the crossing FIFOs, is shown by its own formal check.
REPAIR_RUNS       := reset_strobes reset_lost chroma
REPAIR_UNREPAIRED := $(BUILD)/repair_unrepaired
BASE_OLD_RTL      := $(filter-out %/mcr_reset_align.sv,$(patsubst $(BASE_SOURCE)/rtl/%,rtl/%,$(RTL)))

# Arguments: folder, RTL, bench, plusargs
define unrepaired_runs
	mkdir -p $(1)
	$(SIM_BUILD) -Mdir $(1)/obj $(2) $(SIM_MODELS) $(3) > $(1)/build.log 2>&1 \
	  || { echo "FAIL: the simulator build failed, see $(1)/build.log"; exit 1; }
	@failed=""; for run in $(REPAIR_RUNS); do \
	  log=$(1)/$$run.log; \
	  timeout 300 $(1)/obj/Vmcr_tb +test=$$run $(4) +period_ns=7.518 > $$log 2>&1; \
	  if grep -q "^BENCH FAIL" $$log; then \
	    echo "FAIL $$run, as wanted"; grep -h "BENCH FAIL" $$log | head -2 | sed 's/^/  /'; \
	  else \
	    failed="$$failed $$run"; echo "PASS $$run, or no verdict, see $$log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: runs not failing on the RTL without the repairs:$$failed"; exit 1; fi
endef

.PHONY: repair-bench-unrepaired

repair-bench-unrepaired: base-tb final-sources
	$(call unrepaired_runs,$(REPAIR_UNREPAIRED)/base,$(BASE_OLD_RTL),$(BENCH_FILES),)
	$(call unrepaired_runs,$(REPAIR_UNREPAIRED)/final,$(ECO3_RTL),$(FINAL_BENCH),+revision=eco3)
	@echo "PASS repair-bench-unrepaired: every repair run fails on both revisions without the repairs"

# ============================================================================
# Crossing FIFO writes against reset assertion
# ============================================================================

# The enable, index and data of every crossing FIFO's storage write must be
# settled at each rising edge of its write clock, with both clocks free and
# the reset ports falling at any time. prove is k-induction, bmc gives a
# trace of a failure, and cover reaches a reset asserted while a FIFO is
# written and the read side taking an entry while the write side is in
# reset. CROSSINGS_RTL names the RTL folder; the RTL without the repairs
# (rtl/) fails.
CROSSINGS_RTL    ?= $(BASE_SOURCE)/rtl
CROSSINGS_FORMAL ?= $(BUILD)/crossings
CROSSINGS_TASKS  := prove bmc cover

.PHONY: crossings-proof final-crossings-proof

crossings-proof: base-rtl
	mkdir -p $(CROSSINGS_FORMAL)
	printf '%s\n' $(abspath $(CROSSINGS_RTL))/*.sv $(abspath $(SIM_MODELS)) > $(CROSSINGS_FORMAL)/rtl.f
	@CROSSINGS_LIST=$(CROSSINGS_FORMAL)/rtl.f sby -f -j 2 --prefix $(CROSSINGS_FORMAL)/run \
	  tests/formal/crossings.sby $(CROSSINGS_TASKS) > $(CROSSINGS_FORMAL)/run.log 2>&1; \
	  code=$$?; failed=""; \
	  for task in $(CROSSINGS_TASKS); do \
	    status=$$(cut -d' ' -f1 $(CROSSINGS_FORMAL)/run_$$task/status 2>/dev/null); \
	    echo "$${status:-ERROR} $$task"; \
	    test "$$status" = PASS || failed="$$failed $$task"; \
	  done; \
	  if [ $$code -ne 0 ] || [ -n "$$failed" ]; then \
	    grep -E "summary: +(failed|unreached)|DONE|ERROR" $(CROSSINGS_FORMAL)/run.log | sort -u | sed 's/^/  /'; \
	    echo "FAIL crossings-proof, see $(CROSSINGS_FORMAL)/run.log"; exit 1; \
	  fi; \
	  echo "PASS crossings-proof: every crossing FIFO write settled at its edge, by k-induction"

final-crossings-proof: final-sources
	$(MAKE) --no-print-directory crossings-proof CROSSINGS_RTL=$(FINAL_RELEASE)/rtl \
	  CROSSINGS_FORMAL=$(BUILD)/final_crossings
