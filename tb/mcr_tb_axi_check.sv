// ============================================================================
// mcr_tb_axi_check.sv : AXI4 master protocol checker
// ============================================================================

module mcr_tb_axi_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        rready,

  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        bready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_MAX = 10;

  int fail_count  = 0;
  int print_count = 0;
  bit armed       = 1'b0;

  bit          ar_waiting = 1'b0;
  bit          aw_waiting = 1'b0;
  bit          w_waiting  = 1'b0;
  logic [44:0] ar_held;
  logic [44:0] aw_held;
  logic [72:0] w_held;

  task automatic fail(string message);
    fail_count++;
    if (print_count < PRINT_MAX)
      $display("BENCH FAIL at %0.3f ns (AXI4): %s", $realtime, message);
    print_count++;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin

      // Outputs quiet in reset
      if (armed && (arvalid !== 1'b0 || rready !== 1'b0 || awvalid !== 1'b0 ||
                    wvalid !== 1'b0 || bready !== 1'b0))
        fail($sformatf("valid or ready output not low in a memory reset (AR %b R %b AW %b W %b B %b)",
                       arvalid, rready, awvalid, wvalid, bready));
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting  = 1'b0;

    end else if (armed) begin

      if ($isunknown({arvalid, rready, awvalid, wvalid, bready}))
        fail("unknown value on a valid or ready output");

      // Read address
      if (ar_waiting) begin
        if (arvalid !== 1'b1)
          fail("ARVALID dropped before ARREADY");
        else if ({araddr, arlen, arsize, arburst} !== ar_held)
          fail("read address changed while waiting for ARREADY");
      end
      if (arvalid === 1'b1) begin
        if (arlen !== 8'd3 || arsize !== 3'd3 || arburst !== 2'd1)
          fail($sformatf("read burst ARLEN %0d ARSIZE %0d ARBURST %0d", arlen, arsize, arburst));
        if (araddr[4:0] !== 5'd0)
          fail($sformatf("read address 0x%08x not 32-byte aligned", araddr));
        if ({1'b0, araddr[11:0]} + 13'd32 > 13'h1000)
          fail($sformatf("read burst at 0x%08x crosses 4 KiB", araddr));
      end
      ar_waiting = arvalid === 1'b1 && arready !== 1'b1;
      ar_held    = {araddr, arlen, arsize, arburst};

      // Write address
      if (aw_waiting) begin
        if (awvalid !== 1'b1)
          fail("AWVALID dropped before AWREADY");
        else if ({awaddr, awlen, awsize, awburst} !== aw_held)
          fail("write address changed while waiting for AWREADY");
      end
      if (awvalid === 1'b1) begin
        if ((awlen !== 8'd0 && awlen !== 8'd1) || awsize !== 3'd3 || awburst !== 2'd1)
          fail($sformatf("write burst AWLEN %0d AWSIZE %0d AWBURST %0d", awlen, awsize, awburst));
        else if (awlen == 8'd1 && awaddr[3:0] !== 4'd0)
          fail($sformatf("luma write at 0x%08x not 16-byte aligned", awaddr));
        else if (awaddr[2:0] !== 3'd0)
          fail($sformatf("write address 0x%08x not 8-byte aligned", awaddr));
        else if ({1'b0, awaddr[11:0]} + 13'({awlen, 3'b000}) + 13'd8 > 13'h1000)
          fail($sformatf("write burst at 0x%08x crosses 4 KiB", awaddr));
      end
      aw_waiting = awvalid === 1'b1 && awready !== 1'b1;
      aw_held    = {awaddr, awlen, awsize, awburst};

      // Write data
      if (w_waiting) begin
        if (wvalid !== 1'b1)
          fail("WVALID dropped before WREADY");
        else if ({wdata, wstrb, wlast} !== w_held)
          fail("write data changed while waiting for WREADY");
      end
      w_waiting = wvalid === 1'b1 && wready !== 1'b1;
      w_held    = {wdata, wstrb, wlast};

    end
  end

endmodule
