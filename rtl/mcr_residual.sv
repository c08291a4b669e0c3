// ============================================================================
// mcr_residual.sv : residual ping-pong buffer and group queue
// ============================================================================

module mcr_residual (
  input  logic        clk,
  input  logic        rst_n,

  // Residual port
  input  logic        res_valid,
  output logic        res_ready,
  // Bits 31:30 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] res_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        res_credit,

  // Residual groups
  output logic [39:0] res_group,
  output logic [3:0]  res_count,
  input  logic        res_pop
);

  // --------------------------------------------------------------------------
  // Port side
  // --------------------------------------------------------------------------

  logic        accept;
  logic [7:0]  accept_address;
  logic [7:0]  accept_next;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [29:0] write_data;
  logic [1:0]  half_full;
  logic [1:0]  half_full_next;
  logic [1:0]  half_filled;
  logic [1:0]  half_released;

  assign accept      = res_valid & res_ready;
  assign accept_next = accept_address + {7'd0, accept};

  // A half belongs to the reader from its last accepted word until its release
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_filled[half] = accept & (accept_address == {half[0], 7'd127});
    end
  end

  assign half_full_next = (half_full | half_filled) & ~half_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready      <= 1'b0;
      accept_address <= 8'd0;
      write_valid    <= 1'b0;
      half_full      <= 2'b00;
    end else begin
      res_ready      <= ~half_full_next[accept_next[7]];
      accept_address <= accept_next;
      write_valid    <= accept;
      half_full      <= half_full_next;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= res_data[29:0];
    if (accept) begin
      write_address <= accept_address;
    end
  end

  // --------------------------------------------------------------------------
  // Ping-pong buffer
  // --------------------------------------------------------------------------

  logic        read_issue;
  logic [7:0]  read_address;

  // Port A is never read, and bits 31:30 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_dout;
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  mcr_sram_tp256x32 u_buffer (
    .clk    (clk),
    .a_en   (write_valid),
    .a_we   (1'b1),
    .a_addr (write_address),
    .a_din  ({2'b00, write_data}),
    .a_dout (write_port_dout),
    .b_en   (read_issue),
    .b_we   (1'b0),
    .b_addr (read_address),
    .b_din  (32'd0),
    .b_dout (read_word)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic [1:0]  read_phase;
  logic        read_last;
  logic        read_half;
  logic        word_valid;
  logic [1:0]  word_phase;
  logic        word_last;
  logic        word_half;
  logic [29:0] word;
  logic [29:0] carry;
  logic [3:0]  queue_count;
  logic        group_push;
  logic [39:0] group;

  // Two words can be in flight, each adding at most one group
  assign read_issue = half_full[read_address[7]] & ({1'b0, queue_count} + {4'd0, read_valid} + {4'd0, word_valid} < 5'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      read_valid   <= 1'b0;
      word_valid   <= 1'b0;
      res_credit   <= 1'b0;
    end else begin
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
      read_valid <= read_issue;
      word_valid <= read_valid;
      res_credit <= word_valid & word_last;
    end
  end

  // The SRAM output goes straight into a register because its access time leaves little of the cycle
  always_ff @(posedge clk) begin
    read_phase <= read_address[1:0];
    read_last  <= (read_address[6:0] == 7'd127);
    read_half  <= read_address[7];
    word_phase <= read_phase;
    word_last  <= read_last;
    word_half  <= read_half;
    word       <= read_word[29:0];
  end

  assign half_released = {2{word_valid & word_last}} & {word_half, ~word_half};

  // --------------------------------------------------------------------------
  // Group assembly
  // --------------------------------------------------------------------------

  // Four words of three residuals make three groups of four
  always_comb begin
    case (word_phase)
      2'd1:    group = {word[9:0], carry[29:0]};
      2'd2:    group = {word[19:0], carry[19:0]};
      default: group = {word[29:0], carry[9:0]};
    endcase
  end

  assign group_push = word_valid & (word_phase != 2'd0);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (word_phase)
        2'd0:    carry <= word;
        2'd1:    carry[19:0] <= word[29:10];
        2'd2:    carry[9:0] <= word[29:20];
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Group queue
  // --------------------------------------------------------------------------

  logic [39:0] queue_group [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (group_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (res_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (group_push && !res_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (!group_push && res_pop) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_push) begin
      queue_group[queue_write] <= group;
    end
  end

  assign res_group = queue_group[queue_read];
  assign res_count = queue_count;

endmodule
