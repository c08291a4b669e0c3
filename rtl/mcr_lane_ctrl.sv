// ============================================================================
// mcr_lane_ctrl.sv : lane group control and sample packing
// ============================================================================

module mcr_lane_ctrl
  import mcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Group at stage H
  input  logic                  h_valid,
  input  logic                  h_intra,
  input  logic                  h_second,
  input  logic                  h_residual,
  input  logic                  h_final,
  input  logic                  h_half,
  input  logic [8:0]            h_sample,
  input  logic [2:0]            h_count,

  // Sample queues, taken at stage T
  output logic                  res_pop,
  output logic                  first_pop,
  output logic [2:0]            pop_count,

  // Stage W controls and results of the lanes
  output logic                  w_intra,
  output logic                  w_second,
  output logic                  w_residual,
  input  logic [LANES*8-1:0]    w_samples,

  // Macroblock-buffer writes on port A
  output logic                  write_en,
  output logic [7:0]            write_addr,
  output logic [31:0]           write_data,
  output logic                  write_final
);

  // ==========================================================================
  // Group pipeline from H to W
  // ==========================================================================

  logic       v_valid;
  logic       v_intra;
  logic       v_second;
  logic       v_residual;
  logic       v_final;
  logic       v_half;
  logic [8:0] v_sample;
  logic [2:0] v_count;
  logic       t_valid;
  logic       t_intra;
  logic       t_second;
  logic       t_residual;
  logic       t_final;
  logic       t_half;
  logic [8:0] t_sample;
  logic [2:0] t_count;
  logic       w_valid;
  logic       w_final;
  logic       w_half;
  // At four lanes every group is one whole word, and the position in the
  // word and the count are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] w_sample;
  logic [2:0] w_count;
  /* verilator lint_on UNUSEDSIGNAL */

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
    v_half     <= h_half;
    v_sample   <= h_sample;
    v_count    <= h_count;
    t_intra    <= v_intra;
    t_second   <= v_second;
    t_residual <= v_residual;
    t_final    <= v_final;
    t_half     <= v_half;
    t_sample   <= v_sample;
    t_count    <= v_count;
    w_intra    <= t_intra;
    w_second   <= t_second;
    w_residual <= t_residual;
    w_final    <= t_final;
    w_half     <= t_half;
    w_sample   <= t_sample;
    w_count    <= t_count;
  end

  // Queue heads are loaded into the lanes with the prediction
  assign res_pop   = t_valid & t_residual;
  assign first_pop = t_valid & t_second;
  assign pop_count = t_count;

  // ==========================================================================
  // Stage W: packing into buffer words
  // ==========================================================================

  logic [6:0]  word_index;
  logic        first_word;
  logic [31:0] first_data;
  logic        deferred_valid;
  logic [7:0]  deferred_addr;
  logic [31:0] deferred_data;
  logic        deferred_final;

  assign word_index = w_sample[8:2];

  if (LANES == 4) begin : g_whole

    // Every group is one whole word
    assign first_word     = w_valid;
    assign first_data     = w_samples;
    assign deferred_valid = 1'b0;
    assign deferred_addr  = '0;
    assign deferred_data  = '0;
    assign deferred_final = 1'b0;

  end else begin : g_partial

    // Word k of a pass holds samples 4k to 4k+3. Groups arrive in sample
    // order and a row ends on a word boundary, so the bytes held from the
    // previous group are exactly the first (sample mod 4) bytes of the word.
    localparam int SPAN = (LANES >= 6) ? 11 : 7;

    logic [1:0]        offset;
    logic [3:0]        fill;
    logic [23:0]       held;
    logic [8*SPAN-1:0] merged;

    assign offset = w_sample[1:0];
    assign fill   = {2'd0, offset} + {1'b0, w_count};

    always_comb begin
      merged = (8*SPAN)'(w_samples) << {offset, 3'b000};
      for (int position = 0; position < 3; position++) begin
        if (2'(position) < offset) begin
          merged[8*position +: 8] = held[8*position +: 8];
        end
      end
    end

    assign first_word = w_valid & (fill >= 4'd4);
    assign first_data = merged[31:0];

    if (LANES >= 6) begin : g_deferred

      // A group of six that starts at byte 2 fills two words. The second is
      // written in the next cycle, which the issue rules keep free.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          deferred_valid <= 1'b0;
        end else begin
          deferred_valid <= w_valid & (fill >= 4'd8);
        end
      end

      always_ff @(posedge clk) begin
        deferred_addr  <= {w_half, word_index + 7'd1};
        deferred_data  <= merged[63:32];
        deferred_final <= w_final;
        if (w_valid) begin
          held <= (fill >= 4'd8) ? merged[87:64] : (fill >= 4'd4) ? merged[55:32] : merged[23:0];
        end
      end

    end else begin : g_single

      // Up to five lanes no group fills two words: five lanes start the
      // groups of a row at byte offsets 0, 1, 2 and 3 with at most seven
      // bytes to fill
      assign deferred_valid = 1'b0;
      assign deferred_addr  = '0;
      assign deferred_data  = '0;
      assign deferred_final = 1'b0;

      always_ff @(posedge clk) begin
        if (w_valid) begin
          held <= (fill >= 4'd4) ? merged[55:32] : merged[23:0];
        end
      end

    end

  end

  assign write_en    = first_word | deferred_valid;
  assign write_addr  = deferred_valid ? deferred_addr : {w_half, word_index};
  assign write_data  = deferred_valid ? deferred_data : first_data;
  assign write_final = deferred_valid ? deferred_final : w_final;

endmodule
