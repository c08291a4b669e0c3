// ============================================================================
// mcr_lane_ctrl.sv : lane group control and macroblock buffer port A
// ============================================================================

module mcr_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Group at stage H
  input  logic        h_valid,
  input  logic        h_intra,
  input  logic        h_second,
  input  logic        h_residual,
  input  logic        h_final,
  input  logic        h_half,
  input  logic [6:0]  h_index,

  // Residual queue
  output logic        res_pop,

  // Stage T controls of the lanes
  output logic        t_intra,
  output logic        t_second,
  output logic        t_residual,

  // Macroblock buffer port A
  output logic        mbb_a_en,
  output logic        mbb_a_we,
  output logic [7:0]  mbb_a_addr,
  output logic        mbb_a_final
);

  // ==========================================================================
  // Group pipeline from H to W
  // ==========================================================================

  logic       v_valid;
  logic       v_intra;
  logic       v_second;
  logic       v_residual;
  logic       v_final;
  logic [7:0] v_addr;
  logic       t_valid;
  logic       t_final;
  logic [7:0] t_addr;
  logic       w_valid;
  logic       w_final;
  logic [7:0] w_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      t_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      v_valid <= h_valid;
      t_valid <= v_valid;
      w_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    v_intra    <= h_intra;
    v_second   <= h_second;
    v_residual <= h_residual;
    v_final    <= h_final;
    v_addr     <= {h_half, h_index};
    t_intra    <= v_intra;
    t_second   <= v_second;
    t_residual <= v_residual;
    t_final    <= v_final;
    t_addr     <= v_addr;
    w_final    <= t_final;
    w_addr     <= t_addr;
  end

  // Residual head is taken into stage T with the group
  assign res_pop = v_valid & v_residual;

  // ==========================================================================
  // Port A: first-pass read at H, write at W
  // ==========================================================================

  logic read;

  assign read        = h_valid & h_second;
  assign mbb_a_en    = read | w_valid;
  assign mbb_a_we    = w_valid;
  assign mbb_a_addr  = w_valid ? w_addr : {h_half, h_index};
  assign mbb_a_final = w_final;

endmodule
