// ============================================================================
// mcr_ref_tags.sv : reference tile tags, windows and fill requests
// ============================================================================

module mcr_ref_tags
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Picture control
  input  logic                    pic_start,
  input  logic                    mem_down,

  // Configuration
  input  logic [5:0]              cfg_width_mb,
  input  logic [5:0]              cfg_height_mb,
  input  logic [7:0]              cfg_luma_stride,
  input  logic [7:0]              cfg_chroma_stride,
  input  logic [1:0][2:0][25:0]   cfg_ref_base,
  input  logic [23:0]             cfg_wx0,
  input  logic [23:0]             cfg_wy0,
  input  logic [15:0]             cfg_wxx,
  input  logic [15:0]             cfg_wxy,
  input  logic [15:0]             cfg_wyx,
  input  logic [15:0]             cfg_wyy,

  // Unit stream
  input  logic                    u_valid,
  output logic                    u_ready,
  input  logic [1:0]              u_kind,
  input  logic [1:0]              u_mode,
  input  logic                    u_ref,
  input  logic [1:0]              u_plane,
  input  logic                    u_band,
  input  logic [5:0]              u_mb_x,
  input  logic [5:0]              u_mb_y,
  input  logic [11:0]             u_mv_x,
  input  logic [11:0]             u_mv_y,
  input  logic                    u_coded,
  input  logic                    u_half,
  input  logic                    u_first,
  input  logic                    u_last,
  input  logic [4:0]              u_quant,
  input  logic                    u_pic_last,

  // Resolved unit
  output logic                    unit_valid,
  input  logic                    unit_take,
  output logic [1:0]              unit_kind,
  output logic [1:0]              unit_mode,
  output logic                    unit_ref,
  output logic [1:0]              unit_plane,
  output logic                    unit_band,
  output logic [5:0]              unit_mb_x,
  output logic [5:0]              unit_mb_y,
  output logic [11:0]             unit_mv_x,
  output logic [11:0]             unit_mv_y,
  output logic                    unit_coded,
  output logic                    unit_half,
  output logic                    unit_first,
  output logic                    unit_last,
  output logic [4:0]              unit_quant,
  output logic                    unit_pic_last,
  output logic [4:0]              unit_tile_x0,
  output logic [5:0]              unit_tile_y0,
  output logic [1:0]              unit_cols,
  output logic [2:0]              unit_rows,
  output logic [59:0]             unit_slots,

  // Fill requests
  output logic                    freq_valid,
  input  logic                    freq_ready,
  output logic [31:5]             freq_addr,
  output logic [4:0]              freq_slot,
  output logic [2:0]              freq_row,

  // Fill beats
  input  logic                    fill_valid,
  input  logic                    fill_ready,
  input  logic [4:0]              fill_slot,
  input  logic [2:0]              fill_row,
  input  logic [1:0]              fill_beat
);

  // --------------------------------------------------------------------------
  // Unit geometry
  // --------------------------------------------------------------------------

  logic        luma;
  logic [8:0]  unit_x0;
  logic [8:0]  unit_x1;
  logic [8:0]  unit_y0;
  logic [8:0]  unit_y1;
  logic [9:0]  plane_x_max;
  logic [9:0]  plane_y_max;

  assign luma    = (u_plane == 2'd0);
  assign unit_x0 = luma ? {u_mb_x[4:0], 4'b0000} : {1'b0, u_mb_x[4:0], 3'b000};
  assign unit_x1 = luma ? {u_mb_x[4:0], 4'b1111} : {1'b0, u_mb_x[4:0], 3'b111};
  assign unit_y0 = luma ? {u_mb_y[4:0], u_band, 3'b000} : {1'b0, u_mb_y[4:0], 3'b000};
  assign unit_y1 = {unit_y0[8:3], 3'b111};

  assign plane_x_max = luma ? {cfg_width_mb, 4'b0000} - 10'd1 : {1'b0, cfg_width_mb, 3'b000} - 10'd1;
  assign plane_y_max = luma ? {cfg_height_mb, 4'b0000} - 10'd1 : {1'b0, cfg_height_mb, 3'b000} - 10'd1;

  // --------------------------------------------------------------------------
  // Window arithmetic
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_STEP,
    WINDOW_CORNER,
    WINDOW_READY
  } window_state_t;

  window_state_t      window_state;
  logic [3:0]         step_bit;
  logic signed [23:0] x_min_sum;
  logic signed [23:0] x_max_sum;
  logic signed [23:0] y_min_sum;
  logic signed [23:0] y_max_sum;
  logic signed [12:0] x_low;
  logic signed [12:0] x_high;
  logic signed [12:0] y_low;
  logic signed [12:0] y_high;
  logic               b_full;

  // An affine map takes its extremes at the corners chosen by the signs of its terms
  logic [8:0]  x_min_at_x;
  logic [8:0]  x_min_at_y;
  logic [8:0]  x_max_at_x;
  logic [8:0]  x_max_at_y;
  logic [8:0]  y_min_at_x;
  logic [8:0]  y_min_at_y;
  logic [8:0]  y_max_at_x;
  logic [8:0]  y_max_at_y;

  assign x_min_at_x = cfg_wxx[15] ? unit_x1 : unit_x0;
  assign x_min_at_y = cfg_wxy[15] ? unit_y1 : unit_y0;
  assign x_max_at_x = cfg_wxx[15] ? unit_x0 : unit_x1;
  assign x_max_at_y = cfg_wxy[15] ? unit_y0 : unit_y1;
  assign y_min_at_x = cfg_wyx[15] ? unit_x1 : unit_x0;
  assign y_min_at_y = cfg_wyy[15] ? unit_y1 : unit_y0;
  assign y_max_at_x = cfg_wyx[15] ? unit_x0 : unit_x1;
  assign y_max_at_y = cfg_wyy[15] ? unit_y0 : unit_y1;

  // One bit of x and y a step, most significant first
  function automatic logic signed [23:0] horner_step(
    input logic signed [23:0] sum,
    input logic               x_bit,
    input logic               y_bit,
    input logic signed [15:0] x_term,
    input logic signed [15:0] y_term
  );
    logic signed [23:0] x_part;
    logic signed [23:0] y_part;
    x_part = x_bit ? 24'(x_term) : 24'sd0;
    y_part = y_bit ? 24'(y_term) : 24'sd0;
    return (sum <<< 1) + x_part + y_part;
  endfunction

  // Vector offsets in whole samples, chroma vectors halved
  logic signed [12:0] offset_x;
  logic signed [12:0] offset_y;

  assign offset_x = luma ? 13'($signed(u_mv_x) >>> 4) : 13'($signed(u_mv_x) >>> 5);
  assign offset_y = luma ? 13'($signed(u_mv_y) >>> 4) : 13'($signed(u_mv_y) >>> 5);

  // Warp origin, halved for chroma
  logic signed [24:0] origin_x;
  logic signed [24:0] origin_y;
  logic signed [12:0] corner_x_low;
  logic signed [12:0] corner_x_high;
  logic signed [12:0] corner_y_low;
  logic signed [12:0] corner_y_high;

  assign origin_x = luma ? 25'($signed(cfg_wx0)) : 25'($signed(cfg_wx0) >>> 1);
  assign origin_y = luma ? 25'($signed(cfg_wy0)) : 25'($signed(cfg_wy0) >>> 1);

  // The high edge adds one sample (4096) for the second tap
  assign corner_x_low  = 13'((origin_x + 25'(x_min_sum)) >>> 12);
  assign corner_x_high = 13'((origin_x + 25'(x_max_sum) + 25'sd4096) >>> 12);
  assign corner_y_low  = 13'((origin_y + 25'(y_min_sum)) >>> 12);
  assign corner_y_high = 13'((origin_y + 25'(y_max_sum) + 25'sd4096) >>> 12);

  assign u_ready = (window_state == WINDOW_READY) & ~b_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      step_bit     <= 4'd0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (u_valid) begin
            window_state <= (u_kind == 2'd2) ? WINDOW_STEP : WINDOW_READY;
            step_bit     <= 4'd8;
          end
        end
        WINDOW_STEP: begin
          step_bit <= step_bit - 4'd1;
          if (step_bit == 4'd0) begin
            window_state <= WINDOW_CORNER;
          end
        end
        WINDOW_CORNER: begin
          window_state <= WINDOW_READY;
        end
        default: begin
          if (u_ready) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (window_state)
      WINDOW_IDLE: begin
        x_min_sum <= 24'sd0;
        x_max_sum <= 24'sd0;
        y_min_sum <= 24'sd0;
        y_max_sum <= 24'sd0;
        x_low     <= 13'(unit_x0) + offset_x;
        x_high    <= 13'(unit_x1) + offset_x + 13'sd1;
        y_low     <= 13'(unit_y0) + offset_y;
        y_high    <= 13'(unit_y1) + offset_y + 13'sd1;
      end
      WINDOW_STEP: begin
        x_min_sum <= horner_step(x_min_sum, x_min_at_x[step_bit], x_min_at_y[step_bit], cfg_wxx, cfg_wxy);
        x_max_sum <= horner_step(x_max_sum, x_max_at_x[step_bit], x_max_at_y[step_bit], cfg_wxx, cfg_wxy);
        y_min_sum <= horner_step(y_min_sum, y_min_at_x[step_bit], y_min_at_y[step_bit], cfg_wyx, cfg_wyy);
        y_max_sum <= horner_step(y_max_sum, y_max_at_x[step_bit], y_max_at_y[step_bit], cfg_wyx, cfg_wyy);
      end
      WINDOW_CORNER: begin
        x_low  <= corner_x_low;
        x_high <= corner_x_high;
        y_low  <= corner_y_low;
        y_high <= corner_y_high;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Clamp to the plane and convert to tiles
  // --------------------------------------------------------------------------

  function automatic logic [8:0] clamp(
    input logic signed [12:0] value,
    input logic [9:0]         limit
  );
    if (value < 13'sd0) begin
      return 9'd0;
    end
    if (value > $signed({3'b000, limit})) begin
      return limit[8:0];
    end
    return value[8:0];
  endfunction

  logic [3:0]  tile_x_low;
  logic [3:0]  tile_x_high;
  logic [5:0]  tile_y_low;
  logic [5:0]  tile_y_high;
  logic [1:0]  window_cols;
  logic [2:0]  window_rows;

  assign tile_x_low  = 4'(clamp(x_low, plane_x_max) >> 5);
  assign tile_x_high = 4'(clamp(x_high, plane_x_max) >> 5);
  assign tile_y_low  = 6'(clamp(y_low, plane_y_max) >> 3);
  assign tile_y_high = 6'(clamp(y_high, plane_y_max) >> 3);
  assign window_cols = 2'(tile_x_high - tile_x_low + 4'd1);
  assign window_rows = 3'(tile_y_high - tile_y_low + 6'd1);

  // --------------------------------------------------------------------------
  // Tile tags
  // --------------------------------------------------------------------------

  localparam int KEY_BITS = 13;

  logic [KEY_BITS-1:0] tag_key [SLOTS];
  logic [SLOTS-1:0]    tag_valid;
  logic [SLOTS-1:0]    tag_pending;
  logic [SLOTS-1:0]    pin_run;
  logic [SLOTS-1:0]    pin_next;
  logic [4:0]          victim_pointer;

  // Lookup state of the unit held for the hit path
  logic                b_done;
  logic [1:0]          look_col;
  logic [2:0]          look_row;
  logic [3:0]          look_index;
  logic [3:0]          look_x;
  logic [5:0]          look_y;
  logic [4:0]          slot_table [WINDOW_TILES];

  logic [KEY_BITS-1:0] look_key;
  logic [SLOTS-1:0]    match;
  logic                hit;
  logic [SLOTS-1:0]    eligible;
  logic [SLOTS-1:0]    eligible_upper;
  logic [SLOTS-1:0]    victim_pool;
  logic [SLOTS-1:0]    victim_onehot;
  logic [4:0]          victim_slot;
  logic [4:0]          look_slot;
  logic                tile_queue_full;
  logic                look_go;
  logic                allocate;
  logic                look_col_last;
  logic                look_row_last;
  logic                fill_done;
  logic                all_valid;

  function automatic logic [4:0] encode_slot(input logic [SLOTS-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        index = index | 5'(slot);
      end
    end
    return index;
  endfunction

  assign look_key = {unit_ref, unit_plane, look_x, look_y};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = (tag_valid[slot] | tag_pending[slot]) & (tag_key[slot] == look_key);
    end
  end

  assign hit = |match;

  // Round-robin victim among slots neither pending nor pinned
  assign eligible       = ~tag_pending & ~pin_run & ~pin_next;
  assign eligible_upper = eligible & ({SLOTS{1'b1}} << victim_pointer);
  assign victim_pool    = (|eligible_upper) ? eligible_upper : eligible;
  assign victim_onehot  = victim_pool & (~victim_pool + 32'd1);
  assign victim_slot    = encode_slot(victim_onehot);
  assign look_slot      = hit ? encode_slot(match) : victim_slot;

  assign look_go       = b_full & ~b_done & ~mem_down & (hit | ~tile_queue_full);
  assign allocate      = look_go & ~hit;
  assign look_col_last = (look_col == unit_cols - 2'd1);
  assign look_row_last = (look_row == unit_rows - 3'd1);

  // A tile is complete when beat 3 of its row 7 is accepted
  assign fill_done = fill_valid & fill_ready & (fill_row == 3'd7) & (fill_beat == 2'd3);
  assign all_valid = ~|(pin_next & ~tag_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid      <= '0;
      tag_pending    <= '0;
      victim_pointer <= 5'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pic_start) begin
          tag_valid[slot]   <= 1'b0;
          tag_pending[slot] <= 1'b0;
        end else if (allocate && victim_onehot[slot]) begin
          tag_valid[slot]   <= 1'b0;
          tag_pending[slot] <= 1'b1;
        end else if (fill_done && fill_slot == 5'(slot)) begin
          tag_valid[slot]   <= 1'b1;
          tag_pending[slot] <= 1'b0;
        end else if (mem_down) begin
          tag_pending[slot] <= 1'b0;
        end
      end
      if (allocate) begin
        victim_pointer <= victim_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && victim_onehot[slot]) begin
        tag_key[slot] <= look_key;
      end
    end
    if (look_go) begin
      slot_table[look_index] <= look_slot;
    end
  end

  // Pins of the held unit pass to the running unit when the hit path takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_run  <= '0;
      pin_next <= '0;
    end else begin
      if (pic_start) begin
        pin_run  <= '0;
        pin_next <= '0;
      end else if (unit_take) begin
        pin_run  <= pin_next;
        pin_next <= '0;
      end else if (mem_down) begin
        pin_next <= '0;
      end else if (look_go) begin
        pin_next <= pin_next | (hit ? match : victim_onehot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held unit
  // --------------------------------------------------------------------------

  logic        unit_load;

  assign unit_load = u_valid & u_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_full     <= 1'b0;
      b_done     <= 1'b0;
      unit_valid <= 1'b0;
      look_col   <= 2'd0;
      look_row   <= 3'd0;
      look_index <= 4'd0;
    end else begin
      if (unit_load) begin
        b_full     <= 1'b1;
        b_done     <= (u_kind == 2'd0);
        look_col   <= 2'd0;
        look_row   <= 3'd0;
        look_index <= 4'd0;
      end else if (unit_take) begin
        b_full <= 1'b0;
      end else if (mem_down) begin
        b_done     <= (unit_kind == 2'd0);
        look_col   <= 2'd0;
        look_row   <= 3'd0;
        look_index <= 4'd0;
      end else if (look_go) begin
        look_index <= look_index + 4'd1;
        if (look_col_last) begin
          look_col <= 2'd0;
          look_row <= look_row + 3'd1;
          b_done   <= look_row_last;
        end else begin
          look_col <= look_col + 2'd1;
        end
      end
      unit_valid <= b_full & b_done & all_valid & ~unit_take & ~mem_down;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_load) begin
      unit_kind     <= u_kind;
      unit_mode     <= u_mode;
      unit_ref      <= u_ref;
      unit_plane    <= u_plane;
      unit_band     <= u_band;
      unit_mb_x     <= u_mb_x;
      unit_mb_y     <= u_mb_y;
      unit_mv_x     <= u_mv_x;
      unit_mv_y     <= u_mv_y;
      unit_coded    <= u_coded;
      unit_half     <= u_half;
      unit_first    <= u_first;
      unit_last     <= u_last;
      unit_quant    <= u_quant;
      unit_pic_last <= u_pic_last;
      unit_tile_x0  <= {1'b0, tile_x_low};
      unit_tile_y0  <= tile_y_low;
      unit_cols     <= window_cols;
      unit_rows     <= window_rows;
      look_x        <= tile_x_low;
      look_y        <= tile_y_low;
    end else if (mem_down) begin
      look_x <= unit_tile_x0[3:0];
      look_y <= unit_tile_y0;
    end else if (look_go) begin
      if (look_col_last) begin
        look_x <= unit_tile_x0[3:0];
        look_y <= look_y + 6'd1;
      end else begin
        look_x <= look_x + 4'd1;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < WINDOW_TILES; entry++) begin
      unit_slots[5*entry +: 5] = slot_table[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Missed-tile queue
  // --------------------------------------------------------------------------

  logic [4:0]  tile_queue_slot  [2];
  logic        tile_queue_ref   [2];
  logic [1:0]  tile_queue_plane [2];
  logic [3:0]  tile_queue_x     [2];
  logic [5:0]  tile_queue_y     [2];
  logic        tile_queue_write;
  logic        tile_queue_read;
  logic [1:0]  tile_queue_count;
  logic        request_load;

  assign tile_queue_full = (tile_queue_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_queue_write <= 1'b0;
      tile_queue_read  <= 1'b0;
      tile_queue_count <= 2'd0;
    end else if (mem_down) begin
      tile_queue_write <= 1'b0;
      tile_queue_read  <= 1'b0;
      tile_queue_count <= 2'd0;
    end else begin
      if (allocate) begin
        tile_queue_write <= ~tile_queue_write;
      end
      if (request_load) begin
        tile_queue_read <= ~tile_queue_read;
      end
      if (allocate && !request_load) begin
        tile_queue_count <= tile_queue_count + 2'd1;
      end else if (!allocate && request_load) begin
        tile_queue_count <= tile_queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tile_queue_slot[tile_queue_write]  <= victim_slot;
      tile_queue_ref[tile_queue_write]   <= unit_ref;
      tile_queue_plane[tile_queue_write] <= unit_plane;
      tile_queue_x[tile_queue_write]     <= look_x;
      tile_queue_y[tile_queue_write]     <= look_y;
    end
  end

  // --------------------------------------------------------------------------
  // Row fill requests
  // --------------------------------------------------------------------------

  logic        head_ref;
  logic [1:0]  head_plane;
  logic [5:0]  head_y;
  logic [25:0] head_base;
  logic [7:0]  head_stride;
  logic [13:0] head_row_offset;
  logic [26:0] head_address;
  logic        request_luma;
  logic [7:0]  request_stride;

  assign head_ref    = tile_queue_ref[tile_queue_read];
  assign head_plane  = tile_queue_plane[tile_queue_read];
  assign head_y      = tile_queue_y[tile_queue_read];
  assign head_stride = (head_plane == 2'd0) ? cfg_luma_stride : cfg_chroma_stride;

  always_comb begin
    case (head_plane)
      2'd1:    head_base = cfg_ref_base[head_ref][1];
      2'd2:    head_base = cfg_ref_base[head_ref][2];
      default: head_base = cfg_ref_base[head_ref][0];
    endcase
  end

  // Addresses in 32-byte units: a tile row of 8 rows is 16 units per stride unit
  assign head_row_offset = 14'(head_y) * 14'(head_stride);
  assign head_address    = {head_base, 1'b0} + 27'({head_row_offset, tile_queue_x[tile_queue_read]});

  assign request_stride = request_luma ? cfg_luma_stride : cfg_chroma_stride;
  assign request_load   = (tile_queue_count != 2'd0) & ~mem_down & (~freq_valid | (freq_ready & freq_row == 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_valid <= 1'b0;
      freq_row   <= 3'd0;
    end else if (mem_down) begin
      freq_valid <= 1'b0;
    end else if (request_load) begin
      freq_valid <= 1'b1;
      freq_row   <= 3'd0;
    end else if (freq_valid && freq_ready) begin
      freq_valid <= (freq_row != 3'd7);
      freq_row   <= freq_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      freq_addr    <= head_address;
      freq_slot    <= tile_queue_slot[tile_queue_read];
      request_luma <= (head_plane == 2'd0);
    end else if (freq_valid && freq_ready) begin
      freq_addr <= freq_addr + 27'({request_stride, 1'b0});
    end
  end

endmodule
