# ============================================================================
# flow.mk : synthesis and layout stages up to detailed placement
# ============================================================================

MCR_BUILD    ?= $(BUILD)/$(TOP)
FLOW_THREADS ?= 4
STAMP        := $(PYTHON) flow/stamp.py
PICTURE_RUN  ?= openroad -exit -no_init -no_splash

FLOW_COMMON  := flow/settings.tcl flow/common.tcl constraints/mcr_func.sdc
LAYOUT_ENV   := env FLOW_BUILD=$(MCR_BUILD)

.PHONY: synth floorplan scan-swap global-place place layout-check picture FORCE

synth:        $(MCR_BUILD)/1_synth.v
floorplan:    $(MCR_BUILD)/2_floorplan.odb
scan-swap:    $(MCR_BUILD)/3_scan.odb
global-place: $(MCR_BUILD)/4_1_gpl.odb
place:        $(MCR_BUILD)/4_place.def

# ============================================================================
# Stages
# ============================================================================

# Every stage runs its stamp check. The stage itself is redone only when the
# content of an input differs from its last good run, whatever the file dates.

$(MCR_BUILD)/1_synth.v: FORCE
	$(STAMP) --stamp $(MCR_BUILD)/1_synth.stamp --log $(MCR_BUILD)/logs/1_synth.log \
	  --inputs $(RTL) $(SYNTH_SCRIPT) constraints/mcr_func.sdc --outputs $@ -- \
	  $(SYNTH) top $(TOP) files "$(RTL)" out $@ stages $(MCR_BUILD)/1_synth_stages threads $(FLOW_THREADS)

$(MCR_BUILD)/2_floorplan.odb: $(MCR_BUILD)/1_synth.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/2_floorplan.stamp --log $(MCR_BUILD)/logs/2_floorplan.log \
	  --inputs $< flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/2_floorplan.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl

$(MCR_BUILD)/3_scan.odb: $(MCR_BUILD)/2_floorplan.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/3_scan.stamp --log $(MCR_BUILD)/logs/3_scan.log \
	  --inputs $< flow/scan_swap.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/3_scan.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/scan_swap.tcl

$(MCR_BUILD)/4_1_gpl.odb: $(MCR_BUILD)/3_scan.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/4_1_gpl.stamp --log $(MCR_BUILD)/logs/4_1_gpl.log \
	  --inputs $< flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/4_1_gpl.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/global_place.tcl

$(MCR_BUILD)/4_place.def: $(MCR_BUILD)/4_1_gpl.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/4_place.stamp --log $(MCR_BUILD)/logs/4_place.log \
	  --inputs $< flow/detail_place.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/4_place.odb -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/detail_place.tcl

# ============================================================================
# Checks
# ============================================================================

# Constraints, macros and supplies on the globally placed design, once for
# each sign-off mode
layout-check: $(MCR_BUILD)/4_1_gpl.odb
	$(LAYOUT_ENV) CHECK_ODB=$< CHECK_MODE=func CHECK_SDC=constraints/mcr_func.sdc \
	  $(LAYOUT) flow/check_layout.tcl
	$(LAYOUT_ENV) CHECK_ODB=$< CHECK_MODE=shift CHECK_SDC=constraints/mcr_shift.sdc \
	  $(LAYOUT) flow/check_layout.tcl

picture: $(MCR_BUILD)/4_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(MCR_BUILD)/4_place.png \
	  $(PICTURE_RUN) flow/picture.tcl

FORCE:
