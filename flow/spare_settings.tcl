# ============================================================================
# spare_settings.tcl : spare-cell groups of the production layout
# ============================================================================

# Group contents, master and count. Every input is tied low, the flop's
# reset included, so an unused flop holds 0 with its clock stopped.
set spare_mix_standard {
    sg13g2_inv_2      1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_mux2_1     1
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_buf_8      1
    sg13g2_sdfrbpq_1  1
    sg13g2_antennanp  1
}

# Groups among the units where late changes fall carry twice the simple
# gates, the muxes and the flops
set spare_mix_dense {
    sg13g2_inv_2      2
    sg13g2_nand2_1    3
    sg13g2_nor2_1     3
    sg13g2_a21oi_1    2
    sg13g2_o21ai_1    2
    sg13g2_mux2_1     2
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_buf_8      1
    sg13g2_sdfrbpq_1  2
    sg13g2_tiehi      1
    sg13g2_antennanp  1
}

set spare_tie_cell        sg13g2_tielo

# Types that a metal-only patch is mapped to. The buffer is there because
# the mapping needs one; a patch that takes it must find a free one.
set spare_patch_types     {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_buf_8}
set spare_prefix          spare

# Reach: every functional register lies within this distance of a group's
# centre. A group takes the dense mix when half of the registers nearest to
# it, or at least the given number, belong to the late-change units.
set spare_reach_um        120.0
set spare_dense_reach_um  120.0
set spare_reach_margin_um 10.0
set spare_dense_units     {u_cmd_front u_status u_writer u_deblock}
set spare_dense_share     0.5
set spare_dense_registers 25

# Candidate centres on a grid, clear of the macros by the halo and with at
# least this much fill area within the group's window
set spare_grid_um         10.0
set spare_window_um       60.0
set spare_free_factor     1.5

# A spare stands where no Metal1 wire of a signal net passes within the
# margin, and its pins where no Metal2 wire does, since the routes beside
# the spares are held in place. Its cells lie within the span of the centre.
set spare_wire_margin_um  0.3
set spare_group_span_um   60.0
set spare_flop_near_um    20.0

# Share of the placed cells that the spares may take
set spare_share_min_pct   1.5
set spare_share_max_pct   3.0
