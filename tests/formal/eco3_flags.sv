// ============================================================================
// eco3_flags.sv : ECO 3 waiting flags against their counts
// ============================================================================

module eco3_flags (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] read_waiting,
  input logic [2:0] write_waiting,
  input logic       read_any,
  input logic       write_any,
  input logic       read_down,
  input logic       write_down
);

  // Reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Count bound
  // The handshake of the command port keeps the counts at 15 and 3, but it
  // lies outside this unit, so the proof assumes the looser 30 and 6. A count
  // that steps past its top value wraps to zero with its flag still set.
  always_comb begin
    assume (read_waiting <= 5'd30);
    assume (write_waiting <= 3'd6);
  end

  // Flags
  always_comb begin
    assert (read_any == (read_waiting != 5'd0));
    assert (write_any == (write_waiting != 3'd0));
  end

  // Reach
  always_comb begin
    cover (read_waiting == 5'd30);
    cover (write_waiting == 3'd6);
    cover (read_down && read_waiting == 5'd1);
    cover (write_down && write_waiting == 3'd1);
  end

endmodule

bind mcr_status eco3_flags flags (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_waiting  (read_waiting),
  .write_waiting (write_waiting),
  .read_any      (read_any),
  .write_any     (write_any),
  .read_down     (read_down),
  .write_down    (write_down)
);
