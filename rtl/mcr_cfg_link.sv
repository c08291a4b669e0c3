// ============================================================================
// mcr_cfg_link.sv : picture configuration sender to the writer
// ============================================================================

module mcr_cfg_link (
  input  logic             clk,
  input  logic             rst_n,

  // Configuration in force from the picture start
  input  logic             pic_start,
  input  logic [2:0][25:0] cfg_out_base,
  input  logic [7:0]       cfg_luma_stride,
  input  logic [7:0]       cfg_chroma_stride,

  // Byte link
  output logic             link_valid,
  output logic [7:0]       link_data
);

  localparam int BYTES = 12;

  // Least significant byte first. The two pad bits go first, so that the
  // writer's 94-bit shift register holds the whole copy after the last byte.
  logic [8*BYTES-1:0] payload;
  logic               sending;
  logic [3:0]         index;

  assign payload = {cfg_chroma_stride, cfg_luma_stride, cfg_out_base, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      index      <= 4'd0;
      link_valid <= 1'b0;
      link_data  <= 8'd0;
    end else begin
      if (pic_start) begin
        sending <= 1'b1;
        index   <= 4'd0;
      end else if (sending) begin
        if (index == 4'(BYTES - 1)) begin
          sending <= 1'b0;
        end else begin
          index <= index + 4'd1;
        end
      end
      link_valid <= sending;
      link_data  <= payload[8*index +: 8];
    end
  end

endmodule
