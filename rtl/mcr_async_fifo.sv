// ============================================================================
// mcr_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module mcr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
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
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               push;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign push           = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(push);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  // wr_ready is a flop that rises on the first edge after reset
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      wr_ready  <= wr_gray_next != (rd_gray_synced ^ WRAP_BITS);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (push) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  mcr_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign pop            = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (ADDR_BITS + 1)'(pop);
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      rd_valid  <= rd_gray_next != wr_gray_synced;
    end
  end

  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  mcr_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

endmodule
