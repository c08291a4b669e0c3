// ============================================================================
// mcr_lane.sv : bilinear interpolation, average, residual and clip
// ============================================================================

module mcr_lane (
  input  logic        clk,
  input  logic        cfg_rnd,

  // Stage H
  input  logic [31:0] h_tap,
  input  logic [7:0]  h_frac,

  // Stage T
  input  logic [9:0]  t_residual,
  input  logic [7:0]  t_first,

  // Stage W
  input  logic        w_intra,
  input  logic        w_second,
  input  logic        w_residual,
  output logic [7:0]  w_sample
);

  // ==========================================================================
  // Stage H: horizontal pairs
  // ==========================================================================

  logic [7:0]         tap_a;
  logic [7:0]         tap_b;
  logic [7:0]         tap_c;
  logic [7:0]         tap_d;
  logic signed [12:0] fx;
  logic signed [12:0] ramp_top;
  logic signed [12:0] ramp_bottom;
  logic [11:0]        top;
  logic [11:0]        bottom;
  logic [11:0]        v_top;
  logic [11:0]        v_bottom;
  logic [3:0]         v_fy;

  assign {tap_d, tap_c, tap_b, tap_a} = h_tap;

  // (16 - fx) * A + fx * B, written as 16 * A + fx * (B - A)
  assign fx          = {9'd0, h_frac[3:0]};
  assign ramp_top    = fx * ($signed({5'd0, tap_b}) - $signed({5'd0, tap_a}));
  assign ramp_bottom = fx * ($signed({5'd0, tap_d}) - $signed({5'd0, tap_c}));
  assign top         = 12'($signed({1'b0, tap_a, 4'd0}) + ramp_top);
  assign bottom      = 12'($signed({1'b0, tap_c, 4'd0}) + ramp_bottom);

  always_ff @(posedge clk) begin
    v_top    <= top;
    v_bottom <= bottom;
    v_fy     <= h_frac[7:4];
  end

  // ==========================================================================
  // Stage V: vertical pair and rounding
  // ==========================================================================

  logic signed [16:0] fy;
  logic signed [16:0] ramp;
  logic signed [16:0] blend;
  logic [7:0]         t_pred;

  // (16 - fy) * top + fy * bottom + 128 - rnd, at most 65408
  assign fy    = {13'd0, v_fy};
  assign ramp  = fy * ($signed({5'd0, v_bottom}) - $signed({5'd0, v_top}));
  assign blend = $signed({1'b0, v_top, 4'd0}) + ramp + 17'sd128 - $signed({16'd0, cfg_rnd});

  always_ff @(posedge clk) begin
    t_pred <= 8'(blend >>> 8);
  end

  // ==========================================================================
  // Stage T: crossing to the macroblock buffer
  // ==========================================================================

  // The prediction crosses the tier-2 opening from register to register, and
  // the residual and first-pass samples join it on the middle-band side
  logic [7:0]         w_pred;
  logic [9:0]         w_res;
  logic [7:0]         w_first;

  always_ff @(posedge clk) begin
    w_pred  <= t_pred;
    w_res   <= t_residual;
    w_first <= t_first;
  end

  // ==========================================================================
  // Stage W: second-pass average, residual and clip
  // ==========================================================================

  logic [7:0]         pred;
  logic [8:0]         pair;
  logic [7:0]         base;
  logic signed [10:0] sum;

  assign pred = w_intra ? 8'd0 : w_pred;
  assign pair = {1'b0, w_first} + {1'b0, pred} + 9'd1;
  assign base = w_second ? 8'(pair >> 1) : pred;
  assign sum  = $signed({3'b0, base}) + (w_residual ? $signed({w_res[9], w_res}) : 11'sd0);

  always_comb begin
    if (sum < 11'sd0) begin
      w_sample = 8'd0;
    end else if (sum > 11'sd255) begin
      w_sample = 8'd255;
    end else begin
      w_sample = sum[7:0];
    end
  end

endmodule
