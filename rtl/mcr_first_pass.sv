// ============================================================================
// mcr_first_pass.sv : first-pass read-back for the second pass
// ============================================================================

module mcr_first_pass
  import mcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Port A writes of the packer
  input  logic                 write_en,
  input  logic [7:0]           write_addr,
  input  logic                 write_final,

  // Port A reads in cycles without a write
  output logic                 read_request,
  output logic [7:0]           read_addr,
  input  logic                 read_grant,
  input  logic [31:0]          read_data,

  // Sample queue
  output logic                 first_push,
  output logic [LANES*8-1:0]   first_head,
  input  logic                 first_pop,
  input  logic [2:0]           pop_count
);

  localparam int QUEUE_WORDS = 8;
  localparam int WINDOW      = (LANES + 6) / 4;

  // --------------------------------------------------------------------------
  // Words written by the first pass
  // --------------------------------------------------------------------------

  // First-pass words are written in order. The write of word 0 opens a new
  // first pass, and by then every word of the previous one has been read,
  // because its second pass has taken all 384 samples.
  logic       half;
  logic [6:0] written;
  logic [6:0] next_word;
  logic       first_write;

  assign first_write = write_en & ~write_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half      <= 1'b0;
      written   <= 7'd0;
      next_word <= 7'd0;
    end else begin
      if (first_write) begin
        half    <= write_addr[7];
        written <= write_addr[6:0] + 7'd1;
      end
      if (first_write && write_addr[6:0] == 7'd0) begin
        next_word <= 7'd0;
      end else if (read_grant) begin
        next_word <= next_word + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic        fetch_valid;
  logic        word_valid;
  logic [31:0] word;
  logic [3:0]  queue_words;

  assign read_request = (next_word < written)
                      & ({1'b0, queue_words} + {4'd0, fetch_valid} + {4'd0, word_valid} < 5'(QUEUE_WORDS));
  assign read_addr    = {half, next_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_grant;
      word_valid  <= fetch_valid;
    end
  end

  // The SRAM output goes straight into a register because its access time leaves little of the cycle
  always_ff @(posedge clk) begin
    word <= read_data;
  end

  assign first_push = word_valid;

  // --------------------------------------------------------------------------
  // Sample queue
  // --------------------------------------------------------------------------

  logic [31:0] queue_word [QUEUE_WORDS];
  logic [2:0]  queue_write;
  logic [4:0]  head;
  logic [4:0]  head_next;
  logic [1:0]  head_step;

  assign head_next = head + (first_pop ? {2'd0, pop_count} : 5'd0);
  assign head_step = 2'(head_next[4:2] - head[4:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      head        <= 5'd0;
      queue_words <= 4'd0;
    end else begin
      if (word_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      head        <= head_next;
      queue_words <= queue_words + {3'd0, word_valid} - {2'd0, head_step};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue_word[queue_write] <= word;
    end
  end

  // The head word and the next ones hold every sample that a group can take
  logic [32*WINDOW-1:0] window;

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      window[32*entry +: 32] = queue_word[3'(head[4:2] + 3'(entry))];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_head[8*lane +: 8] = window[8*({3'd0, head[1:0]} + 5'(lane)) +: 8];
    end
  end

endmodule
