// ============================================================================
// mcr_tb_strong_probe.sv : strong-group probe of the own strong check
// ============================================================================

module mcr_tb_strong_probe;

  localparam int LUMA_DELAYS   [12] = '{0, 3, 7, 12, 17, 19, 22, 28, 35, 38, 46, 56};
  localparam int CHROMA_DELAYS [12] = '{0, 2, 5, 9, 13, 15, 17, 19, 21, 23, 26, 31};

  // Where a reset falls
  localparam int READS      = 0;
  localparam int FILTER     = 1;
  localparam int WRITE_BACK = 2;
  localparam int HELD_ROWS  = 3;
  localparam int ROWS_AFTER = 4;
  localparam int STATES     = 5;

  string state_names [STATES] = '{"reads", "filter", "write-back", "held rows", "rows after"};
  string plane_names [3]      = '{"luma", "Cb", "Cr"};

  // ==========================================================================
  // Line-buffer select and held beat
  // ==========================================================================

  int  cycles_checked  = 0;
  int  fill_reads      = 0;
  int  drain_accesses  = 0;
  int  held_waits      = 0;
  int  group_loads     = 0;
  int  faults          = 0;
  int  closest         = 1 << 30;
  int  last_fill_read  = -(1 << 30);
  int  last_drain      = -(1 << 30);
  bit  word_must_hold  = 1'b0;
  logic [63:0] word_before;

  task automatic fault(string message);
    faults++;
    mcr_tb.fail({"strong probe: ", message});
  endtask

  // Sampled between edges, where every register of the deblocker is settled
  always @(negedge mcr_tb.dut.u_deblock.clk) begin
    if (mcr_tb.dut.u_deblock.rst_n !== 1'b1) begin
      word_must_hold = 1'b0;
      last_fill_read = -(1 << 30);
      last_drain     = -(1 << 30);
    end else begin
      cycles_checked++;

      // Distance of the nearest fill read to a group or drain access
      if (mcr_tb.dut.u_deblock.line_read) begin
        fill_reads++;
        last_fill_read = cycles_checked;
        if (cycles_checked - last_drain < closest)
          closest = cycles_checked - last_drain;
      end
      if (mcr_tb.dut.u_deblock.drain_line_read || mcr_tb.dut.u_deblock.group_back) begin
        drain_accesses++;
        last_drain = cycles_checked;
        if (cycles_checked - last_fill_read < closest)
          closest = cycles_checked - last_fill_read;
      end
      if (mcr_tb.dut.u_deblock.line_read &&
          (mcr_tb.dut.u_deblock.drain_line_read || mcr_tb.dut.u_deblock.group_back ||
           mcr_tb.dut.u_deblock.line_write))
        fault($sformatf("fill line-buffer read in the cycle of a group or drain access (group %b step %0d, drain row %0d)",
                        mcr_tb.dut.u_deblock.group_active, mcr_tb.dut.u_deblock.group_step,
                        $signed(mcr_tb.dut.u_deblock.drain_row)));

      if (word_must_hold && mcr_tb.dut.u_deblock.line_word !== word_before)
        fault($sformatf("line word changed from %h to %h while a held beat 1 waited", word_before,
                        mcr_tb.dut.u_deblock.line_word));
      word_must_hold = mcr_tb.dut.u_deblock.fetch_ready && !mcr_tb.dut.u_deblock.drain_row_go;
      word_before    = mcr_tb.dut.u_deblock.line_word;
      if (word_must_hold)
        held_waits++;

      // The strong line unit serves the group and the vertical lines in turn
      if (mcr_tb.dut.u_deblock.group_load || mcr_tb.dut.u_deblock.group_write) begin
        group_loads++;
        if (mcr_tb.dut.u_deblock.vertical_valid || mcr_tb.dut.u_deblock.arrive_buffer)
          fault("vertical word in flight during a group load or write step");
      end
    end
  end

  // ==========================================================================
  // Core resets inside strong groups
  // ==========================================================================

  int resets_wanted = 0;
  int resets_done   = 0;
  int hits [3][STATES];

  function automatic int group_state();
    if (mcr_tb.dut.u_deblock.group_active) begin
      if (mcr_tb.dut.u_deblock.group_read)
        return READS;
      if (mcr_tb.dut.u_deblock.group_back)
        return WRITE_BACK;
      return FILTER;
    end
    if (mcr_tb.dut.u_deblock.drain_active && mcr_tb.dut.u_deblock.drain_held)
      return HELD_ROWS;
    return ROWS_AFTER;
  endfunction

  // Reset k falls into plane k mod 3, after passing k mod 4 groups of that
  // plane since the last reset, at the next delay of the plane's list. A
  // delay of 0 is step 0 of the group.
  initial begin
    int plane;
    int delay;
    int skip;
    int state;

    void'($value$plusargs("strong_resets=%d", resets_wanted));
    for (int k = 0; k < resets_wanted; k++) begin
      plane = k % 3;
      delay = plane == 0 ? LUMA_DELAYS[(k / 3) % 12] : CHROMA_DELAYS[(k / 3) % 12];
      skip  = k % 4;

      // Group start of the target plane
      do begin
        @(posedge mcr_tb.dut.u_deblock.clk);
        #0.05;
        if (mcr_tb.dut.u_deblock.group_start && mcr_tb.dut.u_deblock.drain_plane == 2'(plane))
          skip--;
      end while (skip >= 0);

      // Asserted inside the cycle, as the bench's own core resets are
      repeat (delay + 1) @(posedge mcr_tb.dut.u_deblock.clk);
      #1.1;

      // Core reset and a new pass of the case, as the bench's reset runs do
      state = group_state();
      hits[plane][state]++;
      $display("strong reset %0d: %s group + %0d cycles, %s (step %0d, drain row %0d, beat %0d)", k,
               plane_names[plane], delay, state_names[state], mcr_tb.dut.u_deblock.group_step,
               $signed(mcr_tb.dut.u_deblock.drain_row), mcr_tb.dut.u_deblock.drain_beat);
      mcr_tb.core_reset();
      mcr_tb.add_pass();
      resets_done++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    string missing;
    string summary;

    missing = "";
    if (resets_done < resets_wanted)
      missing = {missing, $sformatf(", %0d of %0d resets", resets_done, resets_wanted)};
    if (resets_wanted > 0) begin
      for (int plane = 0; plane < 3; plane++)
        for (int state = READS; state <= HELD_ROWS; state++)
          if (hits[plane][state] == 0 && (plane == 0 || state != WRITE_BACK))
            missing = {missing, $sformatf(", no reset in %s %s", plane_names[plane], state_names[state])};
    end
    if (drain_accesses == 0)
      missing = {missing, ", no group or drain access of the line buffer"};
    if (held_waits == 0)
      missing = {missing, ", no held beat waited for the writer"};
    if (group_loads == 0)
      missing = {missing, ", no group column"};

    summary = $sformatf("%0d cycles, %0d fill reads and %0d group or drain accesses of the line buffer",
                        cycles_checked, fill_reads, drain_accesses);
    if (fill_reads > 0)
      summary = {summary, $sformatf(" (closest %0d cycles apart)", closest)};
    summary = {summary, $sformatf(", %0d cycles of a waiting held beat", held_waits)};
    if (resets_wanted > 0) begin
      for (int plane = 0; plane < 3; plane++) begin
        summary = {summary, $sformatf(", %s resets in", plane_names[plane])};
        for (int state = READS; state < STATES; state++)
          summary = {summary, $sformatf(" %s %0d", state_names[state], hits[plane][state])};
      end
    end

    if (faults == 0 && missing == "")
      $display("STRONG PROBE PASS: %s", summary);
    else
      $display("STRONG PROBE FAIL: %0d faults%s; %s", faults, missing, summary);
  end

endmodule

bind mcr_tb mcr_tb_strong_probe u_strong_probe ();
