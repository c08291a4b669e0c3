// ============================================================================
// sg13g2_slgcp_1.sv : clock gate cell model for own simulations
// ============================================================================

// Written from the cell's Liberty function for Verilator and lint runs. The
// sign-off bench builds its own model of the cell and does not read this file.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
