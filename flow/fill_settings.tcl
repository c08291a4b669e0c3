# ============================================================================
# fill_settings.tcl : keep-outs, spacings and tiles of the density fill
# ============================================================================

# Read by flow/density_fill.py. Lengths in um.

# Bands inside the die edge, by layer
set fill_edge_activ_um      2.0
set fill_edge_metal_um      2.0
set fill_edge_top_um        4.0

# Keep-outs
set fill_pin_depth_um       4.0
set fill_pin_side_um        1.0
set fill_row_gap_um         0.6
set fill_macro_gap_um       1.5
set fill_sram_edge_um      2.0
set fill_sram_edge_layers   {Metal2 Metal3}

# Metal spacing by class of the neighbouring shape
set fill_space_supply_um    0.5
set fill_space_signal_um   {1.0 0.45 0.45 1.0 1.0}
set fill_space_listed_um   0.75
set fill_space_top_um       4.0
set fill_space_guarded_um   2.0
set fill_cover_guarded_um  0.5
set fill_cover_layers      1

# Front-end spacing to the cells' and macros' own shapes
set fill_space_activ_um     0.6
set fill_space_gate_um      1.2

# Tiles as width and height pairs, largest first, and the gap between tiles
set fill_metal_tiles_um     {4.0 4.0  2.0 2.0  1.0 4.0  4.0 1.0  1.0 2.0  2.0 1.0  1.0 1.0}
set fill_metal_gap_um      0.45
set fill_activ_tiles_um     {4.0 4.0  2.0 2.0  1.0 3.0  3.0 1.0  1.0 1.0}
set fill_activ_gap_um       0.5
set fill_top_tiles_um      {5.0 10.0}
set fill_top_gap_um         3.0
