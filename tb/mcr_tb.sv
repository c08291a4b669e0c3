// ============================================================================
// mcr_tb.sv : self-checking top-level testbench of Biscuit-MCR
// ============================================================================

module mcr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     WORDS_MAX     = 131072;
  localparam int     COMMANDS_MAX  = 16384;
  localparam int     RESIDUALS_MAX = 131072;
  localparam int     ERRORS_MAX    = 256;
  localparam int     PICTURES_MAX  = 16;
  localparam int     PRINT_MAX     = 20;
  localparam int     FAIL_STOP     = 25;
  localparam int     HALF_WORDS    = 128;
  localparam real    MEM_PERIOD    = 10.0;
  localparam longint MB_CYCLES_MAX = 400;
  localparam longint BUSY_LAG      = 64;
  localparam longint STATUS_LAG    = 8;

  // A netlist run compiles no package and sees no lane define. It takes the
  // main results of a case, which hold at every lane count up to four.
`ifdef MCR_LANES
  localparam int     LANES         = `MCR_LANES;
`else
  localparam int     LANES         = 0;
`endif

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_mem;
  logic        rst_mem_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;

  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;
  logic        res_credit;

  logic        sts_busy;
  logic        sts_pic_done;
  logic [7:0]  sts_pic_id;
  logic        sts_pic_damaged;
  logic        sts_err_valid;
  logic [3:0]  sts_err_code;
  logic [15:0] sts_lost_bursts;

  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  mcr dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .sts_busy        (sts_busy),
    .sts_pic_done    (sts_pic_done),
    .sts_pic_id      (sts_pic_id),
    .sts_pic_damaged (sts_pic_damaged),
    .sts_err_valid   (sts_err_valid),
    .sts_err_code    (sts_err_code),
    .sts_lost_bursts (sts_lost_bursts),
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
    .axi_rlast       (axi_rlast),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp)
  );

  // ==========================================================================
  // Memory fabric
  // ==========================================================================

  mcr_tb_axi_mem u_mem (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .rst_core_n (rst_core_n),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .awlen      (axi_awlen),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .wlast      (axi_wlast),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .bresp      (axi_bresp)
  );

  mcr_tb_axi_check u_check (
    .clk     (clk_mem),
    .rst_n   (rst_mem_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rready  (axi_rready),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bready  (axi_bready)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       case_list [$];
  string       revision_name;
  bit          final_revision;
  logic [31:0] info            [0:7];
  logic [63:0] commands        [0:COMMANDS_MAX-1];
  logic [31:0] residuals       [0:RESIDUALS_MAX-1];
  logic [7:0]  errors_file     [0:ERRORS_MAX-1];
  int          command_words;
  int          residual_words;
  int          case_pictures;
  int          case_errors;
  int          region_first;
  int          region_last;

  int          errors_expected [0:ERRORS_MAX-1];
  int          errors_expected_count;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int fail_count  = 0;
  int print_count = 0;

  task automatic fail(string message);
    fail_count++;
    if (print_count < PRINT_MAX)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    print_count++;
  endtask

  function automatic int failures();
    return fail_count + u_mem.fail_count + u_check.fail_count;
  endfunction

  task automatic finish_run();
    if (failures() == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d failed check(s) in test %s", failures(), test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Memory clock starts 3.1 ns late so that its edges drift against the core clock
  initial begin
    clk_mem = 1'b0;
    #3.1;
    forever #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  end

  longint core_cycle = 0;

  longint mem_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_mem)
    mem_cycle++;

  // Edges of both clocks are counted without fork, which Verilator's coverage
  // build fails to compile once it splits the main initial block.
  task automatic wait_edges(int count);
    longint core_start;
    longint mem_start;
    core_start = core_cycle;
    mem_start  = mem_cycle;
    while (core_cycle - core_start < count || mem_cycle - mem_start < count)
      @(posedge clk_core or posedge clk_mem);
  endtask

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  int cmd_idle_percent = 30;
  int res_idle_percent = 30;

  // ==========================================================================
  // Command driver
  // ==========================================================================

  int      cmd_next = 0;
  int      cmd_end  = 0;
  bit      cmd_fresh = 1'b0;
  realtime last_progress = 0.0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_valid <= 1'b0;
      cmd_data  <= 64'd0;
      cmd_fresh = 1'b1;
    end else begin
      if (cmd_valid && cmd_ready === 1'b1) begin
        take_command(cmd_data);
        cmd_next++;
        last_progress = $realtime;
      end

      // Valid held until taken, then a random gap
      if (!cmd_valid || cmd_ready === 1'b1) begin
        if (command_words > 0 && cmd_next < cmd_end &&
            (cmd_fresh || $urandom_range(0, 99) >= cmd_idle_percent)) begin
          cmd_valid <= 1'b1;
          cmd_data  <= commands[cmd_next % command_words];
        end else begin
          cmd_valid <= 1'b0;
        end
      end
      cmd_fresh = 1'b0;
    end
  end

  // ==========================================================================
  // Residual driver
  // ==========================================================================

  int res_next   = 0;
  int res_end    = 0;
  int res_budget = 2 * HALF_WORDS;
  int res_held   = 0;
  bit res_fresh  = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      res_valid <= 1'b0;
      res_data  <= 32'd0;
      res_budget = 2 * HALF_WORDS;
      res_held   = 0;
      res_fresh  = 1'b1;
    end else begin
      if (res_valid && res_ready === 1'b1) begin
        res_next++;
        res_budget--;
        res_held++;
        last_progress = $realtime;
      end
      if (res_credit === 1'b1) begin
        if (res_held < HALF_WORDS)
          fail($sformatf("res_credit with %0d words held, less than a half", res_held));
        else begin
          res_held   = res_held - HALF_WORDS;
          res_budget = res_budget + HALF_WORDS;
        end
      end

      // One word for each unit of credit
      if (!res_valid || res_ready === 1'b1) begin
        if (residual_words > 0 && res_next < res_end && res_budget > 0 &&
            (res_fresh || $urandom_range(0, 99) >= res_idle_percent)) begin
          res_valid <= 1'b1;
          res_data  <= residuals[res_next % residual_words];
        end else begin
          res_valid <= 1'b0;
        end
      end
      res_fresh = 1'b0;
    end
  end

  // ==========================================================================
  // Command scoreboard
  // ==========================================================================

  typedef struct {
    int     width_mb;
    int     height_mb;
    int     id;
    longint luma_stride;
    longint chroma_stride;
    longint base_y;
    longint base_cb;
    longint base_cr;
    bit     disturbed;
    bit     must_damage;
    bit     bad_write;
    bit     lost_reported;
  } picture_t;

  picture_t config_now;
  picture_t pictures [0:PICTURES_MAX-1];
  picture_t started  [0:PICTURES_MAX-1];
  int       picture_head     = 0;
  int       picture_count    = 0;
  int       mb_in_picture    = 0;
  int       pictures_started = 0;
  int       pictures_done    = 0;
  int       pictures_damaged = 0;
  int       mbs_taken        = 0;
  longint   first_mb_cycle   = -1;
  longint   last_done_cycle  = 0;
  longint   config_wait_cycle = -1;
  longint   last_start_cycle  = -1000;
  longint   idle_since        = 0;
  int       last_started_id   = 0;
  int       last_error_code   = 0;
  int       lost_seen         = 0;

  int       errors_seen [0:ERRORS_MAX-1];
  int       errors_seen_count = 0;

  longint   read_errors_base  = 0;
  longint   write_errors_base = 0;
  longint   write_errors_done = 0;
  longint   read_errors_shown  = 0;
  longint   write_errors_shown = 0;

  task automatic reset_config();
    config_now.width_mb      = 1;
    config_now.height_mb     = 1;
    config_now.id            = 0;
    config_now.luma_stride   = 64;
    config_now.chroma_stride = 64;
    config_now.base_y        = 0;
    config_now.base_cb       = 0;
    config_now.base_cr       = 0;
    config_now.disturbed     = 1'b0;
    config_now.must_damage   = 1'b0;
    config_now.bad_write     = 1'b0;
    config_now.lost_reported = 1'b0;
  endtask

  task automatic show_geometry();
    picture_t p;
    if (picture_count == 0) begin
      u_mem.geometry_valid = 1'b0;
    end else begin
      p = pictures[picture_head];
      u_mem.luma_width     = 16 * p.width_mb;
      u_mem.luma_height    = 16 * p.height_mb;
      u_mem.luma_stride    = p.luma_stride;
      u_mem.chroma_stride  = p.chroma_stride;
      u_mem.base_y         = p.base_y;
      u_mem.base_cb        = p.base_cb;
      u_mem.base_cr        = p.base_cr;
      u_mem.geometry_valid = 1'b1;
    end
  endtask

  task automatic take_command(logic [63:0] word);
    int width;
    int height;

    // Configuration waits for the picture in progress to end
    if (word[63:60] inside {4'h1, 4'h2, 4'h3, 4'h4, 4'h5} && picture_count > 0 && config_wait_cycle < 0)
      config_wait_cycle = core_cycle;

    case (word[63:60])
      4'h1: begin
        width  = int'(word[5:0]);
        height = int'(word[11:6]);
        if (width >= 1 && width <= 32 && height >= 1 && height <= 32 &&
            64 * int'(word[23:16]) >= 16 * width && 64 * int'(word[31:24]) >= 8 * width) begin
          config_now.width_mb      = width;
          config_now.height_mb     = height;
          config_now.luma_stride   = 64 * longint'(word[23:16]);
          config_now.chroma_stride = 64 * longint'(word[31:24]);
          config_now.id            = int'(word[39:32]);
        end
      end
      4'h2: begin
        if (word[5:0] == 6'd0 && word[57:56] == 2'd0) begin
          case (word[55:54])
            2'd0: config_now.base_y  = longint'(word[31:0]);
            2'd1: config_now.base_cb = longint'(word[31:0]);
            2'd2: config_now.base_cr = longint'(word[31:0]);
            default: ;
          endcase
        end
      end
      4'h8: begin
        if (mb_in_picture == 0 && picture_count > 0 && config_wait_cycle < 0)
          config_wait_cycle = core_cycle;
        if (mb_in_picture == 0) begin
          if (picture_count == PICTURES_MAX)
            fail("too many pictures in progress");
          else begin
            pictures[(picture_head + picture_count) % PICTURES_MAX] = config_now;
            started[pictures_started % PICTURES_MAX] = config_now;
            picture_count++;
            pictures_started++;
            last_start_cycle = core_cycle;
            last_started_id  = config_now.id;
            if (picture_count == 1) begin
              u_mem.epoch++;
              u_mem.luma_bursts   = 0;
              u_mem.chroma_bursts = 0;
              u_mem.beats_written = 0;
              show_geometry();
            end
          end
        end
        mb_in_picture++;
        if (mb_in_picture == config_now.width_mb * config_now.height_mb)
          mb_in_picture = 0;
        mbs_taken++;
        if (first_mb_cycle < 0)
          first_mb_cycle = core_cycle;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Status monitor
  // ==========================================================================

  bit core_armed      = 1'b0;
  bit record_errors   = 1'b1;
  int expected_lost   = 0;
  bit memory_reset_seen = 1'b0;
  bit damage_exact      = 1'b0;

  task automatic picture_done();
    picture_t p;
    int       blocks;
    bit       damaged;

    if (picture_count == 0) begin
      fail("sts_pic_done with no picture started");
      return;
    end
    p       = pictures[picture_head];
    blocks  = p.width_mb * p.height_mb;
    damaged = sts_pic_damaged === 1'b1;

    // Every write response of a picture precedes its end
    p.bad_write       = u_mem.write_errors != write_errors_done;
    write_errors_done = u_mem.write_errors;

    if (sts_pic_id !== 8'(p.id) && !(picture_count > 1 && sts_pic_id === 8'(last_started_id)))
      fail($sformatf("sts_pic_id 0x%02x at picture end, expected 0x%02x", sts_pic_id, p.id));
    if ($isunknown(sts_pic_damaged))
      fail("sts_pic_damaged unknown with sts_pic_done");
    if (damaged && !p.disturbed && !p.bad_write)
      fail("picture marked damaged with no memory reset and no failed write");
    if (!damaged && p.must_damage)
      fail("picture lost writes to a memory reset but is not marked damaged");
    if (damage_exact && damaged && !p.lost_reported)
      fail($sformatf("picture 0x%02x marked damaged with no error 8 during it", p.id));
    if (damage_exact && !damaged && p.lost_reported)
      fail($sformatf("picture 0x%02x not marked damaged after an error 8 during it", p.id));
    if (u_mem.writes_open != 0)
      fail($sformatf("picture done with %0d write responses outstanding", u_mem.writes_open));
    if (config_wait_cycle >= 0 && core_cycle - config_wait_cycle > STATUS_LAG)
      fail($sformatf("packet taken %0d cycles before the end of the picture in progress",
                     core_cycle - config_wait_cycle));

    // Every row segment exactly once
    if (!p.disturbed) begin
      if (u_mem.luma_bursts != 16 * blocks || u_mem.chroma_bursts != 16 * blocks ||
          u_mem.beats_written != 48 * blocks)
        fail($sformatf("picture %0d wrote %0d luma and %0d chroma bursts, %0d beats; expected %0d, %0d, %0d",
                       pictures_done, u_mem.luma_bursts, u_mem.chroma_bursts, u_mem.beats_written,
                       16 * blocks, 16 * blocks, 48 * blocks));
    end

    u_mem.luma_bursts   = 0;
    u_mem.chroma_bursts = 0;
    u_mem.beats_written = 0;
    u_mem.epoch++;
    config_wait_cycle = -1;
    idle_since        = core_cycle;
    picture_head      = (picture_head + 1) % PICTURES_MAX;
    picture_count--;
    pictures_done++;
    if (damaged)
      pictures_damaged++;
    last_done_cycle = core_cycle;
    last_progress   = $realtime;
    show_geometry();
  endtask

  // Error 8 and lost bursts of each memory reset, for runs that judge them
  // reset by reset
  localparam int RESETS_MAX = 64;

  int resets_judged = 0;
  int reset_code_8      [0:RESETS_MAX-1];
  int reset_lost_fabric [0:RESETS_MAX-1];
  int reset_lost_before [0:RESETS_MAX-1];

  task automatic note_code_8();
    if (resets_judged == 0)
      fail("error 8 before any memory reset");
    else
      reset_code_8[resets_judged - 1]++;
    if (picture_count == 0)
      fail("error 8 with no picture in progress");
    else
      pictures[picture_head].lost_reported = 1'b1;
  endtask

  // Error 8 exactly when the reset lost bursts, and at least those that the
  // fabric had not answered
  task automatic judge_reset(int index);
    int added;
    added = int'(sts_lost_bursts) - reset_lost_before[index];
    if (reset_code_8[index] > 1)
      fail($sformatf("memory reset %0d gave %0d error pulses with code 8", index, reset_code_8[index]));
    if (added < reset_lost_fabric[index])
      fail($sformatf("memory reset %0d added %0d to sts_lost_bursts, with %0d bursts unanswered by the fabric",
                     index, added, reset_lost_fabric[index]));
    if ((reset_code_8[index] > 0) != (added > 0))
      fail($sformatf("memory reset %0d added %0d to sts_lost_bursts and gave %0d error pulses with code 8",
                     index, added, reset_code_8[index]));
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (core_armed && (cmd_ready !== 1'b0 || res_ready !== 1'b0))
        fail($sformatf("cmd_ready %b res_ready %b in a core reset", cmd_ready, res_ready));
    end else if (core_armed) begin
      if ($isunknown({cmd_ready, res_ready, res_credit, sts_busy, sts_pic_done, sts_err_valid}))
        fail("unknown value on a core handshake or status output");
      if (sts_pic_done === 1'b1)
        picture_done();

      // Errors
      if (sts_err_valid === 1'b1) begin
        last_error_code = int'(sts_err_code);
        if (record_errors) begin
          if (errors_seen_count < ERRORS_MAX)
            errors_seen[errors_seen_count] = int'(sts_err_code);
          errors_seen_count++;
        end

        if (damage_exact && sts_err_code === 4'd8)
          note_code_8();

        // Response errors only after their bad responses
        if (sts_err_code === 4'd6) begin
          read_errors_shown++;
          if (read_errors_shown > u_mem.read_errors - read_errors_base)
            fail($sformatf("error 6 number %0d, with %0d bad read beats taken", read_errors_shown,
                           u_mem.read_errors - read_errors_base));
        end
        if (sts_err_code === 4'd7) begin
          write_errors_shown++;
          if (write_errors_shown > u_mem.write_errors - write_errors_base)
            fail($sformatf("error 7 number %0d, with %0d bad write responses taken", write_errors_shown,
                           u_mem.write_errors - write_errors_base));
        end
      end else if (sts_err_code !== 4'(last_error_code)) begin
        fail($sformatf("sts_err_code %0d not held at the last code %0d", sts_err_code, last_error_code));
        last_error_code = int'(sts_err_code);
      end

      // Held status, allowing the first macroblock some cycles to reach the picture sequencer
      if (core_cycle - last_start_cycle > BUSY_LAG) begin
        if (sts_pic_id !== 8'(last_started_id))
          fail($sformatf("sts_pic_id 0x%02x, last picture started 0x%02x", sts_pic_id, last_started_id));
        if (picture_count > 0 && sts_busy !== 1'b1)
          fail("sts_busy low while a picture is in progress");
      end
      if (picture_count == 0 && core_cycle - idle_since > STATUS_LAG && core_cycle - last_start_cycle > BUSY_LAG &&
          sts_busy !== 1'b0)
        fail("sts_busy high with no picture in progress");

      // Lost bursts only rise, and only after a memory reset
      if ($isunknown(sts_lost_bursts) || int'(sts_lost_bursts) < lost_seen)
        fail($sformatf("sts_lost_bursts went from %0d to %0d", lost_seen, sts_lost_bursts));
      else if (sts_lost_bursts != 16'd0 && !memory_reset_seen)
        fail($sformatf("sts_lost_bursts %0d with no burst lost", sts_lost_bursts));
      lost_seen = int'(sts_lost_bursts);
      if (failures() >= FAIL_STOP)
        finish_run();
    end
  end

  // ==========================================================================
  // Split-unit probe
  // ==========================================================================

  // The resets of reset_split are timed on the handshake from the tile tags to
  // the group sequencer. The sign-off bench may not read inside the design, so
  // the probe of tb/own/ drives these signals and only the own check binds it.
  typedef struct {
    int mb_x;
    int mb_y;
    int plane;
    int band;
    int pass_ref;
    int mode;
    bit cont;
    int end_row;
    int end_group;
  } part_t;

  bit     split_probe;
  bit     split_take;
  bit     split_waits_fill;
  part_t  split_head;

  part_t  running_part;
  bit     running_known   = 1'b0;
  int     since_take      = 0;

  function automatic int last_group(int plane);
    return plane == 0 ? (16 + LANES - 1) / LANES - 1 : (8 + LANES - 1) / LANES - 1;
  endfunction

  function automatic bit unit_goes_on(part_t part);
    return part.end_row != 7 || part.end_group != last_group(part.plane);
  endfunction

  function automatic string part_name(part_t part);
    return $sformatf("mb (%0d, %0d) plane %0d band %0d ref %0d mode %0d, %s ends at row %0d group %0d",
                     part.mb_x, part.mb_y, part.plane, part.band, part.pass_ref, part.mode,
                     part.cont ? "later part" : "first part", part.end_row, part.end_group);
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running_known = 1'b0;
      since_take    = 0;
    end else if (split_take) begin
      running_part  = split_head;
      running_known = 1'b1;
      since_take    = 0;
    end else begin
      since_take++;
    end
  end

  // Read just after a core edge, so it holds until the next one
  function automatic bit split_state(output part_t head);
    head = split_head;
    return split_probe && running_known && unit_goes_on(running_part) && split_waits_fill &&
           head.cont && head.mb_x == running_part.mb_x && head.mb_y == running_part.mb_y &&
           head.plane == running_part.plane && head.band == running_part.band &&
           head.pass_ref == running_part.pass_ref && head.mode == running_part.mode;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real timeout_us = 10000.0;
  real stall_us   = 150.0;

  initial begin
    void'($value$plusargs("timeout_us=%f", timeout_us));
    forever begin
      #1000.0;
      if ($realtime > timeout_us * 1000.0) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, timeout_us));
        finish_run();
      end
      if (core_armed && $realtime - last_progress > stall_us * 1000.0 &&
          $realtime - u_mem.last_activity > stall_us * 1000.0) begin
        fail($sformatf("watchdog: no transfer for %0.0f us (%0d of %0d pictures done)",
                       stall_us, pictures_done, pictures_started));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic load_case();
    string folder;
    string results;
    folder  = {"tests/cases/", case_name, "/"};
    results = folder;
    for (int i = 0; i < 8; i++)
      info[i] = 32'd0;
    $readmemh({folder, "info.hex"}, info);

    // Results that hold for one revision alone are never run on the other
    if (info[7][0] !== final_revision && info[7][1] !== 1'b1) begin
      fail($sformatf("case %s holds results that the %s revision does not give", case_name,
                     revision_name));
      finish_run();
    end

    // Lane counts that refuse other WARP packets have results of their own
    if (LANES > 0 && info[7][LANES] === 1'b1) begin
      results = $sformatf("%slanes%0d/", folder, LANES);
      $readmemh({results, "info.hex"}, info);
    end
    command_words  = int'(info[0]);
    residual_words = int'(info[1]);
    case_pictures  = int'(info[2]);
    case_errors    = int'(info[3]);
    region_first   = int'(info[4]);
    region_last    = int'(info[5]);

    if (info[6] == 0 || info[6] > WORDS_MAX || (info[6] & (info[6] - 1)) != 0 ||
        command_words == 0 || command_words > COMMANDS_MAX || residual_words > RESIDUALS_MAX ||
        residual_words % HALF_WORDS != 0 || case_pictures == 0 || case_errors > ERRORS_MAX ||
        region_first > region_last || region_last >= int'(info[6])) begin
      fail($sformatf("case %s missing or malformed (info %h %h %h %h %h %h %h)", case_name,
                     info[0], info[1], info[2], info[3], info[4], info[5], info[6]));
      finish_run();
    end

    $readmemh({folder, "cmd.hex"}, commands, 0, command_words - 1);
    if (residual_words > 0)
      $readmemh({folder, "res.hex"}, residuals, 0, residual_words - 1);
    if (case_errors > 0)
      $readmemh({results, "errors.hex"}, errors_file, 0, case_errors - 1);
    u_mem.load(folder, int'(info[6]));
    if (results != folder)
      u_mem.load_expected(results);
    u_mem.region_first = region_first;
    u_mem.region_last  = region_last;

    // With one picture every beat written must already hold its final value
    u_mem.check_data = case_pictures == 1;

    $display("case %s: %0d commands, %0d residual words, %0d picture(s), %0d error(s), region 0x%05x..0x%05x, results %s, %s revision",
             case_name, command_words, residual_words, case_pictures, case_errors, region_first, region_last,
             results, revision_name);
  endtask

  task automatic expect_case_errors();
    for (int i = 0; i < case_errors && errors_expected_count < ERRORS_MAX; i++) begin
      errors_expected[errors_expected_count] = int'(errors_file[i]);
      errors_expected_count++;
    end
  endtask

  // Streams start over, as the inverse-transform block does after a core reset
  task automatic restart_streams();
    cmd_next          = 0;
    cmd_end           = 0;
    res_next          = 0;
    res_end           = 0;
    picture_head      = 0;
    picture_count     = 0;
    mb_in_picture     = 0;
    pictures_started  = 0;
    pictures_done     = 0;
    pictures_damaged  = 0;
    mbs_taken         = 0;
    first_mb_cycle    = -1;
    config_wait_cycle = -1;
    errors_seen_count = 0;
    errors_expected_count = 0;
    read_errors_base   = u_mem.read_errors;
    write_errors_base  = u_mem.write_errors;
    write_errors_done  = u_mem.write_errors;
    read_errors_shown  = 0;
    write_errors_shown = 0;
    expected_lost     = 0;
    last_start_cycle  = -1000;
    idle_since        = core_cycle;
    last_started_id   = 0;
    last_error_code   = 0;
    lost_seen         = 0;
    memory_reset_seen = 1'b0;
    reset_config();
    show_geometry();
  endtask

  task automatic add_pass();
    cmd_end = cmd_end + command_words;
    res_end = res_end + residual_words;
    expect_case_errors();
  endtask

  task automatic hold_reset();
    wait_edges(8);
    #0.7;
  endtask

  task automatic disturb_picture(bit lost);
    if (picture_count > 0) begin
      pictures[picture_head].disturbed = 1'b1;
      if (lost)
        pictures[picture_head].must_damage = 1'b1;
    end
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    restart_streams();
    hold_reset();
    rst_core_n = 1'b1;
  endtask

  task automatic memory_reset();
    rst_mem_n = 1'b0;
    memory_reset_seen = 1'b1;
    #0.001;
    disturb_picture(u_mem.lost_at_reset > 0);
    expected_lost = expected_lost + u_mem.lost_at_reset;
    hold_reset();
    rst_mem_n = 1'b1;
  endtask

  task automatic power_on();
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    #1.3;
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    restart_streams();

    // Ports are judged from the second edge, once reset has reached every flop
    wait_edges(2);
    core_armed    = 1'b1;
    u_check.armed = 1'b1;
    hold_reset();
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    last_progress = $realtime;
  endtask

  task automatic wait_pictures(int count);
    while (pictures_done < count)
      @(posedge clk_core);
  endtask

  task automatic wait_write_open(real offset);
    do begin
      @(posedge clk_mem);
      #(offset);
    end while (u_mem.writes_open == 0);
  endtask

  task automatic wait_output(int count);
    longint start;
    start = u_mem.aw_handshakes + u_mem.w_handshakes;
    do begin
      @(posedge clk_mem);
      #0.2;
    end while (u_mem.aw_handshakes + u_mem.w_handshakes - start < count);
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  // Removes every pulse of one code from the record and counts them
  function automatic int take_codes(int code);
    int found;
    int kept;
    found = 0;
    kept  = 0;
    for (int i = 0; i < errors_seen_count && i < ERRORS_MAX; i++) begin
      if (errors_seen[i] == code)
        found++;
      else begin
        errors_seen[kept] = errors_seen[i];
        kept++;
      end
    end
    errors_seen_count = errors_seen_count - found;
    return found;
  endfunction

  // Names the picture, plane, macroblock and sample of the first byte that differs
  function automatic string locate(int word, logic [63:0] seen, logic [63:0] wanted);
    longint   address;
    longint   offset;
    longint   base;
    longint   stride;
    int       size;
    int       byte_index;
    picture_t p;
    string    names [3] = '{"Y", "Cb", "Cr"};

    byte_index = 0;
    while (byte_index < 7 && seen[8 * byte_index +: 8] === wanted[8 * byte_index +: 8])
      byte_index++;
    address = 8 * longint'(word) + byte_index;
    for (int i = pictures_started - 1; i >= 0 && i >= pictures_started - PICTURES_MAX; i--) begin
      p = started[i % PICTURES_MAX];
      for (int plane = 0; plane < 3; plane++) begin
        base   = plane == 0 ? p.base_y : plane == 1 ? p.base_cb : p.base_cr;
        stride = plane == 0 ? p.luma_stride : p.chroma_stride;
        size   = plane == 0 ? 16 : 8;
        offset = address - base;
        if (offset >= 0 && offset < stride * size * p.height_mb && offset % stride < size * p.width_mb)
          return $sformatf("picture 0x%02x %s (%0d, %0d), macroblock (%0d, %0d), is %0d, expected %0d",
                           p.id, names[plane], offset % stride, offset / stride,
                           offset % stride / size, offset / stride / size,
                           seen[8 * byte_index +: 8], wanted[8 * byte_index +: 8]);
      end
    end
    return "outside every output plane";
  endfunction

  task automatic check_end(int pictures_expected, bit lost_allowed);
    int mismatches;
    int read_reported;
    int write_reported;

    repeat (200) @(posedge clk_core);

    if (pictures_done != pictures_expected || pictures_started != pictures_expected)
      fail($sformatf("%0d pictures started and %0d done, expected %0d",
                     pictures_started, pictures_done, pictures_expected));
    if (cmd_next != cmd_end)
      fail($sformatf("%0d of %0d commands taken", cmd_next, cmd_end));
    if (res_next != res_end)
      fail($sformatf("%0d of %0d residual words taken", res_next, res_end));
    if (res_held != 0 || res_budget != 2 * HALF_WORDS)
      fail($sformatf("residual credits not all returned (%0d words held)", res_held));
    if (!u_mem.idle())
      fail("memory transfers still outstanding at the end");
    if (sts_busy !== 1'b0)
      fail("sts_busy still set at the end");

    // Response errors, then the case's own codes in order
    read_reported  = take_codes(6);
    write_reported = take_codes(7);
    if (read_reported != u_mem.read_errors - read_errors_base)
      fail($sformatf("%0d error pulses with code 6, for %0d bad read beats", read_reported,
                     u_mem.read_errors - read_errors_base));
    if (write_reported != u_mem.write_errors - write_errors_base)
      fail($sformatf("%0d error pulses with code 7, for %0d bad write responses", write_reported,
                     u_mem.write_errors - write_errors_base));
    if (errors_seen_count != errors_expected_count)
      fail($sformatf("%0d error pulses, expected %0d", errors_seen_count, errors_expected_count));
    for (int i = 0; i < errors_seen_count && i < errors_expected_count && i < ERRORS_MAX; i++)
      if (errors_seen[i] != errors_expected[i])
        fail($sformatf("error %0d has code %0d, expected %0d", i, errors_seen[i], errors_expected[i]));

    // Lost bursts
    if (!lost_allowed && sts_lost_bursts !== 16'd0)
      fail($sformatf("sts_lost_bursts %0d without a memory reset", sts_lost_bursts));
    if (lost_allowed && ($isunknown(sts_lost_bursts) || sts_lost_bursts < 16'(expected_lost)))
      fail($sformatf("sts_lost_bursts %0d, at least %0d bursts were unanswered at the reset",
                     sts_lost_bursts, expected_lost));

    // Output picture
    mismatches = 0;
    for (int i = region_first; i <= region_last; i++) begin
      if (u_mem.peek(i) !== u_mem.expected[i]) begin
        if (mismatches < 8)
          fail($sformatf("word 0x%05x (byte 0x%06x) is %h, expected %h: %s", i, 8 * i, u_mem.peek(i),
                         u_mem.expected[i], locate(i, u_mem.peek(i), u_mem.expected[i])));
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d of %0d words of the writable region differ", mismatches,
                     region_last - region_first + 1));

    $display("test %s, case %s: %0d pictures (%0d damaged), %0d macroblocks, %0d errors, %0d drained beats",
             test_name, case_name, pictures_done, pictures_damaged, mbs_taken, errors_seen_count,
             u_mem.drained_beats);
    $display("test %s, case %s: %0d read and %0d write response errors, %0d words checked as written",
             test_name, case_name, read_reported, write_reported, u_mem.words_checked);
  endtask

  task automatic report_figure();
    longint cycles;
    longint per_mb;
    cycles = last_done_cycle - first_mb_cycle;
    per_mb = (cycles + longint'(mbs_taken) - 1) / longint'(mbs_taken);
    $display("FIGURE cycles_per_mb %0d", per_mb);
    if (per_mb > MB_CYCLES_MAX)
      fail($sformatf("%0d core cycles a macroblock, more than %0d", per_mb, MB_CYCLES_MAX));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_plain();
    add_pass();
    wait_pictures(case_pictures);
    check_end(case_pictures, 1'b0);
  endtask

  // Each memory reset follows one more output handshake than the last, so the
  // pointers of the output crossing are cleared at many different values
  task automatic run_reset_mem();
    int resets;
    int lost_resets;
    int code_8;

    resets = 48;
    void'($value$plusargs("resets=%d", resets));
    add_pass();
    lost_resets = 0;
    for (int k = 1; k <= resets; k++) begin
      wait_output(k);
      #(0.3 + 1.9 * (k % 5));
      if (pictures_done > 0) begin
        fail($sformatf("first picture ended before memory reset %0d", k));
        break;
      end
      memory_reset();
      if (u_mem.lost_at_reset > 0)
        lost_resets++;
    end
    $display("%0d memory resets, %0d with write bursts unanswered (%0d bursts)", resets, lost_resets,
             expected_lost);

    // Replay as the next pictures
    add_pass();
    wait_pictures(2 * case_pictures);

    // One code 8 for each reset that lost a burst, and at most one for each reset
    code_8 = take_codes(8);
    if (code_8 < lost_resets || code_8 > resets)
      fail($sformatf("%0d error pulses with code 8 for %0d resets, %0d of them with bursts unanswered",
                     code_8, resets, lost_resets));
    if (pictures_damaged != 1)
      fail($sformatf("%0d pictures marked damaged, expected one", pictures_damaged));
    check_end(2 * case_pictures, 1'b1);
  endtask

  task automatic run_reset_core();
    realtime released;
    realtime deadline;

    add_pass();
    u_mem.hold_write = 1'b1;
    while (!u_mem.holding && pictures_done == 0)
      @(posedge clk_mem);
    if (!u_mem.holding) begin
      fail("no luma burst could be stalled before its first beat");
      finish_run();
    end
    repeat (2) @(posedge clk_mem);
    #1.9;
    rst_core_n = 1'b0;
    restart_streams();
    add_pass();
    hold_reset();
    rst_core_n = 1'b1;

    // Ports stay closed while a burst is stuck in the drain
    repeat (40) begin
      @(posedge clk_mem);
      if (cmd_ready !== 1'b0 || res_ready !== 1'b0)
        fail("cmd_ready or res_ready high before the drain has ended");
    end
    u_mem.holding = 1'b0;
    released = $realtime;

    // The drain may take 8 cycles of each clock after the last response, and the
    // ready register with its synchronizer is given 4 more core cycles.
    while (!u_mem.idle())
      @(posedge clk_mem);
    deadline = u_mem.last_busy + 8 * MEM_PERIOD + 12 * period_ns;
    if (released > u_mem.last_busy)
      deadline = released + 8 * MEM_PERIOD + 12 * period_ns;
    while (cmd_ready !== 1'b1 && $realtime < deadline)
      @(posedge clk_core);
    if (cmd_ready !== 1'b1)
      fail($sformatf("cmd_ready still low %0.1f ns after the drain could end", $realtime - u_mem.last_busy));
    $display("drain ended %0.1f ns after the last fabric response, %0d zero-strobe beats",
             $realtime - u_mem.last_busy, u_mem.drained_beats);

    wait_pictures(case_pictures);
    check_end(case_pictures, 1'b0);
  endtask

  task automatic run_reset_both();
    add_pass();
    wait_write_open(3.7);
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    restart_streams();
    hold_reset();
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;

    add_pass();
    wait_pictures(case_pictures);
    check_end(case_pictures, 1'b0);
  endtask

  task automatic run_reset_sweep();
    int offsets;
    int final_pictures;
    int code_8;

    offsets = 12;
    void'($value$plusargs("offsets=%d", offsets));
    cmd_end = 1000 * command_words;
    res_end = 1000 * residual_words;
    record_errors = 1'b0;

    for (int k = 0; k < offsets; k++) begin
      wait_output(1 + 5 * k);
      repeat (k) @(posedge clk_mem);
      #(0.4 + 1.9 * (k % 5));
      memory_reset();

      // Output must flow again before the core reset clears the FIFOs
      wait_output(2 + 3 * k);
      repeat (k) @(posedge clk_mem);
      #(0.4 + 1.9 * (k % 5));
      core_reset();
      cmd_end = 1000 * command_words;
      res_end = 1000 * residual_words;
    end
    $display("sweep: %0d memory and %0d core resets", offsets, offsets);

    // A last memory reset, after which the picture in progress and one more must end
    record_errors = 1'b1;
    wait_output(37);
    #2.9;
    memory_reset();
    final_pictures = pictures_started + 1;
    cmd_end = final_pictures * command_words;
    res_end = final_pictures * residual_words;
    for (int i = 0; i < final_pictures; i++)
      expect_case_errors();
    wait_pictures(final_pictures);

    code_8 = take_codes(8);
    if (code_8 > 1 || (code_8 == 0 && u_mem.lost_at_reset > 0))
      fail($sformatf("%0d error pulses with code 8 after a reset with %0d bursts unanswered", code_8,
                     u_mem.lost_at_reset));
    check_end(final_pictures, 1'b1);
  endtask

  // Targets of the resets of reset_split, taken in turn
  localparam int SPLIT_NEXT_ROW   = 0;
  localparam int SPLIT_NEXT_GROUP = 1;
  localparam int SPLIT_FIRST      = 2;

  function automatic bit split_target(int kind, part_t head);
    case (kind)
      SPLIT_NEXT_ROW:
        return running_part.end_group == last_group(running_part.plane) &&
               head.end_row == running_part.end_row + 1;
      SPLIT_NEXT_GROUP:
        return head.end_row == running_part.end_row;
      default:
        return !running_part.cont && running_part.end_row == 0 && running_part.end_group == 0 &&
               head.end_row == 0 && head.end_group == 1;
    endcase
  endfunction

  task automatic split_reset();
    if (resets_judged > 0)
      judge_reset(resets_judged - 1);
    if (resets_judged == RESETS_MAX) begin
      fail("too many memory resets to judge");
      finish_run();
    end
    reset_code_8[resets_judged]      = 0;
    reset_lost_before[resets_judged] = int'(sts_lost_bursts);
    resets_judged++;

    // Held for exactly the minimum of 8 cycles of the slower clock
    rst_mem_n = 1'b0;
    memory_reset_seen = 1'b1;
    #0.001;
    disturb_picture(u_mem.lost_at_reset > 0);
    expected_lost = expected_lost + u_mem.lost_at_reset;
    reset_lost_fabric[resets_judged - 1] = u_mem.lost_at_reset;
    #(8.0 * (MEM_PERIOD > period_ns ? MEM_PERIOD : period_ns) - 0.001);
    rst_mem_n = 1'b1;
  endtask

  // Each memory reset waits for a part of a split unit to run while the next
  // part of that unit, queued, waits for its fills, with reads open at the
  // fabric and, for every third reset, write bursts too. The resets fall 0 to
  // 3 core cycles after the take of the running part, at five offsets inside
  // the core cycle.
  task automatic run_reset_split();
    int     resets;
    int     kinds [7];
    string  kind_names [3];
    int     gap;
    longint earliest;
    part_t  head;
    bit     writes_wanted;
    int     lost_resets;
    int     code_8;

    kinds      = '{SPLIT_NEXT_ROW, SPLIT_FIRST, SPLIT_NEXT_ROW, SPLIT_NEXT_GROUP,
                   SPLIT_NEXT_ROW, SPLIT_FIRST, SPLIT_NEXT_GROUP};
    kind_names = '{"a part of the next row", "a part of the same row",
                   "group 1 of row 0, with group 0 running,"};
    resets = 7;
    gap    = 2000;
    void'($value$plusargs("resets=%d", resets));
    if (!split_probe) begin
      fail("reset_split needs the split-unit probe of tb/own/, which this build does not contain");
      finish_run();
    end
    damage_exact = 1'b1;
    add_pass();

    earliest    = 0;
    lost_resets = 0;
    for (int k = 0; k < resets; k++) begin
      writes_wanted = k % 3 == 0;
      do begin
        @(posedge clk_core);
        #0.05;
        if (pictures_done >= case_pictures) begin
          fail($sformatf("memory reset %0d never found %s waiting for fills in a split unit, %0d cycles after the take",
                         k, kind_names[kinds[k % 7]], k % 4));
          finish_run();
        end
      end while (core_cycle < earliest || since_take != k % 4 || u_mem.read_count == 0 ||
                 (writes_wanted && u_mem.writes_open == 0) || !split_state(head) ||
                 !split_target(kinds[k % 7], head));
      #(0.2 + 1.3 * (k % 5));
      $display("memory reset %0d at core cycle %0d, after %0d pictures: running %s", k, core_cycle,
               pictures_done, part_name(running_part));
      $display("  taken %0d cycles before, waiting %s, %0d reads and %0d write bursts open", since_take,
               part_name(head), u_mem.read_count, u_mem.writes_open);
      split_reset();
      if (u_mem.lost_at_reset > 0)
        lost_resets++;
      earliest = core_cycle + gap;
    end

    // Replay as the next pictures
    add_pass();
    wait_pictures(2 * case_pictures);
    judge_reset(resets_judged - 1);

    code_8 = take_codes(8);
    if (lost_resets == 0)
      fail("no memory reset found write bursts unanswered");
    $display("%0d memory resets in split units, %0d with write bursts unanswered (%0d bursts), %0d error pulses with code 8",
             resets, lost_resets, expected_lost, code_8);
    check_end(2 * case_pictures, 1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;

    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 8'd0;
    cmd_valid  = 1'b0;
    cmd_data   = 64'd0;
    res_valid  = 1'b0;
    res_data   = 32'd0;
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    command_words  = 0;
    residual_words = 0;
    reset_config();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("revision=%s", revision_name))
      revision_name = "base";
    if (revision_name != "base" && revision_name != "final") begin
      fail($sformatf("unknown revision %s", revision_name));
      finish_run();
    end
    final_revision = revision_name == "final";

    // Case folders, run in turn
    case (test_name)
      "workload":
        case_list = final_revision ? '{"workload_strong"} : '{"workload"};
      "strong":
        case_list = final_revision ? '{"strong", "strong_edges"} : '{"strong_base"};
      "warp":
        case_list = '{"warp", "resample"};
      "bidir", "edges", "errors", "pictures":
        case_list = '{test_name};
      "reset_mem", "reset_core", "reset_both", "reset_sweep", "backpressure":
        case_list = '{"small"};
      "reset_split":
        case_list = '{"resample"};
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    case_name = case_list[0];
    load_case();

    // Traffic settings
    case (test_name)
      "workload": begin
        cmd_idle_percent     = 5;
        res_idle_percent     = 5;
        u_mem.ready_percent  = 90;
        u_mem.rvalid_percent = 95;
        u_mem.bdelay_max     = 6;
      end
      "errors": begin
        cmd_idle_percent         = 30;
        res_idle_percent         = 30;
        u_mem.ready_percent      = 70;
        u_mem.rvalid_percent     = 75;
        u_mem.bdelay_max         = 12;
        u_mem.read_error_every   = 61;
        u_mem.write_error_every  = 97;
      end
      "backpressure": begin
        cmd_idle_percent     = 70;
        res_idle_percent     = 70;
        u_mem.ready_percent  = 20;
        u_mem.rvalid_percent = 25;
        u_mem.bdelay_max     = 60;
      end
      default: begin
        cmd_idle_percent     = 30;
        res_idle_percent     = 30;
        u_mem.ready_percent  = 70;
        u_mem.rvalid_percent = 75;
        u_mem.bdelay_max     = 12;
      end
    endcase

    power_on();

    case (test_name)
      "reset_mem":   run_reset_mem();
      "reset_core":  run_reset_core();
      "reset_both":  run_reset_both();
      "reset_sweep": run_reset_sweep();
      "reset_split": run_reset_split();
      default:       run_plain();
    endcase

    // Each further case starts from a reset of both domains, as its results do
    for (int i = 1; i < case_list.size(); i++) begin
      case_name = case_list[i];
      load_case();
      power_on();
      run_plain();
    end

    if (test_name == "workload")
      report_figure();
    finish_run();
  end

endmodule
