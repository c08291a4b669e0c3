# ============================================================================
# settings.tcl : layout settings of Biscuit-MCR
# ============================================================================

# ============================================================================
# Design
# ============================================================================

set top_module          mcr
set func_sdc            constraints/mcr_func.sdc
set cache_macro         RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_macro        RM_IHPSG13_2P_256x32_c2_bm_bist

# Liberty suffixes of the standard cells and the SRAMs at each corner
set corner_libraries [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]

# ============================================================================
# Floorplan
# ============================================================================

# Standard-cell area after the clock tree and hold repair of the trial run,
# and the macros. The core holds them at the target utilization, at 1.4:1,
# snapped down to whole sites (0.48 um) and rows (3.78 um), unless that die
# is larger than the specification's largest, which then sets the core.
set trial_cell_area_um2 891382
set macro_area_um2      751616
set max_die_area_um2    2509461
set target_util_pct     51
set final_util_pct      55
set util_tolerance_pct  4
set final_util_tolerance_pct 2
set core_width_um       1850.3
set core_height_um      1321.6
set core_margin_x_um    10.08
set core_margin_y_um    11.34

# Band heights between the macro tiers, from south to north. Channel A takes
# what is left.
set channel_b_um        173.88
set middle_band_um      143.64
set channel_a_min_um    300.0

# Macro keep-outs: rows cut all round, and a lighter strip along each pin edge
set macro_halo_um       6.0
set pin_strip_um        24.0
set pin_strip_density   50
set channel_b_density   65

# Channel B density that the placed layout is held to, in the base and in
# the final revision with its strong filter there
set channel_b_target_pct       35
set channel_b_tolerance_pct    6
set final_channel_b_target_pct 51

# Registers of the final revision's strong filter and their region in
# channel B, under the opening of tier 3
set strong_filter_pattern  u_deblock.u_strong*
set strong_region_width_um  270
set strong_region_height_um 60

# Smallest opening through tier 2 between CB2 and CB3
set tier2_opening_min_um 40.0

# ============================================================================
# Pins and routing layers
# ============================================================================

set pin_layers_h        {Metal3 Metal5}
set pin_layers_v        {Metal2 Metal4}
set signal_layers       Metal2-Metal5
set clock_layers        Metal2-Metal5
set gr_adjustment       0.30

# ============================================================================
# Power grid
# ============================================================================

set rail_width_um       0.44
set strap_layer         TopMetal1
set strap_width_um      3.2
set strap_pitch_um      50.4
set strap_offset_um     12.0
set macro_strap_layer   Metal5
set macro_strap_width   2.0
set macro_strap_pitch   12.0
set macro_strap_offset  3.0
set ir_drop_target_pct  3

# ============================================================================
# Scan
# ============================================================================

set scan_chains_core    6
set scan_chains_mem     2
set scan_balance_pct    10
set scan_tree_fanout    8
set scan_tree_buffers   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Repair never buffers the scan_en tree. Its drivers are sized to a slew
# target, and no net may pass 40% of Liberty's 2.5 ns slew limit or half of
# its driver's load limit.
set scan_tree_slew_ns       0.5
set scan_tree_slew_guard_ns 1.0
set scan_tree_load_share    0.5

# The synchronized resets get trees of the same kind, each reset with at
# least the given number of loads. The base's resets were buffered by repair.
set reset_trees             0
set reset_tree_min_sinks    64
set final_reset_trees       1

# ============================================================================
# Placement
# ============================================================================

# Tied SRAM inputs share a tie cell within this span along the pin edge
set share_sram_ties     1
set tie_cells           {sg13g2_tiehi sg13g2_tielo}
set tie_max_loads       8
set tie_max_span_um     40.0

set place_density       0.70
set place_seed          1
set place_setup_margin  0.0

# ============================================================================
# Clock tree and repair
# ============================================================================

set clock_max_fanout        8

# The root cell also starts the tree behind each clock gate, where most
# trees are one cell driving five or six registers. A buf_16 there took
# 6,600 um2 for no gain in slew or skew.
set clock_root_buffer       sg13g2_buf_2
# Leaves of up to eight sinks within 120 um, driven by buf_2 where that
# meets the slew aim. With a span of 60 um, 692 of the 813 clock gates
# drove two leaves of about three registers each.
set clock_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter  120

# SRAM clock taps: lead over the register leaves, and how a tap is chosen
set sram_clock_lead         0.25
set sram_tap_delay          0.15
set sram_tap_wire_ns_per_um 0.0005
set sram_tap_buffer         sg13g2_buf_4
set sram_tap_offset_um      12.0

set cts_setup_margin        0.0
set grt_setup_margin        0.3
set grt_slew_margin_pct     20
set grt_cap_margin_pct      20
set hold_uncertainty        0.05

# Hold on the placement and the global routes aims just under zero, since
# the hold repair pads every end that meets hold narrowly above that, and took
# 2,600 um2 for it. The ECO on the extracted routes keeps 30 ps in hand.
set hold_margin             -0.001
set eco_hold_margin         0.03
set sram_hold_margin        0.10

# Clock gates that the placer left across a macro row from their registers
# move to them, and the root's sinks in channel B and in the middle band
# hang on one buffer in the opening into their band. The base's tree was
# built without either.
set clock_gate_moves        0
set clock_band_entries      0
set clock_entry_buffer      sg13g2_buf_16
set clock_entry_inset_um    10.0
set final_clock_gate_moves   1
set final_clock_band_entries 1

# Limits of the clock report at the slow corner
set clock_insertion_max_ns  2.7
set clock_skew_max_ns       0.6
set sram_clock_lead_max     0.4

# ============================================================================
# ECO on the routed layout
# ============================================================================

# Sign-off scales the nominal extraction rules to these capacitances at its
# slow and fast corners. Rerouted nets read a little differently again, so
# the repair keeps a tenth of each limit in hand, and a round that still
# leaves a miss is followed by another.
set eco_rc_scales           {slow 1.12 fast 0.88}
set eco_slew_margin_pct     10
set eco_cap_margin_pct      10
set eco_setup_margin        0.05
set eco_rounds              3

# The ECO holds the clock skew of its own extraction 0.1 ns inside the
# limit, since the slow corner's extraction and the metal fill add up to
# 0.07 ns to it (run 51)
set eco_clock_skew_ns       0.5

# ============================================================================
# Routing and fill
# ============================================================================

set antenna_diode           sg13g2_antennanp
set antenna_ratio_margin    30
set fill_cells              {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# GDS
# ============================================================================

set gds_layer_map           libs.tech/klayout/tech/sg13g2.map
set gds_cell_files          {libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
                             libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
                             libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds}
