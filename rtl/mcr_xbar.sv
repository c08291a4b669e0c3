// ============================================================================
// mcr_xbar.sv : bank word transit and tap select
// ============================================================================

module mcr_xbar
  import mcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Beat and group from stage F
  input  logic [4*LANES-1:0]    f_capture,
  input  logic                  f_last,
  input  logic [LANES*10-1:0]   f_select,
  input  logic [LANES*8-1:0]    f_frac,
  input  logic                  f_intra,
  input  logic                  f_second,
  input  logic                  f_residual,
  input  logic                  f_final,
  input  logic                  f_half,
  input  logic [8:0]            f_sample,
  input  logic [2:0]            f_count,

  // Bank output registers
  input  logic [255:0]          x1_word,

  // Group at stage H
  output logic                  h_valid,
  output logic [32*LANES-1:0]   h_tap,
  output logic [LANES*8-1:0]    h_frac,
  output logic                  h_intra,
  output logic                  h_second,
  output logic                  h_residual,
  output logic                  h_final,
  output logic                  h_half,
  output logic [8:0]            h_sample,
  output logic [2:0]            h_count
);

  localparam int TAPS  = 4 * LANES;
  localparam int GROUP = LANES * 8 + 17;

  // ==========================================================================
  // Beat pipeline from F to X2
  // ==========================================================================

  logic [GROUP-1:0]      f_group;
  logic [GROUP-1:0]      r_group;
  logic [GROUP-1:0]      x1_group;
  logic [GROUP-1:0]      x2_group;
  logic [LANES*10-1:0]   r_select;
  logic [LANES*10-1:0]   x1_select;
  logic [LANES*10-1:0]   x2_select;
  logic [TAPS-1:0]       r_capture;
  logic [TAPS-1:0]       x1_capture;
  logic [TAPS-1:0]       x2_capture;
  logic                  r_last;
  logic                  x1_last;
  logic                  x2_last;
  logic [255:0]          x2_word;

  assign f_group = {f_frac, f_intra, f_second, f_residual, f_final, f_half, f_sample, f_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_capture  <= '0;
      x1_capture <= '0;
      x2_capture <= '0;
      r_last     <= 1'b0;
      x1_last    <= 1'b0;
      x2_last    <= 1'b0;
    end else begin
      r_capture  <= f_capture;
      x1_capture <= r_capture;
      x2_capture <= x1_capture;
      r_last     <= f_last;
      x1_last    <= r_last;
      x2_last    <= x1_last;
    end
  end

  always_ff @(posedge clk) begin
    r_group   <= f_group;
    x1_group  <= r_group;
    x2_group  <= x1_group;
    r_select  <= f_select;
    x1_select <= r_select;
    x2_select <= x1_select;
  end

  // Stage X1: bank words carried to the crossbar
  always_ff @(posedge clk) begin
    x2_word <= x1_word;
  end

  // ==========================================================================
  // Stage X2: tap select
  // ==========================================================================

  // Byte {bank, x[2:0]} of the four bank words. The two taps of one x share
  // the select of both row parities. A tap keeps its byte until its next
  // capture, because a group may gather its taps over several beats.
  logic [7:0] parity_byte [LANES][2][2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        logic [3:0] x_sel;
        x_sel = x2_select[10*lane + 4*entry +: 4];
        parity_byte[lane][entry][0] = x2_word[8*{1'b0, x_sel} +: 8];
        parity_byte[lane][entry][1] = x2_word[8*{1'b1, x_sel} +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (x2_capture[tap]) begin
        h_tap[8*tap +: 8] <= parity_byte[tap/4][tap%2][x2_select[10*(tap/4) + 8 + (tap/2)%2]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= x2_last;
    end
  end

  always_ff @(posedge clk) begin
    {h_frac, h_intra, h_second, h_residual, h_final, h_half, h_sample, h_count} <= x2_group;
  end

endmodule
