// ============================================================================
// crossings.sv : checks bound into the block for the crossing check
// ============================================================================

// Every dual-clock FIFO
bind mcr_async_fifo crossings_check check (
  .wr_clk     (wr_clk),
  .wr_rst_n   (wr_rst_n),
  .push       (push),
  .wr_index   (3'(wr_binary[ADDR_BITS-1:0])),
  .wr_data    (128'(wr_data)),
  .rd_clk     (rd_clk),
  .pop        (pop),
  .rd_index   (3'(rd_binary[ADDR_BITS-1:0])),
  .index_bits (2'(ADDR_BITS))
);

// Pins and fabric
bind mcr crossings_env env (
  .clk_core   (clk_core),
  .clk_mem    (clk_mem),
  .rst_core_n (rst_core_n),
  .rst_mem_n  (rst_mem_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .fabric     (128'({axi_arready, axi_rvalid, axi_rdata, axi_rresp, axi_rlast, axi_awready,
                     axi_wready, axi_bvalid, axi_bresp}))
);

// Inputs from the units that the check cuts
bind mcr_writer crossings_inputs writer_inputs (
  .clk    (clk),
  .rst_n  (rst_n),
  .inputs (128'({link_valid, link_data, seg_valid, seg_plane, seg_y, seg_mb_x, seg_data,
                 seg_last, pic_flushed}))
);

bind mcr_fill crossings_inputs fill_inputs (
  .clk    (clk),
  .rst_n  (rst_n),
  .inputs (128'({freq_valid, freq_addr, freq_slot, freq_row, fill_ready}))
);
