// ============================================================================
// mcr_strong_filter.sv : strong filter line across an intra macroblock edge
// ============================================================================

module mcr_strong_filter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sample_p3,
  input  logic [7:0] sample_p2,
  input  logic [7:0] sample_p1,
  input  logic [7:0] sample_p0,
  input  logic [7:0] sample_q0,
  input  logic [7:0] sample_q1,
  input  logic [7:0] sample_q2,
  input  logic [7:0] sample_q3,
  input  logic [5:0] limit,
  input  logic [7:0] normal_p1,
  input  logic [7:0] normal_p0,
  input  logic [7:0] normal_q0,
  input  logic [7:0] normal_q1,
  output logic [7:0] filtered_p3,
  output logic [7:0] filtered_p2,
  output logic [7:0] filtered_p1,
  output logic [7:0] filtered_p0,
  output logic [7:0] filtered_q0,
  output logic [7:0] filtered_q1,
  output logic [7:0] filtered_q2,
  output logic [7:0] filtered_q3
);

  function automatic logic [7:0] distance(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] forward;
    logic [7:0] backward;
    forward  = {1'b0, first} - {1'b0, second};
    backward = second - first;
    return forward[8] ? backward : forward[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Activity and step
  // --------------------------------------------------------------------------

  logic [10:0] activity;
  logic [7:0]  step;
  logic [9:0]  triple_step;
  logic [5:0]  far_round;
  logic [6:0]  middle_round;
  logic [6:0]  near_round;

  assign activity = 11'(distance(sample_p3, sample_p2))
                  + 11'(distance(sample_p2, sample_p1))
                  + 11'(distance(sample_p1, sample_p0))
                  + 11'(distance(sample_q1, sample_q0))
                  + 11'(distance(sample_q2, sample_q1))
                  + 11'(distance(sample_q3, sample_q2));
  assign step     = distance(sample_q0, sample_p0);

  // One, two and three eighths of the step, halves away from zero
  assign triple_step  = {1'b0, step, 1'b0} + {2'b00, step};
  assign far_round    = 6'(({1'b0, step} + 9'd4) >> 3);
  assign middle_round = 7'(({1'b0, step} + 9'd2) >> 2);
  assign near_round   = 7'((triple_step + 10'd4) >> 3);

  // --------------------------------------------------------------------------
  // Pipeline register
  // --------------------------------------------------------------------------

  logic [7:0]  p3_q;
  logic [7:0]  p2_q;
  logic [7:0]  p1_q;
  logic [7:0]  p0_q;
  logic [7:0]  q0_q;
  logic [7:0]  q1_q;
  logic [7:0]  q2_q;
  logic [7:0]  q3_q;
  logic [10:0] activity_q;
  logic [7:0]  step_q;
  logic        falling_q;
  logic [5:0]  far_q;
  logic [6:0]  middle_q;
  logic [6:0]  near_q;
  logic [5:0]  limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_q       <= '0;
      p2_q       <= '0;
      p1_q       <= '0;
      p0_q       <= '0;
      q0_q       <= '0;
      q1_q       <= '0;
      q2_q       <= '0;
      q3_q       <= '0;
      activity_q <= '0;
      step_q     <= '0;
      falling_q  <= 1'b0;
      far_q      <= '0;
      middle_q   <= '0;
      near_q     <= '0;
      limit_q    <= '0;
    end else begin
      p3_q       <= sample_p3;
      p2_q       <= sample_p2;
      p1_q       <= sample_p1;
      p0_q       <= sample_p0;
      q0_q       <= sample_q0;
      q1_q       <= sample_q1;
      q2_q       <= sample_q2;
      q3_q       <= sample_q3;
      activity_q <= activity;
      step_q     <= step;
      falling_q  <= sample_q0 < sample_p0;
      far_q      <= far_round;
      middle_q   <= middle_round;
      near_q     <= near_round;
      limit_q    <= limit;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic smooth;

  assign smooth = (activity_q < {5'd0, limit_q}) & ({1'b0, step_q} < {2'b00, limit_q, 1'b0});

  // --------------------------------------------------------------------------
  // Corrected samples
  // --------------------------------------------------------------------------

  // Each side moves towards the other. The inner pair needs no clip, because
  // three eighths of the step never carry a sample past the other side.
  logic [8:0] p2_moved;
  logic [8:0] p1_moved;
  logic [7:0] p0_moved;
  logic [7:0] q0_moved;
  logic [8:0] q1_moved;
  logic [8:0] q2_moved;

  always_comb begin
    if (falling_q) begin
      p2_moved = {1'b0, p2_q} - {3'd0, far_q};
      p1_moved = {1'b0, p1_q} - {2'd0, middle_q};
      p0_moved = p0_q - {1'b0, near_q};
      q0_moved = q0_q + {1'b0, near_q};
      q1_moved = {1'b0, q1_q} + {2'd0, middle_q};
      q2_moved = {1'b0, q2_q} + {3'd0, far_q};
    end else begin
      p2_moved = {1'b0, p2_q} + {3'd0, far_q};
      p1_moved = {1'b0, p1_q} + {2'd0, middle_q};
      p0_moved = p0_q + {1'b0, near_q};
      q0_moved = q0_q - {1'b0, near_q};
      q1_moved = {1'b0, q1_q} - {2'd0, middle_q};
      q2_moved = {1'b0, q2_q} - {3'd0, far_q};
    end
  end

  // Clip to 0..255: the ninth bit is a borrow on the falling side, a carry on the rising one
  logic [7:0] p_bound;
  logic [7:0] q_bound;

  assign p_bound = falling_q ? 8'd0   : 8'd255;
  assign q_bound = falling_q ? 8'd255 : 8'd0;

  // --------------------------------------------------------------------------
  // Strong or normal result
  // --------------------------------------------------------------------------

  // The outer samples come back unchanged, so that a caller can write the line whole
  assign filtered_p3 = p3_q;
  assign filtered_q3 = q3_q;

  always_comb begin
    if (smooth) begin
      filtered_p2 = p2_moved[8] ? p_bound : p2_moved[7:0];
      filtered_p1 = p1_moved[8] ? p_bound : p1_moved[7:0];
      filtered_p0 = p0_moved;
      filtered_q0 = q0_moved;
      filtered_q1 = q1_moved[8] ? q_bound : q1_moved[7:0];
      filtered_q2 = q2_moved[8] ? q_bound : q2_moved[7:0];
    end else begin
      filtered_p2 = p2_q;
      filtered_p1 = normal_p1;
      filtered_p0 = normal_p0;
      filtered_q0 = normal_q0;
      filtered_q1 = normal_q1;
      filtered_q2 = q2_q;
    end
  end

endmodule
