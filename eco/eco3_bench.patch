# ============================================================================
# eco3_bench.patch : ECO 3 bench, every memory error counted exactly
# ============================================================================

--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -354,6 +354,7 @@
         owe_code(cmd_data, cmd_extra ? extra_next : -1);
         if (cmd_extra) begin
           extras[extra_next].taken = core_cycle;
+          extra_taken(extra_next);
           extra_next++;
         end else begin
           cmd_next++;
@@ -568,6 +569,8 @@
             end
             if (eco1_revision)
               place_answers();
+            if (eco3_revision)
+              storm_picture_start(pictures_started - 1);
           end
         end
         if (eco1_revision && draining)
@@ -641,6 +644,8 @@
 
     done_cycles[pictures_done] = core_cycle;
     select_picture_done(pictures_done, p);
+    if (eco3_revision)
+      storm_picture_done(pictures_done);
 
     u_mem.luma_bursts   = 0;
     u_mem.chroma_bursts = 0;
@@ -706,7 +711,8 @@
       // Errors
       if (sts_err_valid === 1'b1) begin
         last_error_code = int'(sts_err_code);
-        if (record_errors) begin
+        // ECO 3 counts its many errors 6 and 7 apart from the record
+        if (record_errors && !(eco3_revision && sts_err_code inside {4'd6, 4'd7})) begin
           if (errors_seen_count < ERRORS_MAX)
             errors_seen[errors_seen_count] = int'(sts_err_code);
           errors_seen_count++;
@@ -719,12 +725,16 @@
         // Response errors only after their bad responses
         if (sts_err_code === 4'd6) begin
           read_errors_shown++;
+          if (eco3_revision)
+            judge_memory_pulse(6);
           if (read_errors_shown > u_mem.read_errors - read_errors_base)
             fail($sformatf("error 6 number %0d, with %0d bad read beats taken", read_errors_shown,
                            u_mem.read_errors - read_errors_base));
         end
         if (sts_err_code === 4'd7) begin
           write_errors_shown++;
+          if (eco3_revision)
+            judge_memory_pulse(7);
           if (write_errors_shown > u_mem.write_errors - write_errors_base)
             fail($sformatf("error 7 number %0d, with %0d bad write responses taken", write_errors_shown,
                            u_mem.write_errors - write_errors_base));
@@ -752,6 +762,7 @@
         fail($sformatf("sts_lost_bursts %0d with no burst lost", sts_lost_bursts));
       lost_seen = int'(sts_lost_bursts);
       check_owed();
+      judge_waiting();
       if (failures() >= FAIL_STOP)
         finish_run();
     end
@@ -1406,6 +1417,8 @@
 
     extras[i].judged = 1'b1;
     e = extras[i];
+    if (e.role == "bad_opcode" || e.role == "arm_reads")
+      return;
     if (e.code != 0 && e.reported < 0)
       return;
     text = $sformatf("BASE 0x%016x taken at core cycle %0d", e.word, e.taken);
@@ -1525,6 +1538,469 @@
   endtask
 
   // ==========================================================================
+  // Every memory error reported (ECO 3)
+  // ==========================================================================
+
+  localparam int  STORM_BURST  = 6;
+  localparam int  STORM_GAP    = 150;
+  localparam int  STORM_MAX    = 60;
+  localparam int  RESET_SEARCH = 4000;
+  localparam int  WAIT_SEARCH  = 300;
+  localparam int  CORE_STORMS  = 8;
+  localparam int  PLACED_PACKETS = 80;
+
+  // The core takes a read beat within 3 clk_mem and then 7 clk_core cycles of
+  // the port, and a write response within 7 clk_mem and then 6 clk_core
+  // cycles, because back-to-back responses fill the four-entry token FIFO and
+  // the next two wait in the response slice (Section 7.3 of the interface
+  // specification). The status unit with its output register adds 2 clk_core
+  // cycles. A response taken at the port less than this long ago is counted
+  // neither as waiting nor as lost, which at full rate leaves out at most 10
+  // read beats and 8 write responses above the bound of 15.
+  function automatic realtime take_ns(bit write);
+    return write ? 7.0 * MEM_PERIOD + 6.0 * period_ns : 3.0 * MEM_PERIOD + 7.0 * period_ns;
+  endfunction
+
+  function automatic realtime crossing_ns(bit write);
+    return take_ns(write) + 2.0 * period_ns;
+  endfunction
+
+  bit      eco3_revision;
+
+  // Section 8.1's bound. +wait_bound= lowers it to see the check fail.
+  int      wait_bound     = 15;
+
+
+  int      read_settled   = 0;
+  int      write_settled  = 0;
+  longint  writes_failed_settled = 0;
+  longint  unsure_reads   = 0;
+  longint  unsure_writes  = 0;
+  int      unsure_resets  = 0;
+  longint  waiting_now    = 0;
+  longint  waiting_before = 0;
+  longint  waiting_peak   = 0;
+  longint  due_peak       = 0;
+  int      wait_misses    = 0;
+  int      port_misses    = 0;
+  int      order_misses   = 0;
+  int      exact_misses   = 0;
+
+  bit      storm_on       = 1'b0;
+  int      storm_left     = 0;
+  int      storm_picture  = -1;
+  int      bound_picture  = -1;
+  bit      bound_start    = 1'b0;
+  bit      bound_done     = 1'b0;
+  longint  bound_peak     = 0;
+  int      bound_held     = 0;
+  int      placed_reads   = 0;
+  longint  placed_from    = -1;
+  longint  storm_reads    = 0;
+  longint  storm_packets  = 0;
+
+  // Unknown opcodes, taken in turn
+  function automatic logic [63:0] bad_opcode_word(int number);
+    logic [3:0] codes [9] = '{4'h6, 4'h7, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd, 4'he, 4'hf};
+    return {codes[number % 9], 28'h0, 32'(number)};
+  endfunction
+
+  // Index of the case's MB of the given number
+  function automatic int mb_index(int number);
+    int found;
+    found = 0;
+    for (int k = 0; k < command_words; k++)
+      if (commands[k][63:60] == 4'h8) begin
+        if (found == number)
+          return k;
+        found++;
+      end
+    return -1;
+  endfunction
+
+  // Bad packets offered back to back from the next packet on
+  task automatic inject_bad(int count);
+    int index;
+    index = cmd_next + (cmd_valid && !cmd_extra ? 1 : 0);
+    if (index >= cmd_end)
+      return;
+    if (extras.size() > 0 && extras[extras.size() - 1].index > index)
+      index = int'(extras[extras.size() - 1].index);
+    if (index > cmd_end)
+      return;
+    for (int i = 0; i < count; i++)
+      add_extra(index, bad_opcode_word(int'(storm_packets) + i), "bad_opcode", "bad_opcode");
+    storm_packets = storm_packets + count;
+  endtask
+
+  task automatic extra_taken(int i);
+    if (extras[i].role == "arm_reads" && placed_from < 0) begin
+      placed_from          = u_mem.read_errors;
+      u_mem.bad_reads_next = u_mem.bad_reads_next + placed_reads;
+    end
+  endtask
+
+  // Failed responses taken at the port before the given time since the
+  // counts' bases, less those that a memory reset may have lost
+  task automatic settle_responses();
+    realtime read_limit;
+    realtime write_limit;
+    read_limit  = $realtime - crossing_ns(1'b0);
+    write_limit = $realtime - crossing_ns(1'b1);
+    while (read_settled < u_mem.bad_read_times.size() && u_mem.bad_read_times[read_settled] < read_limit)
+      read_settled++;
+    while (write_settled < u_mem.write_times.size() && u_mem.write_times[write_settled] < write_limit) begin
+      if (u_mem.write_failed[write_settled])
+        writes_failed_settled++;
+      write_settled++;
+    end
+  endtask
+
+  // Reports of one code come in the order of their responses, so a settled
+  // response waits only when the reports of its code are fewer than those
+  function automatic longint writes_waiting();
+    longint waiting;
+    waiting = writes_failed_settled - write_errors_base - write_errors_shown - unsure_writes;
+    return waiting > 0 ? waiting : 0;
+  endfunction
+
+  function automatic longint reads_waiting();
+    longint waiting;
+    waiting = longint'(read_settled) - read_errors_base - read_errors_shown - unsure_reads;
+    return waiting > 0 ? waiting : 0;
+  endfunction
+
+  function automatic longint errors_waiting();
+    return reads_waiting() + writes_waiting();
+  endfunction
+
+  function automatic longint errors_due();
+    return u_mem.read_errors - read_errors_base - read_errors_shown - unsure_reads +
+           u_mem.write_errors - write_errors_base - write_errors_shown - unsure_writes;
+  endfunction
+
+  // Time at which the failed write response of the given number was taken
+  function automatic realtime failed_write_time(longint number);
+    longint found;
+    found = 0;
+    foreach (u_mem.write_times[i])
+      if (u_mem.write_failed[i]) begin
+        if (found == number)
+          return u_mem.write_times[i];
+        found++;
+      end
+    return 0.0;
+  endfunction
+
+  // Errors of responses that the core has taken by Section 7.3 and that are
+  // not yet reported, the status unit's own delay not allowed for
+  function automatic longint errors_in_core();
+    realtime read_limit;
+    realtime write_limit;
+    longint  reads;
+    longint  writes;
+    read_limit  = $realtime - take_ns(1'b0);
+    write_limit = $realtime - take_ns(1'b1);
+    reads  = u_mem.read_errors - read_errors_base - read_errors_shown - unsure_reads;
+    writes = u_mem.write_errors - write_errors_base - write_errors_shown - unsure_writes;
+    for (int i = u_mem.bad_read_times.size() - 1; i >= 0 && u_mem.bad_read_times[i] >= read_limit; i--)
+      reads--;
+    for (int i = u_mem.write_times.size() - 1; i >= 0 && u_mem.write_times[i] >= write_limit; i--)
+      if (u_mem.write_failed[i])
+        writes--;
+    return (reads > 0 ? reads : 0) + (writes > 0 ? writes : 0);
+  endfunction
+
+  // A report of 6 while a settled error 7 still waits breaks the order
+  task automatic judge_memory_pulse(int code);
+    if (draining) begin
+      fail($sformatf("error %0d reported after a core reset, which clears every waiting error", code));
+      return;
+    end
+    if (code == 6 && writes_waiting() > 0) begin
+      order_misses++;
+      if (order_misses == 1)
+        fail($sformatf("error 6 reported while %0d error(s) 7 wait, the oldest taken at the port %0.1f ns ago",
+                       writes_waiting(), $realtime - failed_write_time(write_errors_base + write_errors_shown + unsure_writes)));
+    end
+  endtask
+
+  // Once per core edge, after the edge's report
+  task automatic judge_waiting();
+    longint waiting;
+    if (draining || !eco3_revision)
+      return;
+    settle_responses();
+    waiting = errors_waiting();
+
+    // The port takes no packet while an error waits, from one edge after it
+    if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && waiting_before > 0) begin
+      port_misses++;
+      if (port_misses == 1)
+        fail($sformatf("packet taken at core cycle %0d with %0d memory error(s) waiting two edges before",
+                       core_cycle, waiting_before));
+    end
+    if (waiting > wait_bound) begin
+      wait_misses++;
+      if (wait_misses == 1)
+        fail($sformatf("%0d memory errors not reported %0.1f ns (read beats) or %0.1f ns (write responses) after the port took them, more than %0d",
+                       waiting, crossing_ns(1'b0), crossing_ns(1'b1), wait_bound));
+    end
+    if (waiting > waiting_peak)
+      waiting_peak = waiting;
+    if (errors_due() > due_peak)
+      due_peak = errors_due();
+    if (bound_start && waiting > bound_peak)
+      bound_peak = waiting;
+    waiting_before = waiting_now;
+    waiting_now    = waiting;
+  endtask
+
+  // Responses taken in the window before a memory reset may be lost with the
+  // crossing. A lost write response is a lost write, so the reset may then
+  // report error 8 with no burst unanswered at the fabric.
+  task automatic note_reset_window();
+    realtime read_from;
+    realtime write_from;
+    bit      any_write;
+    read_from  = $realtime - take_ns(1'b0);
+    write_from = $realtime - take_ns(1'b1);
+    any_write  = 1'b0;
+    for (int i = u_mem.bad_read_times.size() - 1; i >= 0 && u_mem.bad_read_times[i] >= read_from; i--)
+      unsure_reads++;
+    for (int i = u_mem.write_times.size() - 1; i >= 0 && u_mem.write_times[i] >= write_from; i--) begin
+      any_write = 1'b1;
+      if (u_mem.write_failed[i])
+        unsure_writes++;
+    end
+    if (any_write && u_mem.lost_at_reset == 0)
+      unsure_resets++;
+  endtask
+
+  task automatic restart_counts();
+    settle_responses();
+    unsure_reads   = 0;
+    unsure_writes  = 0;
+    unsure_resets  = 0;
+    waiting_now    = 0;
+    waiting_before = 0;
+  endtask
+
+  // Reports of one code against the failed responses, exactly
+  task automatic judge_count(int code, int reported, longint failed, longint unsure);
+    string allowed;
+    allowed = unsure > 0 ? $sformatf(", %0d of them taken in the window before a memory reset", unsure) : "";
+    if (reported < failed - unsure || reported > failed) begin
+      exact_misses++;
+      fail($sformatf("exact count: %0d error pulses with code %0d, for %0d failed responses%s",
+                     reported, code, failed, allowed));
+    end
+  endtask
+
+  task automatic judge_eight(int reported, int lost_resets, int resets);
+    if (reported < lost_resets || reported > lost_resets + unsure_resets) begin
+      exact_misses++;
+      fail($sformatf("exact count: %0d error pulses with code 8 for %0d memory resets that lost writes (%0d more may have lost a response in the window, %0d resets in all)",
+                     reported, lost_resets, unsure_resets, resets));
+    end
+  endtask
+
+  task automatic report_waiting();
+    $display("test %s: at most %0d memory errors waited (%0d due with those in the crossing), %0d read beats failed in storms, %0d bad packets placed",
+             test_name, waiting_peak, due_peak, storm_reads, storm_packets);
+    if (wait_misses + port_misses + order_misses > 0)
+      $display("test %s: %0d cycles above the bound, %0d packets taken while errors waited, %0d reports of 6 ahead of a waiting 7",
+               test_name, wait_misses, port_misses, order_misses);
+  endtask
+
+  // Storm: every read beat fails and bad packets come in bursts
+  task automatic storm_begin();
+    storm_on            = 1'b1;
+    storm_left          = STORM_MAX;
+    u_mem.bad_reads_all = 1'b1;
+    storm_reads         = storm_reads - u_mem.read_errors;
+  endtask
+
+  task automatic storm_end();
+    storm_on            = 1'b0;
+    u_mem.bad_reads_all = 1'b0;
+    storm_reads         = storm_reads + u_mem.read_errors;
+  endtask
+
+  initial begin
+    forever begin
+      @(posedge clk_core);
+      if (storm_on && storm_left > 0 && core_cycle % STORM_GAP == 0 && cmd_next < cmd_end) begin
+        inject_bad(STORM_BURST);
+        storm_left = storm_left - STORM_BURST;
+      end
+    end
+  end
+
+  // Waiting at its bound: write responses held until eight are open, then
+  // released failed back to back while every read beat fails at the memory
+  // clock's rate and bad packets come back to back
+  initial begin
+    forever begin
+      @(posedge clk_core);
+      if (!bound_start || bound_done)
+        continue;
+      u_mem.hold_writes   = 1'b1;
+      u_mem.reads_at_rate = 1'b1;
+      storm_begin();
+      bound_held = 0;
+      while (u_mem.b_count < 8 && bound_held < 3000) begin
+        @(posedge clk_mem);
+        bound_held++;
+      end
+      inject_bad(4);
+      repeat (2) @(posedge clk_core);
+      u_mem.bad_writes_all = 1'b1;
+      u_mem.hold_writes    = 1'b0;
+      bound_held           = u_mem.b_count;
+      repeat (60) @(posedge clk_core);
+      u_mem.bad_writes_all = 1'b0;
+      u_mem.reads_at_rate  = 1'b0;
+      storm_end();
+      bound_done = 1'b1;
+      note_case("wait_bound", $sformatf("%0d write responses held and released failed with every read beat failing, at most %0d errors settled and waiting, %0d due with those in the crossing",
+                                        bound_held, bound_peak, due_peak));
+    end
+  end
+
+  // Failed write responses held, then released with every read beat failing
+  // at the memory clock's rate, and the core reset at an edge where errors wait.
+  // Whether the reports fall behind depends on when the held responses come
+  // due, so a storm that leaves no error waiting is ended and started again.
+  task automatic storm_core_reset();
+    int    tries;
+    int    storms;
+    string ended;
+    storms = 0;
+    while (storms < CORE_STORMS) begin
+      while ((pictures_started == 0 || u_mem.writes_open == 0) && pictures_done == 0)
+        @(posedge clk_mem);
+      if (pictures_done > 0)
+        break;
+      storms++;
+      u_mem.hold_writes = 1'b1;
+      tries = 0;
+      while (u_mem.b_count < 4 && tries < 400) begin
+        @(posedge clk_mem);
+        tries++;
+      end
+      storm_begin();
+      u_mem.reads_at_rate  = 1'b1;
+      u_mem.bad_writes_all = 1'b1;
+      u_mem.hold_writes    = 1'b0;
+      inject_bad(4);
+      tries = 0;
+      do begin
+        @(posedge clk_core);
+        #0.4;
+        tries++;
+      end while ((errors_in_core() == 0 || (u_mem.read_count == 0 && u_mem.b_count == 0)) && tries < WAIT_SEARCH);
+      if (errors_in_core() > 0) begin
+        note_case("core_reset_waiting", $sformatf("core reset in storm %0d with %0d error(s) of responses that the core has taken not yet reported, %0d due in all",
+                                                  storms, errors_in_core(), errors_due()));
+        return;
+      end
+      end_storm_flags();
+    end
+    ended = pictures_done > 0 ? ", and the first picture has ended" : "";
+    fail($sformatf("no error of a response that the core had taken waited in %0d storm(s) of %0d core cycles%s",
+                   storms, WAIT_SEARCH, ended));
+  endtask
+
+  task automatic end_storm_flags();
+    if (storm_on)
+      storm_end();
+    u_mem.reads_at_rate  = 1'b0;
+    u_mem.bad_writes_all = 1'b0;
+    u_mem.hold_writes    = 1'b0;
+  endtask
+
+  task automatic place_storms();
+    int index;
+    case (test_name)
+      "errors": begin
+        index        = mb_index(50);
+        placed_reads = 40;
+        add_extra(index, bad_opcode_word(0), "merged_reads", "arm_reads");
+        for (int i = 1; i < PLACED_PACKETS; i++)
+          add_extra(index, bad_opcode_word(i), "bad_opcode", "bad_opcode");
+        storm_packets = PLACED_PACKETS;
+        cases_wanted.push_back("merged_reads");
+      end
+      "bidir": begin
+        u_mem.pair_state = 1;
+        cases_wanted.push_back("pair_then_beat");
+      end
+      "edges": begin
+        storm_picture = 1;
+        cases_wanted.push_back("storm");
+      end
+      "warp": begin
+        bound_picture = 2;
+        cases_wanted.push_back("wait_bound");
+      end
+      "reset_mem": begin
+        cases_wanted.push_back("reset_while_waiting");
+        cases_wanted.push_back("reset_mid_storm");
+      end
+      "reset_core":
+        cases_wanted.push_back("core_reset_waiting");
+      default: ;
+    endcase
+  endtask
+
+  // Placed cases that start or end with a picture
+  task automatic storm_picture_start(int index);
+    if (index == storm_picture)
+      storm_begin();
+    if (index == bound_picture)
+      bound_start = 1'b1;
+  endtask
+
+  task automatic storm_picture_done(int index);
+    if (index == storm_picture) begin
+      storm_end();
+      note_case("storm", $sformatf("picture %0d, every read beat failed (%0d beats) with bad packets in bursts of %0d, at most %0d errors waited",
+                                   index, storm_reads, STORM_BURST, waiting_peak));
+    end
+  endtask
+
+  // Memory reset mid-storm, at an edge where reports of the codes wanted are due
+  task automatic storm_memory_reset(int index, bit writes_wanted, string name);
+    longint read_due;
+    longint write_due;
+    int     tries;
+    while (pictures_started <= index)
+      @(posedge clk_core);
+    storm_begin();
+    if (writes_wanted)
+      u_mem.bad_writes_all = 1'b1;
+    tries = 0;
+    do begin
+      @(posedge clk_core);
+      #0.3;
+      read_due  = u_mem.read_errors - read_errors_base - read_errors_shown;
+      write_due = u_mem.write_errors - write_errors_base - write_errors_shown;
+      tries++;
+    end while (tries < RESET_SEARCH && pictures_done <= index &&
+               (read_due == 0 || (writes_wanted && (write_due == 0 || u_mem.writes_open == 0))));
+    memory_reset();
+    u_mem.bad_writes_all = 1'b0;
+    inject_bad(2);
+    arm_after_reset("after_memory_reset");
+    if (read_due > 0 && (!writes_wanted || write_due > 0))
+      note_case(name, $sformatf("memory reset with %0d report(s) of 6 and %0d of 7 due, %0d write bursts unanswered",
+                                read_due, write_due, u_mem.lost_at_reset));
+    repeat (400) @(posedge clk_core);
+    storm_end();
+  endtask
+
+  // ==========================================================================
   // Split-unit probe
   // ==========================================================================
 
@@ -1726,6 +2202,8 @@
     done_cycles.delete();
     reset_config();
     show_geometry();
+    if (eco3_revision)
+      restart_counts();
   endtask
 
   task automatic add_pass();
@@ -1759,7 +2237,9 @@
   endtask
 
   task automatic memory_reset();
-    if (eco1_revision && !draining && $realtime - u_mem.last_bad_taken < ANSWER_GUARD)
+    if (eco3_revision)
+      note_reset_window();
+    else if (eco1_revision && !draining && $realtime - u_mem.last_bad_taken < ANSWER_GUARD)
       fail($sformatf("memory reset %0.1f ns after a failed answer was taken, too soon to judge whether the core took it",
                      $realtime - u_mem.last_bad_taken));
     rst_mem_n = 1'b0;
@@ -1913,12 +2393,27 @@
     // Response errors, then the codes of the packets in order
     read_reported  = take_codes(6);
     write_reported = take_codes(7);
-    if (read_reported != u_mem.read_errors - read_errors_base)
-      fail($sformatf("%0d error pulses with code 6, for %0d bad read beats", read_reported,
-                     u_mem.read_errors - read_errors_base));
-    if (write_reported != u_mem.write_errors - write_errors_base)
-      fail($sformatf("%0d error pulses with code 7, for %0d bad write responses", write_reported,
-                     u_mem.write_errors - write_errors_base));
+    if (eco3_revision) begin
+      read_reported  = int'(read_errors_shown);
+      write_reported = int'(write_errors_shown);
+      judge_count(6, read_reported, u_mem.read_errors - read_errors_base, unsure_reads);
+      judge_count(7, write_reported, u_mem.write_errors - write_errors_base, unsure_writes);
+      if (placed_from >= 0 && exact_misses == 0)
+        note_case("merged_reads", $sformatf("%0d bad packets before MB 50, then %0d read beats failed from the first of them, %0d error pulses with code 6 for %0d failed beats",
+                                            PLACED_PACKETS, placed_reads, read_reported,
+                                            u_mem.read_errors - read_errors_base));
+      if (u_mem.pair_state == 5 && exact_misses == 0)
+        note_case("pair_then_beat", $sformatf("a failed write response and read beat taken at memory cycle %0d, a failed beat at the next, %0d tries missed",
+                                              u_mem.pair_cycle, u_mem.pair_misses));
+      report_waiting();
+    end else begin
+      if (read_reported != u_mem.read_errors - read_errors_base)
+        fail($sformatf("%0d error pulses with code 6, for %0d bad read beats", read_reported,
+                       u_mem.read_errors - read_errors_base));
+      if (write_reported != u_mem.write_errors - write_errors_base)
+        fail($sformatf("%0d error pulses with code 7, for %0d bad write responses", write_reported,
+                       u_mem.write_errors - write_errors_base));
+    end
     if (errors_seen_count != errors_expected_count)
       fail($sformatf("%0d error pulses, expected %0d", errors_seen_count, errors_expected_count));
     for (int i = 0; i < errors_seen_count && i < errors_expected_count && i < ERRORS_MAX; i++)
@@ -2040,17 +2535,34 @@
       end
       passes = 4;
     end
+
+    // Storms cut by a memory reset, first while reports of 6 and 7 are due,
+    // then with failed reads alone
+    if (eco3_revision) begin
+      for (int pass = 4; pass < 6; pass++) begin
+        add_pass();
+        storm_memory_reset(pass * case_pictures, pass == 4, pass == 4 ? "reset_while_waiting" : "reset_mid_storm");
+        resets++;
+        if (u_mem.lost_at_reset > 0)
+          lost_resets++;
+      end
+      passes = 6;
+    end
     wait_pictures(passes * case_pictures);
 
     // One code 8 for each reset that lost a burst, and at most one for each reset
     code_8 = take_codes(8);
-    if (code_8 < lost_resets || code_8 > resets)
+    if (eco3_revision)
+      judge_eight(code_8, lost_resets, resets);
+    else if (code_8 < lost_resets || code_8 > resets)
       fail($sformatf("%0d error pulses with code 8 for %0d resets, %0d of them with bursts unanswered",
                      code_8, resets, lost_resets));
     if (pictures_damaged != 1 + end_damaged && !eco1_revision)
       fail($sformatf("%0d pictures marked damaged, expected %0d", pictures_damaged, 1 + end_damaged));
-    if (pictures_damaged != 3 + end_damaged && eco1_revision)
+    if (pictures_damaged != 3 + end_damaged && eco1_revision && !eco3_revision)
       fail($sformatf("%0d pictures marked damaged, expected %0d", pictures_damaged, 3 + end_damaged));
+    if (pictures_damaged != 5 + end_damaged && eco3_revision)
+      fail($sformatf("%0d pictures marked damaged, expected %0d", pictures_damaged, 5 + end_damaged));
     check_end(passes * case_pictures, 1'b1);
   endtask
 
@@ -2059,6 +2571,23 @@
     realtime deadline;
 
     add_pass();
+
+    // A first core reset while memory errors wait, with a bad packet as the
+    // first packet after it
+    if (eco3_revision) begin
+      storm_core_reset();
+      #1.9;
+      rst_core_n = 1'b0;
+      end_storm_flags();
+      restart_streams();
+      add_extra(0, bad_opcode_word(0), "bad_opcode", "bad_opcode");
+      u_mem.hold_responses = 1'b1;
+      add_pass();
+      hold_reset();
+      rst_core_n = 1'b1;
+      prompt_answers();
+    end
+
     u_mem.hold_write = 1'b1;
     while (!u_mem.holding && pictures_done == 0)
       @(posedge clk_mem);
@@ -2310,11 +2839,13 @@
     if (!$value$plusargs("revision=%s", revision_name))
       revision_name = "base";
     if (revision_name != "base" && revision_name != "final" && revision_name != "eco1" &&
-        revision_name != "eco2") begin
+        revision_name != "eco2" && revision_name != "eco3") begin
       fail($sformatf("unknown revision %s", revision_name));
       finish_run();
     end
-    eco2_revision  = revision_name == "eco2";
+    eco3_revision  = revision_name == "eco3";
+    void'($value$plusargs("wait_bound=%d", wait_bound));
+    eco2_revision  = revision_name == "eco2" || eco3_revision;
     eco1_revision  = revision_name == "eco1" || eco2_revision;
     final_revision = revision_name == "final" || eco1_revision;
 
@@ -2399,6 +2930,8 @@
 
     power_on();
     place_selects();
+    if (eco3_revision)
+      place_storms();
 
     case (test_name)
       "pictures":    if (eco1_revision) run_passes(2); else run_plain();
--- a/tb/mcr_tb_axi_mem.sv
+++ b/tb/mcr_tb_axi_mem.sv
@@ -80,6 +80,15 @@
   bit      log_fills       = 1'b0;
   int      fill_log [longint];
 
+  // Storms. Read beats shown as soon as a burst is open, every beat or write
+  // response SLVERR, write responses held until released, and a write
+  // response and a read beat failed together with the beat after it.
+  bit      reads_at_rate   = 1'b0;
+  bit      bad_reads_all   = 1'b0;
+  bit      bad_writes_all  = 1'b0;
+  bit      hold_writes     = 1'b0;
+  int      pair_state      = 0;
+
   bit          geometry_valid = 1'b0;
   longint      luma_width;
   longint      luma_height;
@@ -124,6 +133,14 @@
   int          bad_write_open    = -1;
   realtime     last_bad_taken    = -1.0e9;
 
+  // Times at which failed read beats and every write response were taken
+  realtime     bad_read_times  [$];
+  realtime     write_times     [$];
+  bit          write_failed    [$];
+  longint      pair_cycle      = -1;
+  longint      pair_misses     = 0;
+  bit          read_shown_now;
+
   logic [63:0] mem      [0:WORDS_MAX-1];
   logic [63:0] expected [0:WORDS_MAX-1];
   int          stamp    [0:WORDS_MAX-1];
@@ -422,6 +439,7 @@
         if (rresp != 2'b00) begin
           read_errors++;
           last_bad_taken = $realtime;
+          bad_read_times.push_back($realtime);
           if (read_mark[read_head])
             marked_open = writes_open;
         end
@@ -489,6 +507,8 @@
         b_head = (b_head + 1) % QUEUE_SIZE;
         b_count--;
         writes_open--;
+        write_times.push_back($realtime);
+        write_failed.push_back(bresp != 2'b00);
         if (bresp != 2'b00) begin
           write_errors++;
           last_bad_taken = $realtime;
@@ -497,6 +517,21 @@
         last_activity = $realtime;
       end
 
+      // Pair case: both failed answers taken at one edge, then the next beat
+      if (pair_state == 2) begin
+        if (rvalid && rready === 1'b1 && bvalid && bready === 1'b1) begin
+          pair_state = 3;
+          pair_cycle = cycle;
+        end else if ((rvalid && rready === 1'b1) || (bvalid && bready === 1'b1)) begin
+          pair_state = 1;
+          pair_misses++;
+        end
+      end else if (pair_state == 4 && rvalid && rready === 1'b1) begin
+        pair_state = cycle == pair_cycle + 1 ? 5 : 1;
+        if (pair_state == 1)
+          pair_misses++;
+      end
+
       while (aw_count > 0 && w_count > 0)
         take_beat();
 
@@ -507,10 +542,16 @@
 
       // Read data and write responses, held until taken. A prompt shows every
       // answer that is ready in the next cycle, due or not.
+      read_shown_now = 1'b0;
       if (!rvalid || rready === 1'b1) begin
         if (read_count > 0 && !hold_responses &&
-            (prompt || (cycle >= read_due[read_head] && chance(rvalid_percent)))) begin
-          forced = bad_drain || bad_reads_next > 0 || (read_mark[read_head] && read_beat == 0);
+            (prompt || reads_at_rate || pair_state == 3 ||
+             (cycle >= read_due[read_head] && chance(rvalid_percent)))) begin
+          forced = bad_drain || bad_reads_next > 0 || bad_reads_all || pair_state == 3 ||
+                   (read_mark[read_head] && read_beat == 0);
+          if (pair_state == 3)
+            pair_state = 4;
+          read_shown_now = 1'b1;
           if (bad_reads_next > 0) begin
             bad_reads_next--;
             bad_read_cycle = cycle;
@@ -524,12 +565,17 @@
         end else begin
           rvalid <= 1'b0;
           rlast  <= 1'b0;
+          if (pair_state == 3) begin
+            pair_state = 1;
+            pair_misses++;
+          end
         end
       end
 
       if (!bvalid || bready === 1'b1) begin
-        shown  = b_count > 0 && !hold_responses && (prompt || cycle >= b_due[b_head]);
-        forced = shown && (bad_drain || bad_writes_next > 0);
+        shown  = b_count > 0 && !hold_responses && !hold_writes &&
+                 (prompt || cycle >= b_due[b_head]);
+        forced = shown && (bad_drain || bad_writes_next > 0 || bad_writes_all);
         if (shown && bad_writes_next > 0) begin
           bad_writes_next--;
           bad_write_cycle = cycle;
@@ -538,6 +584,11 @@
           prompt_writes++;
         bvalid <= shown;
         bresp  <= b_count > 0 && (b_bad[b_head] || forced) ? 2'b10 : 2'b00;
+        if (pair_state == 1 && shown && read_shown_now) begin
+          bresp      <= 2'b10;
+          rresp      <= 2'b10;
+          pair_state = 2;
+        end
       end
 
       // Drain answers end once nothing is open or offered
