// ============================================================================
// mcr_fill.sv : AXI4 read master for reference tile rows
// ============================================================================

module mcr_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_down,

  input  logic        freq_valid,
  output logic        freq_ready,
  input  logic [31:5] freq_addr,
  input  logic [4:0]  freq_slot,
  input  logic [2:0]  freq_row,

  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [4:0]  fill_slot,
  output logic [2:0]  fill_row,
  output logic [1:0]  fill_beat,
  output logic [63:0] fill_data,
  output logic        err_read_resp,

  input  logic        clk_mem,
  input  logic        mem_rst_n,
  input  logic        core_in_reset_m,
  output logic        drained_m,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast
);

  localparam int MAX_OUTSTANDING = 8;

  logic        request_valid;
  logic        request_pop;
  logic [34:0] request;

  logic        beat_wr_valid;
  logic        beat_wr_ready;
  logic [74:0] beat_wr_data;
  logic [74:0] beat_rd_data;
  logic        beat_error;

  logic        drain_active;
  logic        idle;
  logic [3:0]  outstanding;
  logic [26:0] read_addr;
  logic [7:0]  tag_ring [MAX_OUTSTANDING];
  logic [2:0]  ring_write;
  logic [2:0]  ring_read;
  logic [1:0]  beat_count;

  logic        slice_valid;
  logic        slice_ready;
  logic [65:0] slice_data;
  logic        slice_done;
  logic        burst_done;

  // ==========================================================================
  // Core side
  // ==========================================================================

  assign {beat_error, fill_slot, fill_row, fill_beat, fill_data} = beat_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_read_resp <= 1'b0;
    end else begin
      err_read_resp <= fill_valid & fill_ready & beat_error;
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  mcr_async_fifo #(
    .WIDTH (35),
    .DEPTH (4)
  ) u_request_fifo (
    .wr_clk       (clk),
    .wr_rst_n     (rst_n),
    .wr_peer_down (mem_down),
    .wr_valid     (freq_valid),
    .wr_ready     (freq_ready),
    .wr_data      ({freq_addr, freq_slot, freq_row}),
    .rd_clk       (clk_mem),
    .rd_rst_n     (mem_rst_n),
    .rd_peer_down (core_in_reset_m),
    .rd_valid     (request_valid),
    .rd_ready     (request_pop),
    .rd_data      (request)
  );

  mcr_async_fifo #(
    .WIDTH (75),
    .DEPTH (8)
  ) u_beat_fifo (
    .wr_clk       (clk_mem),
    .wr_rst_n     (mem_rst_n),
    .wr_peer_down (core_in_reset_m),
    .wr_valid     (beat_wr_valid),
    .wr_ready     (beat_wr_ready),
    .wr_data      (beat_wr_data),
    .rd_clk       (clk),
    .rd_rst_n     (rst_n),
    .rd_peer_down (mem_down),
    .rd_valid     (fill_valid),
    .rd_ready     (fill_ready),
    .rd_data      (beat_rd_data)
  );

  // ==========================================================================
  // Drain after a core reset
  // ==========================================================================

  // The drain runs on after rst_core_n is released, so drained_m is a level
  // that a core reset clears while bursts are outstanding and that stays set
  // in normal operation.
  assign idle = outstanding == '0;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      drain_active <= 1'b0;
      drained_m    <= 1'b1;
    end else begin
      drain_active <= core_in_reset_m | (drain_active & ~idle);
      if (core_in_reset_m | drain_active) begin
        drained_m <= idle;
      end
    end
  end

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  // One request every other cycle at most, so arready meets only the valid flop
  assign request_pop = request_valid & ~drain_active & ~axi_arvalid
                     & (outstanding != 4'(MAX_OUTSTANDING));

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_arvalid <= 1'b0;
      read_addr   <= '0;
      ring_write  <= '0;
      for (int i = 0; i < MAX_OUTSTANDING; i++) begin
        tag_ring[i] <= '0;
      end
    end else begin
      if (request_pop) begin
        axi_arvalid          <= 1'b1;
        read_addr            <= request[34:8];
        tag_ring[ring_write] <= request[7:0];
        ring_write           <= ring_write + 3'd1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  assign axi_araddr  = {read_addr, 5'b00000};
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'd1;

  // ==========================================================================
  // Read data channel
  // ==========================================================================

  mcr_reg_slice #(
    .WIDTH (66)
  ) u_read_slice (
    .clk       (clk_mem),
    .rst_n     (mem_rst_n),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rlast, |axi_rresp, axi_rdata}),
    .out_valid (slice_valid),
    .out_ready (slice_ready),
    .out_data  (slice_data)
  );

  // Beats of a drain are taken and dropped
  assign slice_ready   = beat_wr_ready | drain_active;
  assign slice_done    = slice_valid & slice_ready;
  assign burst_done    = slice_done & slice_data[65];
  assign beat_wr_valid = slice_valid & ~drain_active;
  assign beat_wr_data  = {slice_data[64], tag_ring[ring_read], beat_count, slice_data[63:0]};

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      beat_count  <= '0;
      ring_read   <= '0;
      outstanding <= '0;
    end else begin
      if (burst_done) begin
        beat_count <= '0;
        ring_read  <= ring_read + 3'd1;
      end else if (slice_done) begin
        beat_count <= beat_count + 2'd1;
      end
      outstanding <= outstanding + 4'(request_pop) - 4'(burst_done);
    end
  end

endmodule
