// ============================================================================
// mcr_writer.sv : AXI4 write master for output row segments
// ============================================================================

module mcr_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mem_down,

  input  logic             link_valid,
  input  logic [7:0]       link_data,

  input  logic             seg_valid,
  output logic             seg_ready,
  input  logic [1:0]       seg_plane,
  input  logic [8:0]       seg_y,
  input  logic [4:0]       seg_mb_x,
  input  logic [63:0]      seg_data,
  input  logic             seg_last,
  input  logic             pic_flushed,

  output logic             pic_complete,
  output logic             pic_damaged,
  output logic             err_write_resp,
  output logic             err_mem_reset,
  output logic [7:0]       lost_add,
  output logic             lost_add_valid,

  input  logic             clk_mem,
  input  logic             mem_rst_n,
  input  logic             core_in_reset_m,
  output logic             drained_m,

  output logic             axi_awvalid,
  input  logic             axi_awready,
  output logic [31:0]      axi_awaddr,
  output logic [7:0]       axi_awlen,
  output logic [2:0]       axi_awsize,
  output logic [1:0]       axi_awburst,
  output logic             axi_wvalid,
  input  logic             axi_wready,
  output logic [63:0]      axi_wdata,
  output logic [7:0]       axi_wstrb,
  output logic             axi_wlast,
  input  logic             axi_bvalid,
  output logic             axi_bready,
  input  logic [1:0]       axi_bresp
);

  localparam int MAX_OUTSTANDING = 8;

  typedef enum logic [1:0] {
    SEG_IDLE,
    SEG_DESC,
    SEG_DATA,
    SEG_SKIP
  } seg_phase_t;

  seg_phase_t  phase;
  logic        luma;
  logic [7:0]  stride;
  logic [16:0] row_index;
  logic [19:0] row_offset;
  logic [25:0] plane_base;
  logic [28:0] burst_addr;
  logic        drop;
  logic        lost_burst;
  logic        push_desc;
  logic        push_data;
  logic [5:0]  pending;
  logic [6:0]  lost_now;
  logic        flushed;
  logic        damaged;
  logic        finish;

  logic        out_wr_ready;
  logic [63:0] out_wr_data;
  logic        out_rd_valid;
  logic        out_rd_ready;
  logic [63:0] out_rd_data;
  logic        token_valid;
  logic        token_error;

  typedef enum logic [1:0] {
    BURST_IDLE,
    BURST_FETCH,
    BURST_SEND
  } burst_phase_t;

  logic         drain_active;
  logic         idle;
  logic [3:0]   outstanding;
  burst_phase_t burst_phase;
  logic [28:0]  write_addr;
  logic         write_luma;
  logic [63:0]  held_data [2];
  logic [1:0]   beats_left;
  logic         pop_desc;
  logic         pop_data;
  logic         fetch_last;
  logic         raise;
  logic [1:0]   raise_age;
  logic         keep_strobes;
  logic         send_beat;
  logic         write_strobe;

  logic        response_valid;
  logic        response_ready;
  logic        response_error;
  logic        response_done;
  logic        token_wr_ready;

  // ==========================================================================
  // Picture configuration
  // ==========================================================================

  // Own copy of the output bases and strides, shifted in over the byte link
  // after each picture start. The reset value is the reset configuration.
  logic [93:0]      copy;
  logic [2:0][25:0] cfg_out_base;
  logic [7:0]       cfg_luma_stride;
  logic [7:0]       cfg_chroma_stride;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= {8'd1, 8'd1, 78'd0};
    end else if (link_valid) begin
      copy <= {link_data, copy[93:8]};
    end
  end

  assign {cfg_chroma_stride, cfg_luma_stride, cfg_out_base} = copy;

  // ==========================================================================
  // Burst address
  // ==========================================================================

  // Units of 8 bytes. The row offset is taken while the segment waits in
  // SEG_IDLE, and the base is added in SEG_DESC.
  assign luma      = seg_plane == 2'd0;
  assign stride    = luma ? cfg_luma_stride : cfg_chroma_stride;
  assign row_index = 17'(seg_y) * 17'(stride);

  always_comb begin
    case (seg_plane)
      2'd0:    plane_base = cfg_out_base[0];
      2'd1:    plane_base = cfg_out_base[1];
      default: plane_base = cfg_out_base[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_offset <= '0;
    end else if (phase == SEG_IDLE) begin
      row_offset <= {row_index, 3'b000} + (luma ? {14'd0, seg_mb_x, 1'b0} : {15'd0, seg_mb_x});
    end
  end

  assign burst_addr = {plane_base, 3'b000} + 29'(row_offset);

  // ==========================================================================
  // Segment sequencing
  // ==========================================================================

  // While the memory domain is down every beat is taken and dropped, and a
  // segment cut by it is dropped to its last beat.
  assign seg_ready  = mem_down | (phase == SEG_SKIP) | ((phase == SEG_DATA) & out_wr_ready);
  assign drop       = seg_valid & (mem_down | (phase == SEG_SKIP));
  assign lost_burst = drop & ((phase == SEG_IDLE) | (phase == SEG_DESC));
  assign push_desc  = (phase == SEG_DESC) & out_wr_ready;
  assign push_data  = (phase == SEG_DATA) & seg_valid & out_wr_ready;

  assign out_wr_data = push_desc ? {34'd0, luma, burst_addr} : seg_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= SEG_IDLE;
    end else begin
      if (drop) begin
        phase <= seg_last ? SEG_IDLE : SEG_SKIP;
      end else if (mem_down & (phase == SEG_DATA)) begin
        phase <= SEG_SKIP;
      end else if ((phase == SEG_IDLE) & seg_valid) begin
        phase <= SEG_DESC;
      end else if (push_desc) begin
        phase <= SEG_DATA;
      end else if (push_data & seg_last) begin
        phase <= SEG_IDLE;
      end
    end
  end

  // ==========================================================================
  // Response count and picture completion
  // ==========================================================================

  assign lost_now = (mem_down ? 7'(pending) : 7'd0) + 7'(lost_burst);
  assign finish   = flushed & (phase == SEG_IDLE) & (pending == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      flushed        <= 1'b0;
      damaged        <= 1'b0;
      pic_complete   <= 1'b0;
      pic_damaged    <= 1'b0;
      err_write_resp <= 1'b0;
      err_mem_reset  <= 1'b0;
      lost_add       <= '0;
      lost_add_valid <= 1'b0;
    end else begin
      if (mem_down) begin
        pending <= '0;
      end else begin
        pending <= pending + 6'(push_desc) - 6'(token_valid);
      end
      flushed        <= (flushed | pic_flushed) & ~finish;
      damaged        <= (damaged | (lost_now != '0)) & ~finish;
      pic_complete   <= finish;
      pic_damaged    <= finish & damaged;
      err_write_resp <= token_valid & token_error;
      err_mem_reset  <= mem_down & (pending != '0);
      lost_add       <= 8'(lost_now);
      lost_add_valid <= lost_now != '0;
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  mcr_async_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_output_fifo (
    .wr_clk       (clk),
    .wr_rst_n     (rst_n),
    .wr_peer_down (mem_down),
    .wr_valid     (push_desc | push_data),
    .wr_ready     (out_wr_ready),
    .wr_data      (out_wr_data),
    .rd_clk       (clk_mem),
    .rd_rst_n     (mem_rst_n),
    .rd_peer_down (core_in_reset_m),
    .rd_valid     (out_rd_valid),
    .rd_ready     (out_rd_ready),
    .rd_data      (out_rd_data)
  );

  mcr_async_fifo #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_token_fifo (
    .wr_clk       (clk_mem),
    .wr_rst_n     (mem_rst_n),
    .wr_peer_down (core_in_reset_m),
    .wr_valid     (response_valid & ~drain_active),
    .wr_ready     (token_wr_ready),
    .wr_data      (response_error),
    .rd_clk       (clk),
    .rd_rst_n     (rst_n),
    .rd_peer_down (mem_down),
    .rd_valid     (token_valid),
    .rd_ready     (1'b1),
    .rd_data      (token_error)
  );

  // ==========================================================================
  // Drain after a core reset
  // ==========================================================================

  // Same rule as the read master: drained_m falls when a core reset finds
  // bursts outstanding and rises again once they are answered.
  assign idle = outstanding == '0;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      drain_active <= 1'b0;
      drained_m    <= 1'b1;
    end else begin
      drain_active <= core_in_reset_m | (drain_active & ~idle);
      if (core_in_reset_m | drain_active) begin
        drained_m <= idle;
      end
    end
  end

  // ==========================================================================
  // Burst assembly
  // ==========================================================================

  // A burst goes on the bus only once its descriptor and all its beats have
  // left the output FIFO. The FIFO side is cleared when a core reset is seen,
  // and a burst that is still being fetched then is dropped unseen.
  assign pop_desc     = (burst_phase == BURST_IDLE) & out_rd_valid & ~drain_active
                      & (outstanding != 4'(MAX_OUTSTANDING));
  assign pop_data     = (burst_phase == BURST_FETCH) & out_rd_valid;
  assign fetch_last   = beats_left[0] == write_luma;
  assign raise        = pop_data & fetch_last;
  assign out_rd_ready = pop_desc | pop_data;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      burst_phase <= BURST_IDLE;
      write_addr  <= '0;
      write_luma  <= 1'b0;
      beats_left  <= '0;
      axi_awvalid <= 1'b0;
    end else begin
      case (burst_phase)
        BURST_IDLE: begin
          if (pop_desc) begin
            burst_phase <= BURST_FETCH;
            write_addr  <= out_rd_data[28:0];
            write_luma  <= out_rd_data[29];
            beats_left  <= '0;
          end
        end
        BURST_FETCH: begin
          if (core_in_reset_m) begin
            burst_phase <= BURST_IDLE;
          end else if (pop_data) begin
            beats_left <= beats_left + 2'd1;
            if (fetch_last) begin
              burst_phase <= BURST_SEND;
              axi_awvalid <= 1'b1;
            end
          end
        end
        default: begin
          if (axi_awready) begin
            axi_awvalid <= 1'b0;
          end
          if (send_beat) begin
            beats_left <= beats_left - 2'd1;
          end
          if ((beats_left == '0) & ~axi_awvalid) begin
            burst_phase <= BURST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_mem) begin
    if (pop_data) begin
      held_data[beats_left[0]] <= out_rd_data;
    end
  end

  assign axi_awaddr  = {write_addr, 3'b000};
  assign axi_awlen   = {7'd0, write_luma};
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'd1;

  // ==========================================================================
  // Write data channel
  // ==========================================================================

  // The memory side learns of a core reset two or three cycles late. A burst
  // raised in the last three cycles before that may have started after the
  // reset, so its beats keep their strobes. Older bursts send their remaining
  // beats with the strobes off.
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      raise_age    <= 2'd3;
      keep_strobes <= 1'b0;
    end else begin
      if (raise) begin
        raise_age <= '0;
      end else if (raise_age != 2'd3) begin
        raise_age <= raise_age + 2'd1;
      end
      if (~drain_active) begin
        keep_strobes <= raise_age != 2'd3;
      end
    end
  end

  assign send_beat = (burst_phase == BURST_SEND) & (beats_left != '0) & (~axi_wvalid | axi_wready);

  // A beat keeps its strobes while it is shown
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_wvalid   <= 1'b0;
      axi_wlast    <= 1'b0;
      axi_wdata    <= '0;
      write_strobe <= 1'b0;
    end else if (~axi_wvalid | axi_wready) begin
      axi_wvalid <= send_beat;
      if (send_beat) begin
        axi_wlast    <= beats_left == 2'd1;
        axi_wdata    <= held_data[write_luma & (beats_left == 2'd1)];
        write_strobe <= ~drain_active | keep_strobes;
      end
    end
  end

  assign axi_wstrb = {8{write_strobe}};

  // ==========================================================================
  // Write response channel
  // ==========================================================================

  mcr_reg_slice #(
    .WIDTH (1)
  ) u_response_slice (
    .clk       (clk_mem),
    .rst_n     (mem_rst_n),
    .in_valid  (axi_bvalid),
    .in_ready  (axi_bready),
    .in_data   (|axi_bresp),
    .out_valid (response_valid),
    .out_ready (response_ready),
    .out_data  (response_error)
  );

  // Responses of a drain are taken and dropped
  assign response_ready = token_wr_ready | drain_active;
  assign response_done  = response_valid & response_ready;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(raise) - 4'(response_done);
    end
  end

endmodule
