# ============================================================================
# eco1_bench.patch : ECO 1 bench, damage on failed AXI4 responses
# ============================================================================

--- a/tb/mcr_tb_axi_mem.sv
+++ b/tb/mcr_tb_axi_mem.sv
@@ -65,6 +65,21 @@
   int  read_error_every  = 0;
   int  write_error_every = 0;
 
+  // Placed SLVERR answers. A marked read burst fails on its first beat, and
+  // the write burst that brings the picture's count to bad_burst_at fails.
+  bit      hold_responses  = 1'b0;
+  bit      prompt          = 1'b0;
+  bit      bad_drain       = 1'b0;
+  int      bad_reads_next  = 0;
+  int      bad_writes_next = 0;
+  int      bad_burst_at    = 0;
+  longint  bad_read_number = -1;
+  bit      bad_fill_armed  = 1'b0;
+  longint  bad_fill_low    = 0;
+  longint  bad_fill_high   = 0;
+  bit      log_fills       = 1'b0;
+  int      fill_log [longint];
+
   bit          geometry_valid = 1'b0;
   longint      luma_width;
   longint      luma_height;
@@ -95,6 +110,20 @@
   realtime last_busy      = 0.0;
   realtime last_activity  = 0.0;
 
+  // Placed answers as given
+  longint      release_cycle     = 0;
+  longint      bad_read_cycle    = -1;
+  longint      bad_write_cycle   = -1;
+  int          prompt_reads      = 0;
+  int          prompt_writes     = 0;
+  realtime     prompt_time       = 0.0;
+  longint      marked_number     = -1;
+  logic [31:0] marked_addr       = '0;
+  int          marked_fills      = 0;
+  int          marked_open       = 0;
+  int          bad_write_open    = -1;
+  realtime     last_bad_taken    = -1.0e9;
+
   logic [63:0] mem      [0:WORDS_MAX-1];
   logic [63:0] expected [0:WORDS_MAX-1];
   int          stamp    [0:WORDS_MAX-1];
@@ -106,6 +135,7 @@
   logic [31:0] read_addr   [0:READS_MAX-1];
   longint      read_due    [0:READS_MAX-1];
   longint      read_number [0:READS_MAX-1];
+  bit          read_mark   [0:READS_MAX-1];
   int          read_head   = 0;
   int          read_count  = 0;
   int          read_beat   = 0;
@@ -146,6 +176,8 @@
   bit          in_reset    = 1'b0;
   bit          first_cycle = 1'b0;
   int          print_count = 0;
+  bit          forced;
+  bit          shown;
 
   // ==========================================================================
   // Helpers
@@ -310,6 +342,8 @@
           chroma_bursts++;
         b_bad[(b_head + b_count) % QUEUE_SIZE] =
           write_error_every > 0 && bursts_ended % write_error_every == write_error_every - 1;
+        if (bad_burst_at > 0 && luma_bursts + chroma_bursts == bad_burst_at)
+          b_bad[(b_head + b_count) % QUEUE_SIZE] = 1'b1;
         bursts_ended++;
       end
       aw_head  = (aw_head + 1) % QUEUE_SIZE;
@@ -353,6 +387,8 @@
       writes_open = 0;
       holding     = 1'b0;
     end else begin
+      if (in_reset)
+        release_cycle = cycle + 1;
       in_reset = 1'b0;
       cycle++;
 
@@ -363,6 +399,19 @@
         read_addr[(read_head + read_count) % READS_MAX]   = araddr;
         read_due[(read_head + read_count) % READS_MAX]    = cycle + READ_LATENCY - 1;
         read_number[(read_head + read_count) % READS_MAX] = reads_taken;
+        read_mark[(read_head + read_count) % READS_MAX]   = 1'b0;
+        if (reads_taken == bad_read_number ||
+            (bad_fill_armed && longint'(araddr) >= bad_fill_low && longint'(araddr) < bad_fill_high)) begin
+          read_mark[(read_head + read_count) % READS_MAX] = 1'b1;
+          bad_fill_armed = 1'b0;
+          marked_number  = reads_taken;
+          marked_addr    = araddr;
+          marked_fills   = 0;
+        end
+        if (marked_number >= 0 && araddr == marked_addr)
+          marked_fills++;
+        if (log_fills)
+          fill_log[longint'(araddr)]++;
         read_count++;
         reads_taken++;
         last_activity = $realtime;
@@ -370,8 +419,12 @@
 
       // Read data
       if (rvalid && rready === 1'b1) begin
-        if (rresp != 2'b00)
+        if (rresp != 2'b00) begin
           read_errors++;
+          last_bad_taken = $realtime;
+          if (read_mark[read_head])
+            marked_open = writes_open;
+        end
         read_beat++;
         if (read_beat == 4) begin
           read_head  = (read_head + 1) % READS_MAX;
@@ -433,11 +486,14 @@
 
       // Write response
       if (bvalid && bready === 1'b1) begin
-        if (bresp != 2'b00)
-          write_errors++;
         b_head = (b_head + 1) % QUEUE_SIZE;
         b_count--;
         writes_open--;
+        if (bresp != 2'b00) begin
+          write_errors++;
+          last_bad_taken = $realtime;
+          bad_write_open = writes_open;
+        end
         last_activity = $realtime;
       end
 
@@ -449,12 +505,21 @@
       awready <= aw_count < QUEUE_SIZE - 2 && (first_cycle || chance(ready_percent));
       wready  <= w_count < QUEUE_SIZE - 2 && !holding && (first_cycle || chance(ready_percent));
 
-      // Read data and write responses, held until taken
+      // Read data and write responses, held until taken. A prompt shows every
+      // answer that is ready in the next cycle, due or not.
       if (!rvalid || rready === 1'b1) begin
-        if (read_count > 0 && cycle >= read_due[read_head] && chance(rvalid_percent)) begin
+        if (read_count > 0 && !hold_responses &&
+            (prompt || (cycle >= read_due[read_head] && chance(rvalid_percent)))) begin
+          forced = bad_drain || bad_reads_next > 0 || (read_mark[read_head] && read_beat == 0);
+          if (bad_reads_next > 0) begin
+            bad_reads_next--;
+            bad_read_cycle = cycle;
+          end
+          if (forced && prompt)
+            prompt_reads++;
           rvalid <= 1'b1;
           rdata  <= mem[(int'(read_addr[read_head] >> 3) + read_beat) % WORDS_MAX];
-          rresp  <= read_bad(read_number[read_head], read_beat) ? 2'b10 : 2'b00;
+          rresp  <= read_bad(read_number[read_head], read_beat) || forced ? 2'b10 : 2'b00;
           rlast  <= read_beat == 3;
         end else begin
           rvalid <= 1'b0;
@@ -463,10 +528,25 @@
       end
 
       if (!bvalid || bready === 1'b1) begin
-        bvalid <= b_count > 0 && cycle >= b_due[b_head];
-        bresp  <= b_count > 0 && b_bad[b_head] ? 2'b10 : 2'b00;
+        shown  = b_count > 0 && !hold_responses && (prompt || cycle >= b_due[b_head]);
+        forced = shown && (bad_drain || bad_writes_next > 0);
+        if (shown && bad_writes_next > 0) begin
+          bad_writes_next--;
+          bad_write_cycle = cycle;
+        end
+        if (forced && prompt)
+          prompt_writes++;
+        bvalid <= shown;
+        bresp  <= b_count > 0 && (b_bad[b_head] || forced) ? 2'b10 : 2'b00;
       end
 
+      // Drain answers end once nothing is open or offered
+      if (bad_drain && idle() && arvalid !== 1'b1 && awvalid !== 1'b1 && wvalid !== 1'b1)
+        bad_drain = 1'b0;
+      if (prompt)
+        prompt_time = $realtime;
+      prompt = 1'b0;
+
       if (!idle() || arvalid === 1'b1 || awvalid === 1'b1 || wvalid === 1'b1)
         last_busy = $realtime;
       first_cycle = 1'b0;
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -202,6 +202,7 @@
   string       case_list [$];
   string       revision_name;
   bit          final_revision;
+  bit          eco1_revision;
   logic [31:0] info            [0:7];
   logic [63:0] commands        [0:COMMANDS_MAX-1];
   logic [31:0] residuals       [0:RESIDUALS_MAX-1];
@@ -386,6 +387,7 @@
     longint base_y;
     longint base_cb;
     longint base_cr;
+    longint base_fwd_y;
     bit     disturbed;
     bit     must_damage;
     bit     bad_write;
@@ -429,6 +431,7 @@
     config_now.base_y        = 0;
     config_now.base_cb       = 0;
     config_now.base_cr       = 0;
+    config_now.base_fwd_y    = 0;
     config_now.disturbed     = 1'b0;
     config_now.must_damage   = 1'b0;
     config_now.bad_write     = 1'b0;
@@ -482,6 +485,8 @@
             default: ;
           endcase
         end
+        if (word[5:0] == 6'd0 && word[57:56] == 2'd1 && word[55:54] == 2'd0)
+          config_now.base_fwd_y = longint'(word[31:0]);
       end
       4'h8: begin
         if (mb_in_picture == 0 && picture_count > 0 && config_wait_cycle < 0)
@@ -503,8 +508,12 @@
               u_mem.beats_written = 0;
               show_geometry();
             end
+            if (eco1_revision)
+              place_answers();
           end
         end
+        if (eco1_revision && draining)
+          end_drain();
         mb_in_picture++;
         if (mb_in_picture == config_now.width_mb * config_now.height_mb)
           mb_in_picture = 0;
@@ -547,7 +556,9 @@
       fail($sformatf("sts_pic_id 0x%02x at picture end, expected 0x%02x", sts_pic_id, p.id));
     if ($isunknown(sts_pic_damaged))
       fail("sts_pic_damaged unknown with sts_pic_done");
-    if (damaged && !p.disturbed && !p.bad_write)
+    if (eco1_revision)
+      judge_damage(p, damaged);
+    if (damaged && !p.disturbed && !p.bad_write && !eco1_revision)
       fail("picture marked damaged with no memory reset and no failed write");
     if (!damaged && p.must_damage)
       fail("picture lost writes to a memory reset but is not marked damaged");
@@ -684,6 +695,344 @@
   end
 
   // ==========================================================================
+  // Damage on failed responses (ECO 1)
+  // ==========================================================================
+
+  // A picture is damaged when sts_lost_bursts rose during it, or when the core
+  // took a read beat or write response of it that was not OKAY. Answers taken
+  // from a core reset up to the next macroblock fall in the drain and belong
+  // to no picture.
+  localparam real ANSWER_GUARD = 400.0;
+  localparam int  TILE_MBS_MAX = 1024;
+
+  int       case_hits [string];
+  string    cases_wanted [$];
+
+  longint   eco_reads_done  = 0;
+  longint   eco_writes_done = 0;
+  longint   eco_fills_done  = 0;
+  int       eco_lost_done   = 0;
+  longint   picture_fills [int];
+  bit       previous_hit    = 1'b0;
+  string    previous_name;
+
+  bit       draining          = 1'b0;
+  longint   drain_reads_from  = 0;
+  longint   drain_writes_from = 0;
+  int       drain_reads       = 0;
+  int       drain_writes      = 0;
+  bit       drain_pending     = 1'b0;
+  string    reset_picture;
+  int       core_resets_held  = 0;
+
+  bit       prompt_armed       = 1'b0;
+  int       prompt_reads_from  = 0;
+  int       prompt_writes_from = 0;
+  realtime  core_release       = 0.0;
+
+  bit       after_armed = 1'b0;
+  string    after_name;
+
+  int       last_write_picture  = -1;
+  int       last_fill_picture   = -1;
+  int       fill_learned_from   = -1;
+  longint   fill_target         = -1;
+  int       write_reset_picture = -1;
+  int       write_reset_lost    = 0;
+  int       write_reset_after   = 0;
+
+  int       tile_picture = -1;
+  int       tile_learned_from = -1;
+  picture_t tile_config;
+  int       tile_types [0:TILE_MBS_MAX-1];
+  int       tile_mv_x  [0:TILE_MBS_MAX-1];
+  int       tile_mv_y  [0:TILE_MBS_MAX-1];
+  int       tile_mbs     = 0;
+  longint   tile_address = -1;
+  int       tile_first   = -1;
+
+  task automatic note_case(string name, string text);
+    if (case_hits.exists(name))
+      case_hits[name]++;
+    else
+      case_hits[name] = 1;
+    $display("CASE %s: %s", name, text);
+  endtask
+
+  task automatic check_cases();
+    string line;
+    line = "";
+    foreach (cases_wanted[i])
+      if (!case_hits.exists(cases_wanted[i]))
+        fail($sformatf("case %s did not occur in test %s", cases_wanted[i], test_name));
+    foreach (case_hits[name])
+      line = {line, $sformatf(" %s %0d", name, case_hits[name])};
+    $display("test %s, cases hit:%s", test_name, line == "" ? " none" : line);
+  endtask
+
+  function automatic string picture_name(int index, int id);
+    return $sformatf("picture %0d (id 0x%02x)", index, id);
+  endfunction
+
+  function automatic int clamp(int value, int size);
+    return value < 0 ? 0 : value > size - 1 ? size - 1 : value;
+  endfunction
+
+  // Forward or bidirectional macroblock i reads the tile row at address of
+  // the forward luma plane for the top-left taps of its prediction
+  function automatic bit tile_needed(int i, longint address);
+    longint offset;
+    longint row;
+    longint column;
+    int     mb_x;
+    int     mb_y;
+    int     x0;
+    int     y0;
+
+    if (tile_types[i] != 1 && tile_types[i] != 2)
+      return 1'b0;
+    offset = address - tile_config.base_fwd_y;
+    row    = offset / tile_config.luma_stride;
+    column = offset % tile_config.luma_stride;
+    mb_x   = i % tile_config.width_mb;
+    mb_y   = i / tile_config.width_mb;
+    x0     = 16 * mb_x + (tile_mv_x[i] >>> 4);
+    y0     = 16 * mb_y + (tile_mv_y[i] >>> 4);
+    return offset >= 0 && row < 16 * tile_config.height_mb && column < 16 * tile_config.width_mb &&
+           row >= clamp(y0, 16 * tile_config.height_mb) && row <= clamp(y0 + 15, 16 * tile_config.height_mb) &&
+           column <= clamp(x0 + 15, 16 * tile_config.width_mb) && column + 31 >= clamp(x0, 16 * tile_config.width_mb);
+  endfunction
+
+  function automatic int tile_readers(longint address);
+    int readers;
+    readers = 0;
+    for (int i = 0; i < tile_mbs; i++)
+      if (tile_needed(i, address))
+        readers++;
+    return readers;
+  endfunction
+
+  // Takes the picture's macroblocks from the command stream ahead, and picks
+  // a tile row that the same picture filled once in the earlier pass and
+  // that two or more of its macroblocks read, the first of them in the first
+  // half of the picture and as near its middle as can be had
+  function automatic longint pick_tile();
+    logic [63:0] word;
+    longint      best;
+    int          best_first;
+    int          first;
+
+    tile_mbs = 0;
+    for (int k = cmd_next; k < cmd_end && tile_mbs < tile_config.width_mb * tile_config.height_mb &&
+         tile_mbs < TILE_MBS_MAX; k++) begin
+      word = commands[k % command_words];
+      if (word[63:60] == 4'h8) begin
+        tile_types[tile_mbs] = int'(word[59:58]);
+        tile_mv_x[tile_mbs]  = int'($signed(word[51:40]));
+        tile_mv_y[tile_mbs]  = int'($signed(word[39:28]));
+        tile_mbs++;
+      end
+    end
+
+    best       = -1;
+    best_first = -1;
+    foreach (u_mem.fill_log[address]) begin
+      if (u_mem.fill_log[address] != 1 || tile_readers(address) < 2)
+        continue;
+      first = 0;
+      while (!tile_needed(first, address))
+        first++;
+      if (first <= tile_mbs / 2 && first > best_first) begin
+        best       = address;
+        best_first = first;
+      end
+    end
+    tile_first = best_first;
+    return best;
+  endfunction
+
+  // Answers placed on a picture as it starts
+  task automatic place_answers();
+    int index;
+    index = pictures_started - 1;
+    if (index == last_write_picture)
+      u_mem.bad_burst_at = 32 * config_now.width_mb * config_now.height_mb;
+    if (index == tile_learned_from) begin
+      u_mem.fill_log.delete();
+      u_mem.log_fills = 1'b1;
+    end
+    if (index == tile_picture) begin
+      tile_config          = config_now;
+      tile_address         = pick_tile();
+      u_mem.marked_number  = -1;
+      u_mem.bad_fill_low   = tile_address;
+      u_mem.bad_fill_high  = tile_address + 1;
+      u_mem.bad_fill_armed = tile_address >= 0;
+    end
+  endtask
+
+  // The first macroblock after a core reset closes its drain
+  task automatic end_drain();
+    int prompt_reads;
+    int prompt_writes;
+
+    draining          = 1'b0;
+    drain_reads       = int'(u_mem.read_errors - drain_reads_from);
+    drain_writes      = int'(u_mem.write_errors - drain_writes_from);
+    drain_pending     = drain_reads + drain_writes > 0;
+    read_errors_base  = u_mem.read_errors;
+    write_errors_base = u_mem.write_errors;
+    write_errors_done = u_mem.write_errors;
+    eco_reads_done    = u_mem.read_errors;
+    eco_writes_done   = u_mem.write_errors;
+    eco_fills_done    = u_mem.reads_taken;
+
+    if (prompt_armed) begin
+      prompt_armed  = 1'b0;
+      prompt_reads  = u_mem.prompt_reads - prompt_reads_from;
+      prompt_writes = u_mem.prompt_writes - prompt_writes_from;
+      if (prompt_reads + prompt_writes > 0)
+        note_case("after_core_reset",
+                  $sformatf("%s, %0d read beat(s) and %0d write response(s) shown SLVERR in the first memory cycle after core reset %0d ended (%0.1f ns after), dropped in the drain",
+                            reset_picture, prompt_reads, prompt_writes, core_resets_held,
+                            u_mem.prompt_time - core_release));
+    end
+  endtask
+
+  // Answers held through a core reset are all shown, failed, at the first
+  // memory edge after it, and every answer of the drain fails
+  task automatic prompt_answers();
+    u_mem.hold_responses = 1'b0;
+    u_mem.bad_drain      = 1'b1;
+    u_mem.prompt         = 1'b1;
+    prompt_armed         = 1'b1;
+    prompt_reads_from    = u_mem.prompt_reads;
+    prompt_writes_from   = u_mem.prompt_writes;
+    core_release         = $realtime;
+    core_resets_held++;
+  endtask
+
+  // The first read beat and the first write response after a reset fail
+  task automatic arm_after_reset(string name);
+    after_armed           = 1'b1;
+    after_name            = name;
+    u_mem.bad_reads_next  = 1;
+    u_mem.bad_writes_next = 1;
+  endtask
+
+  task automatic settle_after_reset(string picture, string ending);
+    string text;
+    if (!after_armed)
+      return;
+    after_armed = 1'b0;
+    text = "";
+    if (u_mem.bad_reads_next == 0)
+      text = $sformatf(", first read beat after the reset shown SLVERR %0d memory cycles after it ended",
+                       u_mem.bad_read_cycle - u_mem.release_cycle);
+    if (u_mem.bad_writes_next == 0)
+      text = {text, $sformatf(", first write response after it shown SLVERR %0d cycles after",
+                              u_mem.bad_write_cycle - u_mem.release_cycle)};
+    if (u_mem.bad_reads_next == 0 || u_mem.bad_writes_next == 0)
+      note_case(after_name, {picture, text, ending});
+    u_mem.bad_reads_next  = 0;
+    u_mem.bad_writes_next = 0;
+  endtask
+
+  // Waits for some fills of picture index, before its first write burst
+  task automatic early_memory_reset(int index);
+    longint reads_from;
+    while (pictures_started <= index)
+      @(posedge clk_mem);
+    reads_from = u_mem.reads_taken;
+    do begin
+      @(posedge clk_mem);
+      #2.3;
+    end while (u_mem.reads_taken - reads_from < 6 || u_mem.read_count == 0);
+    memory_reset();
+  endtask
+
+  task automatic judge_damage(picture_t p, bit damaged);
+    longint bad_reads;
+    longint bad_writes;
+    longint fills;
+    int     lost;
+    int     index;
+    int     bursts;
+    int     readers;
+    bit     hit;
+    string  name;
+
+    index      = pictures_done;
+    name       = picture_name(index, p.id);
+    bursts     = 32 * p.width_mb * p.height_mb;
+    bad_reads  = u_mem.read_errors - eco_reads_done;
+    bad_writes = u_mem.write_errors - eco_writes_done;
+    fills      = u_mem.reads_taken - eco_fills_done;
+    lost       = int'(sts_lost_bursts) - eco_lost_done;
+    eco_reads_done       = u_mem.read_errors;
+    eco_writes_done      = u_mem.write_errors;
+    eco_fills_done       = u_mem.reads_taken;
+    eco_lost_done        = int'(sts_lost_bursts);
+    picture_fills[index] = fills;
+    hit = lost > 0 || bad_reads > 0 || bad_writes > 0;
+
+    if (damaged != hit)
+      fail($sformatf("%s %s damaged, with %0d bursts lost, %0d bad read beats and %0d bad write responses",
+                     name, damaged ? "marked" : "not marked", lost, bad_reads, bad_writes));
+    if (p.must_damage && lost <= 0)
+      fail($sformatf("%s had write bursts unanswered at a memory reset, but sts_lost_bursts did not rise",
+                     name));
+
+    // Cases
+    if (index == last_write_picture) begin
+      u_mem.bad_burst_at = 0;
+      if (bad_writes == 1 && u_mem.bad_write_open == 0)
+        note_case("last_write", $sformatf("%s, its last write burst (%0d of %0d) answered SLVERR, outstanding count 1 to 0",
+                                          name, bursts, bursts));
+    end
+    if (index == last_fill_picture) begin
+      u_mem.bad_read_number = -1;
+      if (fill_target >= 0 && u_mem.marked_number == fill_target && fill_target == u_mem.reads_taken - 1 &&
+          bad_reads > 0)
+        note_case("last_fill", $sformatf("%s, its last fill (read burst %0d of %0d, at 0x%08x) answered SLVERR with %0d write bursts open",
+                                         name, fills, fills, u_mem.marked_addr, u_mem.marked_open));
+      else
+        $display("%s: last fill missed, %0d fills, read burst %0d marked, %0d wanted", name, fills,
+                 u_mem.marked_number, fill_target);
+    end
+    if (index + 1 == last_fill_picture && picture_fills.exists(fill_learned_from)) begin
+      fill_target           = u_mem.reads_taken + picture_fills[fill_learned_from] - 1;
+      u_mem.bad_read_number = fill_target;
+    end
+    if (index == tile_learned_from)
+      u_mem.log_fills = 1'b0;
+    if (index == tile_picture) begin
+      readers = tile_readers(tile_address);
+      if (u_mem.marked_number >= 0 && u_mem.marked_fills == 1 && readers >= 2)
+        note_case("tile_reuse", $sformatf("%s, tile row at 0x%08x filled once, with an error, and read by %0d macroblocks, the first of them macroblock %0d",
+                                          name, u_mem.marked_addr, readers, tile_first));
+      else
+        $display("%s: tile row at 0x%08x filled %0d times, needed by %0d macroblocks", name,
+                 tile_address, u_mem.marked_fills, readers);
+      u_mem.bad_fill_armed = 1'b0;
+    end
+    if (index == write_reset_picture && bad_writes > 0)
+      note_case("write_and_reset", $sformatf("%s, memory reset with %0d write bursts unanswered, then a write response answered SLVERR after %0d bursts",
+                                             name, write_reset_lost, write_reset_after));
+    settle_after_reset(name, "");
+    if (drain_pending) begin
+      drain_pending = 1'b0;
+      if (!hit && !damaged)
+        note_case("drain", $sformatf("%s, clean after %0d bad read beat(s) and %0d bad write response(s) were dropped in the drain of the core reset before it",
+                                     name, drain_reads, drain_writes));
+    end
+    if (previous_hit && !hit && !damaged)
+      note_case("hit_then_clean", $sformatf("%s clean, right after %s with failed answers", name, previous_name));
+    previous_hit  = hit;
+    previous_name = name;
+  endtask
+
+  // ==========================================================================
   // Split-unit probe
   // ==========================================================================
 
@@ -840,6 +1189,16 @@
 
   // Streams start over, as the inverse-transform block does after a core reset
   task automatic restart_streams();
+    if (eco1_revision) begin
+      reset_picture = picture_name(pictures_done, picture_count > 0 ? pictures[picture_head].id : last_started_id);
+      settle_after_reset(reset_picture, ", the picture then ended by a core reset");
+      draining          = 1'b1;
+      drain_reads_from  = u_mem.read_errors;
+      drain_writes_from = u_mem.write_errors;
+      drain_pending     = 1'b0;
+      previous_hit      = 1'b0;
+      eco_lost_done     = 0;
+    end
     cmd_next          = 0;
     cmd_end           = 0;
     res_next          = 0;
@@ -893,11 +1252,18 @@
   task automatic core_reset();
     rst_core_n = 1'b0;
     restart_streams();
+    if (eco1_revision)
+      u_mem.hold_responses = 1'b1;
     hold_reset();
     rst_core_n = 1'b1;
+    if (eco1_revision)
+      prompt_answers();
   endtask
 
   task automatic memory_reset();
+    if (eco1_revision && !draining && $realtime - u_mem.last_bad_taken < ANSWER_GUARD)
+      fail($sformatf("memory reset %0.1f ns after a failed answer was taken, too soon to judge whether the core took it",
+                     $realtime - u_mem.last_bad_taken));
     rst_mem_n = 1'b0;
     memory_reset_seen = 1'b1;
     #0.001;
@@ -1084,12 +1450,20 @@
     check_end(case_pictures, 1'b0);
   endtask
 
+  task automatic run_passes(int passes);
+    for (int i = 0; i < passes; i++)
+      add_pass();
+    wait_pictures(passes * case_pictures);
+    check_end(passes * case_pictures, 1'b0);
+  endtask
+
   // Each memory reset follows one more output handshake than the last, so the
   // pointers of the output crossing are cleared at many different values
   task automatic run_reset_mem();
     int resets;
     int lost_resets;
     int code_8;
+    int passes;
 
     resets = 48;
     void'($value$plusargs("resets=%d", resets));
@@ -1111,16 +1485,43 @@
 
     // Replay as the next pictures
     add_pass();
-    wait_pictures(2 * case_pictures);
+    passes = 2;
+
+    // Two more passes, each with a memory reset before its first write burst.
+    // The answers after the first reset fail, and so does a write response
+    // later in the picture of the second.
+    if (eco1_revision) begin
+      for (int pass = 2; pass < 4; pass++) begin
+        add_pass();
+        early_memory_reset(pass * case_pictures);
+        resets++;
+        if (u_mem.lost_at_reset > 0)
+          lost_resets++;
+        if (pass == 2) begin
+          arm_after_reset("after_memory_reset");
+        end else begin
+          write_reset_picture = pass * case_pictures;
+          write_reset_lost    = u_mem.lost_at_reset;
+          while (u_mem.luma_bursts + u_mem.chroma_bursts < 8)
+            @(posedge clk_mem);
+          write_reset_after     = u_mem.luma_bursts + u_mem.chroma_bursts;
+          u_mem.bad_writes_next = 1;
+        end
+      end
+      passes = 4;
+    end
+    wait_pictures(passes * case_pictures);
 
     // One code 8 for each reset that lost a burst, and at most one for each reset
     code_8 = take_codes(8);
     if (code_8 < lost_resets || code_8 > resets)
       fail($sformatf("%0d error pulses with code 8 for %0d resets, %0d of them with bursts unanswered",
                      code_8, resets, lost_resets));
-    if (pictures_damaged != 1)
+    if (pictures_damaged != 1 && !eco1_revision)
       fail($sformatf("%0d pictures marked damaged, expected one", pictures_damaged));
-    check_end(2 * case_pictures, 1'b1);
+    if (pictures_damaged != 3 && eco1_revision)
+      fail($sformatf("%0d pictures marked damaged, expected three", pictures_damaged));
+    check_end(passes * case_pictures, 1'b1);
   endtask
 
   task automatic run_reset_core();
@@ -1139,9 +1540,13 @@
     #1.9;
     rst_core_n = 1'b0;
     restart_streams();
+    if (eco1_revision)
+      u_mem.hold_responses = 1'b1;
     add_pass();
     hold_reset();
     rst_core_n = 1'b1;
+    if (eco1_revision)
+      prompt_answers();
 
     // Ports stay closed while a burst is stuck in the drain
     repeat (40) begin
@@ -1179,6 +1584,8 @@
     hold_reset();
     rst_core_n = 1'b1;
     rst_mem_n  = 1'b1;
+    if (eco1_revision)
+      arm_after_reset("after_both_resets");
 
     add_pass();
     wait_pictures(case_pictures);
@@ -1201,6 +1608,8 @@
       repeat (k) @(posedge clk_mem);
       #(0.4 + 1.9 * (k % 5));
       memory_reset();
+      if (eco1_revision)
+        arm_after_reset("after_memory_reset");
 
       // Output must flow again before the core reset clears the FIFOs
       wait_output(2 + 3 * k);
@@ -1217,6 +1626,8 @@
     wait_output(37);
     #2.9;
     memory_reset();
+    if (eco1_revision)
+      arm_after_reset("after_memory_reset");
     final_pictures = pictures_started + 1;
     cmd_end = final_pictures * command_words;
     res_end = final_pictures * residual_words;
@@ -1366,11 +1777,12 @@
       void'($urandom(seed));
     if (!$value$plusargs("revision=%s", revision_name))
       revision_name = "base";
-    if (revision_name != "base" && revision_name != "final") begin
+    if (revision_name != "base" && revision_name != "final" && revision_name != "eco1") begin
       fail($sformatf("unknown revision %s", revision_name));
       finish_run();
     end
-    final_revision = revision_name == "final";
+    eco1_revision  = revision_name == "eco1";
+    final_revision = revision_name == "final" || eco1_revision;
 
     // Case folders, run in turn
     case (test_name)
@@ -1428,9 +1840,33 @@
       end
     endcase
 
+    // Cases of the damage rule that each run must show
+    if (eco1_revision) begin
+      case (test_name)
+        "pictures": begin
+          last_write_picture = 0;
+          last_fill_picture  = case_pictures;
+          fill_learned_from  = 0;
+          tile_picture       = 2 * case_pictures - 1;
+          tile_learned_from  = case_pictures - 1;
+          cases_wanted       = '{"last_write", "hit_then_clean", "last_fill", "tile_reuse"};
+        end
+        "reset_mem":
+          cases_wanted = '{"after_memory_reset", "write_and_reset"};
+        "reset_core":
+          cases_wanted = '{"after_core_reset", "drain"};
+        "reset_both":
+          cases_wanted = '{"after_both_resets"};
+        "reset_sweep":
+          cases_wanted = '{"after_core_reset", "after_memory_reset"};
+        default: ;
+      endcase
+    end
+
     power_on();
 
     case (test_name)
+      "pictures":    if (eco1_revision) run_passes(2); else run_plain();
       "reset_mem":   run_reset_mem();
       "reset_core":  run_reset_core();
       "reset_both":  run_reset_both();
@@ -1449,6 +1885,8 @@
 
     if (test_name == "workload")
       report_figure();
+    if (eco1_revision)
+      check_cases();
     finish_run();
   end
 
