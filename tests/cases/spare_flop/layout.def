# ============================================================================
# layout.def : spare group with one spare flop in use
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

COMPONENTS 31 ;
    - spare_g00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - spare_g00_buf_8_0 sg13g2_buf_8 + PLACED ( 100000 96220 ) N ;
    - spare_g00_inv_2_0 sg13g2_inv_2 + PLACED ( 90000 100000 ) N ;
    - spare_g00_tie_0 sg13g2_tielo + PLACED ( 92000 100000 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_8 + PLACED ( 40000 140000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_2 + PLACED ( 60000 140000 ) N ;
    - clkbuf_leaf_1_clk_core sg13g2_buf_2 + PLACED ( 80000 140000 ) N ;
    - clockgate_0 sg13g2_slgcp_1 + PLACED ( 100000 140000 ) N ;
    - clkbuf_leaf_2_gclk_0 sg13g2_buf_2 + PLACED ( 120000 140000 ) N ;
    - clkbuf_leaf_0_clk_mem sg13g2_buf_2 + PLACED ( 140000 140000 ) N ;
    - core_sync sg13g2_sdfrbpq_1 + PLACED ( 40000 80000 ) N ;
    - mem_sync sg13g2_sdfrbpq_1 + PLACED ( 140000 80000 ) N ;
    - sync_tie sg13g2_tiehi + PLACED ( 80000 80000 ) N ;
    - reset_tree_0 sg13g2_buf_4 + PLACED ( 60000 90000 ) N ;
    - reset_tree_1 sg13g2_buf_4 + PLACED ( 80000 90000 ) N ;
    - reset_tree_2 sg13g2_buf_4 + PLACED ( 140000 90000 ) N ;
    - scan_tree_0 sg13g2_buf_8 + PLACED ( 60000 130000 ) N ;
    - scan_tree_1 sg13g2_buf_4 + PLACED ( 80000 130000 ) N ;
    - g0 sg13g2_nand2_1 + PLACED ( 120000 100000 ) N ;
    - g1 sg13g2_nand2_1 + PLACED ( 120000 103780 ) N ;
    - r0 sg13g2_sdfrbpq_1 + PLACED ( 60000 110000 ) N ;
    - r1 sg13g2_sdfrbpq_1 + PLACED ( 80000 110000 ) N ;
    - r2 sg13g2_sdfrbpq_1 + PLACED ( 100000 110000 ) N ;
    - r3 sg13g2_sdfrbpq_1 + PLACED ( 120000 110000 ) N ;
    - r4 sg13g2_sdfrbpq_1 + PLACED ( 60000 113780 ) N ;
    - r5 sg13g2_sdfrbpq_1 + PLACED ( 80000 113780 ) N ;
    - r6 sg13g2_sdfrbpq_1 + PLACED ( 100000 113780 ) N ;
    - r7 sg13g2_sdfrbpq_1 + PLACED ( 120000 113780 ) N ;
    - r8 sg13g2_sdfrbpq_1 + PLACED ( 60000 117560 ) N ;
    - m0 sg13g2_sdfrbpq_1 + PLACED ( 140000 110000 ) N ;
    - m1 sg13g2_sdfrbpq_1 + PLACED ( 140000 113780 ) N ;
END COMPONENTS

PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + PLACED ( 40000 399620 ) N ;
    - clk_mem + NET clk_mem + DIRECTION INPUT + USE CLOCK + PLACED ( 399620 200000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 60000 399620 ) N ;
    - rst_mem_n + NET rst_mem_n + DIRECTION INPUT + USE SIGNAL + PLACED ( 399620 220000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 200000 ) N ;
END PINS

NETS 27 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_leaf_0_clk_core A ) ( clkbuf_leaf_1_clk_core A ) ( clockgate_0 CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( core_sync CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk_core ( clkbuf_leaf_1_clk_core X ) ( r4 CLK ) ( r5 CLK ) ( r6 CLK ) ( r7 CLK ) ( spare_g00_sdfrbpq_1_0 CLK ) + USE CLOCK ;
    - gclk_0 ( clockgate_0 GCLK ) ( clkbuf_leaf_2_gclk_0 A ) + USE CLOCK ;
    - clknet_leaf_gclk_0 ( clkbuf_leaf_2_gclk_0 X ) ( r8 CLK ) + USE CLOCK ;
    - clk_mem ( PIN clk_mem ) ( clkbuf_leaf_0_clk_mem A ) + USE CLOCK ;
    - clknet_leaf_0_clk_mem ( clkbuf_leaf_0_clk_mem X ) ( m0 CLK ) ( m1 CLK ) ( mem_sync CLK ) + USE CLOCK ;
    - gate_enable ( g1 Y ) ( clockgate_0 GATE ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( core_sync RESET_B ) + USE SIGNAL ;
    - rst_mem_n ( PIN rst_mem_n ) ( mem_sync RESET_B ) + USE SIGNAL ;
    - sync_high ( sync_tie L_HI ) ( core_sync D ) ( mem_sync D ) + USE SIGNAL ;
    - core_reset ( core_sync Q ) ( reset_tree_0 A ) ( reset_tree_1 A ) + USE SIGNAL ;
    - core_reset_0 ( reset_tree_0 X ) ( r0 RESET_B ) ( r1 RESET_B ) ( r2 RESET_B ) ( r3 RESET_B ) ( r4 RESET_B ) ( r5 RESET_B ) ( r6 RESET_B ) ( r7 RESET_B ) + USE SIGNAL ;
    - core_reset_1 ( reset_tree_1 X ) ( r8 RESET_B ) ( spare_g00_buf_8_0 A ) + USE SIGNAL ;
    - spare_reset ( spare_g00_buf_8_0 X ) ( spare_g00_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - mem_reset ( mem_sync Q ) ( reset_tree_2 A ) + USE SIGNAL ;
    - mem_reset_0 ( reset_tree_2 X ) ( m0 RESET_B ) ( m1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_tree_0 A ) ( scan_tree_1 A ) + USE SIGNAL ;
    - scan_en_0 ( scan_tree_0 X ) ( r0 SCE ) ( r1 SCE ) ( r2 SCE ) ( r3 SCE ) ( r4 SCE ) ( r5 SCE ) ( r6 SCE ) ( r7 SCE ) + USE SIGNAL ;
    - scan_en_1 ( scan_tree_1 X ) ( r8 SCE ) ( m0 SCE ) ( m1 SCE ) ( clockgate_0 SCE ) ( spare_g00_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - r0_q ( r0 Q ) ( g0 A ) ( r1 D ) + USE SIGNAL ;
    - r1_q ( r1 Q ) ( g0 B ) ( g1 A ) + USE SIGNAL ;
    - next_state ( g0 Y ) ( spare_g00_sdfrbpq_1_0 D ) + USE SIGNAL ;
    - r8_q ( r8 Q ) ( spare_g00_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_q ( spare_g00_sdfrbpq_1_0 Q ) ( g1 B ) ( m0 SCD ) + USE SIGNAL ;
    - spare_g00_tie_0_lo ( spare_g00_tie_0 L_LO ) ( spare_g00_inv_2_0 A ) + USE SIGNAL ;
END NETS

END DESIGN
