// ============================================================================
// mcr_reg_slice.sv : two-entry valid/ready register slice
// ============================================================================

module mcr_reg_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;

  assign take    = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // in_ready is kept in its own flop so that it stays low during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid  <= skid_valid | take;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
        if (skid_valid) begin
          out_data <= skid_data;
        end else if (take) begin
          out_data <= in_data;
        end
      end else begin
        if (take) begin
          skid_valid <= 1'b1;
          skid_data  <= in_data;
        end
        in_ready <= ~(skid_valid | take);
      end
    end
  end

endmodule
