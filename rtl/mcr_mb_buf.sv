// ============================================================================
// mcr_mb_buf.sv : macroblock buffer with half ownership
// ============================================================================

module mcr_mb_buf (
  input  logic        clk,
  input  logic        rst_n,

  // Macroblock start and filter release
  input  logic        mb_start,
  input  logic        mb_start_half,
  input  logic        half_release,
  input  logic        half_release_id,
  output logic [1:0]  mbb_half_free,
  output logic [6:0]  mbb_progress0,
  output logic [6:0]  mbb_progress1,

  // Port A, packer writes and first-pass reads
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        write_final,
  input  logic        read_request,
  input  logic [7:0]  read_addr,
  output logic        read_grant,
  output logic [31:0] read_data,

  // Port B, filter
  input  logic        mbb_b_en,
  input  logic        mbb_b_we,
  input  logic [7:0]  mbb_b_addr,
  input  logic [31:0] mbb_b_din,
  output logic [31:0] mbb_b_dout
);

  // --------------------------------------------------------------------------
  // Half ownership
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbb_half_free <= 2'b11;
    end else begin
      if (mb_start) begin
        mbb_half_free[mb_start_half] <= 1'b0;
      end
      if (half_release) begin
        mbb_half_free[half_release_id] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final-pass write progress
  // --------------------------------------------------------------------------

  logic final_write;

  assign final_write = write_en & write_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbb_progress0 <= '0;
      mbb_progress1 <= '0;
    end else begin
      if (mb_start && !mb_start_half) begin
        mbb_progress0 <= '0;
      end else if (final_write && !write_addr[7]) begin
        mbb_progress0 <= mbb_progress0 + 7'd1;
      end
      if (mb_start && mb_start_half) begin
        mbb_progress1 <= '0;
      end else if (final_write && write_addr[7]) begin
        mbb_progress1 <= mbb_progress1 + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  // A write takes port A, and a read waits for a cycle without one
  logic       a_en;
  logic [7:0] a_addr;

  assign read_grant = read_request & ~write_en;
  assign a_en       = write_en | read_request;
  assign a_addr     = write_en ? write_addr : read_addr;

  mcr_sram_tp256x32 u_buffer (
    .clk    (clk),
    .a_en   (a_en),
    .a_we   (write_en),
    .a_addr (a_addr),
    .a_din  (write_data),
    .a_dout (read_data),
    .b_en   (mbb_b_en),
    .b_we   (mbb_b_we),
    .b_addr (mbb_b_addr),
    .b_din  (mbb_b_din),
    .b_dout (mbb_b_dout)
  );

endmodule
