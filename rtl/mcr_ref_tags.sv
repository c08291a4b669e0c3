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
  output logic [3:0]              unit_tile_x0,
  output logic [5:0]              unit_tile_y0,
  output logic [3:0]              unit_cols,
  output logic [3:0]              unit_rows,
  output logic [2:0]              unit_end_row,
  output logic [2:0]              unit_end_group,
  output logic                    unit_cont,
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
  // Parts of a unit
  // --------------------------------------------------------------------------

  // A unit whose window is larger than WINDOW_TILES is cut into rows, and a
  // row that is still too large into single groups. Each part is resolved and
  // queued like a unit of its own, in group order.
  typedef enum logic [2:0] {
    PART_IDLE,
    PART_SETUP,
    PART_STEP,
    PART_CORNER,
    PART_CLAMP,
    PART_SIZE,
    PART_PUSH
  } part_state_t;

  localparam logic [1:0] LEVEL_UNIT  = 2'd0;
  localparam logic [1:0] LEVEL_ROW   = 2'd1;
  localparam logic [1:0] LEVEL_GROUP = 2'd2;

  part_state_t part_state;
  logic [1:0]  part_level;
  logic [2:0]  part_row;
  logic [2:0]  part_group;
  logic [3:0]  step_count;
  logic        part_luma;
  logic        part_fits;
  logic        part_push;
  logic        part_last;
  logic [2:0]  last_group;
  logic        queue_full;

  assign last_group = part_luma ? 3'(GROUPS_LUMA - 1) : 3'(GROUPS_CHROMA - 1);
  assign part_last  = (part_level == LEVEL_UNIT) |
                      ((part_row == 3'd7) & ((part_level == LEVEL_ROW) | (part_group == last_group)));
  assign part_push  = (part_state == PART_PUSH) & (part_fits | (part_level == LEVEL_GROUP)) & ~queue_full;
  assign u_ready    = part_push & part_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_state <= PART_IDLE;
      part_level <= LEVEL_UNIT;
      part_row   <= 3'd0;
      part_group <= 3'd0;
      step_count <= 4'd0;
    end else begin
      case (part_state)
        PART_IDLE: begin
          if (u_valid) begin
            part_state <= PART_SETUP;
            part_level <= LEVEL_UNIT;
            part_row   <= 3'd0;
            part_group <= 3'd0;
          end
        end
        PART_SETUP: begin
          part_state <= (u_kind == 2'd2) ? PART_STEP : PART_CLAMP;
          step_count <= 4'd8;
        end
        PART_STEP: begin
          step_count <= step_count - 4'd1;
          if (step_count == 4'd0) begin
            part_state <= PART_CORNER;
          end
        end
        PART_CORNER: begin
          part_state <= PART_CLAMP;
        end
        PART_CLAMP: begin
          part_state <= PART_SIZE;
        end
        PART_SIZE: begin
          part_state <= PART_PUSH;
        end
        default: begin
          if (!part_fits && part_level != LEVEL_GROUP) begin
            part_state <= PART_SETUP;
            part_level <= part_level + 2'd1;
            part_group <= 3'd0;
          end else if (part_push) begin
            if (part_last) begin
              part_state <= PART_IDLE;
            end else if (part_level == LEVEL_GROUP && part_group != last_group) begin
              part_state <= PART_SETUP;
              part_group <= part_group + 3'd1;
            end else begin
              part_state <= PART_SETUP;
              part_level <= LEVEL_ROW;
              part_row   <= part_row + 3'd1;
              part_group <= 3'd0;
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Part rectangle
  // --------------------------------------------------------------------------

  logic        luma;
  logic [8:0]  unit_x0;
  logic [8:0]  unit_y0;
  logic [3:0]  column_first;
  logic [3:0]  column_last;
  logic [8:0]  rect_x0;
  logic [8:0]  rect_x1;
  logic [8:0]  rect_y0;
  logic [8:0]  rect_y1;

  assign luma    = (u_plane == 2'd0);
  assign unit_x0 = luma ? {u_mb_x[4:0], 4'b0000} : {1'b0, u_mb_x[4:0], 3'b000};
  assign unit_y0 = luma ? {u_mb_y[4:0], u_band, 3'b000} : {1'b0, u_mb_y[4:0], 3'b000};

  // Sample columns of the part inside the unit row
  always_comb begin
    column_first = 4'd0;
    column_last  = luma ? 4'd15 : 4'd7;
    if (part_level == LEVEL_GROUP) begin
      column_first = 4'(LANES * part_group);
      if (part_group == (luma ? 3'(GROUPS_LUMA - 1) : 3'(GROUPS_CHROMA - 1))) begin
        column_last = luma ? 4'd15 : 4'd7;
      end else begin
        column_last = 4'(LANES * part_group + LANES - 1);
      end
    end
  end

  // The unit origin is aligned to the row width, so the offsets are ORed in
  assign rect_x0 = unit_x0 | {5'd0, column_first};
  assign rect_x1 = unit_x0 | {5'd0, column_last};
  assign rect_y0 = unit_y0 | ((part_level == LEVEL_UNIT) ? 9'd0 : {6'd0, part_row});
  assign rect_y1 = unit_y0 | ((part_level == LEVEL_UNIT) ? 9'd7 : {6'd0, part_row});

  // --------------------------------------------------------------------------
  // Window arithmetic
  // --------------------------------------------------------------------------

  // An affine map takes its extremes at the corners chosen by the signs of
  // its terms. The corner coordinates are taken top bit first, one bit a
  // step, and the origin is added in the corner step. The sums then hold the
  // window edges in 1/4096 pel, the high edges one sample up for the second
  // tap.
  logic signed [26:0] x_min_sum;
  logic signed [26:0] x_max_sum;
  logic signed [26:0] y_min_sum;
  logic signed [26:0] y_max_sum;
  logic [8:0]         x_min_at_x;
  logic [8:0]         x_min_at_y;
  logic [8:0]         x_max_at_x;
  logic [8:0]         x_max_at_y;
  logic [8:0]         y_min_at_x;
  logic [8:0]         y_min_at_y;
  logic [8:0]         y_max_at_x;
  logic [8:0]         y_max_at_y;

  assign x_min_at_x = cfg_wxx[15] ? rect_x1 : rect_x0;
  assign x_min_at_y = cfg_wxy[15] ? rect_y1 : rect_y0;
  assign x_max_at_x = cfg_wxx[15] ? rect_x0 : rect_x1;
  assign x_max_at_y = cfg_wxy[15] ? rect_y0 : rect_y1;
  assign y_min_at_x = cfg_wyx[15] ? rect_x1 : rect_x0;
  assign y_min_at_y = cfg_wyy[15] ? rect_y1 : rect_y0;
  assign y_max_at_x = cfg_wyx[15] ? rect_x0 : rect_x1;
  assign y_max_at_y = cfg_wyy[15] ? rect_y0 : rect_y1;

  function automatic logic signed [26:0] horner_step(
    input logic signed [26:0] sum,
    input logic               x_bit,
    input logic               y_bit,
    input logic signed [15:0] x_term,
    input logic signed [15:0] y_term
  );
    logic signed [26:0] x_part;
    logic signed [26:0] y_part;
    x_part = x_bit ? 27'(x_term) : 27'sd0;
    y_part = y_bit ? 27'(y_term) : 27'sd0;
    return (sum <<< 1) + x_part + y_part;
  endfunction

  // A vector part takes no steps. Its sums start as its rectangle moved by
  // its vector, chroma vectors halved.
  logic signed [26:0] vector_x;
  logic signed [26:0] vector_y;
  logic signed [26:0] origin_x;
  logic signed [26:0] origin_y;

  assign vector_x = luma ? 27'($signed(u_mv_x)) <<< 8 : 27'($signed(u_mv_x)) <<< 7;
  assign vector_y = luma ? 27'($signed(u_mv_y)) <<< 8 : 27'($signed(u_mv_y)) <<< 7;
  assign origin_x = part_luma ? 27'($signed(cfg_wx0)) : 27'($signed(cfg_wx0) >>> 1);
  assign origin_y = part_luma ? 27'($signed(cfg_wy0)) : 27'($signed(cfg_wy0) >>> 1);

  always_ff @(posedge clk) begin
    case (part_state)
      PART_SETUP: begin
        part_luma <= luma;
        if (u_kind == 2'd2) begin
          x_min_sum <= 27'sd0;
          x_max_sum <= 27'sd0;
          y_min_sum <= 27'sd0;
          y_max_sum <= 27'sd0;
        end else begin
          x_min_sum <= 27'({rect_x0, 12'd0}) + vector_x;
          x_max_sum <= 27'({10'(rect_x1) + 10'd1, 12'd0}) + vector_x;
          y_min_sum <= 27'({rect_y0, 12'd0}) + vector_y;
          y_max_sum <= 27'({10'(rect_y1) + 10'd1, 12'd0}) + vector_y;
        end
      end
      PART_STEP: begin
        x_min_sum <= horner_step(x_min_sum, x_min_at_x[step_count], x_min_at_y[step_count], cfg_wxx, cfg_wxy);
        x_max_sum <= horner_step(x_max_sum, x_max_at_x[step_count], x_max_at_y[step_count], cfg_wxx, cfg_wxy);
        y_min_sum <= horner_step(y_min_sum, y_min_at_x[step_count], y_min_at_y[step_count], cfg_wyx, cfg_wyy);
        y_max_sum <= horner_step(y_max_sum, y_max_at_x[step_count], y_max_at_y[step_count], cfg_wyx, cfg_wyy);
      end
      PART_CORNER: begin
        x_min_sum <= origin_x + x_min_sum;
        x_max_sum <= origin_x + x_max_sum + 27'sd4096;
        y_min_sum <= origin_y + y_min_sum;
        y_max_sum <= origin_y + y_max_sum + 27'sd4096;
      end
      default: begin
      end
    endcase
  end

  // Window edges in whole samples
  logic signed [14:0] x_low;
  logic signed [14:0] x_high;
  logic signed [14:0] y_low;
  logic signed [14:0] y_high;

  assign x_low  = x_min_sum[26:12];
  assign x_high = x_max_sum[26:12];
  assign y_low  = y_min_sum[26:12];
  assign y_high = y_max_sum[26:12];

  // --------------------------------------------------------------------------
  // Clamp to the plane and convert to tiles
  // --------------------------------------------------------------------------

  logic [9:0]  plane_x_max;
  logic [9:0]  plane_y_max;

  assign plane_x_max = part_luma ? {cfg_width_mb, 4'b0000} - 10'd1 : {1'b0, cfg_width_mb, 3'b000} - 10'd1;
  assign plane_y_max = part_luma ? {cfg_height_mb, 4'b0000} - 10'd1 : {1'b0, cfg_height_mb, 3'b000} - 10'd1;

  function automatic logic [8:0] clamp(
    input logic signed [14:0] value,
    input logic [9:0]         limit
  );
    if (value < 15'sd0) begin
      return 9'd0;
    end
    if (value > $signed({5'b00000, limit})) begin
      return limit[8:0];
    end
    return value[8:0];
  endfunction

  logic [3:0]  tile_x_low;
  logic [3:0]  tile_x_high;
  logic [5:0]  tile_y_low;
  logic [5:0]  tile_y_high;
  logic [4:0]  window_cols;
  logic [6:0]  window_rows;
  logic [3:0]  rows_allowed;

  always_ff @(posedge clk) begin
    if (part_state == PART_CLAMP) begin
      tile_x_low  <= 4'(clamp(x_low, plane_x_max) >> 5);
      tile_x_high <= 4'(clamp(x_high, plane_x_max) >> 5);
      tile_y_low  <= 6'(clamp(y_low, plane_y_max) >> 3);
      tile_y_high <= 6'(clamp(y_high, plane_y_max) >> 3);
    end
  end

  // Rows that fit beside a given number of columns
  always_comb begin
    case (window_cols)
      5'd1:    rows_allowed = 4'd12;
      5'd2:    rows_allowed = 4'd6;
      5'd3:    rows_allowed = 4'd4;
      5'd4:    rows_allowed = 4'd3;
      5'd5:    rows_allowed = 4'd2;
      5'd6:    rows_allowed = 4'd2;
      5'd7:    rows_allowed = 4'd1;
      5'd8:    rows_allowed = 4'd1;
      5'd9:    rows_allowed = 4'd1;
      5'd10:   rows_allowed = 4'd1;
      5'd11:   rows_allowed = 4'd1;
      5'd12:   rows_allowed = 4'd1;
      default: rows_allowed = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (part_state == PART_SIZE) begin
      window_cols <= {1'b0, tile_x_high - tile_x_low} + 5'd1;
      window_rows <= {1'b0, tile_y_high - tile_y_low} + 7'd1;
    end
  end

  assign part_fits = (window_rows <= {3'd0, rows_allowed});

  // --------------------------------------------------------------------------
  // Unit queue
  // --------------------------------------------------------------------------

  // Pointers carry a wrap bit and need a power-of-two depth
  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);

  logic [1:0]             queue_kind     [QUEUE_DEPTH];
  logic [1:0]             queue_mode     [QUEUE_DEPTH];
  logic                   queue_ref      [QUEUE_DEPTH];
  logic [1:0]             queue_plane    [QUEUE_DEPTH];
  logic                   queue_band     [QUEUE_DEPTH];
  logic [5:0]             queue_mb_x     [QUEUE_DEPTH];
  logic [5:0]             queue_mb_y     [QUEUE_DEPTH];
  logic [11:0]            queue_mv_x     [QUEUE_DEPTH];
  logic [11:0]            queue_mv_y     [QUEUE_DEPTH];
  logic                   queue_coded    [QUEUE_DEPTH];
  logic                   queue_half     [QUEUE_DEPTH];
  logic                   queue_first    [QUEUE_DEPTH];
  logic                   queue_last     [QUEUE_DEPTH];
  logic [4:0]             queue_quant    [QUEUE_DEPTH];
  logic                   queue_pic_last [QUEUE_DEPTH];
  logic [3:0]             queue_tile_x0  [QUEUE_DEPTH];
  logic [5:0]             queue_tile_y0  [QUEUE_DEPTH];
  logic [3:0]             queue_cols     [QUEUE_DEPTH];
  logic [3:0]             queue_rows     [QUEUE_DEPTH];
  logic [2:0]             queue_end_row  [QUEUE_DEPTH];
  logic [2:0]             queue_end_group[QUEUE_DEPTH];
  logic                   queue_cont     [QUEUE_DEPTH];
  logic [4:0]             queue_slots    [QUEUE_DEPTH][WINDOW_TILES];
  logic [SLOTS-1:0]       queue_pins     [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_done;

  // Entries from head to tail are queued, those from head to resolve resolved
  logic [INDEX_BITS:0]    head;
  logic [INDEX_BITS:0]    tail;
  logic [INDEX_BITS:0]    resolve;
  logic [INDEX_BITS:0]    head_next;
  logic [INDEX_BITS-1:0]  head_index;
  logic [INDEX_BITS-1:0]  head_next_index;
  logic [INDEX_BITS-1:0]  tail_index;
  logic [INDEX_BITS-1:0]  resolve_index;
  logic                   unit_load;
  logic                   part_cont;

  assign head_next       = head + 1'b1;
  assign head_index      = head[INDEX_BITS-1:0];
  assign head_next_index = head_next[INDEX_BITS-1:0];
  assign tail_index      = tail[INDEX_BITS-1:0];
  assign resolve_index   = resolve[INDEX_BITS-1:0];
  assign queue_full      = (tail == {~head[INDEX_BITS], head_index});

  assign unit_load = part_push;
  assign part_cont = (part_level != LEVEL_UNIT) & ((part_row != 3'd0) | (part_group != 3'd0));

  always_ff @(posedge clk) begin
    if (unit_load) begin
      queue_kind[tail_index]     <= u_kind;
      queue_mode[tail_index]     <= u_mode;
      queue_ref[tail_index]      <= u_ref;
      queue_plane[tail_index]    <= u_plane;
      queue_band[tail_index]     <= u_band;
      queue_mb_x[tail_index]     <= u_mb_x;
      queue_mb_y[tail_index]     <= u_mb_y;
      queue_mv_x[tail_index]     <= u_mv_x;
      queue_mv_y[tail_index]     <= u_mv_y;
      queue_coded[tail_index]    <= u_coded;
      queue_half[tail_index]     <= u_half;
      queue_first[tail_index]    <= u_first & ~part_cont;
      queue_last[tail_index]     <= u_last & part_last;
      queue_quant[tail_index]    <= u_quant;
      queue_pic_last[tail_index] <= u_pic_last;
      queue_tile_x0[tail_index]  <= tile_x_low;
      queue_tile_y0[tail_index]  <= tile_y_low;
      queue_cols[tail_index]     <= window_cols[3:0];
      queue_rows[tail_index]     <= window_rows[3:0];
      queue_cont[tail_index]     <= part_cont;
      queue_end_row[tail_index]  <= (part_level == LEVEL_UNIT) ? 3'd7 : part_row;
      queue_end_group[tail_index]<= (part_level == LEVEL_GROUP) ? part_group : last_group;
    end
  end

  // Head entry to the hit path
  assign unit_kind     = queue_kind[head_index];
  assign unit_mode     = queue_mode[head_index];
  assign unit_ref      = queue_ref[head_index];
  assign unit_plane    = queue_plane[head_index];
  assign unit_band     = queue_band[head_index];
  assign unit_mb_x     = queue_mb_x[head_index];
  assign unit_mb_y     = queue_mb_y[head_index];
  assign unit_mv_x     = queue_mv_x[head_index];
  assign unit_mv_y     = queue_mv_y[head_index];
  assign unit_coded    = queue_coded[head_index];
  assign unit_half     = queue_half[head_index];
  assign unit_first    = queue_first[head_index];
  assign unit_last     = queue_last[head_index];
  assign unit_quant    = queue_quant[head_index];
  assign unit_pic_last = queue_pic_last[head_index];
  assign unit_tile_x0  = queue_tile_x0[head_index];
  assign unit_tile_y0  = queue_tile_y0[head_index];
  assign unit_cols     = queue_cols[head_index];
  assign unit_rows     = queue_rows[head_index];
  assign unit_end_row  = queue_end_row[head_index];
  assign unit_end_group= queue_end_group[head_index];
  assign unit_cont     = queue_cont[head_index];

  always_comb begin
    for (int entry = 0; entry < WINDOW_TILES; entry++) begin
      unit_slots[5*entry +: 5] = queue_slots[head_index][entry];
    end
  end

  // --------------------------------------------------------------------------
  // Tile tags
  // --------------------------------------------------------------------------

  // A chroma plane has at most 32 tile rows, so the top row bit of a chroma
  // key tells Cb from Cr
  localparam int KEY_BITS = 12;

  logic [KEY_BITS-1:0] tag_key [SLOTS];
  logic [SLOTS-1:0]    tag_valid;
  logic [SLOTS-1:0]    tag_pending;
  logic [SLOTS-1:0]    pin_run;
  logic [SLOTS-1:0]    pin_queued;
  logic [4:0]          victim_pointer;

  // Lookup state of the entry at the resolve pointer
  logic                look_active;
  logic                look_ref;
  logic [1:0]          look_plane;
  logic [3:0]          look_x0;
  logic [3:0]          look_cols;
  logic [3:0]          look_rows;
  logic [3:0]          look_col;
  logic [3:0]          look_row;
  logic [3:0]          look_index;
  logic [3:0]          look_x;
  logic [5:0]          look_y;

  logic [KEY_BITS-1:0] look_key;
  logic [SLOTS-1:0]    match;
  logic                hit;
  logic [SLOTS-1:0]    eligible;
  logic [SLOTS-1:0]    eligible_upper;
  logic [SLOTS-1:0]    victim_pool;
  logic [SLOTS-1:0]    victim_onehot;
  logic [SLOTS-1:0]    look_onehot;
  logic [4:0]          victim_slot;
  logic [4:0]          look_slot;
  logic                tile_queue_full;
  logic                look_go;
  logic                look_finish;
  logic                allocate;
  logic                look_col_last;
  logic                look_row_last;
  logic                fill_done;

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

  assign look_key = (look_plane == 2'd0) ? {look_ref, 1'b0, look_x, look_y}
                                         : {look_ref, 1'b1, look_x, look_plane[1], look_y[4:0]};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = (tag_valid[slot] | tag_pending[slot]) & (tag_key[slot] == look_key);
    end
  end

  assign hit = |match;

  always_comb begin
    pin_queued = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      pin_queued = pin_queued | queue_pins[entry];
    end
  end

  // Round-robin victim among slots neither pending nor pinned
  assign eligible       = ~tag_pending & ~pin_run & ~pin_queued;
  assign eligible_upper = eligible & ({SLOTS{1'b1}} << victim_pointer);
  assign victim_pool    = (|eligible_upper) ? eligible_upper : eligible;
  assign victim_onehot  = victim_pool & (~victim_pool + 32'd1);
  assign victim_slot    = encode_slot(victim_onehot);
  assign look_slot      = hit ? encode_slot(match) : victim_slot;
  assign look_onehot    = hit ? match : victim_onehot;

  assign look_go       = look_active & ~mem_down & (hit | ~tile_queue_full);
  assign allocate      = look_go & ~hit;
  assign look_col_last = (look_col == look_cols - 4'd1);
  assign look_row_last = (look_row == look_rows - 4'd1);
  assign look_finish   = look_go & look_col_last & look_row_last;

  // A tile is complete when beat 3 of its row 7 is accepted
  assign fill_done = fill_valid & fill_ready & (fill_row == 3'd7) & (fill_beat == 2'd3);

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
  end

  // --------------------------------------------------------------------------
  // Admission of deeper units
  // --------------------------------------------------------------------------

  // Free slots, counted in a tree of pairs
  logic [1:0]  free_pairs  [16];
  logic [2:0]  free_quads  [8];
  logic [3:0]  free_octets [4];
  logic [4:0]  free_halves [2];
  logic [5:0]  free_count;
  logic        admit;

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      free_pairs[pair] = {1'b0, eligible[2*pair]} + {1'b0, eligible[2*pair+1]};
    end
    for (int quad = 0; quad < 8; quad++) begin
      free_quads[quad] = {1'b0, free_pairs[2*quad]} + {1'b0, free_pairs[2*quad+1]};
    end
    for (int octet = 0; octet < 4; octet++) begin
      free_octets[octet] = {1'b0, free_quads[2*octet]} + {1'b0, free_quads[2*octet+1]};
    end
    for (int half = 0; half < 2; half++) begin
      free_halves[half] = {1'b0, free_octets[2*half]} + {1'b0, free_octets[2*half+1]};
    end
    free_count = {1'b0, free_halves[0]} + {1'b0, free_halves[1]};
  end

  // A unit behind the head starts its lookups only while a whole window of
  // slots is free, which guarantees a victim for each of its misses. The
  // count comes from a cycle without a lookup, because a lookup in that cycle
  // may claim one of the slots counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit <= 1'b0;
    end else begin
      admit <= ~look_go & (free_count >= 6'(WINDOW_TILES));
    end
  end

  // --------------------------------------------------------------------------
  // Window lookup
  // --------------------------------------------------------------------------

  logic        resolve_waiting;
  logic        resolve_intra;
  logic        look_start;

  assign resolve_waiting = (resolve != tail) & ~look_active;
  assign resolve_intra   = (queue_kind[resolve_index] == 2'd0);
  assign look_start      = resolve_waiting & ~mem_down & ((resolve == head) | admit | resolve_intra);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_active <= 1'b0;
      look_col    <= 4'd0;
      look_row    <= 4'd0;
      look_index  <= 4'd0;
    end else if (mem_down) begin
      look_active <= 1'b0;
    end else if (look_start) begin
      look_active <= ~resolve_intra;
      look_col    <= 4'd0;
      look_row    <= 4'd0;
      look_index  <= 4'd0;
    end else if (look_go) begin
      look_index <= look_index + 4'd1;
      if (look_col_last) begin
        look_col    <= 4'd0;
        look_row    <= look_row + 4'd1;
        look_active <= ~look_row_last;
      end else begin
        look_col <= look_col + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_start) begin
      look_ref   <= queue_ref[resolve_index];
      look_plane <= queue_plane[resolve_index];
      look_x0    <= queue_tile_x0[resolve_index];
      look_cols  <= queue_cols[resolve_index];
      look_rows  <= queue_rows[resolve_index];
      look_x     <= queue_tile_x0[resolve_index];
      look_y     <= queue_tile_y0[resolve_index];
    end else if (look_go) begin
      if (look_col_last) begin
        look_x <= look_x0;
        look_y <= look_y + 6'd1;
      end else begin
        look_x <= look_x + 4'd1;
      end
    end
    if (look_go) begin
      queue_slots[resolve_index][look_index] <= look_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Queue pointers, pins and completion
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] entry_ready;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_ready[entry] = queue_done[entry] & ~|(queue_pins[entry] & ~tag_valid);
    end
  end

  // On a memory reset every queued unit is resolved again from its first tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      resolve    <= '0;
      queue_done <= '0;
      unit_valid <= 1'b0;
      pin_run    <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_pins[entry] <= '0;
      end
    end else begin
      if (unit_load) begin
        tail <= tail + 1'b1;
      end
      if (unit_take) begin
        head <= head_next;
      end

      if (mem_down) begin
        resolve <= unit_take ? head_next : head;
      end else if (look_finish || (look_start && resolve_intra)) begin
        resolve <= resolve + 1'b1;
      end

      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (mem_down || (unit_take && head_index == INDEX_BITS'(entry))) begin
          queue_done[entry] <= 1'b0;
          queue_pins[entry] <= '0;
        end else if (resolve_index == INDEX_BITS'(entry)) begin
          if (look_finish || (look_start && resolve_intra)) begin
            queue_done[entry] <= 1'b1;
          end
          if (look_go) begin
            queue_pins[entry] <= queue_pins[entry] | look_onehot;
          end
        end
      end

      // Pins of the running unit are released when the next unit is taken
      if (pic_start) begin
        pin_run <= '0;
      end else if (unit_take) begin
        pin_run <= queue_pins[head_index];
      end

      unit_valid <= ~mem_down & (unit_take ? entry_ready[head_next_index] : entry_ready[head_index]);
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
      tile_queue_ref[tile_queue_write]   <= look_ref;
      tile_queue_plane[tile_queue_write] <= look_plane;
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
