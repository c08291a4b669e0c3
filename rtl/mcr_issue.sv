// ============================================================================
// mcr_issue.sv : datapath issue rules of the F stage
// ============================================================================

module mcr_issue
  import mcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Group in F. The sample index matters only at six lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  f_sample,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  f_count,
  input  logic        f_residual,
  input  logic        f_second,
  input  logic        f_last,

  // Samples queued for stage T
  input  logic        res_push,
  input  logic        first_push,

  output logic        issue_ok
);

  // ==========================================================================
  // Queued samples not yet claimed
  // ==========================================================================

  // A group claims its samples when it completes in F, and stage T takes
  // them six cycles later. A push is counted at the edge that writes it into
  // the queue, so each count never exceeds what the queue holds beyond the
  // claims of the groups between F and T.
  logic [5:0] res_free;
  logic [5:0] first_free;
  logic [5:0] claim;
  logic [5:0] res_added;
  logic [5:0] first_added;

  assign claim       = {3'd0, f_count};
  assign res_added   = res_free + (res_push ? 6'd3 : 6'd0);
  assign first_added = first_free + (first_push ? 6'd4 : 6'd0);

  // f_last ends the stall loop, so it only selects between sums formed early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_free   <= 6'd0;
      first_free <= 6'd0;
    end else begin
      res_free   <= (f_last & f_residual) ? res_added - claim : res_added;
      first_free <= (f_last & f_second) ? first_added - claim : first_added;
    end
  end

  // ==========================================================================
  // Second write of a group
  // ==========================================================================

  logic gap;

  if (LANES >= 6) begin : g_gap

    // A group that fills bytes 8 and on of its packing span writes two words,
    // the second one cycle after the first, so no group may follow it directly
    logic [3:0] fill;

    assign fill = {2'd0, f_sample[1:0]} + {1'b0, f_count};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else begin
        gap <= f_last & (fill >= 4'd8);
      end
    end

  end else begin : g_no_gap

    assign gap = 1'b0;

  end

  assign issue_ok = ~gap
                  & (~f_residual | (res_free >= claim))
                  & (~f_second | (first_free >= claim));

endmodule
