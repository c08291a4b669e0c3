// ============================================================================
// mcr_cmd_front.sv : command decode, configuration and unit sequencer
// ============================================================================

module mcr_cmd_front
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Command port
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [63:0]             cmd_data,

  // Picture sequencing and errors
  input  logic                    pic_complete,
  output logic                    pic_start,
  output logic                    cmd_err_valid,
  output logic [3:0]              cmd_err_code,

  // Configuration
  output logic [5:0]              cfg_width_mb,
  output logic [5:0]              cfg_height_mb,
  output logic                    cfg_rnd,
  output logic                    cfg_deblock,
  output logic                    cfg_strong,
  output logic [7:0]              cfg_luma_stride,
  output logic [7:0]              cfg_chroma_stride,
  output logic [2:0][2:0][25:0]   cfg_base,
  output logic [23:0]             cfg_wx0,
  output logic [23:0]             cfg_wy0,
  output logic [15:0]             cfg_wxx,
  output logic [15:0]             cfg_wxy,
  output logic [15:0]             cfg_wyx,
  output logic [15:0]             cfg_wyy,
  output logic [7:0]              cfg_pic_id,

  // Unit stream
  output logic                    u_valid,
  input  logic                    u_ready,
  output logic [1:0]              u_kind,
  output logic [1:0]              u_mode,
  output logic                    u_ref,
  output logic [1:0]              u_plane,
  output logic                    u_band,
  output logic [5:0]              u_mb_x,
  output logic [5:0]              u_mb_y,
  output logic [11:0]             u_mv_x,
  output logic [11:0]             u_mv_y,
  output logic                    u_coded,
  output logic                    u_half,
  output logic                    u_first,
  output logic                    u_last,
  output logic [4:0]              u_quant,
  output logic                    u_pic_last
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The ready flop follows an empty input register. That takes one packet every
  // two cycles, far more than macroblocks need, and saves a skid entry.
  logic        cmd_accept;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic        head_next;

  logic        tail_hold;
  logic        tail_next;
  logic        last_mb_go;

  assign cmd_accept = cmd_valid & cmd_ready;
  assign head_next  = (head_valid & ~head_pop) | cmd_accept;

  // After a picture's last MB the port stays closed until the picture is complete,
  // so the next picture's packets wait outside the block
  assign tail_next = (tail_hold | last_mb_go) & ~pic_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      cmd_ready  <= 1'b0;
      tail_hold  <= 1'b0;
    end else begin
      head_valid <= head_next;
      cmd_ready  <= ~head_next & ~tail_next;
      tail_hold  <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      head_data <= cmd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  logic [3:0]  opcode;
  logic        is_picture;
  logic        is_base;
  logic        is_warp0;
  logic        is_warp1;
  logic        is_warp2;
  logic        is_config;
  logic        is_mb;

  assign opcode     = head_data[63:60];
  assign is_picture = (opcode == OP_PICTURE);
  assign is_base    = (opcode == OP_BASE);
  assign is_warp0   = (opcode == OP_WARP0);
  assign is_warp1   = (opcode == OP_WARP1);
  assign is_warp2   = (opcode == OP_WARP2);
  assign is_config  = is_picture | is_base | is_warp0 | is_warp1 | is_warp2;
  assign is_mb      = (opcode == OP_MB);

  // PICTURE fields
  logic [5:0]  pkt_width;
  logic [5:0]  pkt_height;
  logic [7:0]  pkt_luma_stride;
  logic [7:0]  pkt_chroma_stride;
  logic        size_bad;
  logic        stride_bad;

  assign pkt_width         = head_data[5:0];
  assign pkt_height        = head_data[11:6];
  assign pkt_luma_stride   = head_data[23:16];
  assign pkt_chroma_stride = head_data[31:24];

  assign size_bad = (pkt_width == 6'd0) | (pkt_width > 6'(MAX_WIDTH_MB)) | (pkt_height == 6'd0) | (pkt_height > 6'(MAX_HEIGHT_MB));

  // Stride in 64-byte units against 16 (luma) or 8 (chroma) bytes per macroblock
  assign stride_bad = ({pkt_luma_stride, 2'b00} < {4'd0, pkt_width}) | ({pkt_chroma_stride, 3'b000} < {5'd0, pkt_width});

  // BASE fields
  logic [1:0]  base_picture;
  logic [1:0]  base_plane;
  logic        base_bad;

  assign base_picture = head_data[57:56];
  assign base_plane   = head_data[55:54];
  assign base_bad     = (head_data[5:0] != 6'd0);

  // WARP fields
  logic signed [15:0] pkt_wxx;
  logic signed [15:0] pkt_wxy;
  logic signed [15:0] pkt_wyx;
  logic signed [15:0] pkt_wyy;
  logic               warp1_bad;

  assign pkt_wxx = head_data[15:0];
  assign pkt_wxy = head_data[31:16];
  assign pkt_wyx = head_data[47:32];
  assign pkt_wyy = head_data[15:0];

  // Refuse the steps whose group window can exceed the twelve tiles that a
  // part may pin. Up to four lanes no 16-bit step can.
  if (LANES >= 5) begin : g_refuse
    logic [16:0] size_wxx;
    logic [16:0] size_wyx;

    assign size_wxx = pkt_wxx[15] ? 17'(-17'(pkt_wxx)) : {1'b0, pkt_wxx};
    assign size_wyx = pkt_wyx[15] ? 17'(-17'(pkt_wyx)) : {1'b0, pkt_wyx};

    if (LANES == 5) begin : g_five
      assign warp1_bad = (size_wxx > 17'd31744) & (size_wyx > 17'd23552);
    end else begin : g_six
      assign warp1_bad = (size_wyx > 17'd31948) | ((size_wxx > 17'd25395) & (size_wyx > 17'd18841));
    end
  end else begin : g_accept
    assign warp1_bad = 1'b0;
  end

  // MB fields
  logic [1:0]  pkt_type;
  logic [4:0]  pkt_quant;

  assign pkt_type  = head_data[59:58];
  assign pkt_quant = head_data[56:52];

  // --------------------------------------------------------------------------
  // Packet dispatch
  // --------------------------------------------------------------------------

  logic        pic_active;
  logic        queue_full;
  logic        in_first;
  logic        config_go;
  logic        mb_go;
  logic        drop_go;
  logic        error_any;
  logic [3:0]  error_code;

  // Configuration and the first MB of a picture wait for the previous picture
  assign config_go = head_valid & is_config & ~pic_active;
  assign mb_go     = head_valid & is_mb & ~queue_full & ~(in_first & pic_active);
  assign drop_go   = head_valid & ~is_config & ~is_mb;
  assign head_pop  = config_go | mb_go | drop_go;

  always_comb begin
    error_any  = 1'b1;
    error_code = ERR_OPCODE;
    if (is_picture && size_bad) begin
      error_code = ERR_SIZE;
    end else if (is_picture && stride_bad) begin
      error_code = ERR_STRIDE;
    end else if (is_base && base_bad) begin
      error_code = ERR_ALIGN;
    end else if (is_warp1 && warp1_bad) begin
      error_code = ERR_WARP;
    end else if (is_mb && pkt_quant == 5'd0) begin
      error_code = ERR_QUANT;
    end else if (is_config || is_mb) begin
      error_any = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_err_valid <= 1'b0;
      cmd_err_code  <= 4'd0;
    end else begin
      cmd_err_valid <= head_pop & error_any;
      if (head_pop && error_any) begin
        cmd_err_code <= error_code;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic        picture_write;
  logic        base_write;
  logic        warp0_write;
  logic        warp1_write;
  logic        warp2_write;

  assign picture_write = config_go & is_picture & ~size_bad & ~stride_bad;
  assign base_write    = config_go & is_base & ~base_bad & (base_picture != 2'd3) & (base_plane != 2'd3);
  assign warp0_write   = config_go & is_warp0;
  assign warp1_write   = config_go & is_warp1 & ~warp1_bad;
  assign warp2_write   = config_go & is_warp2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width_mb      <= 6'd1;
      cfg_height_mb     <= 6'd1;
      cfg_rnd           <= 1'b0;
      cfg_deblock       <= 1'b0;
      cfg_strong        <= 1'b0;
      cfg_luma_stride   <= 8'd1;
      cfg_chroma_stride <= 8'd1;
      cfg_pic_id        <= 8'd0;
      cfg_base          <= '0;
      cfg_wx0           <= 24'd0;
      cfg_wy0           <= 24'd0;
      cfg_wxx           <= 16'd4096;
      cfg_wxy           <= 16'd0;
      cfg_wyx           <= 16'd0;
      cfg_wyy           <= 16'd4096;
    end else begin
      if (picture_write) begin
        cfg_width_mb      <= pkt_width;
        cfg_height_mb     <= pkt_height;
        cfg_rnd           <= head_data[12];
        cfg_deblock       <= head_data[13];
        cfg_strong        <= head_data[14];
        cfg_luma_stride   <= pkt_luma_stride;
        cfg_chroma_stride <= pkt_chroma_stride;
        cfg_pic_id        <= head_data[39:32];
      end
      for (int picture = 0; picture < 3; picture++) begin
        for (int plane = 0; plane < 3; plane++) begin
          if (base_write && base_picture == 2'(picture) && base_plane == 2'(plane)) begin
            cfg_base[picture][plane] <= head_data[31:6];
          end
        end
      end
      if (warp0_write) begin
        cfg_wx0 <= head_data[23:0];
        cfg_wy0 <= head_data[47:24];
      end
      if (warp1_write) begin
        cfg_wxx <= pkt_wxx;
        cfg_wxy <= pkt_wxy;
        cfg_wyx <= pkt_wyx;
      end
      if (warp2_write) begin
        cfg_wyy <= pkt_wyy;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Picture sequencing
  // --------------------------------------------------------------------------

  logic [4:0]  in_x;
  logic [4:0]  in_y;
  logic        in_last_x;
  logic        in_last_y;

  assign in_first  = (in_x == 5'd0) & (in_y == 5'd0);
  assign in_last_x = ({1'b0, in_x} == cfg_width_mb - 6'd1);
  assign in_last_y = ({1'b0, in_y} == cfg_height_mb - 6'd1);
  assign last_mb_go = mb_go & in_last_x & in_last_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_x       <= 5'd0;
      in_y       <= 5'd0;
      pic_active <= 1'b0;
      pic_start  <= 1'b0;
    end else begin
      if (mb_go) begin
        in_x <= in_last_x ? 5'd0 : in_x + 5'd1;
        if (in_last_x) begin
          in_y <= in_last_y ? 5'd0 : in_y + 5'd1;
        end
      end

      if (mb_go && in_first) begin
        pic_active <= 1'b1;
      end else if (pic_complete) begin
        pic_active <= 1'b0;
      end

      // A picture's first MB enters an empty queue and is at its head from the next cycle
      pic_start <= mb_go & in_first;
    end
  end

  // --------------------------------------------------------------------------
  // Macroblock queue
  // --------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic [1:0]  queue_type  [QUEUE_DEPTH];
  logic        queue_coded [QUEUE_DEPTH];
  logic [4:0]  queue_quant [QUEUE_DEPTH];
  logic [11:0] queue_mvf_x [QUEUE_DEPTH];
  logic [11:0] queue_mvf_y [QUEUE_DEPTH];
  logic [11:0] queue_mvb_x [QUEUE_DEPTH];
  logic [11:0] queue_mvb_y [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        mb_pop;

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign u_valid    = (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (mb_go) begin
        queue_write <= queue_write + 2'd1;
      end
      if (mb_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (mb_go && !mb_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!mb_go && mb_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Intra is always coded, quantizer 0 is used as 1
  always_ff @(posedge clk) begin
    if (mb_go) begin
      queue_type[queue_write]  <= pkt_type;
      queue_coded[queue_write] <= head_data[57] | (pkt_type == MB_INTRA);
      queue_quant[queue_write] <= (pkt_quant == 5'd0) ? 5'd1 : pkt_quant;
      queue_mvf_x[queue_write] <= head_data[51:40];
      queue_mvf_y[queue_write] <= head_data[39:28];
      queue_mvb_x[queue_write] <= head_data[27:16];
      queue_mvb_y[queue_write] <= head_data[15:4];
    end
  end

  // --------------------------------------------------------------------------
  // Unit sequencer
  // --------------------------------------------------------------------------

  logic [1:0]  mb_type;
  logic        mb_bidir;
  logic [1:0]  unit_index;
  logic        pass;
  logic        unit_last;
  logic        unit_go;
  logic [4:0]  mb_x;
  logic [4:0]  mb_y;
  logic        half;
  logic        mb_last_x;
  logic        mb_last_y;

  assign mb_type   = queue_type[queue_read];
  assign mb_bidir  = (mb_type == MB_BIDIR);
  assign unit_last = (unit_index == 2'd3) & (pass | ~mb_bidir);
  assign unit_go   = u_valid & u_ready;
  assign mb_pop    = unit_go & unit_last;
  assign mb_last_x = ({1'b0, mb_x} == cfg_width_mb - 6'd1);
  assign mb_last_y = ({1'b0, mb_y} == cfg_height_mb - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_index <= 2'd0;
      pass       <= 1'b0;
      mb_x       <= 5'd0;
      mb_y       <= 5'd0;
      half       <= 1'b0;
    end else begin
      if (unit_go) begin
        unit_index <= unit_index + 2'd1;
        if (unit_index == 2'd3) begin
          pass <= ~unit_last;
        end
      end

      // Each picture starts in half 0
      if (mb_pop) begin
        mb_x <= mb_last_x ? 5'd0 : mb_x + 5'd1;
        if (mb_last_x) begin
          mb_y <= mb_last_y ? 5'd0 : mb_y + 5'd1;
        end
        half <= ~half & ~(mb_last_x & mb_last_y);
      end
    end
  end

  // Unit fields
  always_comb begin
    case (mb_type)
      MB_INTRA:      u_kind = 2'd0;
      MB_PREDICTED:  u_kind = 2'd1;
      MB_BIDIR:      u_kind = 2'd1;
      default:       u_kind = 2'd2;
    endcase
    case (mb_type)
      MB_INTRA:      u_mode = 2'd3;
      MB_BIDIR:      u_mode = pass ? 2'd2 : 2'd1;
      default:       u_mode = 2'd0;
    endcase
  end

  assign u_ref      = pass;
  assign u_plane    = {unit_index == 2'd3, unit_index == 2'd2};
  assign u_band     = (unit_index == 2'd1);
  assign u_mb_x     = {1'b0, mb_x};
  assign u_mb_y     = {1'b0, mb_y};
  assign u_mv_x     = pass ? queue_mvb_x[queue_read] : queue_mvf_x[queue_read];
  assign u_mv_y     = pass ? queue_mvb_y[queue_read] : queue_mvf_y[queue_read];
  assign u_coded    = queue_coded[queue_read] & ~(mb_bidir & ~pass);
  assign u_half     = half;
  assign u_first    = (unit_index == 2'd0) & ~pass;
  assign u_last     = unit_last;
  assign u_quant    = queue_quant[queue_read];
  assign u_pic_last = mb_last_x & mb_last_y;

endmodule
