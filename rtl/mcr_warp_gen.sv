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

  // Resolved part
  input  logic                  unit_valid,
  output logic                  unit_take,
  input  logic [1:0]            unit_kind,
  input  logic [1:0]            unit_mode,
  input  logic [1:0]            unit_plane,
  input  logic                  unit_band,
  // Positions stay below 32 and window entries are taken modulo 16, so the
  // top bits are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]            unit_mb_x,
  input  logic [5:0]            unit_mb_y,
  input  logic [5:0]            unit_tile_y0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]           unit_mv_x,
  input  logic [11:0]           unit_mv_y,
  input  logic                  unit_coded,
  input  logic                  unit_half,
  input  logic [3:0]            unit_tile_x0,
  input  logic [3:0]            unit_cols,
  input  logic [2:0]            unit_end_row,
  input  logic [2:0]            unit_end_group,
  input  logic                  unit_cont,
  input  logic [59:0]           unit_slots,

  // Footprint registers
  input  logic                  stall,
  output logic                  f_valid,
  output logic [LANES*10-1:0]   f_x,
  output logic [LANES*6-1:0]    f_y,
  output logic [LANES*16-1:0]   f_entry,
  output logic [LANES*10-1:0]   f_select,
  output logic [LANES*8-1:0]    f_frac,
  output logic                  f_intra,
  output logic                  f_second,
  output logic                  f_residual,
  output logic                  f_final,
  output logic                  f_half,
  output logic [8:0]            f_sample,
  output logic [2:0]            f_count,
  output logic [59:0]           f_slots
);

  // Rows of a unit run back from the last group to column 0
  localparam int BACK_LUMA   = LANES * (GROUPS_LUMA - 1);
  localparam int BACK_CHROMA = LANES * (GROUPS_CHROMA - 1);

  // ==========================================================================
  // Clock gates of the stalled registers
  // ==========================================================================

  // A part may be withdrawn and resolved again before its take, so its first
  // group waits in S until the part is presented again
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
  // Unit start position
  // ==========================================================================

  logic               in_luma;
  logic               in_warp;
  logic [5:0]         in_col;
  logic [5:0]         in_row;

  assign in_luma = unit_plane == 2'd0;
  assign in_warp = unit_kind == 2'd2;

  // Unit position in steps of eight samples
  assign in_col = in_luma ? {unit_mb_x[4:0], 1'b0} : {1'b0, unit_mb_x[4:0]};
  assign in_row = in_luma ? {unit_mb_y[4:0], unit_band} : {1'b0, unit_mb_y[4:0]};

  // The start of a unit is prepared while the part before it runs. Step 0
  // takes the head's fields, steps 1 to 6 form in_col * wxx + in_row * wxy
  // (and likewise for y) one bit a step, and step 7 adds the origin, all in
  // one register per axis. Vector units use the identity terms. The part
  // fields hold while unit_valid is high and change only after a take.
  localparam int TERM_DONE = 8;

  logic [3:0]         term_step;
  logic               term_done;
  logic               term_warp;
  logic               term_luma;
  logic [5:0]         col_bits;
  logic [5:0]         row_bits;
  logic signed [15:0] term_xx;
  logic signed [15:0] term_xy;
  logic signed [15:0] term_yx;
  logic signed [15:0] term_yy;
  logic signed [26:0] origin_x;
  logic signed [26:0] origin_y;
  logic signed [26:0] start_x;
  logic signed [26:0] start_y;

  assign term_done = term_step == 4'(TERM_DONE);

  // The count restarts while the head's first group waits in S, which is
  // the take itself without the stall, so the stall does not reach it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_step <= 4'd0;
    end else if ((s_valid & s_first) | ~unit_valid) begin
      term_step <= 4'd0;
    end else if (!term_done) begin
      term_step <= term_step + 4'd1;
    end
  end

  assign term_xx = term_warp ? signed'(cfg_wxx) : 16'sd4096;
  assign term_xy = term_warp ? signed'(cfg_wxy) : 16'sd0;
  assign term_yx = term_warp ? signed'(cfg_wyx) : 16'sd0;
  assign term_yy = term_warp ? signed'(cfg_wyy) : 16'sd4096;

  // Origin in 1/4096 pel: warp origin, or the vector moved up eight bits
  always_comb begin
    if (term_warp) begin
      origin_x = term_luma ? 27'(signed'(cfg_wx0)) : 27'(signed'(cfg_wx0) >>> 1);
      origin_y = term_luma ? 27'(signed'(cfg_wy0)) : 27'(signed'(cfg_wy0) >>> 1);
    end else begin
      origin_x = (term_luma ? 27'(signed'(unit_mv_x)) : 27'(signed'(unit_mv_x) >>> 1)) <<< 8;
      origin_y = (term_luma ? 27'(signed'(unit_mv_y)) : 27'(signed'(unit_mv_y) >>> 1)) <<< 8;
    end
  end

  always_ff @(posedge clk) begin
    if (term_step == 4'd0) begin
      term_warp <= in_warp;
      term_luma <= in_luma;
      col_bits  <= in_col;
      row_bits  <= in_row;
      start_x   <= '0;
      start_y   <= '0;
    end else if (term_step < 4'd7) begin
      start_x  <= (start_x <<< 1)
                + (col_bits[5] ? 27'(term_xx) : 27'sd0)
                + (row_bits[5] ? 27'(term_xy) : 27'sd0);
      start_y  <= (start_y <<< 1)
                + (col_bits[5] ? 27'(term_yx) : 27'sd0)
                + (row_bits[5] ? 27'(term_yy) : 27'sd0);
      col_bits <= col_bits << 1;
      row_bits <= row_bits << 1;
    end else if (term_step == 4'd7) begin
      start_x <= origin_x + (start_x <<< 3);
      start_y <= origin_y + (start_y <<< 3);
    end
  end

  // ==========================================================================
  // Stage S: group walk
  // ==========================================================================

  // S keeps the position of lane 0 alone. The other lanes and the next group
  // are small multiples of the running unit's terms, which hold for the whole
  // picture, so no step is registered.
  logic               s_warp;
  logic               s_luma;
  logic               s_intra;
  logic               s_second;
  logic               s_residual;
  logic               s_final;
  logic               s_half;
  logic [8:0]         s_sample;
  logic [2:0]         s_row;
  logic [2:0]         s_group;
  logic               s_row_end;
  logic [2:0]         s_end_row;
  logic [2:0]         s_end_group;
  logic [3:0]         s_cols;
  logic [3:0]         s_entry_base;
  logic signed [26:0] s_x;
  logic signed [26:0] s_y;

  logic               part_end;
  logic               accept;
  logic               restart;
  logic               next_row_end;
  logic [2:0]         last_group;
  logic [2:0]         s_count;
  logic [8:0]         start_sample;
  logic [3:0]         entry_base;

  assign last_group   = s_luma ? 3'(GROUPS_LUMA - 1) : 3'(GROUPS_CHROMA - 1);
  assign part_end     = (s_row == s_end_row) & (s_group == s_end_group);
  assign next_row_end = ~s_row_end & (s_group + 3'd1 == last_group);
  assign s_count      = s_row_end ? (s_luma ? 3'(COUNT_LUMA) : 3'(COUNT_CHROMA)) : 3'(LANES);

  // A part of one group is taken in its first cycle in S, and the next part
  // may only start after that take
  assign accept  = unit_valid & (unit_cont | term_done) & (~s_valid | (part_end & ~s_first));
  assign restart = accept & ~unit_cont;

  // Take as the part's first group enters F, so that the previous part's
  // slots stay pinned until its last beat has read them. The take is not
  // registered, because a part withdrawn in this cycle must not be taken.
  assign unit_take = ~stall & s_valid & s_first & unit_valid;

  // Pass sample index of the unit's first sample
  always_comb begin
    case (unit_plane)
      2'd1:    start_sample = 9'd256;
      2'd2:    start_sample = 9'd320;
      default: start_sample = {1'b0, unit_band, 7'd0};
    endcase
  end

  // Window entry of tile (0, 0), so that an entry is col + row * cols plus
  // this base, all modulo 16
  assign entry_base = 4'd0 - unit_tile_x0 - 4'(unit_tile_y0[3:0] * unit_cols);

  // Terms of the running unit
  logic signed [15:0] step_xx;
  logic signed [15:0] step_xy;
  logic signed [15:0] step_yx;
  logic signed [15:0] step_yy;

  assign step_xx = s_warp ? signed'(cfg_wxx) : 16'sd4096;
  assign step_xy = s_warp ? signed'(cfg_wxy) : 16'sd0;
  assign step_yx = s_warp ? signed'(cfg_wyx) : 16'sd0;
  assign step_yy = s_warp ? signed'(cfg_wyy) : 16'sd4096;

  // Next group: LANES samples right, or back to column 0 one row down. The
  // multiples are written bit by bit, so that the walk is a single sum.
  logic signed [26:0] walk_x;
  logic signed [26:0] walk_y;

  always_comb begin
    walk_x = s_x + (s_row_end ? 27'(step_xy) : 27'sd0);
    walk_y = s_y + (s_row_end ? 27'(step_yy) : 27'sd0);
    for (int power = 0; power < 4; power++) begin
      logic ahead;
      logic back;
      ahead  = ~s_row_end & LANES[power];
      back   = s_row_end & (s_luma ? BACK_LUMA[power] : BACK_CHROMA[power]);
      walk_x = walk_x + (ahead ? 27'(step_xx) <<< power : 27'sd0) - (back ? 27'(step_xx) <<< power : 27'sd0);
      walk_y = walk_y + (ahead ? 27'(step_yx) <<< power : 27'sd0) - (back ? 27'(step_yx) <<< power : 27'sd0);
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
        if (part_end) begin
          s_valid <= 1'b0;
        end
      end
    end
  end

  // A later part of a unit goes on from where the part before it ended
  always_ff @(posedge walk_clk) begin
    if (accept) begin
      s_end_row    <= unit_end_row;
      s_end_group  <= unit_end_group;
      s_cols       <= unit_cols;
      s_entry_base <= entry_base;
    end

    if (restart) begin
      s_warp     <= in_warp;
      s_luma     <= in_luma;
      s_intra    <= unit_kind == 2'd0;
      s_second   <= unit_mode == 2'd2;
      s_residual <= unit_coded & (unit_mode != 2'd1);
      s_final    <= unit_mode != 2'd1;
      s_half     <= unit_half;
      s_sample   <= start_sample;
      s_row      <= 3'd0;
      s_group    <= 3'd0;
      s_row_end  <= 1'b0;
      s_x        <= start_x;
      s_y        <= start_y;
    end else if (s_valid) begin
      s_sample  <= s_sample + {6'd0, s_count};
      s_row     <= s_row + {2'd0, s_row_end};
      s_group   <= s_row_end ? 3'd0 : s_group + 3'd1;
      s_row_end <= next_row_end;
      s_x       <= walk_x;
      s_y       <= walk_y;
    end
  end

  // ==========================================================================
  // Lane coordinates, clamping and window entries
  // ==========================================================================

  logic [8:0] width_last;
  logic [8:0] height_last;
  logic [4:0] width_m1;
  logic [4:0] height_m1;

  assign width_m1    = 5'(cfg_width_mb - 6'd1);
  assign height_m1   = 5'(cfg_height_mb - 6'd1);
  assign width_last  = s_luma ? {width_m1, 4'hf} : {1'b0, width_m1, 3'h7};
  assign height_last = s_luma ? {height_m1, 4'hf} : {1'b0, height_m1, 3'h7};

  // Both taps of an axis share the two compares: below zero gives 0 for both,
  // and at or past the last sample gives the last sample for both
  function automatic logic [17:0] clamp_pair(input logic signed [14:0] pos,
                                             input logic [8:0] last);
    logic [8:0] low;
    logic [8:0] high;
    if (pos < 15'sd0) begin
      low  = 9'd0;
      high = 9'd0;
    end else if (pos >= signed'({6'd0, last})) begin
      low  = last;
      high = last;
    end else begin
      low  = pos[8:0];
      high = pos[8:0] + 9'd1;
    end
    return {high, low};
  endfunction

  logic signed [26:0] lane_x   [LANES];
  logic signed [26:0] lane_y   [LANES];
  logic [8:0]         xa       [LANES];
  logic [8:0]         xb       [LANES];
  logic [8:0]         ya       [LANES];
  logic [8:0]         yb       [LANES];
  logic [3:0]         row_a    [LANES];
  logic [3:0]         row_b    [LANES];
  logic [15:0]        entry    [LANES];

  // Lanes past the end of a row repeat the last valid lane, so that they
  // cost no bank beat. Each lane adds its multiple of the term bit by bit.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int luma_lane;
      int chroma_lane;
      luma_lane    = (lane < COUNT_LUMA) ? lane : COUNT_LUMA - 1;
      chroma_lane  = (lane < COUNT_CHROMA) ? lane : COUNT_CHROMA - 1;
      lane_x[lane] = s_x;
      lane_y[lane] = s_y;
      for (int power = 0; power < 3; power++) begin
        logic step;
        step = s_row_end ? (s_luma ? luma_lane[power] : chroma_lane[power]) : lane[power];
        lane_x[lane] = lane_x[lane] + (step ? 27'(step_xx) <<< power : 27'sd0);
        lane_y[lane] = lane_y[lane] + (step ? 27'(step_yx) <<< power : 27'sd0);
      end
    end
  end

  // Tap tiles, then entry col + row * cols of the slot table
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {xb[lane], xa[lane]} = clamp_pair(lane_x[lane][26:12], width_last);
      {yb[lane], ya[lane]} = clamp_pair(lane_y[lane][26:12], height_last);

      row_a[lane] = 4'(ya[lane][6:3] * s_cols);
      row_b[lane] = 4'(yb[lane][6:3] * s_cols);

      entry[lane][3:0]   = xa[lane][8:5] + row_a[lane] + s_entry_base;
      entry[lane][7:4]   = xb[lane][8:5] + row_a[lane] + s_entry_base;
      entry[lane][11:8]  = xa[lane][8:5] + row_b[lane] + s_entry_base;
      entry[lane][15:12] = xb[lane][8:5] + row_b[lane] + s_entry_base;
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

  always_ff @(posedge foot_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      f_x[10*lane +: 10]     <= {xb[lane][4:0], xa[lane][4:0]};
      f_y[6*lane +: 6]       <= {yb[lane][2:0], ya[lane][2:0]};
      f_entry[16*lane +: 16] <= entry[lane];
      f_frac[8*lane +: 8]    <= {lane_y[lane][11:8], lane_x[lane][11:8]};
    end
    f_intra    <= s_intra;
    f_second   <= s_second;
    f_residual <= s_residual;
    f_final    <= s_final;
    f_half     <= s_half;
    f_sample   <= s_sample;
    f_count    <= s_count;

    // The slot table is taken with the part, which the tags may have
    // resolved again since S started it
    if (s_first) begin
      f_slots <= unit_slots;
    end
  end

  // Byte and row parity of each tap for the crossbar
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      f_select[10*lane +: 10] = {f_y[6*lane + 3], f_y[6*lane], f_x[10*lane + 5 +: 4], f_x[10*lane +: 4]};
    end
  end

endmodule
