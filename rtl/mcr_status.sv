// ============================================================================
// mcr_status.sv : status outputs, error reporting and loss count
// ============================================================================

module mcr_status
  import mcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        pic_start,
  input  logic        pic_complete,
  input  logic        pic_damaged,
  input  logic [7:0]  cfg_pic_id,
  input  logic        cmd_err_valid,
  input  logic [3:0]  cmd_err_code,
  input  logic        err_read_resp,
  input  logic        err_write_resp,
  input  logic        err_mem_reset,
  input  logic [7:0]  lost_add,
  input  logic        lost_add_valid,

  // Status port
  output logic        sts_busy,
  output logic        sts_pic_done,
  output logic [7:0]  sts_pic_id,
  output logic        sts_pic_damaged,
  output logic        sts_err_valid,
  output logic [3:0]  sts_err_code,
  output logic [15:0] sts_lost_bursts
);

  // --------------------------------------------------------------------------
  // Pictures
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy        <= 1'b0;
      sts_pic_done    <= 1'b0;
      sts_pic_damaged <= 1'b0;
      sts_pic_id      <= 8'd0;
    end else begin
      if (pic_start) begin
        sts_busy   <= 1'b1;
        sts_pic_id <= cfg_pic_id;
      end else if (pic_complete) begin
        sts_busy <= 1'b0;
      end
      sts_pic_done    <= pic_complete;
      sts_pic_damaged <= pic_complete & pic_damaged;
    end
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  // Memory-side errors that meet another error wait here, one report a cycle
  logic [2:0]  memory_error;
  logic [2:0]  memory_pending;
  logic [2:0]  memory_report;

  assign memory_error = memory_pending | {err_mem_reset, err_write_resp, err_read_resp};

  always_comb begin
    memory_report = 3'b000;
    if (!cmd_err_valid) begin
      if (memory_error[2]) begin
        memory_report = 3'b100;
      end else if (memory_error[1]) begin
        memory_report = 3'b010;
      end else if (memory_error[0]) begin
        memory_report = 3'b001;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_pending <= 3'b000;
      sts_err_valid  <= 1'b0;
      sts_err_code   <= 4'd0;
    end else begin
      memory_pending <= memory_error & ~memory_report;
      sts_err_valid  <= cmd_err_valid | (|memory_error);
      if (cmd_err_valid) begin
        sts_err_code <= cmd_err_code;
      end else if (memory_report[2]) begin
        sts_err_code <= ERR_MEM_RESET;
      end else if (memory_report[1]) begin
        sts_err_code <= ERR_WRITE_RESP;
      end else if (memory_report[0]) begin
        sts_err_code <= ERR_READ_RESP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lost write bursts
  // --------------------------------------------------------------------------

  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, sts_lost_bursts} + {9'd0, lost_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_lost_bursts <= 16'd0;
    end else if (lost_add_valid) begin
      sts_lost_bursts <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
    end
  end

endmodule
