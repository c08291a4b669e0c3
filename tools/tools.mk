# ============================================================================
# tools.mk : commands of the team's synthesis, layout and equivalence tools
# ============================================================================

MCR_BUILD    ?= $(BUILD)/$(TOP)
KIT_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH_SCRIPT := tools/synth.tcl
# Further name-value pairs for the script, for example
# SYNTH_OPTIONS='defines MCR_LANES=3 hierarchy in_place'
SYNTH_OPTIONS ?=
SYNTH         = gatesyn $(SYNTH_SCRIPT) $(SYNTH_OPTIONS)
LAYOUT        = laypnr -exit -no_init -threads $(FLOW_THREADS)
# An ECO patch mapped onto the spare cells' types
PATCH_SYNTH_SCRIPT := tools/patch_synth.tcl
PATCH_SYNTH         = gatesyn $(PATCH_SYNTH_SCRIPT)
LAYOUT_HOOKS := tools/hooks

# ============================================================================
# Equivalence of the synthesized netlist with the RTL
# ============================================================================

EQ_DIR  := $(MCR_BUILD)/eqcheck
EQ_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence

# eqcheck refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
equivalence: $(MCR_BUILD)/1_synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/in/ref.v $(RTL)
	cp $< $(EQ_DIR)/in/net.v
	cp -r $(MCR_BUILD)/1_synth_stages $(EQ_DIR)/in/stages
	cp $(word 1,$(EQ_LIBS)) $(EQ_DIR)/in/stdcell.lib
	cp $(word 2,$(EQ_LIBS)) $(EQ_DIR)/in/sram_sp.lib
	cp $(word 3,$(EQ_LIBS)) $(EQ_DIR)/in/sram_tp.lib
	cp tools/eqcheck_job.yaml $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml
