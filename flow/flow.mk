# ============================================================================
# flow.mk : synthesis and layout stages up to the GDS
# ============================================================================

MCR_BUILD    ?= $(BUILD)/$(TOP)
# Results repeat exactly only at one thread count, so it is fixed
FLOW_THREADS := 8
STAMP        := $(PYTHON) flow/stamp.py
PICTURE_RUN  ?= openroad -exit -no_init -no_splash
GDS_RUN      ?= klayout -b -zz

FLOW_COMMON  := flow/settings.tcl flow/common.tcl constraints/mcr_func.sdc \
                $(wildcard $(LAYOUT_HOOKS)/*.tcl)
REVISION     ?= base
LAYOUT_ENV   := env FLOW_BUILD=$(MCR_BUILD) FLOW_REVISION=$(REVISION) \
                $(if $(LAYOUT_HOOKS),FLOW_HOOKS=$(LAYOUT_HOOKS)) \
                $(if $(BASE_FLOORPLAN),FLOW_BASE_FLOORPLAN=$(BASE_FLOORPLAN))

# The base generates its floorplan. The final revision reads the base's.
FLOORPLAN_TCL    ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?= flow/pdn.tcl

.PHONY: synth floorplan scan-swap global-place place cts eco route gds layout-check clock-check cts-clock-report picture FORCE

synth:        $(MCR_BUILD)/1_synth.v
floorplan:    $(MCR_BUILD)/2_floorplan.odb
scan-swap:    $(MCR_BUILD)/3_scan.odb
global-place: $(MCR_BUILD)/4_1_gpl.odb
place:        $(MCR_BUILD)/4_place.def
cts:          $(MCR_BUILD)/5_cts.odb cts-clock-report
eco:          $(MCR_BUILD)/6_3_eco.odb
route:        $(MCR_BUILD)/6_final.def
gds:          $(MCR_BUILD)/6_final.gds

# ============================================================================
# Stages
# ============================================================================

# Every stage runs its stamp check. The stage itself is redone only when the
# content of an input differs from its last good run, whatever the file dates.

$(MCR_BUILD)/1_synth.v: FORCE
	$(STAMP) --stamp $(MCR_BUILD)/1_synth.stamp --log $(MCR_BUILD)/logs/1_synth.log \
	  --inputs $(RTL) $(SYNTH_SCRIPT) constraints/mcr_func.sdc --outputs $@ -- \
	  $(SYNTH) top $(TOP) files "$(RTL)" out $@ stages $(MCR_BUILD)/1_synth_stages threads $(FLOW_THREADS)

# The ECO revision is not laid out again: its stages start from the final
# revision's routed database (eco1.mk)
ifeq ($(filter eco1 spares eco2 eco3,$(REVISION)),)

$(MCR_BUILD)/2_floorplan.odb: $(MCR_BUILD)/1_synth.v FORCE
	$(STAMP) --stamp $(MCR_BUILD)/2_floorplan.stamp --log $(MCR_BUILD)/logs/2_floorplan.log \
	  --inputs $< $(FLOORPLAN_TCL) $(FLOORPLAN_INPUTS) $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/2_floorplan.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) $(FLOORPLAN_TCL)

$(MCR_BUILD)/3_scan.odb: $(MCR_BUILD)/2_floorplan.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/3_scan.stamp --log $(MCR_BUILD)/logs/3_scan.log \
	  --inputs $< flow/scan_swap.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/3_scan.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/scan_swap.tcl

$(MCR_BUILD)/4_1_gpl.odb: $(MCR_BUILD)/3_scan.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/4_1_gpl.stamp --log $(MCR_BUILD)/logs/4_1_gpl.log \
	  --inputs $< flow/global_place.tcl flow/sram_tie_split.tcl flow/scan_stitch.tcl flow/strong_region.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/4_1_gpl.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/global_place.tcl

$(MCR_BUILD)/4_place.def: $(MCR_BUILD)/4_1_gpl.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/4_place.stamp --log $(MCR_BUILD)/logs/4_place.log \
	  --inputs $< flow/detail_place.tcl flow/scan_tree.tcl flow/sram_ties.tcl flow/opening.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/4_place.odb -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/detail_place.tcl

$(MCR_BUILD)/5_cts.odb: $(MCR_BUILD)/4_place.def FORCE
	$(STAMP) --stamp $(MCR_BUILD)/5_cts.stamp --log $(MCR_BUILD)/logs/5_cts.log \
	  --inputs $(MCR_BUILD)/4_place.odb flow/cts.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/5_cts.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl

$(MCR_BUILD)/6_1_grt.odb: $(MCR_BUILD)/5_cts.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/6_1_grt.stamp --log $(MCR_BUILD)/logs/6_1_grt.log \
	  --inputs $< flow/global_route.tcl flow/opening.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/6_1_grt.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/global_route.tcl

$(MCR_BUILD)/6_2_route.odb: $(MCR_BUILD)/6_1_grt.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/6_2_route.stamp --log $(MCR_BUILD)/logs/6_2_route.log \
	  --inputs $< flow/detail_route.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/6_2_route.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/detail_route.tcl

$(MCR_BUILD)/6_3_eco.odb: $(MCR_BUILD)/6_2_route.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/6_3_eco.stamp --log $(MCR_BUILD)/logs/6_3_eco.log \
	  --inputs $< flow/eco.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/6_3_eco.def -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl

$(MCR_BUILD)/6_final.def: $(MCR_BUILD)/6_3_eco.odb FORCE
	$(STAMP) --stamp $(MCR_BUILD)/6_final.stamp --log $(MCR_BUILD)/logs/6_final.log \
	  --inputs $< flow/fill.tcl $(FLOW_COMMON) \
	  --outputs $@ $(MCR_BUILD)/6_final.odb $(MCR_BUILD)/6_final.v $(MCR_BUILD)/6_final.spef -- \
	  $(LAYOUT_ENV) $(LAYOUT) flow/fill.tcl

# KLayout streams the filled layout through the kit's layer map and merges
# the cell and SRAM layouts
$(MCR_BUILD)/6_final.gds: $(MCR_BUILD)/6_final.def FORCE
	$(STAMP) --stamp $(MCR_BUILD)/6_final_gds.stamp --log $(MCR_BUILD)/logs/6_final_gds.log \
	  --inputs $< flow/stream_gds.py flow/settings.tcl --outputs $@ -- \
	  $(GDS_RUN) -rd def_file=$< -rd gds_file=$@ -r flow/stream_gds.py

endif

# ============================================================================
# Checks
# ============================================================================

# Insertion delay, skew, SRAM lead and the scan_en tree at the slow corner,
# judged on the routed layout with its extracted parasitics
# (reports/6_final_clock.txt)
clock-check: $(MCR_BUILD)/6_final.def
	$(LAYOUT_ENV) CLOCK_ODB=$(MCR_BUILD)/6_final.odb CLOCK_SPEF=$(MCR_BUILD)/6_final.spef \
	  $(LAYOUT) flow/clock_report.tcl

# The same report on the tree stage's database with estimated wires
# (reports/5_cts_clock.txt), an estimate only
cts-clock-report: $(MCR_BUILD)/5_cts.odb
	$(LAYOUT_ENV) CLOCK_ODB=$< $(LAYOUT) flow/clock_report.tcl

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
