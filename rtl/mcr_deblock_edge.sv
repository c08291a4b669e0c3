// ============================================================================
// mcr_deblock_edge.sv : one filter line across a block edge
// ============================================================================

module mcr_deblock_edge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sample_a,
  input  logic [7:0] sample_b,
  input  logic [7:0] sample_c,
  input  logic [7:0] sample_d,
  input  logic [3:0] strength,
  output logic [7:0] filtered_a,
  output logic [7:0] filtered_b,
  output logic [7:0] filtered_c,
  output logic [7:0] filtered_d
);

  // --------------------------------------------------------------------------
  // Edge difference
  // --------------------------------------------------------------------------

  logic [8:0]  outer_difference;
  logic [8:0]  inner_difference;
  logic [11:0] edge_sum;
  logic [8:0]  delta;
  logic [7:0]  delta_magnitude;

  assign outer_difference = {1'b0, sample_a} - {1'b0, sample_d};
  assign inner_difference = {1'b0, sample_c} - {1'b0, sample_b};
  assign edge_sum         = {inner_difference[8], inner_difference, 2'b00}
                          + {{3{outer_difference[8]}}, outer_difference};
  assign delta            = 9'(edge_sum >> 3);
  assign delta_magnitude  = delta[8] ? 8'(~delta + 9'd1) : delta[7:0];

  // --------------------------------------------------------------------------
  // Pipeline register
  // --------------------------------------------------------------------------

  logic [7:0] a_q;
  logic [7:0] b_q;
  logic [7:0] c_q;
  logic [7:0] d_q;
  logic [7:0] magnitude_q;
  logic       negative_q;
  logic [6:0] tap_q;
  logic [3:0] strength_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q         <= '0;
      b_q         <= '0;
      c_q         <= '0;
      d_q         <= '0;
      magnitude_q <= '0;
      negative_q  <= 1'b0;
      tap_q       <= '0;
      strength_q  <= '0;
    end else begin
      a_q         <= sample_a;
      b_q         <= sample_b;
      c_q         <= sample_c;
      d_q         <= sample_d;
      magnitude_q <= delta_magnitude;
      negative_q  <= delta[8];
      tap_q       <= outer_difference[8:2];
      strength_q  <= strength;
    end
  end

  // --------------------------------------------------------------------------
  // Ramp and inner samples
  // --------------------------------------------------------------------------

  logic [4:0] double_strength;
  logic [3:0] ramp_down;
  logic [3:0] correction;
  logic [8:0] b_raised;
  logic [8:0] b_lowered;
  logic [8:0] c_raised;
  logic [8:0] c_lowered;

  assign double_strength = {strength_q, 1'b0};
  assign ramp_down       = double_strength[3:0] - magnitude_q[3:0];

  always_comb begin
    if (magnitude_q <= {4'd0, strength_q}) begin
      correction = magnitude_q[3:0];
    end else if (magnitude_q < {3'd0, double_strength}) begin
      correction = ramp_down;
    end else begin
      correction = 4'd0;
    end
  end

  assign b_raised  = {1'b0, b_q} + {5'd0, correction};
  assign b_lowered = {1'b0, b_q} - {5'd0, correction};
  assign c_raised  = {1'b0, c_q} + {5'd0, correction};
  assign c_lowered = {1'b0, c_q} - {5'd0, correction};

  // Clip to 0..255: the ninth bit is a carry when raising, a borrow when lowering
  always_comb begin
    if (negative_q) begin
      filtered_b = b_lowered[8] ? 8'd0   : b_lowered[7:0];
      filtered_c = c_raised[8]  ? 8'd255 : c_raised[7:0];
    end else begin
      filtered_b = b_raised[8]  ? 8'd255 : b_raised[7:0];
      filtered_c = c_lowered[8] ? 8'd0   : c_lowered[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Outer samples
  // --------------------------------------------------------------------------

  logic signed [6:0] tap;
  logic signed [6:0] limit_high;
  logic signed [6:0] limit_low;
  logic signed [6:0] adjust;

  assign tap        = tap_q;
  assign limit_high = {4'd0, correction[3:1]};
  assign limit_low  = -limit_high;

  always_comb begin
    if (tap > limit_high) begin
      adjust = limit_high;
    end else if (tap < limit_low) begin
      adjust = limit_low;
    end else begin
      adjust = tap;
    end
  end

  // The adjustment never takes A or D past the other, so no clip is needed
  assign filtered_a = a_q - {adjust[6], adjust};
  assign filtered_d = d_q + {adjust[6], adjust};

endmodule
