# ============================================================================
# repair_base_bench.patch : bench of the base, reset and chroma repairs
# ============================================================================

--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -248,19 +248,30 @@
   // Clocks
   // ==========================================================================
 
-  real period_ns = 7.518;
+  real period_ns   = 7.518;
+  bit  clocks_held = 1'b0;
 
+  // A held clock skips its edges rather than delaying them, so it comes back
+  // on its own grid
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     clk_core = 1'b0;
-    forever #(period_ns / 2.0) clk_core = ~clk_core;
+    forever begin
+      #(period_ns / 2.0);
+      if (!clocks_held)
+        clk_core = ~clk_core;
+    end
   end
 
   // Memory clock starts 3.1 ns late so that its edges drift against the core clock
   initial begin
     clk_mem = 1'b0;
     #3.1;
-    forever #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
+    forever begin
+      #(MEM_PERIOD / 2.0);
+      if (!clocks_held)
+        clk_mem = ~clk_mem;
+    end
   end
 
   longint core_cycle = 0;
@@ -684,6 +695,79 @@
   end
 
   // ==========================================================================
+  // Memory side after a core reset
+  // ==========================================================================
+
+  // Edges of clk_mem are numbered from the first after rst_core_n falls. The
+  // memory side has seen the reset by edge 3, so from edge 4 on it raises no
+  // AWVALID or ARVALID and every beat taken has zero strobes. The edges are
+  // watched up to the second after rst_core_n rises, before which the core
+  // cannot have left its reset.
+  localparam int SEEN_EDGE  = 3;
+  localparam int LATE_SHOWN = 10;
+
+  bit      strobe_watch   = 1'b0;
+  int      fall_edge      = -1;
+  int      rise_edge      = -1;
+  realtime fall_time      = 0.0;
+  bit      aw_held        = 1'b0;
+  bit      ar_held        = 1'b0;
+  int      late_beats     = 0;
+  int      late_writes    = 0;
+  int      late_reads     = 0;
+  int      late_resets    = 0;
+  int      late_shown     = 0;
+  int      resets_watched = 0;
+  bit      late_now       = 1'b0;
+
+  always @(negedge rst_core_n) begin
+    if (strobe_watch) begin
+      fall_edge = 0;
+      rise_edge = -1;
+      fall_time = $realtime;
+      late_now  = 1'b0;
+      resets_watched++;
+    end
+  end
+
+  always @(posedge rst_core_n) begin
+    if (fall_edge >= 0)
+      rise_edge = fall_edge;
+  end
+
+  task automatic note_late(string text);
+    if (!late_now)
+      late_resets++;
+    late_now = 1'b1;
+    if (late_shown < LATE_SHOWN)
+      $display("core reset %0d at %0.3f ns: %s at clk_mem edge %0d, %0.1f ns after the fall",
+               resets_watched - 1, fall_time, text, fall_edge, $realtime - fall_time);
+    late_shown++;
+  endtask
+
+  always @(posedge clk_mem) begin
+    if (fall_edge >= 0) begin
+      fall_edge++;
+      if (fall_edge > SEEN_EDGE && axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wstrb !== 8'h00) begin
+        late_beats++;
+        note_late($sformatf("write beat taken with WSTRB 0x%02x", axi_wstrb));
+      end
+      if (fall_edge > SEEN_EDGE + 1 && axi_awvalid === 1'b1 && !aw_held) begin
+        late_writes++;
+        note_late($sformatf("write burst at 0x%08x shown, AWVALID raised", axi_awaddr));
+      end
+      if (fall_edge > SEEN_EDGE + 1 && axi_arvalid === 1'b1 && !ar_held) begin
+        late_reads++;
+        note_late($sformatf("read burst at 0x%08x shown, ARVALID raised", axi_araddr));
+      end
+      if (rise_edge >= 0 && fall_edge >= rise_edge + 2)
+        fall_edge = -1;
+    end
+    aw_held = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
+    ar_held = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
+  end
+
+  // ==========================================================================
   // Split-unit probe
   // ==========================================================================
 
@@ -1231,6 +1315,294 @@
     check_end(final_pictures, 1'b1);
   endtask
 
+  // Core resets of the minimum length at every quarter of clk_mem after a
+  // write address, while the picture is written and the fabric answers each
+  // write burst after 1 to 3 cycles
+  task automatic run_reset_strobes();
+    int     resets;
+    longint start;
+    int     open_at_fall;
+
+    resets = 28;
+    void'($value$plusargs("resets=%d", resets));
+    strobe_watch = 1'b1;
+    open_at_fall = 0;
+    add_pass();
+    for (int k = 0; k < resets; k++) begin
+      start = u_mem.aw_handshakes;
+      do begin
+        @(posedge clk_mem);
+        #0.1;
+      end while (u_mem.aw_handshakes - start < 1 + 4 * (k % 3) && pictures_done == 0);
+      if (pictures_done > 0) begin
+        fail($sformatf("picture ended before core reset %0d", k));
+        break;
+      end
+      #(0.3 + 2.5 * k);
+      if (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || u_mem.aw_count > 0)
+        open_at_fall++;
+      core_reset();
+      add_pass();
+    end
+    wait_pictures(case_pictures);
+    strobe_watch = 1'b0;
+
+    $display("%0d core resets, %0d with a write burst open on the AW or W channel as they fell",
+             resets_watched, open_at_fall);
+    $display("from clk_mem edge %0d after a core reset: %0d write beats taken with strobes set, %0d write and %0d read bursts raised, after %0d of the resets",
+             SEEN_EDGE + 1, late_beats, late_writes, late_reads, late_resets);
+    if (late_beats + late_writes + late_reads > 0)
+      fail($sformatf("%0d write beats with strobes set, %0d write and %0d read bursts raised from clk_mem edge %0d after %0d of %0d core resets",
+                     late_beats, late_writes, late_reads, SEEN_EDGE + 1, late_resets, resets_watched));
+    check_end(case_pictures, 1'b0);
+  endtask
+
+  // Memory reset held for the given time, judged as those of reset_split
+  task automatic long_memory_reset(realtime length);
+    if (resets_judged > 0)
+      judge_reset(resets_judged - 1);
+    reset_code_8[resets_judged]      = 0;
+    reset_lost_before[resets_judged] = int'(sts_lost_bursts);
+    resets_judged++;
+
+    rst_mem_n = 1'b0;
+    memory_reset_seen = 1'b1;
+    #0.001;
+    disturb_picture(u_mem.lost_at_reset > 0);
+    expected_lost = expected_lost + u_mem.lost_at_reset;
+    reset_lost_fabric[resets_judged - 1] = u_mem.lost_at_reset;
+    #(length - 0.001);
+    rst_mem_n = 1'b1;
+  endtask
+
+  // Residual credits returned since the streams started
+  int credits_taken = 0;
+
+  always @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n)
+      credits_taken = 0;
+    else if (res_credit === 1'b1)
+      credits_taken++;
+  end
+
+  // Memory resets of 3.8 us while the core goes on, one in each picture. The
+  // first resets fall 0 to 175 ns after the picture's first credit, which
+  // comes about 230 ns before its first write address, so some of them find
+  // no write burst started and later ones find segments queued. The last falls
+  // while write bursts are unanswered. Every reset that loses writes must
+  // report error 8 once.
+  localparam int LOST_RESETS_MAX = 16;
+
+  task automatic run_reset_lost();
+    realtime length;
+    int      resets;
+    int      added [LOST_RESETS_MAX];
+    bit      quiet [LOST_RESETS_MAX];
+    int      lost_resets;
+    int      quiet_lost;
+    int      code_8;
+
+    length = 3800.0;
+    resets = 9;
+    void'($value$plusargs("resets=%d", resets));
+    if (resets < 2 || resets > LOST_RESETS_MAX) begin
+      fail($sformatf("resets=%0d outside 2 to %0d", resets, LOST_RESETS_MAX));
+      finish_run();
+    end
+    damage_exact = 1'b1;
+    for (int i = 0; i < resets; i++)
+      add_pass();
+
+    for (int k = 0; k < resets - 1; k++) begin
+      while (credits_taken < k * residual_words / HALF_WORDS + 1)
+        @(posedge clk_core);
+      #(0.9 + 25.0 * k);
+      if (pictures_done != k) begin
+        fail($sformatf("memory reset %0d fell with %0d pictures done, expected %0d", k, pictures_done, k));
+        finish_run();
+      end
+      quiet[k] = u_mem.luma_bursts + u_mem.chroma_bursts == 0 && u_mem.writes_open == 0 &&
+                 axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1;
+      $display("memory reset %0d at %0.3f ns, %0d ns after the picture's first credit, %s", k, $realtime,
+               25 * k, quiet[k] ? "no write burst started" : "write bursts started");
+      long_memory_reset(length);
+    end
+
+    // Last picture, with write bursts unanswered
+    while (pictures_done < resets - 1)
+      @(posedge clk_core);
+    do begin
+      @(posedge clk_mem);
+      #2.3;
+    end while (pictures_done == resets - 1 &&
+               (u_mem.luma_bursts + u_mem.chroma_bursts < 12 || u_mem.writes_open == 0));
+    if (pictures_done >= resets) begin
+      fail("last picture ended before its memory reset");
+      finish_run();
+    end
+    quiet[resets - 1] = 1'b0;
+    $display("memory reset %0d at %0.3f ns, %0d write bursts unanswered", resets - 1, $realtime, u_mem.writes_open);
+    long_memory_reset(length);
+
+    wait_pictures(resets * case_pictures);
+    judge_reset(resets_judged - 1);
+
+    lost_resets = 0;
+    quiet_lost  = 0;
+    for (int i = 0; i < resets; i++) begin
+      added[i] = (i + 1 < resets ? reset_lost_before[i + 1] : int'(sts_lost_bursts)) - reset_lost_before[i];
+      if (added[i] > 0)
+        lost_resets++;
+      if (added[i] > 0 && quiet[i])
+        quiet_lost++;
+      $display("memory reset %0d: %0d bursts lost, %0d of them unanswered at the fabric, %0d error pulses with code 8",
+               i, added[i], reset_lost_fabric[i], reset_code_8[i]);
+    end
+    if (quiet_lost == 0)
+      fail("no memory reset lost writes with no write burst started before it");
+    if (added[resets - 1] == 0)
+      fail($sformatf("memory reset %0d, with write bursts unanswered, lost none", resets - 1));
+    code_8 = take_codes(8);
+    if (code_8 != lost_resets)
+      fail($sformatf("%0d error pulses with code 8 for %0d memory resets that lost writes", code_8, lost_resets));
+    if (pictures_damaged != lost_resets)
+      fail($sformatf("%0d pictures marked damaged, expected %0d", pictures_damaged, lost_resets));
+    check_end(resets * case_pictures, 1'b1);
+  endtask
+
+  // Every chroma sample listed in the case's samples.hex, whose values the
+  // case derives from H.263's chroma vectors. The first is sample (0, 0) of
+  // Cb of the first picture, (0 + 160 + 1) >> 1 from vector (8, 0).
+  localparam int SAMPLES_MAX = 16384;
+
+  task automatic check_samples();
+    logic [39:0] samples [0:SAMPLES_MAX-1];
+    int          count;
+    int          mismatches;
+    int          word;
+    int          offset;
+    logic [63:0] seen;
+    logic [63:0] wanted;
+
+    for (int i = 0; i < SAMPLES_MAX; i++)
+      samples[i] = 'x;
+    $readmemh({"tests/cases/", case_name, "/samples.hex"}, samples);
+    count = int'(samples[0]);
+    if ($isunknown(samples[0]) || count < 1 || count >= SAMPLES_MAX || $isunknown(samples[count])) begin
+      fail($sformatf("case %s holds no list of samples", case_name));
+      return;
+    end
+    if (samples[1][7:0] !== 8'((0 + 160 + 1) >> 1))
+      fail($sformatf("first listed sample of case %s is %0d, not H.263's 80", case_name, samples[1][7:0]));
+
+    mismatches = 0;
+    for (int i = 1; i <= count; i++) begin
+      word   = int'(samples[i][39:8] >> 3);
+      offset = int'(samples[i][10:8]);
+      seen   = u_mem.peek(word);
+      wanted = seen;
+      wanted[8 * offset +: 8] = samples[i][7:0];
+      if (seen !== wanted) begin
+        if (mismatches < 8)
+          fail($sformatf("chroma sample at byte 0x%06x, %s by H.263's chroma vector", samples[i][39:8],
+                         locate(word, seen, wanted)));
+        mismatches++;
+      end
+    end
+    $display("test %s, case %s: %0d of %0d listed chroma samples differ", test_name, case_name, mismatches, count);
+    if (mismatches > 0)
+      fail($sformatf("%0d of %0d chroma samples differ from the values of H.263's chroma vectors", mismatches,
+                     count));
+  endtask
+
+  task automatic run_chroma();
+    add_pass();
+    wait_pictures(case_pictures);
+    check_samples();
+    check_end(case_pictures, 1'b0);
+  endtask
+
+  // Status and AXI4 valid outputs at their reset values
+  task automatic check_reset_values(string moment);
+    if (sts_busy !== 1'b0)
+      fail($sformatf("sts_busy %b %s", sts_busy, moment));
+    if (sts_pic_id !== 8'd0)
+      fail($sformatf("sts_pic_id 0x%02x %s", sts_pic_id, moment));
+    if (sts_lost_bursts !== 16'd0)
+      fail($sformatf("sts_lost_bursts %0d %s", sts_lost_bursts, moment));
+    if (sts_err_code !== 4'd0)
+      fail($sformatf("sts_err_code %0d %s", sts_err_code, moment));
+    if (sts_pic_done !== 1'b0 || sts_pic_damaged !== 1'b0 || sts_err_valid !== 1'b0 || res_credit !== 1'b0)
+      fail($sformatf("sts_pic_done %b, sts_pic_damaged %b, sts_err_valid %b, res_credit %b %s", sts_pic_done,
+                     sts_pic_damaged, sts_err_valid, res_credit, moment));
+    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
+      fail($sformatf("ARVALID %b, AWVALID %b, WVALID %b %s", axi_arvalid, axi_awvalid, axi_wvalid, moment));
+  endtask
+
+  // Reset ports in test mode with both clocks held. A picture is left in
+  // progress with an AXI4 valid output high, so that the state of both
+  // domains differs from its reset values when the clocks stop.
+  task automatic run_test_reset();
+    longint core_edges;
+    longint mem_edges;
+
+    add_pass();
+    wait_pictures(case_pictures);
+    add_pass();
+    do begin
+      @(posedge clk_mem);
+      #1.1;
+    end while ((sts_busy !== 1'b1 || (axi_arvalid !== 1'b1 && axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1)) &&
+               pictures_done < 2 * case_pictures);
+    if (pictures_done >= 2 * case_pictures || sts_pic_id === 8'd0) begin
+      fail("no picture in progress with an AXI4 valid output high and a nonzero picture id");
+      finish_run();
+    end
+
+    clocks_held = 1'b1;
+    core_edges  = core_cycle;
+    mem_edges   = mem_cycle;
+    #2.0;
+    test_mode = 1'b1;
+    #2.0;
+    $display("clocks held at %0.3f ns: sts_pic_id 0x%02x, sts_busy %b, ARVALID %b, AWVALID %b, WVALID %b",
+             $realtime, sts_pic_id, sts_busy, axi_arvalid, axi_awvalid, axi_wvalid);
+
+    // Reset pulse with no clock edge
+    rst_core_n = 1'b0;
+    rst_mem_n  = 1'b0;
+    #0.5;
+    check_reset_values("with the reset ports low in test mode");
+    if (cmd_ready !== 1'b0 || res_ready !== 1'b0 || axi_rready !== 1'b0 || axi_bready !== 1'b0)
+      fail($sformatf("cmd_ready %b, res_ready %b, RREADY %b, BREADY %b with the reset ports low in test mode",
+                     cmd_ready, res_ready, axi_rready, axi_bready));
+    #20.0;
+    rst_core_n = 1'b1;
+    rst_mem_n  = 1'b1;
+    #0.5;
+    check_reset_values("after the reset ports rose in test mode");
+    if (core_cycle != core_edges || mem_cycle != mem_edges)
+      fail("clock edge while the clocks were held");
+
+    // Back to functional mode through a reset of both domains
+    #2.0;
+    rst_core_n = 1'b0;
+    rst_mem_n  = 1'b0;
+    #1.0;
+    test_mode = 1'b0;
+    #1.0;
+    clocks_held = 1'b0;
+    restart_streams();
+    hold_reset();
+    rst_core_n = 1'b1;
+    rst_mem_n  = 1'b1;
+    last_progress = $realtime;
+
+    add_pass();
+    wait_pictures(case_pictures);
+    check_end(case_pictures, 1'b0);
+  endtask
+
   // Targets of the resets of reset_split, taken in turn
   localparam int SPLIT_NEXT_ROW   = 0;
   localparam int SPLIT_NEXT_GROUP = 1;
@@ -1340,12 +1712,31 @@
     check_end(2 * case_pictures, 1'b1);
   endtask
 
+  // Settings that a test leaves behind, put back before the next test of the run
+  task automatic clear_test();
+    u_mem.hold_write        = 1'b0;
+    u_mem.read_error_every  = 0;
+    u_mem.write_error_every = 0;
+    record_errors  = 1'b1;
+    damage_exact   = 1'b0;
+    resets_judged  = 0;
+    late_beats     = 0;
+    late_writes    = 0;
+    late_reads     = 0;
+    late_resets    = 0;
+    late_shown     = 0;
+    resets_watched = 0;
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
 
   initial begin
-    int seed;
+    int    seed;
+    string then_names;
+    string test_list [$];
+    int    name_start;
 
     scan_en    = 1'b0;
     test_mode  = 1'b0;
@@ -1372,83 +1763,120 @@
     end
     final_revision = revision_name == "final";
 
-    // Case folders, run in turn
-    case (test_name)
-      "workload":
-        case_list = final_revision ? '{"workload_strong"} : '{"workload"};
-      "strong":
-        case_list = final_revision ? '{"strong", "strong_edges"} : '{"strong_base"};
-      "warp":
-        case_list = '{"warp", "resample"};
-      "bidir", "edges", "errors", "pictures":
-        case_list = '{test_name};
-      "reset_mem", "reset_core", "reset_both", "reset_sweep", "backpressure":
-        case_list = '{"small"};
-      "reset_split":
-        case_list = '{"resample"};
-      default: begin
-        fail($sformatf("unknown test %s", test_name));
-        finish_run();
-      end
-    endcase
-    case_name = case_list[0];
-    load_case();
-
-    // Traffic settings
-    case (test_name)
-      "workload": begin
-        cmd_idle_percent     = 5;
-        res_idle_percent     = 5;
-        u_mem.ready_percent  = 90;
-        u_mem.rvalid_percent = 95;
-        u_mem.bdelay_max     = 6;
-      end
-      "errors": begin
-        cmd_idle_percent         = 30;
-        res_idle_percent         = 30;
-        u_mem.ready_percent      = 70;
-        u_mem.rvalid_percent     = 75;
-        u_mem.bdelay_max         = 12;
-        u_mem.read_error_every   = 61;
-        u_mem.write_error_every  = 97;
-      end
-      "backpressure": begin
-        cmd_idle_percent     = 70;
-        res_idle_percent     = 70;
-        u_mem.ready_percent  = 20;
-        u_mem.rvalid_percent = 25;
-        u_mem.bdelay_max     = 60;
-      end
-      default: begin
-        cmd_idle_percent     = 30;
-        res_idle_percent     = 30;
-        u_mem.ready_percent  = 70;
-        u_mem.rvalid_percent = 75;
-        u_mem.bdelay_max     = 12;
-      end
-    endcase
+    // Tests of the run, the one of +test and then those of +then in turn
+    test_list = '{test_name};
+    if ($value$plusargs("then=%s", then_names)) begin
+      name_start = 0;
+      for (int i = 0; i <= then_names.len(); i++)
+        if (i == then_names.len() || then_names[i] == ",") begin
+          test_list.push_back(then_names.substr(name_start, i - 1));
+          name_start = i + 1;
+        end
+    end
 
-    power_on();
+    for (int t = 0; t < test_list.size(); t++) begin
+      test_name = test_list[t];
+      if (t > 0)
+        clear_test();
+
+      // Case folders, run in turn
+      case (test_name)
+        "workload":
+          case_list = final_revision ? '{"workload_strong"} : '{"workload"};
+        "strong":
+          case_list = final_revision ? '{"strong", "strong_edges"} : '{"strong_base"};
+        "warp":
+          case_list = '{"warp", "resample"};
+        "bidir", "edges", "errors", "pictures":
+          case_list = '{test_name};
+        "reset_mem", "reset_core", "reset_both", "reset_sweep", "backpressure":
+          case_list = '{"small"};
+        "reset_split":
+          case_list = '{"resample"};
+        "reset_strobes":
+          case_list = '{"mixed_strip"};
+        "reset_lost":
+          case_list = '{"intra_strip"};
+        "chroma":
+          case_list = '{"chroma"};
+        "test_reset":
+          case_list = '{"small"};
+        default: begin
+          fail($sformatf("unknown test %s", test_name));
+          finish_run();
+        end
+      endcase
+      case_name = case_list[0];
+      load_case();
 
-    case (test_name)
-      "reset_mem":   run_reset_mem();
-      "reset_core":  run_reset_core();
-      "reset_both":  run_reset_both();
-      "reset_sweep": run_reset_sweep();
-      "reset_split": run_reset_split();
-      default:       run_plain();
-    endcase
+      // Traffic settings
+      case (test_name)
+        "workload": begin
+          cmd_idle_percent     = 5;
+          res_idle_percent     = 5;
+          u_mem.ready_percent  = 90;
+          u_mem.rvalid_percent = 95;
+          u_mem.bdelay_max     = 6;
+        end
+        "errors": begin
+          cmd_idle_percent         = 30;
+          res_idle_percent         = 30;
+          u_mem.ready_percent      = 70;
+          u_mem.rvalid_percent     = 75;
+          u_mem.bdelay_max         = 12;
+          u_mem.read_error_every   = 61;
+          u_mem.write_error_every  = 97;
+        end
+        "reset_strobes": begin
+          cmd_idle_percent     = 30;
+          res_idle_percent     = 30;
+          u_mem.ready_percent  = 100;
+          u_mem.rvalid_percent = 75;
+          u_mem.bdelay_max     = 2;
+        end
+        "backpressure": begin
+          cmd_idle_percent     = 70;
+          res_idle_percent     = 70;
+          u_mem.ready_percent  = 20;
+          u_mem.rvalid_percent = 25;
+          u_mem.bdelay_max     = 60;
+        end
+        default: begin
+          cmd_idle_percent     = 30;
+          res_idle_percent     = 30;
+          u_mem.ready_percent  = 70;
+          u_mem.rvalid_percent = 75;
+          u_mem.bdelay_max     = 12;
+        end
+      endcase
 
-    // Each further case starts from a reset of both domains, as its results do
-    for (int i = 1; i < case_list.size(); i++) begin
-      case_name = case_list[i];
-      load_case();
       power_on();
-      run_plain();
+
+      case (test_name)
+        "reset_mem":     run_reset_mem();
+        "reset_core":    run_reset_core();
+        "reset_both":    run_reset_both();
+        "reset_sweep":   run_reset_sweep();
+        "reset_split":   run_reset_split();
+        "reset_strobes": run_reset_strobes();
+        "reset_lost":    run_reset_lost();
+        "chroma":        run_chroma();
+        "test_reset":    run_test_reset();
+        default:         run_plain();
+      endcase
+
+      // Each further case starts from a reset of both domains, as its results do
+      for (int i = 1; i < case_list.size(); i++) begin
+        case_name = case_list[i];
+        load_case();
+        power_on();
+        run_plain();
+      end
+
+      if (test_name == "workload")
+        report_figure();
     end
 
-    if (test_name == "workload")
-      report_figure();
     finish_run();
   end
 
--- a/tb/mcr_tb_axi_mem.sv
+++ b/tb/mcr_tb_axi_mem.sv
@@ -114,10 +114,12 @@
   logic [31:0] aw_addr  [0:QUEUE_SIZE-1];
   int          aw_len   [0:QUEUE_SIZE-1];
   int          aw_mark  [0:QUEUE_SIZE-1];
+  bit          aw_late  [0:QUEUE_SIZE-1];
   int          aw_head  = 0;
   int          aw_count = 0;
   bit          aw_seen  = 1'b0;
   int          aw_first_mark;
+  bit          aw_first_late;
 
   logic [63:0] w_data       [0:QUEUE_SIZE-1];
   logic [7:0]  w_strb       [0:QUEUE_SIZE-1];
@@ -210,6 +212,7 @@
     if (awvalid === 1'b1 && !aw_seen) begin
       aw_seen       = 1'b1;
       aw_first_mark = core_resets;
+      aw_first_late = 1'b0;
     end
     if (wvalid === 1'b1 && !w_seen) begin
       w_seen       = 1'b1;
@@ -262,7 +265,8 @@
       fail($sformatf("WSTRB 0x%02x is neither all ones nor all zeros", w_strb[index]));
 
     if (zero) begin
-      if (w_beat_mark[index] <= aw_mark[aw_head] && w_beat_mark[index] <= w_start_mark[index])
+      if (w_beat_mark[index] <= aw_mark[aw_head] && w_beat_mark[index] <= w_start_mark[index] &&
+          !aw_late[aw_head])
         fail($sformatf("zero-strobe beat at 0x%08x without a core reset during its burst",
                        aw_addr[aw_head]));
       drained_beats++;
@@ -381,16 +385,20 @@
         last_activity = $realtime;
       end
 
-      // Write address
+      // Write address. A burst raised before the memory side has seen a core
+      // reset may show its address while rst_core_n is low, and then sends
+      // its beats with zero strobes.
       if (awvalid === 1'b1 && !aw_seen) begin
         aw_seen       = 1'b1;
         aw_first_mark = core_resets;
+        aw_first_late = rst_core_n !== 1'b1;
       end
       if (awvalid === 1'b1 && awready) begin
         check_write_address(awaddr, longint'(awlen));
         aw_addr[(aw_head + aw_count) % QUEUE_SIZE] = awaddr;
         aw_len[(aw_head + aw_count) % QUEUE_SIZE]  = int'(awlen);
         aw_mark[(aw_head + aw_count) % QUEUE_SIZE] = aw_first_mark;
+        aw_late[(aw_head + aw_count) % QUEUE_SIZE] = aw_first_late;
         aw_count++;
         aw_seen = 1'b0;
         aw_handshakes++;
