// ============================================================================
// mcr_ref_banks.sv : cache banks, conflict check and F-stage stall
// ============================================================================

module mcr_ref_banks
  import mcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Footprint registers
  input  logic                  f_valid,
  input  logic [LANES*10-1:0]   f_x,
  input  logic [LANES*6-1:0]    f_y,
  input  logic [LANES*16-1:0]   f_entry,
  input  logic                  f_intra,
  input  logic [59:0]           f_slots,

  // Datapath issue rules
  input  logic                  issue_ok,

  // Beat result
  output logic                  stall,
  output logic [4*LANES-1:0]    f_capture,
  output logic                  f_last,

  // Fill beats
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [4:0]            fill_slot,
  input  logic [2:0]            fill_row,
  input  logic [1:0]            fill_beat,
  input  logic [63:0]           fill_data,

  // Bank output registers
  output logic [255:0]          x1_word
);

  localparam int TAPS = 4 * LANES;

  // ==========================================================================
  // Tap bank and word
  // ==========================================================================

  // Tap 4*lane+k uses x entry k[0] and y entry k[1]. The word key is
  // {window entry, y[2:1], x[4]}, so equal keys mean one word.
  logic [1:0] tap_bank [TAPS];
  logic [6:0] tap_key  [TAPS];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [1:0] x_entry;
      logic [2:0] y_entry;
      x_entry = f_x[10*(tap/4) + 5*(tap%2) + 3 +: 2];
      y_entry = f_y[6*(tap/4) + 3*((tap/2)%2) +: 3];
      tap_bank[tap] = {y_entry[0], x_entry[0]};
      tap_key[tap]  = {f_entry[16*(tap/4) + 4*(tap%4) +: 4], y_entry[2:1], x_entry[1]};
    end
  end

  // ==========================================================================
  // Word choice of each bank
  // ==========================================================================

  logic [TAPS-1:0] served;
  logic [TAPS-1:0] open_tap;
  logic [3:0]      fill_busy;
  logic [3:0]      bank_read;
  logic [6:0]      bank_key [4];
  logic [TAPS-1:0] hit;

  assign open_tap = (f_valid & ~f_intra) ? ~served : '0;

  // The lowest open tap of a bank sets its word. A bank taken by a fill
  // reads nothing in that beat.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = 1'b0;
      bank_key[bank]  = '0;
      for (int tap = TAPS - 1; tap >= 0; tap--) begin
        if (open_tap[tap] && tap_bank[tap] == 2'(bank) && !fill_busy[bank]) begin
          bank_read[bank] = 1'b1;
          bank_key[bank]  = tap_key[tap];
        end
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      hit[tap] = open_tap[tap] & ~fill_busy[tap_bank[tap]] & (tap_key[tap] == bank_key[tap_bank[tap]]);
    end
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  logic all_served;

  assign all_served = &(served | hit) | f_intra;
  assign f_last     = f_valid & all_served & issue_ok;
  assign stall      = f_valid & ~f_last;
  assign f_capture  = hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
    end else begin
      served <= stall ? served | hit : '0;
    end
  end

  // ==========================================================================
  // Bank addresses
  // ==========================================================================

  logic [4:0] slot_table [16];
  logic [7:0] read_addr  [4];
  logic [7:0] fill_addr;

  // Entries past the twelfth are never named by a window
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      slot_table[entry] = entry < 12 ? f_slots[5*(entry%12) +: 5] : 5'd0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_addr[bank] = {slot_table[bank_key[bank][6:3]], bank_key[bank][2:0]};
    end
  end

  assign fill_ready = 1'b1;
  assign fill_addr  = {fill_slot, fill_row[2:1], fill_beat[1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_busy[bank] = fill_valid & ({fill_row[0], fill_beat[0]} == 2'(bank));
    end
  end

  // ==========================================================================
  // Banks and output registers
  // ==========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] dout;

    mcr_sram_sp256x64 u_sram (
      .clk  (clk),
      .en   (fill_busy[bank] | bank_read[bank]),
      .we   (fill_busy[bank]),
      .addr (fill_busy[bank] ? fill_addr : read_addr[bank]),
      .din  (fill_data),
      .dout (dout)
    );

    // Stage R: nothing between DOUT and the register
    always_ff @(posedge clk) begin
      x1_word[64*bank +: 64] <= dout;
    end
  end

endmodule
