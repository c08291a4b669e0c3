# ============================================================================
# xprop.mk : four-state reset check of the control outputs
# ============================================================================

XPROP_DIR     ?= $(BUILD)/checks/xprop
XPROP_RTL     ?= $(RTL)
XPROP_NETLIST ?= $(MCR_BUILD)/1_synth.v
XPROP_SEED    ?= 1
XPROP_BENCH   := tools/xprop_tb.sv
XPROP_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
XPROP_SRAMS   := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
XPROP_SIM      = timeout 300 poppy sim -DFUNCTIONAL --top mcr_xprop_tb --seed $(XPROP_SEED) \
                   --threads 2 --build-threads 2

# Passes only on a zero exit with the bench's own pass line in the log
XPROP_RESULT   = status=$$?; grep -E '^(XPROP|ERROR)' $(1); \
                 test $$status -eq 0 && grep -q '^XPROP PASS' $(1)

.PHONY: xprop xprop-gate

xprop:
	mkdir -p $(XPROP_DIR)
	$(XPROP_SIM) $(XPROP_RTL) tb/models/sg13g2_slgcp_1.sv $(XPROP_SRAMS) $(XPROP_BENCH) \
	  > $(XPROP_DIR)/rtl.log 2>&1; $(call XPROP_RESULT,$(XPROP_DIR)/rtl.log)

# The kit's cell models without their timing
xprop-gate: $(XPROP_NETLIST)
	mkdir -p $(XPROP_DIR)
	$(XPROP_SIM) -nospecify $< $(XPROP_CELLS) $(XPROP_SRAMS) $(XPROP_BENCH) \
	  > $(XPROP_DIR)/gate.log 2>&1; $(call XPROP_RESULT,$(XPROP_DIR)/gate.log)
