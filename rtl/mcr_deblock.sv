// ============================================================================
// mcr_deblock.sv : block-edge filter, line buffer and output rows
// ============================================================================

module mcr_deblock (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [5:0]  cfg_width_mb,
  input  logic [5:0]  cfg_height_mb,
  input  logic        cfg_deblock,

  // Macroblock start
  input  logic        mb_start,
  input  logic [5:0]  mb_start_x,
  input  logic [5:0]  mb_start_y,
  input  logic [4:0]  mb_start_quant,
  input  logic        mb_start_half,
  input  logic        mb_start_pic_last,

  // Macroblock buffer
  input  logic [6:0]  mbb_progress0,
  input  logic [6:0]  mbb_progress1,
  output logic        half_release,
  output logic        half_release_id,
  output logic        mbb_b_en,
  output logic        mbb_b_we,
  output logic [7:0]  mbb_b_addr,
  output logic [31:0] mbb_b_din,
  input  logic [31:0] mbb_b_dout,

  // Output row segments
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [1:0]  seg_plane,
  output logic [8:0]  seg_y,
  output logic [4:0]  seg_mb_x,
  output logic        seg_beat,
  output logic [63:0] seg_data,
  output logic        seg_last,
  output logic        pic_flushed
);

  // ==========================================================================
  // Macroblocks in the buffer
  // ==========================================================================

  logic [3:0] start_strength;

  always_comb begin
    case (mb_start_quant)
      5'd0, 5'd1, 5'd2:    start_strength = 4'd1;
      5'd3, 5'd4:          start_strength = 4'd2;
      5'd5, 5'd6:          start_strength = 4'd3;
      5'd7, 5'd8, 5'd9:    start_strength = 4'd4;
      5'd10, 5'd11:        start_strength = 4'd5;
      5'd12, 5'd13:        start_strength = 4'd6;
      5'd14, 5'd15, 5'd16: start_strength = 4'd7;
      5'd17, 5'd18, 5'd19: start_strength = 4'd8;
      5'd20, 5'd21, 5'd22: start_strength = 4'd9;
      5'd23, 5'd24, 5'd25: start_strength = 4'd10;
      5'd26, 5'd27, 5'd28: start_strength = 4'd11;
      default:             start_strength = 4'd12;
    endcase
  end

  logic       info_valid    [2];
  logic [4:0] info_x        [2];
  logic [4:0] info_y        [2];
  logic [3:0] info_strength [2];
  logic       info_x_first  [2];
  logic       info_x_last   [2];
  logic       info_y_first  [2];
  logic       info_y_last   [2];
  logic       info_pic_last [2];

  logic       fill_active;
  logic       fill_half;
  logic       fill_mb_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        info_valid[half]    <= 1'b0;
        info_x[half]        <= '0;
        info_y[half]        <= '0;
        info_strength[half] <= '0;
        info_x_first[half]  <= 1'b0;
        info_x_last[half]   <= 1'b0;
        info_y_first[half]  <= 1'b0;
        info_y_last[half]   <= 1'b0;
        info_pic_last[half] <= 1'b0;
      end
    end else begin
      if (fill_mb_done) begin
        info_valid[fill_half] <= 1'b0;
      end
      if (mb_start) begin
        info_valid[mb_start_half]    <= 1'b1;
        info_x[mb_start_half]        <= mb_start_x[4:0];
        info_y[mb_start_half]        <= mb_start_y[4:0];
        info_strength[mb_start_half] <= cfg_deblock ? start_strength : 4'd0;
        info_x_first[mb_start_half]  <= (mb_start_x == 6'd0);
        info_x_last[mb_start_half]   <= (mb_start_x == cfg_width_mb - 6'd1);
        info_y_first[mb_start_half]  <= (mb_start_y == 6'd0);
        info_y_last[mb_start_half]   <= (mb_start_y == cfg_height_mb - 6'd1);
        info_pic_last[mb_start_half] <= mb_start_pic_last;
      end
    end
  end

  // ==========================================================================
  // Row slots
  // ==========================================================================

  // Rows pass through four slots in order, slot = row mod 4. An edge group
  // (rows -2..1 or 6..9) therefore always sits in slots 2, 3, 0, 1.
  logic [7:0] slot_sample [4][16];
  logic [3:0] slot_busy;
  logic [3:0] slot_full;

  // ==========================================================================
  // Fill sequencer
  // ==========================================================================

  logic [1:0] fill_plane;
  logic [4:0] fill_row;
  logic [2:0] fill_step;

  logic [4:0] fill_x;
  logic       fill_x_first;
  logic       fill_x_last;
  logic [3:0] fill_strength;
  logic [3:0] next_strength;

  assign fill_x        = info_x[fill_half];
  assign fill_x_first  = info_x_first[fill_half];
  assign fill_x_last   = info_x_last[fill_half];
  assign fill_strength = info_strength[fill_half];
  assign next_strength = info_strength[~fill_half];

  // Row position
  logic       fill_luma;
  logic       fill_from_line;
  logic       fill_even;
  logic [1:0] fill_slot;
  logic [2:0] fill_last_step;
  logic       fill_row_last;
  logic       fill_claim;

  assign fill_luma      = (fill_plane == 2'd0);
  assign fill_from_line = fill_row[4];
  assign fill_even      = ~fill_row[0];
  assign fill_slot      = fill_row[1:0];
  assign fill_row_last  = fill_luma ? (fill_row == 5'd15) : (fill_row == 5'd7);

  // A row claims its slot with its first write into it, so the column-store
  // read of an even row may go while the slot is still draining
  assign fill_claim     = (fill_step == ((fill_from_line | ~fill_even) ? 3'd0 : 3'd1));

  always_comb begin
    if (fill_from_line) begin
      fill_last_step = fill_luma ? 3'd1 : 3'd0;
    end else begin
      fill_last_step = fill_luma ? 3'd5 : 3'd3;
    end
  end

  // Step kind: an even row opens with the column-store read, an odd row
  // closes with the column-store write
  logic [2:0] word_position;
  logic [2:0] words_in_row;
  logic       step_line;
  logic       step_store_read;
  logic       step_own;
  logic       step_next;
  logic       step_store_write;
  logic [1:0] own_index;

  assign word_position    = fill_even ? fill_step - 3'd1 : fill_step;
  assign words_in_row     = fill_luma ? 3'd4 : 3'd2;
  assign step_line        = fill_from_line;
  assign step_store_read  = ~fill_from_line & fill_even & (fill_step == 3'd0);
  assign step_own         = ~fill_from_line & (word_position < words_in_row);
  assign step_next        = ~fill_from_line & (word_position == words_in_row);
  assign step_store_write = ~fill_from_line & ~fill_even & (fill_step == fill_last_step);
  assign own_index        = word_position[1:0];

  // Buffer addresses
  logic [6:0] own_word;
  logic [6:0] next_word;
  logic [3:0] store_index;

  always_comb begin
    if (fill_luma) begin
      own_word    = {1'b0, fill_row[3:0], own_index};
      next_word   = {1'b0, fill_row[3:0], 2'b00};
      store_index = {1'b0, fill_row[3:1]};
    end else begin
      own_word    = {2'b10, fill_plane[1], fill_row[2:0], own_index[0]};
      next_word   = {2'b10, fill_plane[1], fill_row[2:0], 1'b0};
      store_index = {1'b1, fill_plane[1], fill_row[2:1]};
    end
  end

  // Issue conditions
  logic [6:0] own_progress;
  logic [6:0] next_progress;
  logic       own_ready;
  logic       next_ready;
  logic       slot_ready;
  logic       line_write;
  logic       fill_go;

  assign own_progress  = fill_half ? mbb_progress1 : mbb_progress0;
  assign next_progress = fill_half ? mbb_progress0 : mbb_progress1;
  assign own_ready     = own_progress > own_word;
  assign next_ready    = fill_x_last | (info_valid[~fill_half] & (next_progress > next_word));
  assign slot_ready    = ~fill_claim | ~slot_busy[fill_slot];

  always_comb begin
    fill_go = fill_active & slot_ready;
    if (step_line) begin
      fill_go = fill_go & ~line_write;
    end else if (step_own) begin
      fill_go = fill_go & own_ready;
    end else if (step_next) begin
      fill_go = fill_go & next_ready;
    end
  end

  // Strength of the edge that the word completes
  logic [3:0] edge_strength;

  always_comb begin
    if (step_next) begin
      edge_strength = fill_x_last ? 4'd0 : next_strength;
    end else if (own_index == 2'd0) begin
      edge_strength = fill_x_first ? 4'd0 : fill_strength;
    end else if (fill_luma && own_index == 2'd2) begin
      edge_strength = fill_strength;
    end else begin
      edge_strength = 4'd0;
    end
  end

  // Position and macroblock advance
  logic fill_row_go;

  assign fill_row_go  = fill_go & (fill_step == fill_last_step);
  assign fill_mb_done = fill_row_go & fill_row_last & (fill_plane == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active     <= 1'b0;
      fill_half       <= 1'b0;
      fill_plane      <= '0;
      fill_row        <= '0;
      fill_step       <= '0;
      half_release    <= 1'b0;
      half_release_id <= 1'b0;
    end else begin
      half_release <= fill_mb_done;
      if (fill_mb_done) begin
        half_release_id <= fill_half;
        fill_active     <= 1'b0;
        fill_half       <= ~fill_half;
      end else if (!fill_active && info_valid[fill_half]) begin
        fill_active <= 1'b1;
        fill_plane  <= 2'd0;
        fill_row    <= info_y_first[fill_half] ? 5'd0 : 5'b11100;
        fill_step   <= '0;
      end else if (!fill_active && !info_valid[0] && !info_valid[1] && mb_start) begin
        fill_half <= mb_start_half;
      end else if (fill_row_go) begin
        fill_step <= '0;
        if (fill_row_last) begin
          fill_plane <= fill_plane + 2'd1;
          fill_row   <= info_y_first[fill_half] ? 5'd0 : 5'b11100;
        end else begin
          fill_row <= fill_row + 5'd1;
        end
      end else if (fill_go) begin
        fill_step <= fill_step + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Read returns
  // ==========================================================================

  logic [31:0] buffer_word;
  logic [63:0] line_word;
  logic [63:0] line0_dout;
  logic [63:0] line1_dout;
  logic [31:0] store_word;
  logic [15:0] store_even;
  logic [15:0] carry;

  // Macro outputs are registered with at most one mux level in front,
  // because the access time leaves little of the period
  logic issue_chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word <= '0;
      line_word   <= '0;
    end else begin
      buffer_word <= mbb_b_dout;
      line_word   <= issue_chroma ? line1_dout : line0_dout;
    end
  end

  // Request tags, two cycles to the returned word
  logic       issue_valid;
  logic       issue_line;
  logic       issue_store;
  logic       issue_first;
  logic       issue_open;
  logic       issue_save;
  logic       issue_even;
  logic       issue_row_end;
  logic       issue_beat;
  logic [1:0] issue_slot;
  logic [2:0] issue_column;
  logic [3:0] issue_strength;

  logic       arrive_valid;
  logic       arrive_line;
  logic       arrive_store;
  logic       arrive_first;
  logic       arrive_open;
  logic       arrive_save;
  logic       arrive_even;
  logic       arrive_row_end;
  logic       arrive_beat;
  logic [1:0] arrive_slot;
  logic [2:0] arrive_column;
  logic [3:0] arrive_strength;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_line      <= 1'b0;
      issue_store     <= 1'b0;
      issue_first     <= 1'b0;
      issue_open      <= 1'b0;
      issue_save      <= 1'b0;
      issue_even      <= 1'b0;
      issue_row_end   <= 1'b0;
      issue_beat      <= 1'b0;
      issue_chroma    <= 1'b0;
      issue_slot      <= '0;
      issue_column    <= '0;
      issue_strength  <= '0;
      arrive_valid    <= 1'b0;
      arrive_line     <= 1'b0;
      arrive_store    <= 1'b0;
      arrive_first    <= 1'b0;
      arrive_open     <= 1'b0;
      arrive_save     <= 1'b0;
      arrive_even     <= 1'b0;
      arrive_row_end  <= 1'b0;
      arrive_beat     <= 1'b0;
      arrive_slot     <= '0;
      arrive_column   <= '0;
      arrive_strength <= '0;
    end else begin
      issue_valid     <= fill_go & ~step_store_write;
      issue_line      <= step_line;
      issue_store     <= step_store_read;
      issue_first     <= step_own & (own_index == 2'd0);
      issue_open      <= fill_x_first;
      issue_save      <= step_own & fill_even & (word_position == words_in_row - 3'd1);
      issue_even      <= fill_even;
      issue_row_end   <= step_next | (step_line & (fill_step == fill_last_step));
      issue_beat      <= fill_step[0];
      issue_chroma    <= ~fill_luma;
      issue_slot      <= fill_slot;
      issue_column    <= step_next ? words_in_row : {1'b0, own_index};
      issue_strength  <= edge_strength;
      arrive_valid    <= issue_valid;
      arrive_line     <= issue_line;
      arrive_store    <= issue_store;
      arrive_first    <= issue_first;
      arrive_open     <= issue_open;
      arrive_save     <= issue_save;
      arrive_even     <= issue_even;
      arrive_row_end  <= issue_row_end;
      arrive_beat     <= issue_beat;
      arrive_slot     <= issue_slot;
      arrive_column   <= issue_column;
      arrive_strength <= issue_strength;
    end
  end

  // Shifted word: the two samples left of the returned word, then its first
  // two, so that every vertical edge falls in the middle of one word
  logic        arrive_buffer;
  logic [15:0] left_pair;

  assign arrive_buffer = arrive_valid & ~arrive_line & ~arrive_store;

  // In the first column the column store is not read, and zeros stand in
  // for it so that no unwritten word reaches the filter
  always_comb begin
    if (!arrive_first) begin
      left_pair = carry;
    end else if (arrive_open) begin
      left_pair = 16'd0;
    end else if (arrive_even) begin
      left_pair = store_word[15:0];
    end else begin
      left_pair = store_word[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_word <= '0;
      store_even <= '0;
      carry      <= '0;
    end else begin
      if (arrive_valid && arrive_store) begin
        store_word <= buffer_word;
      end
      if (arrive_valid && arrive_save) begin
        store_even <= buffer_word[31:16];
      end
      if (arrive_buffer) begin
        carry <= buffer_word[31:16];
      end
    end
  end

  // ==========================================================================
  // Buffer port B
  // ==========================================================================

  // The column store sits in words 96..111 of half 0, which the lanes never
  // write. Its write follows the next-word read directly, so the returned
  // word still holds the odd row's last own word.
  assign mbb_b_en   = fill_go & ~step_line & ~(step_next & fill_x_last)
                    & ~(step_store_read & fill_x_first);
  assign mbb_b_we   = fill_go & step_store_write;
  assign mbb_b_din  = {buffer_word[31:16], store_even};

  always_comb begin
    if (step_own) begin
      mbb_b_addr = {fill_half, own_word};
    end else if (step_next) begin
      mbb_b_addr = {~fill_half, next_word};
    end else begin
      mbb_b_addr = {4'b0110, store_index};
    end
  end

  // ==========================================================================
  // Vertical edges
  // ==========================================================================

  logic [7:0] vertical_out [4];
  logic       vertical_valid;
  logic       vertical_row_end;
  logic [1:0] vertical_slot;
  logic [2:0] vertical_column;

  mcr_deblock_edge u_vertical (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample_a   (left_pair[7:0]),
    .sample_b   (left_pair[15:8]),
    .sample_c   (buffer_word[7:0]),
    .sample_d   (buffer_word[15:8]),
    .strength   (arrive_strength),
    .filtered_a (vertical_out[0]),
    .filtered_b (vertical_out[1]),
    .filtered_c (vertical_out[2]),
    .filtered_d (vertical_out[3])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid   <= 1'b0;
      vertical_row_end <= 1'b0;
      vertical_slot    <= '0;
      vertical_column  <= '0;
    end else begin
      vertical_valid   <= arrive_buffer;
      vertical_row_end <= arrive_row_end;
      vertical_slot    <= arrive_slot;
      vertical_column  <= arrive_column;
    end
  end

  // ==========================================================================
  // Drain sequencer
  // ==========================================================================

  logic       drain_active;
  logic [1:0] drain_plane;
  logic [4:0] drain_row;
  logic       drain_beat;
  logic       group_done;
  logic [4:0] drain_x;
  logic [4:0] drain_y;
  logic [3:0] drain_strength;
  logic       drain_y_first;
  logic       drain_y_last;
  logic       drain_pic_last;

  logic       drain_luma;
  logic [1:0] drain_slot;
  logic       need_group;
  logic       to_line;
  logic       last_beat;
  logic       drain_row_last;
  logic       drain_go;
  logic       drain_row_go;
  logic       load_segment;

  assign drain_luma     = (drain_plane == 2'd0);
  assign drain_slot     = drain_row[1:0];
  assign need_group     = ~group_done & ((drain_row == 5'b11110) | (drain_luma & (drain_row == 5'd6)));
  assign to_line        = ~drain_y_last & ~drain_row[4]
                        & (drain_luma ? (drain_row[3:2] == 2'b11) : drain_row[2]);
  assign last_beat      = ~drain_luma | drain_beat;
  assign drain_row_last = drain_luma ? (drain_row == 5'd15) : (drain_row == 5'd7);
  assign drain_go       = drain_active & slot_full[drain_slot] & ~need_group
                        & (to_line | ~seg_valid | seg_ready);
  assign drain_row_go   = drain_go & last_beat;
  assign line_write     = drain_go & to_line;
  assign load_segment   = drain_go & ~to_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active   <= 1'b0;
      drain_plane    <= '0;
      drain_row      <= '0;
      drain_beat     <= 1'b0;
      drain_x        <= '0;
      drain_y        <= '0;
      drain_strength <= '0;
      drain_y_first  <= 1'b0;
      drain_y_last   <= 1'b0;
      drain_pic_last <= 1'b0;
    end else if (!drain_active) begin
      if (slot_full[0]) begin
        drain_active   <= 1'b1;
        drain_plane    <= 2'd0;
        drain_row      <= info_y_first[fill_half] ? 5'd0 : 5'b11100;
        drain_beat     <= 1'b0;
        drain_x        <= info_x[fill_half];
        drain_y        <= info_y[fill_half];
        drain_strength <= info_strength[fill_half];
        drain_y_first  <= info_y_first[fill_half];
        drain_y_last   <= info_y_last[fill_half];
        drain_pic_last <= info_pic_last[fill_half];
      end
    end else if (drain_row_go) begin
      drain_beat <= 1'b0;
      if (!drain_row_last) begin
        drain_row <= drain_row + 5'd1;
      end else if (drain_plane == 2'd2) begin
        drain_active <= 1'b0;
      end else begin
        drain_plane <= drain_plane + 2'd1;
        drain_row   <= drain_y_first ? 5'd0 : 5'b11100;
      end
    end else if (drain_go) begin
      drain_beat <= 1'b1;
    end
  end

  logic [63:0] drain_word;

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      drain_word[8 * sample +: 8] = slot_sample[drain_slot][{drain_beat, 3'(sample)}];
    end
  end

  // ==========================================================================
  // Horizontal edges
  // ==========================================================================

  logic [1:0] cross_column;
  logic       cross_last;
  logic       cross_issued;
  logic       cross_go;
  logic       cross_valid;
  logic       cross_final;
  logic [1:0] cross_write_column;
  logic [2:0] tail_written;
  logic [7:0] cross_out [4][4];

  // Columns are issued as soon as the group's last row (slot 1) holds them,
  // in step with its vertical writes
  assign cross_last = cross_column == (drain_luma ? 2'd3 : 2'd1);
  assign cross_go   = drain_active & need_group & ~cross_issued
                    & slot_full[2] & slot_full[3] & slot_full[0] & slot_busy[1]
                    & (slot_full[1] | (tail_written > {1'b0, cross_column} + 3'd1));

  for (genvar lane = 0; lane < 4; lane++) begin : g_cross
    mcr_deblock_edge u_horizontal (
      .clk        (clk),
      .rst_n      (rst_n),
      .sample_a   (slot_sample[2][{cross_column, 2'(lane)}]),
      .sample_b   (slot_sample[3][{cross_column, 2'(lane)}]),
      .sample_c   (slot_sample[0][{cross_column, 2'(lane)}]),
      .sample_d   (slot_sample[1][{cross_column, 2'(lane)}]),
      .strength   (drain_strength),
      .filtered_a (cross_out[2][lane]),
      .filtered_b (cross_out[3][lane]),
      .filtered_c (cross_out[0][lane]),
      .filtered_d (cross_out[1][lane])
    );
  end

  logic group_end;

  assign group_end = drain_row_go & (drain_row == 5'd1 || drain_row == 5'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_column       <= '0;
      cross_issued       <= 1'b0;
      cross_valid        <= 1'b0;
      cross_final        <= 1'b0;
      cross_write_column <= '0;
      group_done         <= 1'b0;
    end else begin
      cross_valid        <= cross_go;
      cross_final        <= cross_last;
      cross_write_column <= cross_column;
      if (cross_go) begin
        cross_column <= cross_column + 2'd1;
        cross_issued <= cross_last;
      end else if (group_end) begin
        cross_column <= '0;
        cross_issued <= 1'b0;
      end
      if (cross_valid && cross_final) begin
        group_done <= 1'b1;
      end else if (group_end) begin
        group_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_written <= '0;
    end else if (fill_go && fill_claim && fill_slot == 2'd1) begin
      tail_written <= '0;
    end else if (vertical_valid && vertical_slot == 2'd1) begin
      tail_written <= tail_written + 3'd1;
    end
  end

  // ==========================================================================
  // Slot writes and state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int column = 0; column < 16; column++) begin
          slot_sample[slot][column] <= '0;
        end
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int column = 0; column < 16; column++) begin
          if (cross_valid && cross_write_column == 2'(column >> 2)) begin
            slot_sample[slot][column] <= cross_out[slot][column % 4];
          end else if (vertical_valid && vertical_slot == 2'(slot)
                       && vertical_column == 3'((column + 2) >> 2)) begin
            slot_sample[slot][column] <= vertical_out[(column + 2) % 4];
          end else if (arrive_valid && arrive_line && arrive_slot == 2'(slot)
                       && arrive_beat == 1'(column >> 3)) begin
            slot_sample[slot][column] <= line_word[8 * (column % 8) +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      if (fill_go && fill_claim) begin
        slot_busy[fill_slot] <= 1'b1;
      end
      if (vertical_valid && vertical_row_end) begin
        slot_full[vertical_slot] <= 1'b1;
      end
      if (arrive_valid && arrive_line && arrive_row_end) begin
        slot_full[arrive_slot] <= 1'b1;
      end
      if (drain_row_go) begin
        slot_busy[drain_slot] <= 1'b0;
        slot_full[drain_slot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  logic       line_read;
  logic       line0_en;
  logic       line0_we;
  logic [7:0] line0_addr;
  logic       line1_en;
  logic       line1_we;
  logic [7:0] line1_addr;

  assign line_read  = fill_go & step_line;
  assign line0_we   = line_write & drain_luma;
  assign line1_we   = line_write & ~drain_luma;
  assign line0_en   = line0_we | (line_read & fill_luma);
  assign line1_en   = line1_we | (line_read & ~fill_luma);
  assign line0_addr = line0_we ? {drain_x, drain_row[1:0], drain_beat}
                               : {fill_x, fill_row[1:0], fill_step[0]};
  assign line1_addr = line1_we ? {drain_x, drain_plane[1], drain_row[1:0]}
                               : {fill_x, fill_plane[1], fill_row[1:0]};

  mcr_sram_sp256x64 u_line0 (
    .clk  (clk),
    .en   (line0_en),
    .we   (line0_we),
    .addr (line0_addr),
    .din  (drain_word),
    .dout (line0_dout)
  );

  mcr_sram_sp256x64 u_line1 (
    .clk  (clk),
    .en   (line1_en),
    .we   (line1_we),
    .addr (line1_addr),
    .din  (drain_word),
    .dout (line1_dout)
  );

  // ==========================================================================
  // Output segments
  // ==========================================================================

  logic [8:0] row_offset;
  logic       seg_final;

  assign row_offset = {{4{drain_row[4]}}, drain_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid   <= 1'b0;
      seg_plane   <= '0;
      seg_y       <= '0;
      seg_mb_x    <= '0;
      seg_beat    <= 1'b0;
      seg_data    <= '0;
      seg_last    <= 1'b0;
      seg_final   <= 1'b0;
      pic_flushed <= 1'b0;
    end else begin
      pic_flushed <= seg_valid & seg_ready & seg_final;
      if (load_segment) begin
        seg_valid <= 1'b1;
        seg_plane <= drain_plane;
        seg_y     <= (drain_luma ? {drain_y, 4'd0} : {1'b0, drain_y, 3'd0}) + row_offset;
        seg_mb_x  <= drain_x;
        seg_beat  <= drain_beat;
        seg_data  <= drain_word;
        seg_last  <= last_beat;
        seg_final <= drain_pic_last & drain_row_last & (drain_plane == 2'd2);
      end else if (seg_ready) begin
        seg_valid <= 1'b0;
      end
    end
  end

endmodule
