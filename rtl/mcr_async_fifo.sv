// ============================================================================
// mcr_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module mcr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_down,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_down,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // Full when the pointers differ only in their two top Gray bits
  localparam logic [ADDR_BITS:0] WRAP_BITS = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);

  logic [WIDTH-1:0]   storage [DEPTH];

  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] wr_gray_early;
  logic [ADDR_BITS:0] wr_gray_late;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               wr_not_full;
  logic               push;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] rd_gray_early;
  logic [ADDR_BITS:0] rd_gray_late;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               rd_not_empty;
  logic               pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign wr_ready       = wr_not_full & ~wr_peer_down;
  assign push           = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(push);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  // The read pointer passes four flops against the two of peer_down, so a
  // pointer cleared by the other reset arrives only once this side is clear.
  mcr_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_early)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary      <= '0;
      wr_gray        <= '0;
      wr_not_full    <= 1'b0;
      rd_gray_late   <= '0;
      rd_gray_synced <= '0;
    end else if (wr_peer_down) begin
      wr_binary      <= '0;
      wr_gray        <= '0;
      wr_not_full    <= 1'b0;
      rd_gray_late   <= '0;
      rd_gray_synced <= '0;
    end else begin
      wr_binary      <= wr_binary_next;
      wr_gray        <= wr_gray_next;
      wr_not_full    <= wr_gray_next != (rd_gray_synced ^ WRAP_BITS);
      rd_gray_late   <= rd_gray_early;
      rd_gray_synced <= rd_gray_late;
    end
  end

  // Storage has no reset because the read side may be taking an entry when
  // the write side's reset arrives.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_valid       = rd_not_empty & ~rd_peer_down;
  assign pop            = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(pop);
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_data        = storage[rd_binary[ADDR_BITS-1:0]];

  mcr_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_early)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary      <= '0;
      rd_gray        <= '0;
      rd_not_empty   <= 1'b0;
      wr_gray_late   <= '0;
      wr_gray_synced <= '0;
    end else if (rd_peer_down) begin
      rd_binary      <= '0;
      rd_gray        <= '0;
      rd_not_empty   <= 1'b0;
      wr_gray_late   <= '0;
      wr_gray_synced <= '0;
    end else begin
      rd_binary      <= rd_binary_next;
      rd_gray        <= rd_gray_next;
      rd_not_empty   <= rd_gray_next != wr_gray_synced;
      wr_gray_late   <= wr_gray_early;
      wr_gray_synced <= wr_gray_late;
    end
  end

endmodule
