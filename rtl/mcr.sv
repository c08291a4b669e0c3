// ============================================================================
// mcr.sv : Biscuit-MCR motion compensation and reconstruction
// ============================================================================

module mcr
  import mcr_pkg::*;
(
  // Clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // Command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  // Residual port
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_data,
  output logic        res_credit,

  // Status
  output logic        sts_busy,
  output logic        sts_pic_done,
  output logic [7:0]  sts_pic_id,
  output logic        sts_pic_damaged,
  output logic        sts_err_valid,
  output logic [3:0]  sts_err_code,
  output logic [15:0] sts_lost_bursts,

  // AXI4 read master
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // AXI4 write master
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_port_rst_n;
  logic core_rst_n;
  logic core_release;
  logic drained_m;
  logic drained_core;
  logic fill_drained_m;
  logic writer_drained_m;
  logic mem_rst_n;
  logic core_up_mem;
  logic core_in_reset_m;
  logic mem_up_core;
  logic mem_down;

  // Core domain
  mcr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_port_rst_n)
  );

  mcr_sync #(.WIDTH(1)) u_drained_sync (
    .clk   (clk_core),
    .rst_n (core_port_rst_n),
    .d     (drained_m),
    .q     (drained_core)
  );

  // The core leaves reset only once the memory side has drained its AXI4 transfers
  always_ff @(posedge clk_core or negedge core_port_rst_n) begin
    if (!core_port_rst_n) begin
      core_release <= 1'b0;
    end else if (drained_core) begin
      core_release <= 1'b1;
    end
  end

  assign core_rst_n = test_mode ? rst_core_n : core_release;

  // Memory domain
  mcr_reset_sync u_mem_reset_sync (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out_n (mem_rst_n)
  );

  // The two drained levels are joined in a flop, so one signal enters the synchronizer
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      drained_m <= 1'b1;
    end else begin
      drained_m <= fill_drained_m & writer_drained_m;
    end
  end

  // Each domain sees the other's reset only as a synchronized level. Both
  // copies reset to "peer down" so that the FIFO sides stay clear until the
  // peer has been seen, and the memory level runs on the core's port reset so
  // that it has settled before the drain releases the core.
  mcr_sync #(.WIDTH(1)) u_mem_up_sync (
    .clk   (clk_core),
    .rst_n (core_port_rst_n),
    .d     (rst_mem_n),
    .q     (mem_up_core)
  );

  assign mem_down = ~mem_up_core;

  mcr_sync #(.WIDTH(1)) u_core_up_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (core_rst_n),
    .q     (core_up_mem)
  );

  assign core_in_reset_m = ~core_up_mem;

  // Scan outputs stay low until the chains are stitched in the layout
  assign scan_out = '0;


  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Configuration
  logic                  pic_start;
  logic                  cmd_err_valid;
  logic [3:0]            cmd_err_code;
  logic [5:0]            cfg_width_mb;
  logic [5:0]            cfg_height_mb;
  logic                  cfg_rnd;
  logic                  cfg_deblock;
  logic [7:0]            cfg_luma_stride;
  logic [7:0]            cfg_chroma_stride;
  logic [7:0]            cfg_pic_id;
  logic [2:0][2:0][25:0] cfg_base;
  logic [23:0]           cfg_wx0;
  logic [23:0]           cfg_wy0;
  logic [15:0]           cfg_wxx;
  logic [15:0]           cfg_wxy;
  logic [15:0]           cfg_wyx;
  logic [15:0]           cfg_wyy;

  // Unit stream to the tags
  logic                  u_valid;
  logic                  u_ready;
  logic [1:0]            u_kind;
  logic [1:0]            u_mode;
  logic                  u_ref;
  logic [1:0]            u_plane;
  logic                  u_band;
  logic [5:0]            u_mb_x;
  logic [5:0]            u_mb_y;
  logic [11:0]           u_mv_x;
  logic [11:0]           u_mv_y;
  logic                  u_coded;
  logic                  u_half;
  logic                  u_first;
  logic                  u_last;
  logic [4:0]            u_quant;
  logic                  u_pic_last;

  // Resolved unit to the hit path
  logic                  tags_unit_valid;
  logic                  unit_valid;
  logic                  unit_take;
  logic [1:0]            unit_kind;
  logic [1:0]            unit_mode;
  logic [1:0]            unit_plane;
  logic                  unit_band;
  logic [5:0]            unit_mb_x;
  logic [5:0]            unit_mb_y;
  logic [11:0]           unit_mv_x;
  logic [11:0]           unit_mv_y;
  logic                  unit_coded;
  logic                  unit_half;
  logic                  unit_first;
  logic [4:0]            unit_quant;
  logic                  unit_pic_last;
  logic [3:0]            unit_tile_x0;
  logic [5:0]            unit_tile_y0;
  logic [3:0]            unit_cols;
  logic [2:0]            unit_end_row;
  logic [2:0]            unit_end_group;
  logic                  unit_cont;
  logic [59:0]           unit_slots;

  // Fill requests and beats
  logic                  freq_valid;
  logic                  freq_ready;
  logic [31:5]           freq_addr;
  logic [4:0]            freq_slot;
  logic [2:0]            freq_row;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [4:0]            fill_slot;
  logic [2:0]            fill_row;
  logic [1:0]            fill_beat;
  logic [63:0]           fill_data;

  // Sample queues
  logic                  res_push;
  logic [LANES*10-1:0]   res_head;
  logic                  res_pop;
  logic                  first_push;
  logic [LANES*8-1:0]    first_head;
  logic                  first_pop;
  logic [2:0]            pop_count;

  // Macroblock buffer
  logic                  mb_start;
  logic [5:0]            mb_start_x;
  logic [5:0]            mb_start_y;
  logic [4:0]            mb_start_quant;
  logic                  mb_start_half;
  logic                  mb_start_pic_last;
  logic [1:0]            mbb_half_free;
  logic [6:0]            mbb_progress0;
  logic [6:0]            mbb_progress1;
  logic                  half_release;
  logic                  half_release_id;
  logic                  mbb_write_en;
  logic [7:0]            mbb_write_addr;
  logic [31:0]           mbb_write_data;
  logic                  mbb_write_final;
  logic                  mbb_read_request;
  logic [7:0]            mbb_read_addr;
  logic                  mbb_read_grant;
  logic [31:0]           mbb_read_data;
  logic                  mbb_b_en;
  logic                  mbb_b_we;
  logic [7:0]            mbb_b_addr;
  logic [31:0]           mbb_b_din;
  logic [31:0]           mbb_b_dout;

  // Writer's configuration link
  logic                  link_valid;
  logic [7:0]            link_data;

  // Output segments and picture completion
  logic                  seg_valid;
  logic                  seg_ready;
  logic [1:0]            seg_plane;
  logic [8:0]            seg_y;
  logic [4:0]            seg_mb_x;
  logic [63:0]           seg_data;
  logic                  seg_last;
  logic                  pic_flushed;
  logic                  pic_complete;
  logic                  pic_damaged;
  logic                  err_read_resp;
  logic                  err_write_resp;
  logic                  err_mem_reset;
  logic [7:0]            lost_add;
  logic                  lost_add_valid;

  // ==========================================================================
  // Macroblock start
  // ==========================================================================

  // A macroblock's first unit waits for its buffer half, and its start is the take of that unit
  assign unit_valid        = tags_unit_valid & (~unit_first | mbb_half_free[unit_half]);

  // The take sits on the stall loop, so the start is registered before it fans out
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mb_start          <= 1'b0;
      mb_start_x        <= '0;
      mb_start_y        <= '0;
      mb_start_quant    <= '0;
      mb_start_half     <= 1'b0;
      mb_start_pic_last <= 1'b0;
    end else begin
      mb_start <= unit_take & unit_first;
      if (unit_take & unit_first) begin
        mb_start_x        <= unit_mb_x;
        mb_start_y        <= unit_mb_y;
        mb_start_quant    <= unit_quant;
        mb_start_half     <= unit_half;
        mb_start_pic_last <= unit_pic_last;
      end
    end
  end

  // ==========================================================================
  // Command, tags, residuals and status
  // ==========================================================================


  mcr_cmd_front u_cmd_front (
  .clk               (clk_core),
  .rst_n             (core_rst_n),
  .cmd_valid         (cmd_valid),
  .cmd_ready         (cmd_ready),
  .cmd_data          (cmd_data),
  .pic_complete      (pic_complete),
  .pic_start         (pic_start),
  .cmd_err_valid     (cmd_err_valid),
  .cmd_err_code      (cmd_err_code),
  .cfg_width_mb      (cfg_width_mb),
  .cfg_height_mb     (cfg_height_mb),
  .cfg_rnd           (cfg_rnd),
  .cfg_deblock       (cfg_deblock),
  .cfg_strong        (),
  .cfg_luma_stride   (cfg_luma_stride),
  .cfg_chroma_stride (cfg_chroma_stride),
  .cfg_base          (cfg_base),
  .cfg_wx0           (cfg_wx0),
  .cfg_wy0           (cfg_wy0),
  .cfg_wxx           (cfg_wxx),
  .cfg_wxy           (cfg_wxy),
  .cfg_wyx           (cfg_wyx),
  .cfg_wyy           (cfg_wyy),
  .cfg_pic_id        (cfg_pic_id),
  .u_valid           (u_valid),
  .u_ready           (u_ready),
  .u_kind            (u_kind),
  .u_mode            (u_mode),
  .u_ref             (u_ref),
  .u_plane           (u_plane),
  .u_band            (u_band),
  .u_mb_x            (u_mb_x),
  .u_mb_y            (u_mb_y),
  .u_mv_x            (u_mv_x),
  .u_mv_y            (u_mv_y),
  .u_coded           (u_coded),
  .u_half            (u_half),
  .u_first           (u_first),
  .u_last            (u_last),
  .u_quant           (u_quant),
  .u_pic_last        (u_pic_last)
  );

  mcr_ref_tags u_ref_tags (
  .clk               (clk_core),
  .rst_n             (core_rst_n),
  .pic_start         (pic_start),
  .mem_down          (mem_down),
  .cfg_width_mb      (cfg_width_mb),
  .cfg_height_mb     (cfg_height_mb),
  .cfg_luma_stride   (cfg_luma_stride),
  .cfg_chroma_stride (cfg_chroma_stride),
  .cfg_ref_base      (cfg_base[2:1]),
  .cfg_wx0           (cfg_wx0),
  .cfg_wy0           (cfg_wy0),
  .cfg_wxx           (cfg_wxx),
  .cfg_wxy           (cfg_wxy),
  .cfg_wyx           (cfg_wyx),
  .cfg_wyy           (cfg_wyy),
  .u_valid           (u_valid),
  .u_ready           (u_ready),
  .u_kind            (u_kind),
  .u_mode            (u_mode),
  .u_ref             (u_ref),
  .u_plane           (u_plane),
  .u_band            (u_band),
  .u_mb_x            (u_mb_x),
  .u_mb_y            (u_mb_y),
  .u_mv_x            (u_mv_x),
  .u_mv_y            (u_mv_y),
  .u_coded           (u_coded),
  .u_half            (u_half),
  .u_first           (u_first),
  .u_last            (u_last),
  .u_quant           (u_quant),
  .u_pic_last        (u_pic_last),
  .unit_valid        (tags_unit_valid),
  .unit_take         (unit_take),
  .unit_kind         (unit_kind),
  .unit_mode         (unit_mode),
  .unit_ref          (),
  .unit_plane        (unit_plane),
  .unit_band         (unit_band),
  .unit_mb_x         (unit_mb_x),
  .unit_mb_y         (unit_mb_y),
  .unit_mv_x         (unit_mv_x),
  .unit_mv_y         (unit_mv_y),
  .unit_coded        (unit_coded),
  .unit_half         (unit_half),
  .unit_first        (unit_first),
  .unit_last         (),
  .unit_quant        (unit_quant),
  .unit_pic_last     (unit_pic_last),
  .unit_tile_x0      (unit_tile_x0),
  .unit_tile_y0      (unit_tile_y0),
  .unit_cols         (unit_cols),
  .unit_rows         (),
  .unit_end_row      (unit_end_row),
  .unit_end_group    (unit_end_group),
  .unit_cont         (unit_cont),
  .unit_slots        (unit_slots),
  .freq_valid        (freq_valid),
  .freq_ready        (freq_ready),
  .freq_addr         (freq_addr),
  .freq_slot         (freq_slot),
  .freq_row          (freq_row),
  .fill_valid        (fill_valid),
  .fill_ready        (fill_ready),
  .fill_slot         (fill_slot),
  .fill_row          (fill_row),
  .fill_beat         (fill_beat)
  );

  mcr_residual u_residual (
  .clk               (clk_core),
  .rst_n             (core_rst_n),
  .res_valid         (res_valid),
  .res_ready         (res_ready),
  .res_data          (res_data),
  .res_credit        (res_credit),
  .res_push          (res_push),
  .res_head          (res_head),
  .res_pop           (res_pop),
  .pop_count         (pop_count)
  );

  mcr_status u_status (
  .clk               (clk_core),
  .rst_n             (core_rst_n),
  .pic_start         (pic_start),
  .pic_complete      (pic_complete),
  .pic_damaged       (pic_damaged),
  .cfg_pic_id        (cfg_pic_id),
  .cmd_err_valid     (cmd_err_valid),
  .cmd_err_code      (cmd_err_code),
  .err_read_resp     (err_read_resp),
  .err_write_resp    (err_write_resp),
  .err_mem_reset     (err_mem_reset),
  .lost_add          (lost_add),
  .lost_add_valid    (lost_add_valid),
  .sts_busy          (sts_busy),
  .sts_pic_done      (sts_pic_done),
  .sts_pic_id        (sts_pic_id),
  .sts_pic_damaged   (sts_pic_damaged),
  .sts_err_valid     (sts_err_valid),
  .sts_err_code      (sts_err_code),
  .sts_lost_bursts   (sts_lost_bursts)
  );

  // ==========================================================================
  // Hit path
  // ==========================================================================

  logic                  hp_stall;
  logic                  hp_f_valid;
  logic [LANES*10-1:0]   hp_f_x;
  logic [LANES*6-1:0]    hp_f_y;
  logic [LANES*16-1:0]   hp_f_entry;
  logic [LANES*10-1:0]   hp_f_select;
  logic [LANES*8-1:0]    hp_f_frac;
  logic                  hp_f_intra;
  logic                  hp_f_second;
  logic                  hp_f_residual;
  logic                  hp_f_final;
  logic                  hp_f_half;
  logic [8:0]            hp_f_sample;
  logic [2:0]            hp_f_count;
  logic                  hp_issue_ok;
  logic [59:0]           hp_f_slots;
  logic [4*LANES-1:0]    hp_f_capture;
  logic                  hp_f_last;
  logic [255:0]          hp_x1_word;
  logic                  hp_h_valid;
  logic [32*LANES-1:0]   hp_h_tap;
  logic [LANES*8-1:0]    hp_h_frac;
  logic                  hp_h_intra;
  logic                  hp_h_second;
  logic                  hp_h_residual;
  logic                  hp_h_final;
  logic                  hp_h_half;
  logic [8:0]            hp_h_sample;
  logic [2:0]            hp_h_count;
  logic                  hp_w_intra;
  logic                  hp_w_second;
  logic                  hp_w_residual;
  logic [LANES*8-1:0]    hp_w_samples;

  mcr_warp_gen u_warp_gen (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_width_mb   (cfg_width_mb),
    .cfg_height_mb  (cfg_height_mb),
    .cfg_wx0        (cfg_wx0),
    .cfg_wy0        (cfg_wy0),
    .cfg_wxx        (cfg_wxx),
    .cfg_wxy        (cfg_wxy),
    .cfg_wyx        (cfg_wyx),
    .cfg_wyy        (cfg_wyy),
    .unit_valid     (unit_valid),
    .unit_take      (unit_take),
    .unit_kind      (unit_kind),
    .unit_mode      (unit_mode),
    .unit_plane     (unit_plane),
    .unit_band      (unit_band),
    .unit_mb_x      (unit_mb_x),
    .unit_mb_y      (unit_mb_y),
    .unit_tile_x0   (unit_tile_x0),
    .unit_tile_y0   (unit_tile_y0),
    .unit_mv_x      (unit_mv_x),
    .unit_mv_y      (unit_mv_y),
    .unit_coded     (unit_coded),
    .unit_half      (unit_half),
    .unit_cols      (unit_cols),
    .unit_end_row   (unit_end_row),
    .unit_end_group (unit_end_group),
    .unit_cont      (unit_cont),
    .unit_slots     (unit_slots),
    .stall          (hp_stall),
    .f_valid        (hp_f_valid),
    .f_x            (hp_f_x),
    .f_y            (hp_f_y),
    .f_entry        (hp_f_entry),
    .f_select       (hp_f_select),
    .f_frac         (hp_f_frac),
    .f_intra        (hp_f_intra),
    .f_second       (hp_f_second),
    .f_residual     (hp_f_residual),
    .f_final        (hp_f_final),
    .f_half         (hp_f_half),
    .f_sample       (hp_f_sample),
    .f_count        (hp_f_count),
    .f_slots        (hp_f_slots)
  );

  mcr_ref_banks u_ref_banks (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .f_valid        (hp_f_valid),
    .f_x            (hp_f_x),
    .f_y            (hp_f_y),
    .f_entry        (hp_f_entry),
    .f_intra        (hp_f_intra),
    .f_slots        (hp_f_slots),
    .stall          (hp_stall),
    .f_capture      (hp_f_capture),
    .f_last         (hp_f_last),
    .issue_ok       (hp_issue_ok),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_slot      (fill_slot),
    .fill_row       (fill_row),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .x1_word        (hp_x1_word)
  );

  mcr_xbar u_xbar (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .f_capture      (hp_f_capture),
    .f_last         (hp_f_last),
    .f_select       (hp_f_select),
    .f_frac         (hp_f_frac),
    .f_intra        (hp_f_intra),
    .f_second       (hp_f_second),
    .f_residual     (hp_f_residual),
    .f_final        (hp_f_final),
    .f_half         (hp_f_half),
    .f_sample       (hp_f_sample),
    .f_count        (hp_f_count),
    .x1_word        (hp_x1_word),
    .h_valid        (hp_h_valid),
    .h_tap          (hp_h_tap),
    .h_frac         (hp_h_frac),
    .h_intra        (hp_h_intra),
    .h_second       (hp_h_second),
    .h_residual     (hp_h_residual),
    .h_final        (hp_h_final),
    .h_half         (hp_h_half),
    .h_sample       (hp_h_sample),
    .h_count        (hp_h_count)
  );

  mcr_lane_ctrl u_lane_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .h_valid        (hp_h_valid),
    .h_intra        (hp_h_intra),
    .h_second       (hp_h_second),
    .h_residual     (hp_h_residual),
    .h_final        (hp_h_final),
    .h_half         (hp_h_half),
    .h_sample       (hp_h_sample),
    .h_count        (hp_h_count),
    .res_pop        (res_pop),
    .first_pop      (first_pop),
    .pop_count      (pop_count),
    .w_intra        (hp_w_intra),
    .w_second       (hp_w_second),
    .w_residual     (hp_w_residual),
    .w_samples      (hp_w_samples),
    .write_en       (mbb_write_en),
    .write_addr     (mbb_write_addr),
    .write_data     (mbb_write_data),
    .write_final    (mbb_write_final)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mcr_lane u_lane (
      .clk          (clk_core),
      .cfg_rnd      (cfg_rnd),
      .h_tap        (hp_h_tap[32*lane +: 32]),
      .h_frac       (hp_h_frac[8*lane +: 8]),
      .t_residual   (res_head[10*lane +: 10]),
      .t_first      (first_head[8*lane +: 8]),
      .w_intra      (hp_w_intra),
      .w_second     (hp_w_second),
      .w_residual   (hp_w_residual),
      .w_sample     (hp_w_samples[8*lane +: 8])
    );
  end

  // --------------------------------------------------------------------------
  // Issue rules and first-pass read-back
  // --------------------------------------------------------------------------

  mcr_issue u_issue (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .f_sample       (hp_f_sample),
    .f_count        (hp_f_count),
    .f_residual     (hp_f_residual),
    .f_second       (hp_f_second),
    .f_last         (hp_f_last),
    .res_push       (res_push),
    .first_push     (first_push),
    .issue_ok       (hp_issue_ok)
  );

  mcr_first_pass u_first_pass (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .write_en       (mbb_write_en),
    .write_addr     (mbb_write_addr),
    .write_final    (mbb_write_final),
    .read_request   (mbb_read_request),
    .read_addr      (mbb_read_addr),
    .read_grant     (mbb_read_grant),
    .read_data      (mbb_read_data),
    .first_push     (first_push),
    .first_head     (first_head),
    .first_pop      (first_pop),
    .pop_count      (pop_count)
  );

  // --------------------------------------------------------------------------
  // Macroblock buffer
  // --------------------------------------------------------------------------

  mcr_mb_buf u_mb_buf (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mb_start        (mb_start),
    .mb_start_half   (mb_start_half),
    .half_release    (half_release),
    .half_release_id (half_release_id),
    .mbb_half_free   (mbb_half_free),
    .mbb_progress0   (mbb_progress0),
    .mbb_progress1   (mbb_progress1),
    .write_en        (mbb_write_en),
    .write_addr      (mbb_write_addr),
    .write_data      (mbb_write_data),
    .write_final     (mbb_write_final),
    .read_request    (mbb_read_request),
    .read_addr       (mbb_read_addr),
    .read_grant      (mbb_read_grant),
    .read_data       (mbb_read_data),
    .mbb_b_en        (mbb_b_en),
    .mbb_b_we        (mbb_b_we),
    .mbb_b_addr      (mbb_b_addr),
    .mbb_b_din       (mbb_b_din),
    .mbb_b_dout      (mbb_b_dout)
  );

  // --------------------------------------------------------------------------
  // Block-edge filter
  // --------------------------------------------------------------------------

  mcr_deblock u_deblock (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_width_mb      (cfg_width_mb),
    .cfg_height_mb     (cfg_height_mb),
    .cfg_deblock       (cfg_deblock),
    .mb_start          (mb_start),
    .mb_start_x        (mb_start_x),
    .mb_start_y        (mb_start_y),
    .mb_start_quant    (mb_start_quant),
    .mb_start_half     (mb_start_half),
    .mb_start_pic_last (mb_start_pic_last),
    .mbb_progress0     (mbb_progress0),
    .mbb_progress1     (mbb_progress1),
    .half_release      (half_release),
    .half_release_id   (half_release_id),
    .mbb_b_en          (mbb_b_en),
    .mbb_b_we          (mbb_b_we),
    .mbb_b_addr        (mbb_b_addr),
    .mbb_b_din         (mbb_b_din),
    .mbb_b_dout        (mbb_b_dout),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_plane         (seg_plane),
    .seg_y             (seg_y),
    .seg_mb_x          (seg_mb_x),
    .seg_beat          (),
    .seg_data          (seg_data),
    .seg_last          (seg_last),
    .pic_flushed       (pic_flushed)
  );

  // ==========================================================================
  // Fill path
  // ==========================================================================

  mcr_fill u_fill (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mem_down        (mem_down),
    .freq_valid      (freq_valid),
    .freq_ready      (freq_ready),
    .freq_addr       (freq_addr),
    .freq_slot       (freq_slot),
    .freq_row        (freq_row),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_row        (fill_row),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .err_read_resp   (err_read_resp),
    .clk_mem         (clk_mem),
    .mem_rst_n       (mem_rst_n),
    .core_in_reset_m (core_in_reset_m),
    .drained_m       (fill_drained_m),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // ==========================================================================
  // Output writer
  // ==========================================================================

  // Sits beside the command front end and sends the writer its configuration
  mcr_cfg_link u_cfg_link (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .pic_start         (pic_start),
    .cfg_out_base      (cfg_base[0]),
    .cfg_luma_stride   (cfg_luma_stride),
    .cfg_chroma_stride (cfg_chroma_stride),
    .link_valid        (link_valid),
    .link_data         (link_data)
  );

  mcr_writer u_writer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .mem_down          (mem_down),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_plane         (seg_plane),
    .seg_y             (seg_y),
    .seg_mb_x          (seg_mb_x),
    .seg_data          (seg_data),
    .seg_last          (seg_last),
    .pic_flushed       (pic_flushed),
    .pic_complete      (pic_complete),
    .pic_damaged       (pic_damaged),
    .err_write_resp    (err_write_resp),
    .err_mem_reset     (err_mem_reset),
    .lost_add          (lost_add),
    .lost_add_valid    (lost_add_valid),
    .clk_mem           (clk_mem),
    .mem_rst_n         (mem_rst_n),
    .core_in_reset_m   (core_in_reset_m),
    .drained_m         (writer_drained_m),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp)
  );

endmodule
