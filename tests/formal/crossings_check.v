// ============================================================================
// crossings_check.v : crossing FIFO entries against reset assertion
// ============================================================================

// Runs on the solver's global step, so it sees every value that changes
// between two clock edges. The storage takes its enable, index and data at a
// rising write edge, so each must be settled there. A change between two
// edges, as an asynchronous reset assertion gives, can reach that edge half
// done.
//
// With CROSSINGS_ENTRIES the check follows such a write to the read side. The
// edge after an unsettled change can write any entry whose index mixes the
// old and new index bits. Those entries stay marked until written again with
// every control settled, and the read side must never take one.

module crossings_check (
  input         wr_clk,
  input         wr_rst_n,
  input         push,
  input [2:0]   wr_index,
  input [127:0] wr_data,
  input         rd_clk,
  input         pop,
  input [2:0]   rd_index,
  input [1:0]   index_bits
);

  reg         started = 1'b0;
  reg         wr_clk_before = 1'b0;
  reg         rd_clk_before = 1'b0;
  reg         push_before = 1'b0;
  reg [2:0]   wr_index_before = 3'd0;
  reg [127:0] wr_data_before = 128'd0;
  reg         pop_before = 1'b0;
  reg [2:0]   rd_index_before = 3'd0;
  reg         wr_rst_n_before = 1'b0;

  // Changes since the last rising write edge
  reg         moved = 1'b0;
  reg         push_seen = 1'b0;
  reg [2:0]   index_mixed = 3'd0;

  reg [7:0]   marked = 8'd0;
  reg [2:0]   high_edges = 3'd0;
  reg         released = 1'b0;
  reg         reset_fell = 1'b0;
  reg [1:0]   since_push = 2'd3;

  wire        wr_rise = wr_clk && !wr_clk_before;
  wire        rd_rise = rd_clk && !rd_clk_before;
  wire [2:0]  index_mask = index_bits == 2'd3 ? 3'b111 : index_bits == 2'd2 ? 3'b011 : 3'b001;
  wire        changed = push != push_before || wr_index != wr_index_before || wr_data != wr_data_before;

  integer entry;

  always @($global_clock) begin
    started         <= 1'b1;
    wr_clk_before   <= wr_clk;
    rd_clk_before   <= rd_clk;
    push_before     <= push;
    wr_index_before <= wr_index;
    wr_data_before  <= wr_data;
    pop_before      <= pop;
    rd_index_before <= rd_index;
    wr_rst_n_before <= wr_rst_n;

    // Storage write at a rising write edge, from the values before it
    if (started && wr_rise) begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        if (moved && (push_seen || push_before) &&
            (((entry[2:0] ^ wr_index_before) & ~index_mixed & index_mask) == 3'd0) &&
            (entry[2:0] & ~index_mask) == 3'd0)
          marked[entry] <= 1'b1;
      end
      if (!moved && push_before)
        marked[wr_index_before & index_mask] <= 1'b0;
      moved       <= 1'b0;
      push_seen   <= 1'b0;
      index_mixed <= 3'd0;
    end else if (started && changed) begin
      moved       <= 1'b1;
      push_seen   <= push_seen || push || push_before;
      index_mixed <= index_mixed | (wr_index ^ wr_index_before);
    end

    // A reset that follows four write edges out of reset, so that the
    // flops' first values do not count as a release
    if (!wr_rst_n)
      high_edges <= 3'd0;
    else if (started && wr_rise && high_edges != 3'd4)
      high_edges <= high_edges + 3'd1;
    if (high_edges == 3'd4)
      released <= 1'b1;
    if (started && released && wr_rst_n_before && !wr_rst_n)
      reset_fell <= 1'b1;

    // Write edges since the last push, up to three
    if (started && wr_rise)
      since_push <= push_before ? 2'd0 : since_push == 2'd3 ? 2'd3 : since_push + 2'd1;
  end

  // Storage write controls settled at every rising write edge: the enable
  // and the index change only at the edge, and the data only at the edge or
  // while the enable is low before and after the change
  always @* begin
    if (started && !wr_rise) begin
      assert (push == push_before && wr_index == wr_index_before);
      if (push || push_before)
        assert (wr_data == wr_data_before);
    end
  end

  // Entries taken by the read side
`ifdef CROSSINGS_ENTRIES
  always @* begin
    if (started && rd_rise && pop_before)
      assert (!marked[rd_index_before & index_mask]);
  end
`endif

  // After the first release, the write side's reset asserted within two
  // write edges of a push (a block that closes its writes one edge before
  // the reset never pushes as it falls), and the read side taking an entry
  // while the write side is in reset
  always @* begin
    if (started)
      cover (released && wr_rst_n_before && !wr_rst_n && (push_before || since_push <= 2'd1));
    if (started && rd_rise && pop_before)
      cover (reset_fell && !wr_rst_n);
  end

endmodule

// Clocks run free and the test inputs stay low. Each reset pin starts low
// and, once low, stays low for 8 rising edges of each clock. The fabric's
// answers change only at a rising edge of clk_mem or while rst_mem_n is low.
module crossings_env (
  input         clk_core,
  input         clk_mem,
  input         rst_core_n,
  input         rst_mem_n,
  input         test_mode,
  input         scan_en,
  input [127:0] fabric
);

  reg         started = 1'b0;
  reg         core_before = 1'b0;
  reg         mem_before = 1'b0;
  reg         rst_core_before = 1'b0;
  reg         rst_mem_before = 1'b0;
  reg [127:0] fabric_before = 128'd0;
  reg [3:0]   core_low_core = 4'd0;
  reg [3:0]   core_low_mem = 4'd0;
  reg [3:0]   mem_low_core = 4'd0;
  reg [3:0]   mem_low_mem = 4'd0;

  wire core_rise = clk_core && !core_before;
  wire mem_rise  = clk_mem && !mem_before;

  always @($global_clock) begin
    started         <= 1'b1;
    core_before     <= clk_core;
    mem_before      <= clk_mem;
    rst_core_before <= rst_core_n;
    rst_mem_before  <= rst_mem_n;
    fabric_before   <= fabric;

    // Edges counted while each pin is low
    if (rst_core_n) begin
      core_low_core <= 4'd0;
      core_low_mem  <= 4'd0;
    end else begin
      if (core_rise && core_low_core != 4'd15)
        core_low_core <= core_low_core + 4'd1;
      if (mem_rise && core_low_mem != 4'd15)
        core_low_mem <= core_low_mem + 4'd1;
    end
    if (rst_mem_n) begin
      mem_low_core <= 4'd0;
      mem_low_mem  <= 4'd0;
    end else begin
      if (core_rise && mem_low_core != 4'd15)
        mem_low_core <= mem_low_core + 4'd1;
      if (mem_rise && mem_low_mem != 4'd15)
        mem_low_mem <= mem_low_mem + 4'd1;
    end
  end

  always @* begin
    assume (!test_mode);
    assume (!scan_en);
    if (!started) begin
      assume (!rst_core_n);
      assume (!rst_mem_n);
    end else begin
      if (!rst_core_before && rst_core_n)
        assume (core_low_core >= 4'd8 && core_low_mem >= 4'd8);
      if (!rst_mem_before && rst_mem_n)
        assume (mem_low_core >= 4'd8 && mem_low_mem >= 4'd8);
      if (!mem_rise && rst_mem_n)
        assume (fabric == fabric_before);
    end
  end

endmodule

// Inputs of a unit that come from units outside the check change only at a
// rising edge of the unit's clock or while its reset is asserted, as flops
// of that clock with that reset would.
module crossings_inputs (
  input         clk,
  input         rst_n,
  input [127:0] inputs
);

  reg         started = 1'b0;
  reg         clk_before = 1'b0;
  reg [127:0] inputs_before = 128'd0;

  always @($global_clock) begin
    started       <= 1'b1;
    clk_before    <= clk;
    inputs_before <= inputs;
  end

  always @* begin
    if (started && !(clk && !clk_before) && rst_n)
      assume (inputs == inputs_before);
  end

endmodule
