// ============================================================================
// mcr_warp_gen.sv : group walk, tap coordinates and footprint
// ============================================================================

module mcr_warp_gen
  import mcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration
  input  logic [5:0]            cfg_width_mb,
  input  logic [5:0]            cfg_height_mb,
  input  logic [23:0]           cfg_wx0,
  input  logic [23:0]           cfg_wy0,
  input  logic [15:0]           cfg_wxx,
  input  logic [15:0]           cfg_wxy,
  input  logic [15:0]           cfg_wyx,
  input  logic [15:0]           cfg_wyy,

  // Resolved unit
  input  logic                  unit_valid,
  output logic                  unit_take,
  input  logic [1:0]            unit_kind,
  input  logic [1:0]            unit_mode,
  input  logic [1:0]            unit_plane,
  input  logic                  unit_band,
  // Positions stay below 32 and windows are at most four tiles, so the top
  // bits of these fields are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]            unit_mb_x,
  input  logic [5:0]            unit_mb_y,
  input  logic [4:0]            unit_tile_x0,
  input  logic [5:0]            unit_tile_y0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]           unit_mv_x,
  input  logic [11:0]           unit_mv_y,
  input  logic                  unit_coded,
  input  logic                  unit_half,
  input  logic [1:0]            unit_cols,
  input  logic [59:0]           unit_slots,

  // Footprint registers
  input  logic                  stall,
  output logic                  f_valid,
  output logic [LANES*8-1:0]    f_x,
  output logic [LANES*10-1:0]   f_y,
  output logic [LANES*10-1:0]   f_select,
  output logic [LANES*8-1:0]    f_frac,
  output logic                  f_intra,
  output logic                  f_second,
  output logic                  f_residual,
  output logic                  f_final,
  output logic                  f_half,
  output logic [6:0]            f_index,
  output logic [1:0]            f_cols,
  output logic [59:0]           f_slots
);

  // ==========================================================================
  // Clock gates of the stalled registers
  // ==========================================================================

  // A unit may be withdrawn and resolved again before its take, so its first
  // group waits in S until the unit is presented again
  logic s_valid;
  logic s_first;
  logic hold_first;
  logic walk_clk;
  logic foot_clk;

  assign hold_first = s_valid & s_first & ~unit_valid;

  mcr_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (~stall & ~hold_first),
    .scan_en (scan_en),
    .gclk    (walk_clk)
  );

  mcr_clock_gate u_foot_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (foot_clk)
  );

  // ==========================================================================
  // Unit start values
  // ==========================================================================

  logic               in_luma;
  logic               in_warp;
  logic [7:0]         in_col;
  logic [7:0]         in_row;
  logic signed [25:0] origin_x;
  logic signed [25:0] origin_y;
  logic signed [25:0] start_x;
  logic signed [25:0] start_y;

  assign in_luma = unit_plane == 2'd0;
  assign in_warp = unit_kind == 2'd2;

  // Unit position in steps of eight samples
  assign in_col = in_luma ? {2'd0, unit_mb_x[4:0], 1'b0} : {3'd0, unit_mb_x[4:0]};
  assign in_row = in_luma ? {2'd0, unit_mb_y[4:0], unit_band} : {3'd0, unit_mb_y[4:0]};

  // Warp position terms in_col * wxx + in_row * wxy (and likewise for y),
  // one bit of each position a cycle, top bit first. The unit fields hold
  // while unit_valid is high and change only after a take.
  logic [2:0]         term_step;
  logic               term_done;
  logic               col_bit;
  logic               row_bit;
  logic signed [22:0] term_x;
  logic signed [22:0] term_y;

  assign term_done = term_step == 3'd6;
  assign col_bit   = in_col[3'd5 - term_step];
  assign row_bit   = in_row[3'd5 - term_step];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_step <= 3'd0;
    end else if (unit_take | ~unit_valid) begin
      term_step <= 3'd0;
    end else if (!term_done) begin
      term_step <= term_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_take | ~unit_valid) begin
      term_x <= '0;
      term_y <= '0;
    end else if (!term_done) begin
      term_x <= (term_x <<< 1)
              + (col_bit ? 23'(signed'(cfg_wxx)) : 23'sd0)
              + (row_bit ? 23'(signed'(cfg_wxy)) : 23'sd0);
      term_y <= (term_y <<< 1)
              + (col_bit ? 23'(signed'(cfg_wyx)) : 23'sd0)
              + (row_bit ? 23'(signed'(cfg_wyy)) : 23'sd0);
    end
  end

  // Origin in 1/4096 pel: warp origin, or the vector moved up eight bits
  always_comb begin
    if (in_warp) begin
      origin_x = in_luma ? 26'(signed'(cfg_wx0)) : 26'(signed'(cfg_wx0) >>> 1);
      origin_y = in_luma ? 26'(signed'(cfg_wy0)) : 26'(signed'(cfg_wy0) >>> 1);
    end else begin
      origin_x = (in_luma ? 26'(signed'(unit_mv_x)) : 26'(signed'(unit_mv_x) >>> 1)) <<< 8;
      origin_y = (in_luma ? 26'(signed'(unit_mv_y)) : 26'(signed'(unit_mv_y) >>> 1)) <<< 8;
    end
  end

  // Sample position times eight, times the identity for vector units
  always_comb begin
    if (in_warp) begin
      start_x = origin_x + 26'(term_x <<< 3);
      start_y = origin_y + 26'(term_y <<< 3);
    end else begin
      start_x = origin_x + 26'({in_col[5:0], 15'd0});
      start_y = origin_y + 26'({in_row[5:0], 15'd0});
    end
  end

  // ==========================================================================
  // Stage S: group walk
  // ==========================================================================

  logic               s_warp;
  logic               s_luma;
  logic               s_intra;
  logic               s_second;
  logic               s_residual;
  logic               s_final;
  logic               s_half;
  logic [6:0]         s_index;
  logic [1:0]         s_col;
  logic [2:0]         s_row;
  logic [1:0]         s_tile_x0;
  logic [1:0]         s_tile_y0;
  logic signed [25:0] s_acc_x;
  logic signed [25:0] s_acc_y;

  logic               row_end;
  logic               unit_end;
  logic               accept;

  assign row_end  = s_col == (s_luma ? 2'd3 : 2'd1);
  assign unit_end = row_end & (s_row == 3'd7);
  assign accept   = unit_valid & term_done & (~s_valid | unit_end);

  // Take as the unit's first group enters F, so that the previous unit's
  // slots stay pinned until its last beat has read them. The take is not
  // registered, because a unit withdrawn in this cycle must not be taken.
  assign unit_take = ~stall & s_valid & s_first & unit_valid;

  // Per-sample steps, the identity for vector units
  logic signed [15:0] step_xx;
  logic signed [15:0] step_xy;
  logic signed [15:0] step_yx;
  logic signed [15:0] step_yy;
  logic signed [25:0] next_x;
  logic signed [25:0] next_y;

  assign step_xx = s_warp ? signed'(cfg_wxx) : 16'sd4096;
  assign step_xy = s_warp ? signed'(cfg_wxy) : 16'sd0;
  assign step_yx = s_warp ? signed'(cfg_wyx) : 16'sd0;
  assign step_yy = s_warp ? signed'(cfg_wyy) : 16'sd4096;

  // Next group: four samples right, or back to column 0 one row down
  always_comb begin
    if (!row_end) begin
      next_x = s_acc_x + 26'(step_xx <<< 2);
      next_y = s_acc_y + 26'(step_yx <<< 2);
    end else if (s_luma) begin
      next_x = s_acc_x + 26'(step_xy) - 26'(step_xx <<< 3) - 26'(step_xx <<< 2);
      next_y = s_acc_y + 26'(step_yy) - 26'(step_yx <<< 3) - 26'(step_yx <<< 2);
    end else begin
      next_x = s_acc_x + 26'(step_xy) - 26'(step_xx <<< 2);
      next_y = s_acc_y + 26'(step_yy) - 26'(step_yx <<< 2);
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
    end else begin
      if (accept) begin
        s_valid <= 1'b1;
        s_first <= 1'b1;
      end else begin
        s_first <= 1'b0;
        if (unit_end) begin
          s_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    if (accept) begin
      s_warp     <= in_warp;
      s_luma     <= in_luma;
      s_intra    <= unit_kind == 2'd0;
      s_second   <= unit_mode == 2'd2;
      s_residual <= unit_coded & (unit_mode != 2'd1);
      s_final    <= unit_mode != 2'd1;
      s_half     <= unit_half;
      s_index    <= {~in_luma, in_luma & unit_band, unit_plane == 2'd2, 4'd0};
      s_col      <= 2'd0;
      s_row      <= 3'd0;
      s_tile_x0  <= unit_tile_x0[1:0];
      s_tile_y0  <= unit_tile_y0[1:0];
      s_acc_x    <= start_x;
      s_acc_y    <= start_y;
    end else if (s_valid) begin
      s_index <= s_index + 7'd1;
      s_col   <= row_end ? 2'd0 : s_col + 2'd1;
      s_row   <= s_row + {2'd0, row_end};
      s_acc_x <= next_x;
      s_acc_y <= next_y;
    end
  end

  // ==========================================================================
  // Lane coordinates, clamping and tiles
  // ==========================================================================

  logic [8:0] width_last;
  logic [8:0] height_last;
  logic [4:0] width_m1;
  logic [4:0] height_m1;

  assign width_m1    = 5'(cfg_width_mb - 6'd1);
  assign height_m1   = 5'(cfg_height_mb - 6'd1);
  assign width_last  = s_luma ? {width_m1, 4'hf} : {1'b0, width_m1, 3'h7};
  assign height_last = s_luma ? {height_m1, 4'hf} : {1'b0, height_m1, 3'h7};

  logic signed [25:0] lane_x [LANES];
  logic signed [25:0] lane_y [LANES];
  logic [8:0]         xa     [LANES];
  logic [8:0]         xb     [LANES];
  logic [8:0]         ya     [LANES];
  logic [8:0]         yb     [LANES];
  logic [1:0]         col_a  [LANES];
  logic [1:0]         col_b  [LANES];
  logic [1:0]         row_a  [LANES];
  logic [1:0]         row_b  [LANES];

  // Both taps of an axis share the two compares: below zero gives 0 for both,
  // and at or past the last sample gives the last sample for both
  function automatic logic [17:0] clamp_pair(input logic signed [13:0] pos,
                                             input logic [8:0] last);
    logic [8:0] low;
    logic [8:0] high;
    if (pos < 14'sd0) begin
      low  = 9'd0;
      high = 9'd0;
    end else if (pos >= signed'({5'd0, last})) begin
      low  = last;
      high = last;
    end else begin
      low  = pos[8:0];
      high = pos[8:0] + 9'd1;
    end
    return {high, low};
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_x[lane] = s_acc_x + 26'(step_xx) * 26'(lane);
      lane_y[lane] = s_acc_y + 26'(step_yx) * 26'(lane);
      {xb[lane], xa[lane]} = clamp_pair(lane_x[lane][25:12], width_last);
      {yb[lane], ya[lane]} = clamp_pair(lane_y[lane][25:12], height_last);

      // Window column and row, modulo four
      col_a[lane] = xa[lane][6:5] - s_tile_x0;
      col_b[lane] = xb[lane][6:5] - s_tile_x0;
      row_a[lane] = ya[lane][4:3] - s_tile_y0;
      row_b[lane] = yb[lane][4:3] - s_tile_y0;
    end
  end

  // ==========================================================================
  // Stage F: footprint registers
  // ==========================================================================

  always_ff @(posedge foot_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= s_valid & ~hold_first;
    end
  end

  logic [13:0] f_xpos [LANES];
  logic [9:0]  f_ypos [LANES];

  always_ff @(posedge foot_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      f_xpos[lane]        <= {col_b[lane], xb[lane][4:0], col_a[lane], xa[lane][4:0]};
      f_ypos[lane]        <= {row_b[lane], yb[lane][2:0], row_a[lane], ya[lane][2:0]};
      f_frac[8*lane +: 8] <= {lane_y[lane][11:8], lane_x[lane][11:8]};
    end
    f_intra    <= s_intra;
    f_second   <= s_second;
    f_residual <= s_residual;
    f_final    <= s_final;
    f_half     <= s_half;
    f_index    <= s_index;

    // The slot table is taken with the unit, which the tags may have
    // resolved again since S started it
    if (s_first) begin
      f_cols  <= unit_cols;
      f_slots <= unit_slots;
    end
  end

  // Word position for the banks, bank and byte for the crossbar
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      f_x[8*lane +: 8]        = {f_xpos[lane][13:10], f_xpos[lane][6:3]};
      f_y[10*lane +: 10]      = f_ypos[lane];
      f_select[10*lane +: 10] = {f_ypos[lane][5], f_ypos[lane][0], f_xpos[lane][10:7], f_xpos[lane][3:0]};
    end
  end

endmodule
