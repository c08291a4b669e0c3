// ============================================================================
// mcr_tb_axi_mem.sv : AXI4 slave memory model with write checks
// ============================================================================

module mcr_tb_axi_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,

  input  logic        arvalid,
  output logic        arready,
  input  logic [31:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,

  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     WORDS_MAX    = 131072;
  localparam longint READ_LATENCY = 16;
  localparam int     READS_MAX    = 8;
  localparam int     QUEUE_SIZE   = 64;
  localparam int     PRINT_MAX    = 10;

  // A beat shown up to six memory cycles after a core reset may still carry
  // strobes, because the memory side sees that reset through its synchronizer.
  // Time in which WREADY holds back an earlier beat is not counted, because the
  // master can load its next beat only once the previous one is taken.
  localparam real    DRAIN_GRACE  = 60.0;

  // ==========================================================================
  // Settings written by the top
  // ==========================================================================

  int  ready_percent   = 75;
  int  rvalid_percent  = 80;
  int  bdelay_max      = 8;
  int  words           = WORDS_MAX;
  int  region_first    = 0;
  int  region_last     = -1;
  int  epoch           = 1;
  bit  hold_write      = 1'b0;
  bit  holding         = 1'b0;
  bit  check_data      = 1'b0;

  // A nonzero period answers one beat of every such read burst, or every such
  // write burst, with SLVERR
  int  read_error_every  = 0;
  int  write_error_every = 0;

  bit          geometry_valid = 1'b0;
  longint      luma_width;
  longint      luma_height;
  longint      luma_stride;
  longint      chroma_stride;
  longint      base_y;
  longint      base_cb;
  longint      base_cr;

  // ==========================================================================
  // State read by the top
  // ==========================================================================

  int      fail_count     = 0;
  longint  cycle          = 0;
  int      writes_open    = 0;
  int      lost_at_reset  = 0;
  int      beats_written  = 0;
  int      luma_bursts    = 0;
  int      chroma_bursts  = 0;
  int      drained_beats  = 0;
  int      core_resets    = 0;
  longint  w_handshakes   = 0;
  longint  aw_handshakes  = 0;
  longint  read_errors    = 0;
  longint  write_errors   = 0;
  longint  words_checked  = 0;
  realtime last_busy      = 0.0;
  realtime last_activity  = 0.0;

  logic [63:0] mem      [0:WORDS_MAX-1];
  logic [63:0] expected [0:WORDS_MAX-1];
  int          stamp    [0:WORDS_MAX-1];

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [31:0] read_addr   [0:READS_MAX-1];
  longint      read_due    [0:READS_MAX-1];
  longint      read_number [0:READS_MAX-1];
  int          read_head   = 0;
  int          read_count  = 0;
  int          read_beat   = 0;
  longint      reads_taken = 0;

  logic [31:0] aw_addr  [0:QUEUE_SIZE-1];
  int          aw_len   [0:QUEUE_SIZE-1];
  int          aw_mark  [0:QUEUE_SIZE-1];
  int          aw_head  = 0;
  int          aw_count = 0;
  bit          aw_seen  = 1'b0;
  int          aw_first_mark;

  logic [63:0] w_data       [0:QUEUE_SIZE-1];
  logic [7:0]  w_strb       [0:QUEUE_SIZE-1];
  logic        w_last       [0:QUEUE_SIZE-1];
  int          w_start_mark [0:QUEUE_SIZE-1];
  int          w_beat_mark  [0:QUEUE_SIZE-1];
  realtime     w_shown      [0:QUEUE_SIZE-1];
  int          w_head          = 0;
  int          w_count         = 0;
  bit          w_seen          = 1'b0;
  int          w_first_mark;
  bit          w_presented     = 1'b0;
  realtime     w_present_time;
  realtime     w_stalled       = 0.0;
  realtime     last_edge       = 0.0;
  realtime     core_reset_time = -1.0e9;
  int          w_beat          = 0;
  bit          w_zeroed        = 1'b0;

  longint      b_due        [0:QUEUE_SIZE-1];
  bit          b_bad        [0:QUEUE_SIZE-1];
  int          b_head       = 0;
  int          b_count      = 0;
  longint      bursts_ended = 0;

  bit          in_reset    = 1'b0;
  bit          first_cycle = 1'b0;
  int          print_count = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(string message);
    fail_count++;
    if (print_count < PRINT_MAX)
      $display("BENCH FAIL at %0.3f ns (memory): %s", $realtime, message);
    print_count++;
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  task automatic load(string folder, int used_words);
    for (int i = 0; i < WORDS_MAX; i++) begin
      mem[i]      = 64'd0;
      expected[i] = 64'd0;
      stamp[i]    = 0;
    end
    words = used_words;
    $readmemh({folder, "mem.hex"}, mem);
    $readmemh({folder, "expect.hex"}, expected);
  endtask

  // Words listed in a second file replace those of the first
  task automatic load_expected(string folder);
    $readmemh({folder, "expect.hex"}, expected);
  endtask

  function automatic logic [63:0] peek(int index);
    return mem[index];
  endfunction

  function automatic bit read_bad(longint number, int beat);
    if (read_error_every <= 0 || number % read_error_every != read_error_every - 1)
      return 1'b0;
    return beat == int'((number / read_error_every) % 4);
  endfunction

  function automatic bit idle();
    return read_count == 0 && aw_count == 0 && w_count == 0 && writes_open == 0;
  endfunction

  function automatic bit in_plane(longint address, longint base, longint stride,
                                  longint plane_width, longint plane_height, longint span);
    longint offset;
    longint row;
    longint column;
    offset = address - base;
    if (offset < 0 || stride <= 0)
      return 1'b0;
    row    = offset / stride;
    column = offset % stride;
    return row < plane_height && column % span == 0 && column + span <= plane_width;
  endfunction

  // A transfer already valid when the core reset arrives counts as started before it
  always @(negedge rst_core_n) begin
    if (awvalid === 1'b1 && !aw_seen) begin
      aw_seen       = 1'b1;
      aw_first_mark = core_resets;
    end
    if (wvalid === 1'b1 && !w_seen) begin
      w_seen       = 1'b1;
      w_first_mark = core_resets;
    end
    if (wvalid === 1'b1 && !w_presented) begin
      w_presented    = 1'b1;
      w_present_time = $realtime;
    end
    w_stalled       = 0.0;
    core_reset_time = $realtime;
    core_resets++;
  end

  // ==========================================================================
  // Address and data checks
  // ==========================================================================

  task automatic check_write_address(logic [31:0] address, longint length);
    longint first;
    longint last;
    longint start;
    bit     placed;
    start = longint'(address);
    first = start / 8;
    last  = first + length;
    if (first < longint'(region_first) || last > longint'(region_last))
      fail($sformatf("write burst at 0x%08x (len %0d) outside the writable region", address, length));
    if (geometry_valid) begin
      if (length == 1)
        placed = in_plane(start, base_y, luma_stride, luma_width, luma_height, 16);
      else
        placed = in_plane(start, base_cb, chroma_stride, luma_width / 2, luma_height / 2, 8) ||
                 in_plane(start, base_cr, chroma_stride, luma_width / 2, luma_height / 2, 8);
      if (!placed)
        fail($sformatf("write burst at 0x%08x (len %0d) is no row segment of the output picture",
                       address, length));
    end
  endtask

  task automatic take_beat();
    longint word;
    bit     zero;
    int     index;
    index = w_head;
    word  = longint'(aw_addr[aw_head]) / 8 + longint'(w_beat);
    zero  = (w_strb[index] === 8'h00);

    if (!zero && w_strb[index] !== 8'hff)
      fail($sformatf("WSTRB 0x%02x is neither all ones nor all zeros", w_strb[index]));

    if (zero) begin
      if (w_beat_mark[index] <= aw_mark[aw_head] && w_beat_mark[index] <= w_start_mark[index])
        fail($sformatf("zero-strobe beat at 0x%08x without a core reset during its burst",
                       aw_addr[aw_head]));
      drained_beats++;
      w_zeroed = 1'b1;
    end else begin
      if (w_zeroed)
        fail("WSTRB set again after a zero-strobe beat of the same burst");
      if ((w_beat_mark[index] > aw_mark[aw_head] || w_beat_mark[index] > w_start_mark[index]) &&
          w_shown[index] > core_reset_time + DRAIN_GRACE)
        fail($sformatf("beat at 0x%08x shown %0.1f ns after a core reset, stalls excluded, still has its strobes set",
                       aw_addr[aw_head], w_shown[index] - core_reset_time));
      if ($isunknown(w_data[index]))
        fail($sformatf("unknown write data at word 0x%05x", word));
      if (word >= 0 && word < longint'(words)) begin
        if (stamp[int'(word)] == epoch)
          fail($sformatf("word 0x%05x written twice in one picture", word));
        if (check_data && word >= longint'(region_first) && word <= longint'(region_last)) begin
          if (w_data[index] !== expected[int'(word)])
            fail($sformatf("word 0x%05x written as %h, expected %h", word, w_data[index],
                           expected[int'(word)]));
          words_checked++;
        end
        stamp[int'(word)] = epoch;
        for (int b = 0; b < 8; b++)
          if (w_strb[index][b])
            mem[int'(word)][8*b +: 8] = w_data[index][8*b +: 8];
      end
      beats_written++;
    end

    if (w_last[index] !== (w_beat == aw_len[aw_head]))
      fail($sformatf("WLAST %b on beat %0d of a burst of %0d", w_last[index], w_beat,
                     aw_len[aw_head] + 1));

    w_head = (w_head + 1) % QUEUE_SIZE;
    w_count--;
    w_beat++;

    if (w_beat > aw_len[aw_head]) begin
      b_bad[(b_head + b_count) % QUEUE_SIZE] = 1'b0;
      if (!w_zeroed) begin
        if (aw_len[aw_head] == 1)
          luma_bursts++;
        else
          chroma_bursts++;
        b_bad[(b_head + b_count) % QUEUE_SIZE] =
          write_error_every > 0 && bursts_ended % write_error_every == write_error_every - 1;
        bursts_ended++;
      end
      aw_head  = (aw_head + 1) % QUEUE_SIZE;
      aw_count--;
      w_beat   = 0;
      w_zeroed = 1'b0;
      b_due[(b_head + b_count) % QUEUE_SIZE] = cycle + 1 + longint'($urandom_range(0, bdelay_max));
      b_count++;
    end
  endtask

  // ==========================================================================
  // Slave
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rdata   <= 64'd0;
      rresp   <= 2'd0;
      rlast   <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= 2'd0;
      if (!in_reset)
        lost_at_reset = writes_open;
      in_reset    = 1'b1;
      first_cycle = 1'b1;
      read_count  = 0;
      read_beat   = 0;
      aw_count    = 0;
      aw_seen     = 1'b0;
      w_count     = 0;
      w_seen      = 1'b0;
      w_presented = 1'b0;
      w_beat      = 0;
      w_zeroed    = 1'b0;
      b_count     = 0;
      writes_open = 0;
      holding     = 1'b0;
    end else begin
      in_reset = 1'b0;
      cycle++;

      // Read address
      if (arvalid === 1'b1 && arready) begin
        if (longint'(araddr) / 8 + 4 > longint'(words))
          fail($sformatf("read burst at 0x%08x beyond the memory image", araddr));
        read_addr[(read_head + read_count) % READS_MAX]   = araddr;
        read_due[(read_head + read_count) % READS_MAX]    = cycle + READ_LATENCY - 1;
        read_number[(read_head + read_count) % READS_MAX] = reads_taken;
        read_count++;
        reads_taken++;
        last_activity = $realtime;
      end

      // Read data
      if (rvalid && rready === 1'b1) begin
        if (rresp != 2'b00)
          read_errors++;
        read_beat++;
        if (read_beat == 4) begin
          read_head  = (read_head + 1) % READS_MAX;
          read_count--;
          read_beat  = 0;
        end
        last_activity = $realtime;
      end

      // Write address
      if (awvalid === 1'b1 && !aw_seen) begin
        aw_seen       = 1'b1;
        aw_first_mark = core_resets;
      end
      if (awvalid === 1'b1 && awready) begin
        check_write_address(awaddr, longint'(awlen));
        aw_addr[(aw_head + aw_count) % QUEUE_SIZE] = awaddr;
        aw_len[(aw_head + aw_count) % QUEUE_SIZE]  = int'(awlen);
        aw_mark[(aw_head + aw_count) % QUEUE_SIZE] = aw_first_mark;
        aw_count++;
        aw_seen = 1'b0;
        aw_handshakes++;
        writes_open++;
        last_activity = $realtime;
      end

      // Write data
      if (wvalid === 1'b1 && !wready)
        w_stalled += $realtime - (last_edge > core_reset_time ? last_edge : core_reset_time);
      last_edge = $realtime;
      if (wvalid === 1'b1 && !w_seen) begin
        w_seen       = 1'b1;
        w_first_mark = core_resets;
      end
      if (wvalid === 1'b1 && !w_presented) begin
        w_presented    = 1'b1;
        w_present_time = $realtime - w_stalled;
      end
      if (wvalid === 1'b1 && wready) begin
        w_data[(w_head + w_count) % QUEUE_SIZE]       = wdata;
        w_strb[(w_head + w_count) % QUEUE_SIZE]       = wstrb;
        w_last[(w_head + w_count) % QUEUE_SIZE]       = wlast;
        w_start_mark[(w_head + w_count) % QUEUE_SIZE] = w_first_mark;
        w_beat_mark[(w_head + w_count) % QUEUE_SIZE]  = core_resets;
        w_shown[(w_head + w_count) % QUEUE_SIZE]      = w_present_time;
        w_count++;
        w_presented = 1'b0;
        w_handshakes++;
        if (wlast === 1'b1)
          w_seen = 1'b0;
        last_activity = $realtime;
      end

      // Stall a luma burst before its first beat is taken
      if (hold_write && awvalid === 1'b1 && awready && awlen == 8'd1 && aw_count == 1 && w_count == 0) begin
        hold_write = 1'b0;
        holding    = 1'b1;
      end

      // Write response
      if (bvalid && bready === 1'b1) begin
        if (bresp != 2'b00)
          write_errors++;
        b_head = (b_head + 1) % QUEUE_SIZE;
        b_count--;
        writes_open--;
        last_activity = $realtime;
      end

      while (aw_count > 0 && w_count > 0)
        take_beat();

      // Next outputs
      arready <= read_count < READS_MAX && (first_cycle || chance(ready_percent));
      awready <= aw_count < QUEUE_SIZE - 2 && (first_cycle || chance(ready_percent));
      wready  <= w_count < QUEUE_SIZE - 2 && !holding && (first_cycle || chance(ready_percent));

      // Read data and write responses, held until taken
      if (!rvalid || rready === 1'b1) begin
        if (read_count > 0 && cycle >= read_due[read_head] && chance(rvalid_percent)) begin
          rvalid <= 1'b1;
          rdata  <= mem[(int'(read_addr[read_head] >> 3) + read_beat) % WORDS_MAX];
          rresp  <= read_bad(read_number[read_head], read_beat) ? 2'b10 : 2'b00;
          rlast  <= read_beat == 3;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      if (!bvalid || bready === 1'b1) begin
        bvalid <= b_count > 0 && cycle >= b_due[b_head];
        bresp  <= b_count > 0 && b_bad[b_head] ? 2'b10 : 2'b00;
      end

      if (!idle() || arvalid === 1'b1 || awvalid === 1'b1 || wvalid === 1'b1)
        last_busy = $realtime;
      first_cycle = 1'b0;
    end
  end

endmodule
