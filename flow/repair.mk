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
