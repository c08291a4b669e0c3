// ============================================================================
// xprop_tb.sv : control outputs known from reset on
// ============================================================================

module mcr_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 7.518;
  localparam real MEM_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 40;
  localparam int  DONE_CYCLES  = 6000;
  localparam int  PRINT_MAX    = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_mem  = 1'b0;
  logic        rst_core_n;
  logic        rst_mem_n;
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

  mcr dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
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
  // Clocks and resets
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(MEM_PERIOD / 2.0)  clk_mem  = ~clk_mem;

  // Each reset is released at a falling edge after its eighth rising edge
  bit core_out = 1'b0;
  bit mem_out  = 1'b0;

  initial begin
    #1.0;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_out   = 1'b1;
  end

  initial begin
    #1.0;
    rst_mem_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_mem);
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    mem_out   = 1'b1;
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  wire [6:0]  core_controls = {cmd_ready, res_ready, res_credit, sts_busy, sts_pic_done,
                               sts_pic_damaged, sts_err_valid};
  wire [14:0] mem_controls  = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast,
                               axi_wstrb, axi_bready};

  int unknowns = 0;

  task automatic report_unknown(string domain);
    unknowns++;
    if (unknowns <= PRINT_MAX) begin
      $display("XPROP %0.3f ns %s controls unknown: cmd_ready=%b res_ready=%b res_credit=%b sts_busy=%b sts_pic_done=%b sts_pic_damaged=%b sts_err_valid=%b arvalid=%b rready=%b awvalid=%b wvalid=%b wlast=%b wstrb=%b bready=%b",
               $realtime, domain, cmd_ready, res_ready, res_credit, sts_busy, sts_pic_done,
               sts_pic_damaged, sts_err_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid,
               axi_wlast, axi_wstrb, axi_bready);
    end
  endtask

  always @(core_controls or core_out) begin
    if (core_out && $isunknown(core_controls)) report_unknown("core");
  end

  always @(mem_controls or mem_out) begin
    if (mem_out && $isunknown(mem_controls)) report_unknown("memory");
  end

  // ==========================================================================
  // Memory fabric
  // ==========================================================================

  // Reads return four beats in order. Write bursts are answered OKAY after
  // their last beat. Data and responses are unknown whenever their valid is low.
  logic [31:0] read_queue [$];
  int          read_beat;
  int          answers_owed;
  int          reads_seen;
  int          writes_seen;

  assign axi_arready = 1'b1;
  assign axi_awready = 1'b1;
  assign axi_wready  = 1'b1;

  always @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      read_queue.delete();
      read_beat    = 0;
      answers_owed = 0;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= 'x;
      axi_rresp   <= 'x;
      axi_rlast   <= 1'bx;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= 'x;
    end else begin

      // Read channel
      if (axi_arvalid) begin
        read_queue.push_back(axi_araddr);
        reads_seen++;
      end
      if (axi_rvalid && axi_rready) begin
        read_beat = (read_beat + 1) % 4;
        if (read_beat == 0) void'(read_queue.pop_front());
      end
      if (read_queue.size() > 0 && (!axi_rvalid || axi_rready)) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= {2{read_queue[0] + 32'(read_beat)}};
        axi_rresp  <= 2'd0;
        axi_rlast  <= read_beat == 3;
      end else if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_rdata  <= 'x;
        axi_rresp  <= 'x;
        axi_rlast  <= 1'bx;
      end

      // Write response channel
      if (axi_wvalid && axi_wlast) begin
        answers_owed++;
        writes_seen++;
      end
      if (axi_bvalid && axi_bready) begin
        answers_owed--;
      end
      axi_bvalid <= answers_owed > 0;
      axi_bresp  <= answers_owed > 0 ? 2'd0 : 2'bxx;
    end
  end

  // ==========================================================================
  // Command and residual streams
  // ==========================================================================

  logic [63:0] packets [$];
  int          residual_words;
  int          packets_taken;
  int          residuals_taken;
  int          pictures_done;
  int          errors_seen;

  task automatic send_packet(logic [63:0] packet);
    packets.push_back(packet);
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      cmd_valid <= 1'b0;
      cmd_data  <= 'x;
      res_valid <= 1'b0;
      res_data  <= 'x;
    end else begin
      if (cmd_valid && cmd_ready) begin
        void'(packets.pop_front());
        packets_taken++;
      end
      if (packets.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data  <= packets[0];
      end else begin
        cmd_valid <= 1'b0;
        cmd_data  <= 'x;
      end

      if (res_valid && res_ready) begin
        residuals_taken++;
      end
      if (residuals_taken < residual_words) begin
        res_valid <= 1'b1;
        res_data  <= {2'b00, 10'(residuals_taken * 3 + 2), 10'(residuals_taken * 5), 10'(-residuals_taken)};
      end else begin
        res_valid <= 1'b0;
        res_data  <= 'x;
      end

      pictures_done += sts_pic_done === 1'b1;
      errors_seen   += sts_err_valid === 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One 1 by 1 picture with the deblocking filter, predicted and coded, then
  // an unknown opcode
  localparam logic [63:0] PICTURE   = {4'h1, 20'd0, 8'h5a, 8'd1, 8'd1, 1'b0, 1'b0, 1'b1, 1'b0, 6'd1, 6'd1};
  localparam logic [63:0] BASE_Y    = {4'h2, 2'b00, 2'd0, 2'd0, 22'd0, 32'h0001_0000};
  localparam logic [63:0] BASE_CB   = {4'h2, 2'b00, 2'd0, 2'd1, 22'd0, 32'h0002_0000};
  localparam logic [63:0] BASE_CR   = {4'h2, 2'b00, 2'd0, 2'd2, 22'd0, 32'h0003_0000};
  localparam logic [63:0] BASE_REF  = {4'h2, 2'b00, 2'd1, 2'd0, 22'd0, 32'h0000_4000};
  localparam logic [63:0] MB        = {4'h8, 2'd1, 1'b1, 5'd8, 12'sd8, 12'sd4, 12'd0, 12'd0, 4'd0};
  localparam logic [63:0] BAD_CODE  = {4'hf, 60'd0};

  initial begin
    int waited;
    residual_words = 0;
    wait (core_out && mem_out);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    send_packet(PICTURE);
    send_packet(BASE_Y);
    send_packet(BASE_CB);
    send_packet(BASE_CR);
    send_packet(BASE_REF);
    send_packet(MB);
    residual_words = 128;

    waited = 0;
    while (pictures_done == 0 && waited < DONE_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    send_packet(BAD_CODE);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    $display("XPROP packets %0d, residual words %0d, reads %0d, write bursts %0d, pictures %0d, errors %0d",
             packets_taken, residuals_taken, reads_seen, writes_seen, pictures_done, errors_seen);
    if (unknowns > 0) begin
      $error("XPROP FAIL: %0d changes left a control output unknown", unknowns);
    end else if (pictures_done != 1 || errors_seen != 1 || packets_taken != 7) begin
      $error("XPROP FAIL: the packets were not all taken and answered");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
