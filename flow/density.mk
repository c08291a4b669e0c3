# ============================================================================
# density.mk : metal and front-end fill of the levels that tape out
# ============================================================================

# The routed database stays unfilled, since later levels and ECOs start from
# it. Fill goes into a copy of the GDS, with a list of its rectangles for
# the timing and the hand-off views.

FILL_RUN    ?= klayout -b -zz

# The spare level, ECO 2 and ECO 3 share ECO 3's lists, so that a layer
# that an ECO does not rewire keeps its fill. The level's make call names
# its revision, so every target that needs the fill gets the same lists.
PRODUCTION_LEVEL := $(filter spares eco2 eco3,$(REVISION))
FILL_LEVEL  := $(if $(PRODUCTION_LEVEL),mcr_final_eco3,$(notdir $(MCR_BUILD)))
FILL_NETS   ?= flow/fill_nets/$(FILL_LEVEL).txt
FILL_GUARD  ?= flow/fill_nets/$(FILL_LEVEL)_guarded.txt

.PHONY: fill fill-nets final-nets final-fill eco3-fill spares-fill eco2-fill fill-compare

fill: $(MCR_BUILD)/7_fill.gds $(MCR_BUILD)/6_final_density.txt $(MCR_BUILD)/7_fill_density.txt

$(MCR_BUILD)/7_fill_query.txt: $(MCR_BUILD)/6_final.def FORCE
	$(STAMP) --stamp $(MCR_BUILD)/7_fill_query.stamp --log $(MCR_BUILD)/logs/7_fill_query.log \
	  --inputs $(MCR_BUILD)/6_final.odb flow/fill_query.tcl $(FLOW_COMMON) --outputs $@ -- \
	  $(LAYOUT_ENV) FILL_QUERY_OUT=$@ $(LAYOUT) flow/fill_query.tcl

$(MCR_BUILD)/7_fill.gds: $(MCR_BUILD)/6_final.gds $(MCR_BUILD)/7_fill_query.txt FORCE
	$(STAMP) --stamp $(MCR_BUILD)/7_fill.stamp --log $(MCR_BUILD)/logs/7_fill.log \
	  --inputs $(MCR_BUILD)/6_final.gds $(MCR_BUILD)/6_final.def $(MCR_BUILD)/7_fill_query.txt \
	           flow/density_fill.py flow/fill_settings.tcl flow/settings.tcl $(FILL_NETS) $(FILL_GUARD) \
	  --outputs $@ $(MCR_BUILD)/7_fill.txt $(MCR_BUILD)/7_fill_report.txt -- \
	  $(FILL_RUN) -rd level=$(MCR_BUILD) -rd nets=$(FILL_NETS) -rd guarded=$(FILL_GUARD) \
	  -r flow/density_fill.py

# The rectangle list comes with the filled GDS
$(MCR_BUILD)/7_fill.txt: $(MCR_BUILD)/7_fill.gds ;

# Density by layer and window, before and after fill
$(MCR_BUILD)/6_final_density.txt: $(MCR_BUILD)/6_final.gds FORCE
	$(STAMP) --stamp $(MCR_BUILD)/6_final_density.stamp --log $(MCR_BUILD)/logs/6_final_density.log \
	  --inputs $< scripts/density_table.py --outputs $@ -- \
	  $(FILL_RUN) -rd gds=$< -rd top=$(TOP) -rd out=$@ -r scripts/density_table.py

$(MCR_BUILD)/7_fill_density.txt: $(MCR_BUILD)/7_fill.gds FORCE
	$(STAMP) --stamp $(MCR_BUILD)/7_fill_density.stamp --log $(MCR_BUILD)/logs/7_fill_density.log \
	  --inputs $< scripts/density_table.py --outputs $@ -- \
	  $(FILL_RUN) -rd gds=$< -rd top=$(TOP) -rd out=$@ -r scripts/density_table.py

# Nets of the worst setup paths, which the fill keeps its distance from.
# The lists are written once for each routed level and committed, so that
# the fill is rebuilt from them and not from the timing of each run. The
# guarded list reads the slow-corner extraction without fill.
fill-nets: private FLOW_THREADS := $(FILL_THREADS)
fill-nets: $(MCR_BUILD)/6_final.def
	mkdir -p $(MCR_BUILD)/logs
	$(LAYOUT_ENV) FILL_NETS_SLACK=1.0 FILL_NETS_OUT=$(FILL_NETS) $(LAYOUT) flow/fill_nets.tcl
	$(LAYOUT_ENV) FILL_CORNER=slow $(LAYOUT) flow/fill_timing.tcl > $(MCR_BUILD)/logs/7_nofill_timing_slow.log
	$(LAYOUT_ENV) FILL_NETS_SLACK=0.7 FILL_NETS_SPEF=$(MCR_BUILD)/7_nofill_slow.spef \
	  FILL_NETS_OUT=$(FILL_GUARD) $(LAYOUT) flow/fill_nets.tcl

final-nets: final-gds
	$(FINAL_MAKE) fill-nets

final-fill: final-gds
	$(FINAL_MAKE) fill

eco3-fill: eco3-layout
	$(ECO3_MAKE) fill

# The spare level and ECO 2 do not tape out. They are filled only to show
# which layers' fill a metal-only ECO changes: ECO 2 rewired Metal1 to
# Metal4, and the guarded nets' cover can carry a change onto Metal5 fill;
# ECO 3 rewired Metal1 to Metal5. Neither may change the front end or
# TopMetal1.
spares-fill: spares-layout
	$(SPARES_MAKE) $(SPARES_BUILD)/7_fill.gds

eco2-fill: eco2-layout
	$(ECO2_MAKE) $(ECO2_BUILD)/7_fill.gds

fill-compare: spares-fill eco2-fill eco3-fill
	$(FILL_RUN) -rd first=$(SPARES_BUILD)/7_fill.gds -rd second=$(ECO2_BUILD)/7_fill.gds \
	  -rd changed="Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3" -r scripts/fill_compare.py
	$(FILL_RUN) -rd first=$(ECO2_BUILD)/7_fill.gds -rd second=$(ECO3_BUILD)/7_fill.gds \
	  -rd changed="Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4" -r scripts/fill_compare.py

# A window of the base's fill on Metal2 (blue) and Metal3 (red), wiring
# solid and fill hatched, from the edge of the logic into open channel B
FILL_PICTURE_WINDOW := 780 180 840 220

.PHONY: fill-picture
fill-picture: $(MCR_BUILD)/7_fill.gds
	QT_QPA_PLATFORM=offscreen $(FILL_RUN) -rd gds=$< -rd window="$(FILL_PICTURE_WINDOW)" \
	  -rd png=$(MCR_BUILD)/7_fill_window.png -r scripts/fill_picture.py
	convert $(MCR_BUILD)/7_fill_window.png -colors 64 runs/fill_window.png
