// ============================================================================
// mcr_residual.sv : residual ping-pong buffer and sample queue
// ============================================================================

module mcr_residual
  import mcr_pkg::*;
(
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

  // Sample queue
  output logic                 res_push,
  output logic [LANES*10-1:0]  res_head,
  input  logic                 res_pop,
  input  logic [2:0]           pop_count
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

  localparam int QUEUE_WORDS = 12;
  localparam int WINDOW      = (LANES + 4) / 3;

  logic        read_valid;
  logic        read_last;
  logic        read_half;
  logic        word_valid;
  logic        word_last;
  logic        word_half;
  logic [29:0] word;
  logic [3:0]  queue_words;

  // A word is read only when the queue has an entry for it and for every
  // word already in flight
  assign read_issue = half_full[read_address[7]]
                    & ({1'b0, queue_words} + {4'd0, read_valid} + {4'd0, word_valid} < 5'(QUEUE_WORDS));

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
    read_last <= (read_address[6:0] == 7'd127);
    read_half <= read_address[7];
    word_last <= read_last;
    word_half <= read_half;
    word      <= read_word[29:0];
  end

  assign half_released = {2{word_valid & word_last}} & {word_half, ~word_half};
  assign res_push      = word_valid;

  // --------------------------------------------------------------------------
  // Sample queue
  // --------------------------------------------------------------------------

  // Whole words are queued, and the head is a word and a residual in it.
  // Stage T takes the next pop_count residuals, up to LANES.
  logic [29:0] queue_word [QUEUE_WORDS];
  logic [3:0]  queue_write;
  logic [3:0]  head_word;
  logic [1:0]  head_offset;
  logic [3:0]  head_next;
  logic [1:0]  head_step;
  logic [1:0]  offset_next;

  function automatic logic [3:0] wrap(input logic [3:0] index, input logic [1:0] step);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, step};
    return (sum >= 5'(QUEUE_WORDS)) ? 4'(sum - 5'(QUEUE_WORDS)) : sum[3:0];
  endfunction

  // Position after the pop, as whole words passed and the residual in the next
  always_comb begin
    logic [3:0] position;
    position = {2'd0, head_offset} + (res_pop ? {1'b0, pop_count} : 4'd0);
    if (position >= 4'd6) begin
      head_step   = 2'd2;
      offset_next = 2'(position - 4'd6);
    end else if (position >= 4'd3) begin
      head_step   = 2'd1;
      offset_next = 2'(position - 4'd3);
    end else begin
      head_step   = 2'd0;
      offset_next = position[1:0];
    end
  end

  assign head_next = wrap(head_word, head_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      head_word   <= 4'd0;
      head_offset <= 2'd0;
      queue_words <= 4'd0;
    end else begin
      if (word_valid) begin
        queue_write <= wrap(queue_write, 2'd1);
      end
      head_word   <= head_next;
      head_offset <= offset_next;
      queue_words <= queue_words + {3'd0, word_valid} - {2'd0, head_step};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue_word[queue_write] <= word;
    end
  end

  // The head word and the next ones hold every residual that a group can take
  logic [30*WINDOW-1:0] window;

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      window[30*entry +: 30] = queue_word[wrap(head_word, 2'(entry))];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      res_head[10*lane +: 10] = window[10*({3'd0, head_offset} + 5'(lane)) +: 10];
    end
  end

endmodule
