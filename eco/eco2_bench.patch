# ============================================================================
# eco2_bench.patch : ECO 2 bench, error 10 on BASE select 3
# ============================================================================

--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -203,6 +203,7 @@
   string       revision_name;
   bit          final_revision;
   bit          eco1_revision;
+  bit          eco2_revision;
   logic [31:0] info            [0:7];
   logic [63:0] commands        [0:COMMANDS_MAX-1];
   logic [31:0] residuals       [0:RESIDUALS_MAX-1];
@@ -301,21 +302,78 @@
   bit      cmd_fresh = 1'b0;
   realtime last_progress = 0.0;
 
+  // Packets placed between those of the case, each before the case packet of
+  // its index, offered with no gap and taken in order
+  typedef struct {
+    longint      index;
+    logic [63:0] word;
+    string       name;
+    string       role;
+    int          code;
+    longint      shown;
+    realtime     shown_time;
+    int          behind;
+    longint      taken;
+    longint      reported;
+    int          seen_code;
+    bit          judged;
+  } extra_t;
+
+  extra_t  extras [$];
+  int      extra_next = 0;
+  bit      cmd_extra  = 1'b0;
+
+  // Command errors owed by the packets taken, in order
+  typedef struct {
+    int          code;
+    int          extra;
+    longint      taken;
+    realtime     taken_time;
+    bit          prompt;
+    logic [63:0] word;
+  } owed_t;
+
+  owed_t   owed [$];
+  int      taken_codes [$];
+  bit      taken_own   [$];
+
+  function automatic bit extra_due();
+    return extra_next < extras.size() && extras[extra_next].index == longint'(cmd_next) &&
+           cmd_next <= cmd_end;
+  endfunction
+
   always @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       cmd_valid <= 1'b0;
       cmd_data  <= 64'd0;
       cmd_fresh = 1'b1;
+      cmd_extra = 1'b0;
     end else begin
       if (cmd_valid && cmd_ready === 1'b1) begin
         take_command(cmd_data);
-        cmd_next++;
+        owe_code(cmd_data, cmd_extra ? extra_next : -1);
+        if (cmd_extra) begin
+          extras[extra_next].taken = core_cycle;
+          extra_next++;
+        end else begin
+          cmd_next++;
+        end
         last_progress = $realtime;
       end
 
-      // Valid held until taken, then a random gap
+      // Valid held until taken. A placed packet follows at once, a packet of
+      // the case after a random gap.
       if (!cmd_valid || cmd_ready === 1'b1) begin
-        if (command_words > 0 && cmd_next < cmd_end &&
+        cmd_extra = extra_due();
+        if (cmd_extra) begin
+          cmd_valid <= 1'b1;
+          cmd_data  <= extras[extra_next].word;
+          if (extras[extra_next].shown < 0) begin
+            extras[extra_next].shown      = core_cycle;
+            extras[extra_next].shown_time = $realtime;
+            extras[extra_next].behind     = picture_count > 0 ? pictures_done : -1;
+          end
+        end else if (command_words > 0 && cmd_next < cmd_end &&
             (cmd_fresh || $urandom_range(0, 99) >= cmd_idle_percent)) begin
           cmd_valid <= 1'b1;
           cmd_data  <= commands[cmd_next % command_words];
@@ -581,6 +639,9 @@
                        16 * blocks, 16 * blocks, 48 * blocks));
     end
 
+    done_cycles[pictures_done] = core_cycle;
+    select_picture_done(pictures_done, p);
+
     u_mem.luma_bursts   = 0;
     u_mem.chroma_bursts = 0;
     u_mem.beats_written = 0;
@@ -653,6 +714,7 @@
 
         if (damage_exact && sts_err_code === 4'd8)
           note_code_8();
+        note_pulse(int'(sts_err_code));
 
         // Response errors only after their bad responses
         if (sts_err_code === 4'd6) begin
@@ -689,6 +751,7 @@
       else if (sts_lost_bursts != 16'd0 && !memory_reset_seen)
         fail($sformatf("sts_lost_bursts %0d with no burst lost", sts_lost_bursts));
       lost_seen = int'(sts_lost_bursts);
+      check_owed();
       if (failures() >= FAIL_STOP)
         finish_run();
     end
@@ -1033,6 +1096,435 @@
   endtask
 
   // ==========================================================================
+  // BASE select 3 (ECO 2)
+  // ==========================================================================
+
+  localparam int  PULSES_KEPT     = 64;
+  localparam int  ERROR_LAG       = 3;
+  localparam int  WRITE_RULE_WAIT = 16;
+
+  longint   done_cycles [int];
+  longint   pulse_cycles [$];
+  int       pulse_codes  [$];
+  realtime  release_time = 0.0;
+
+  int       then_good_kept = -1;
+  longint   then_good_old  = -1;
+  longint   then_good_new  = -1;
+  longint   then_good_bad  = -1;
+
+  longint   write_rule_done    = -1;
+  int       write_rule_picture = -1;
+
+  int       end_reset_picture = -1;
+  int       end_reset_lost    = 0;
+  longint   end_reset_cycle   = -1;
+
+  always @(posedge rst_core_n)
+    release_time = $realtime;
+
+  // Error code that the interface specification gives for a packet, 0 for none
+  function automatic int packet_code(logic [63:0] word);
+    int     width;
+    int     height;
+    longint wxx;
+    longint wyx;
+
+    case (word[63:60])
+      4'h1: begin
+        width  = int'(word[5:0]);
+        height = int'(word[11:6]);
+        if (width < 1 || width > 32 || height < 1 || height > 32)
+          return 2;
+        if (64 * int'(word[23:16]) < 16 * width || 64 * int'(word[31:24]) < 8 * width)
+          return 3;
+        return 0;
+      end
+      4'h2: begin
+        if (word[5:0] != 6'd0)
+          return 4;
+        if (eco2_revision && (word[57:56] == 2'd3 || word[55:54] == 2'd3))
+          return 10;
+        return 0;
+      end
+      4'h3, 4'h5:
+        return 0;
+      4'h4: begin
+        wxx = longint'($signed(word[15:0]));
+        wyx = longint'($signed(word[47:32]));
+        wxx = wxx < 0 ? -wxx : wxx;
+        wyx = wyx < 0 ? -wyx : wyx;
+        if (LANES == 5 && wxx > 31744 && wyx > 23552)
+          return 5;
+        if (LANES == 6 && (wyx > 31948 || (wxx > 25395 && wyx > 18841)))
+          return 5;
+        return 0;
+      end
+      4'h8:
+        return word[56:52] == 5'd0 ? 9 : 0;
+      default:
+        return 1;
+    endcase
+  endfunction
+
+  function automatic logic [63:0] base_word(int picture, int plane, longint address);
+    return {4'h2, 2'b00, 2'(picture), 2'(plane), 22'd0, 32'(address)};
+  endfunction
+
+  function automatic bit output_luma_base(logic [63:0] word);
+    return word[63:60] == 4'h2 && word[57:56] == 2'd0 && word[55:54] == 2'd0 && word[5:0] == 6'd0;
+  endfunction
+
+  // A base in the middle of the writable region, so that a bad packet taken
+  // as good moves a plane onto other output
+  function automatic longint stray_address();
+    return 64 * ((longint'(region_first) + longint'(region_last)) * 8 / 128);
+  endfunction
+
+  // Index in the case of the first MB of a picture, or of the packet that
+  // follows its last MB
+  function automatic int case_index(int picture, bit after);
+    logic [63:0] word;
+    int          blocks;
+    int          in_picture;
+    int          index;
+
+    blocks     = 1;
+    in_picture = 0;
+    index      = 0;
+    for (int k = 0; k < command_words; k++) begin
+      word = commands[k];
+      if (word[63:60] == 4'h1 && packet_code(word) == 0)
+        blocks = int'(word[5:0]) * int'(word[11:6]);
+      if (word[63:60] == 4'h8) begin
+        if (in_picture == 0 && !after && index == picture)
+          return k;
+        in_picture++;
+        if (in_picture == blocks) begin
+          in_picture = 0;
+          if (after && index == picture)
+            return k + 1;
+          index++;
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic add_extra(int index, logic [63:0] word, string name, string role);
+    extra_t e;
+    e.index      = index;
+    e.word       = word;
+    e.name       = name;
+    e.role       = role;
+    e.code       = -1;
+    e.shown      = -1;
+    e.shown_time = 0.0;
+    e.behind     = -1;
+    e.taken      = -1;
+    e.reported   = -1;
+    e.seen_code  = -1;
+    e.judged     = 1'b0;
+    if (index < 0 || (extras.size() > 0 && index < extras[extras.size() - 1].index))
+      fail($sformatf("no place for BASE 0x%016x (case %s) in case %s", word, name, case_name));
+    else
+      extras.push_back(e);
+  endtask
+
+  // A bad BASE for the output luma plane before the first MB of a picture,
+  // whose next picture brings a good one
+  task automatic add_then_good(int picture, longint stray);
+    int index;
+    index         = case_index(picture, 1'b0);
+    then_good_old = -1;
+    then_good_new = -1;
+    for (int k = 0; k < command_words && index >= 0; k++) begin
+      if (!output_luma_base(commands[k]))
+        continue;
+      if (k < index)
+        then_good_old = longint'(commands[k][31:0]);
+      else if (then_good_new < 0)
+        then_good_new = longint'(commands[k][31:0]);
+    end
+    if (then_good_old < 0 || then_good_new < 0 || then_good_old == then_good_new ||
+        stray == then_good_old || stray == then_good_new) begin
+      fail($sformatf("case %s has no picture %0d with a new output luma base after it", case_name, picture));
+      return;
+    end
+    then_good_kept = picture;
+    then_good_bad  = stray;
+    add_extra(index, base_word(3, 0, stray), "select_picture", "then_good");
+  endtask
+
+  task automatic place_selects();
+    longint stray;
+    stray = stray_address();
+    case (test_name)
+      "pictures": begin
+        add_extra(case_index(0, 1'b1), base_word(3, 1, stray), "select_picture", "");
+        add_then_good(1, stray);
+        cases_wanted.push_back("select_picture");
+        cases_wanted.push_back("select_waiting");
+        cases_wanted.push_back("select_then_good");
+        if (eco1_revision)
+          cases_wanted.push_back("select_after_write_error");
+      end
+      "bidir": begin
+        add_extra(case_index(0, 1'b1), base_word(1, 3, stray), "select_plane", "");
+        cases_wanted.push_back("select_plane");
+        cases_wanted.push_back("select_waiting");
+      end
+      "edges": begin
+        add_extra(case_index(0, 1'b1), base_word(3, 3, stray), "select_both", "");
+        add_extra(case_index(0, 1'b1), base_word(0, 3, stray + 32), "select_misaligned", "");
+        cases_wanted.push_back("select_both");
+        cases_wanted.push_back("select_misaligned");
+        cases_wanted.push_back("select_waiting");
+      end
+      "reset_mem": begin
+        cases_wanted.push_back("select_picture");
+        cases_wanted.push_back("select_waiting");
+        cases_wanted.push_back("select_after_memory_reset");
+      end
+      "reset_core": begin
+        cases_wanted.push_back("select_plane");
+        cases_wanted.push_back("select_after_core_reset");
+      end
+      "reset_both": begin
+        cases_wanted.push_back("select_both");
+        cases_wanted.push_back("select_after_both_resets");
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Command errors are matched to the packets taken. A packet other than an
+  // MB leaves the input register in the cycle after its take, so its error
+  // must come exactly ERROR_LAG edges after the take, and at no other edge.
+  // An MB can wait in the queue, and its error goes to the oldest MB owed.
+  task automatic owe_code(logic [63:0] word, int extra);
+    owed_t entry;
+    entry.code       = packet_code(word);
+    entry.extra      = extra;
+    entry.taken      = core_cycle;
+    entry.taken_time = $realtime;
+    entry.prompt     = word[63:60] != 4'h8;
+    entry.word       = word;
+    if (extra >= 0)
+      extras[extra].code = entry.code;
+    if (record_errors && entry.code != 0) begin
+      taken_codes.push_back(entry.code);
+      taken_own.push_back(extra < 0);
+    end
+    if (entry.code != 0)
+      owed.push_back(entry);
+  endtask
+
+  function automatic string owed_name(owed_t entry);
+    if (entry.extra < 0)
+      return $sformatf("packet 0x%016x", entry.word);
+    return $sformatf("packet 0x%016x (case %s)", entry.word, extras[entry.extra].name);
+  endfunction
+
+  // Edges are counted in time. core_cycle is incremented by its own process at
+  // the edge of the take and of the pulse, so its value there depends on the
+  // simulator's order.
+  function automatic int edges_since(realtime moment);
+    return int'(($realtime - moment) / period_ns);
+  endfunction
+
+  function automatic int pulse_at(longint cycle);
+    foreach (pulse_cycles[i])
+      if (pulse_cycles[i] == cycle)
+        return pulse_codes[i];
+    return 0;
+  endfunction
+
+  task automatic note_pulse(int code);
+    owed_t entry;
+    int    match;
+    pulse_cycles.push_back(core_cycle);
+    pulse_codes.push_back(code);
+    if (pulse_cycles.size() > PULSES_KEPT) begin
+      void'(pulse_cycles.pop_front());
+      void'(pulse_codes.pop_front());
+    end
+    if (code == 6 || code == 7 || code == 8)
+      return;
+
+    // The packet taken ERROR_LAG edges ago, else the oldest MB
+    match = -1;
+    foreach (owed[i])
+      if (match < 0 && owed[i].prompt && edges_since(owed[i].taken_time) == ERROR_LAG)
+        match = i;
+    foreach (owed[i])
+      if (match < 0 && !owed[i].prompt)
+        match = i;
+    if (match < 0) begin
+      if (owed.size() > 0)
+        fail($sformatf("error pulse with code %0d at core cycle %0d, %0d edges after %s was taken, not %0d",
+                       code, core_cycle, edges_since(owed[0].taken_time), owed_name(owed[0]), ERROR_LAG));
+      else
+        fail($sformatf("error pulse with code %0d at core cycle %0d, and no packet taken owes one", code,
+                       core_cycle));
+      return;
+    end
+    entry = owed[match];
+    owed.delete(match);
+    if (entry.extra >= 0) begin
+      extras[entry.extra].reported  = core_cycle;
+      extras[entry.extra].seen_code = code;
+    end
+    if (code != entry.code)
+      fail($sformatf("%s taken at core cycle %0d: expected error %0d, saw code %0d", owed_name(entry),
+                     entry.taken, entry.code, code));
+  endtask
+
+  task automatic check_owed();
+    int k;
+    k = 0;
+    while (k < owed.size()) begin
+      if (owed[k].prompt && edges_since(owed[k].taken_time) >= ERROR_LAG) begin
+        fail($sformatf("%s taken at core cycle %0d: expected error %0d, saw none %0d edges after the take",
+                       owed_name(owed[k]), owed[k].taken, owed[k].code, ERROR_LAG));
+        owed.delete(k);
+      end else begin
+        k++;
+      end
+    end
+    for (int i = 0; i < extra_next; i++)
+      if (!extras[i].judged && core_cycle - extras[i].taken > STATUS_LAG)
+        judge_extra(i);
+    if (write_rule_done >= 0 && core_cycle - write_rule_done >= WRITE_RULE_WAIT)
+      judge_write_rule();
+  endtask
+
+  task automatic judge_extra(int i);
+    extra_t e;
+    string  text;
+    longint eight;
+
+    extras[i].judged = 1'b1;
+    e = extras[i];
+    if (e.code != 0 && e.reported < 0)
+      return;
+    text = $sformatf("BASE 0x%016x taken at core cycle %0d", e.word, e.taken);
+    if (e.code == 0)
+      text = {text, $sformatf(", no error in the %s revision", revision_name)};
+    else
+      text = {text, $sformatf(", error %0d %0d cycles later", e.seen_code, e.reported - e.taken)};
+    note_case(e.name, text);
+
+    // Waiting behind a picture in progress, reported after its end
+    if (e.behind >= 0) begin
+      if (e.reported >= 0 && (!done_cycles.exists(e.behind) || e.reported < done_cycles[e.behind]))
+        fail($sformatf("error %0d of BASE 0x%016x, offered while picture %0d was in progress, came before its sts_pic_done",
+                       e.seen_code, e.word, e.behind));
+      else if (done_cycles.exists(e.behind))
+        note_case("select_waiting", $sformatf("%s, offered %0d cycles before sts_pic_done of picture %0d and taken %0d cycles after it",
+                                              text, done_cycles[e.behind] - e.shown, e.behind,
+                                              e.taken - done_cycles[e.behind]));
+    end
+
+    case (e.role)
+      "after_core_reset", "after_both_resets": begin
+        if (e.index == 0 && e.shown_time >= release_time && e.shown_time - release_time <= period_ns)
+          note_case({"select_", e.role}, $sformatf("%s, offered %0.1f ns after the reset ended and taken %0d cycles later",
+                                                   text, e.shown_time - release_time, e.taken - e.shown));
+      end
+      "after_memory_reset": begin
+        eight = -1;
+        foreach (pulse_cycles[k])
+          if (pulse_codes[k] == 8 && pulse_cycles[k] >= end_reset_cycle && eight < 0)
+            eight = pulse_cycles[k];
+        if (eight < 0 || (e.reported >= 0 && eight > e.reported))
+          fail($sformatf("error 8 of the memory reset that ended picture %0d did not come before the error of BASE 0x%016x waiting behind it",
+                         end_reset_picture, e.word));
+        else if (e.behind == end_reset_picture && end_reset_lost > 0 && done_cycles.exists(e.behind))
+          note_case("select_after_memory_reset", $sformatf("%s, behind picture %0d whose last %0d write bursts a memory reset cut, error 8 at cycle %0d, sts_pic_done at %0d",
+                                                          text, e.behind, end_reset_lost, eight, done_cycles[e.behind]));
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Error 7 of the last write response comes one cycle before sts_pic_done,
+  // and one cycle later for each command error that meets it. It is judged
+  // WRITE_RULE_WAIT cycles after sts_pic_done.
+  task automatic judge_write_rule();
+    longint cycle;
+    int     met;
+    string  text;
+
+    cycle = write_rule_done - 1;
+    met   = 0;
+    while (pulse_at(cycle) != 0 && pulse_at(cycle) != 6 && pulse_at(cycle) != 7 && pulse_at(cycle) != 8) begin
+      cycle++;
+      met++;
+    end
+    if (pulse_at(cycle) != 7) begin
+      fail($sformatf("error 7 of the last write response of picture %0d not at core cycle %0d, one before its sts_pic_done, nor after the %0d command error(s) that met it",
+                     write_rule_picture, write_rule_done - 1, met));
+    end else begin
+      foreach (extras[i]) begin
+        if (extras[i].behind != write_rule_picture || !extras[i].judged)
+          continue;
+        text = $sformatf("picture %0d, last write response SLVERR, error 7 at cycle %0d with %0d command error(s) met; BASE 0x%016x waiting behind it taken at %0d",
+                         write_rule_picture, cycle, met, extras[i].word, extras[i].taken);
+        if (extras[i].code == 0)
+          note_case("select_after_write_error", {text, $sformatf(", no error in the %s revision", revision_name)});
+        else if (extras[i].reported >= 0)
+          note_case("select_after_write_error", {text, $sformatf(", its error %0d at %0d, %0d cycles after the 7",
+                                                                 extras[i].seen_code, extras[i].reported,
+                                                                 extras[i].reported - cycle)});
+      end
+    end
+    write_rule_done = -1;
+  endtask
+
+  // Placed cases that end with a picture
+  task automatic select_picture_done(int index, picture_t p);
+    if (index == last_write_picture && p.bad_write && u_mem.bad_write_open == 0) begin
+      write_rule_done    = core_cycle;
+      write_rule_picture = index;
+    end
+    if (then_good_kept >= 0 && index == then_good_kept && p.base_y != then_good_old)
+      fail($sformatf("picture %0d has output luma base 0x%0x, expected the old base 0x%0x", index, p.base_y,
+                     then_good_old));
+    if (then_good_kept >= 0 && index == then_good_kept + 1) begin
+      if (p.base_y != then_good_new)
+        fail($sformatf("picture %0d has output luma base 0x%0x, expected the new base 0x%0x", index, p.base_y,
+                       then_good_new));
+      else
+        note_case("select_then_good", $sformatf("bad BASE for 0x%0x before picture %0d, which kept its luma base 0x%0x; picture %0d took 0x%0x from the good BASE after it",
+                                                then_good_bad, then_good_kept, then_good_old, index, then_good_new));
+      then_good_kept = -1;
+    end
+  endtask
+
+  // Waits for every write burst of a picture to be sent, then resets the
+  // memory domain while some of them are unanswered
+  task automatic reset_at_picture_end(int index);
+    int bursts;
+    while (pictures_started <= index)
+      @(posedge clk_mem);
+    bursts = 32 * started[index % PICTURES_MAX].width_mb * started[index % PICTURES_MAX].height_mb;
+    do begin
+      @(posedge clk_mem);
+      #2.3;
+    end while (pictures_done <= index &&
+               (u_mem.luma_bursts + u_mem.chroma_bursts < bursts || u_mem.writes_open == 0));
+    if (pictures_done > index) begin
+      fail($sformatf("picture %0d ended before a memory reset could cut its last write bursts", index));
+      return;
+    end
+    end_reset_picture = index;
+    end_reset_cycle   = core_cycle;
+    memory_reset();
+    end_reset_lost = u_mem.lost_at_reset;
+  endtask
+
+  // ==========================================================================
   // Split-unit probe
   // ==========================================================================
 
@@ -1226,6 +1718,12 @@
     last_error_code   = 0;
     lost_seen         = 0;
     memory_reset_seen = 1'b0;
+    extras.delete();
+    extra_next = 0;
+    owed.delete();
+    taken_codes.delete();
+    taken_own.delete();
+    done_cycles.delete();
     reset_config();
     show_geometry();
   endtask
@@ -1370,6 +1868,8 @@
     int mismatches;
     int read_reported;
     int write_reported;
+    int own_count;
+    bit own_match;
 
     repeat (200) @(posedge clk_core);
 
@@ -1387,7 +1887,30 @@
     if (sts_busy !== 1'b0)
       fail("sts_busy still set at the end");
 
-    // Response errors, then the case's own codes in order
+    // The codes of the case's packets must be those that the case lists, and
+    // every packet taken, placed ones included, is then expected in order
+    if (extra_next != extras.size())
+      fail($sformatf("%0d of %0d placed packets taken", extra_next, extras.size()));
+    own_count = 0;
+    own_match = 1'b1;
+    foreach (taken_codes[i]) begin
+      if (!taken_own[i] || taken_codes[i] == 10)
+        continue;
+      if (own_count >= errors_expected_count || errors_expected[own_count] != taken_codes[i])
+        own_match = 1'b0;
+      own_count++;
+    end
+    if (!own_match || own_count != errors_expected_count)
+      fail($sformatf("the case's packets owe %0d error codes, which differ from the %0d that the case lists",
+                     own_count, errors_expected_count));
+    errors_expected_count = 0;
+    foreach (taken_codes[i])
+      if (errors_expected_count < ERRORS_MAX) begin
+        errors_expected[errors_expected_count] = taken_codes[i];
+        errors_expected_count++;
+      end
+
+    // Response errors, then the codes of the packets in order
     read_reported  = take_codes(6);
     write_reported = take_codes(7);
     if (read_reported != u_mem.read_errors - read_errors_base)
@@ -1464,6 +1987,7 @@
     int lost_resets;
     int code_8;
     int passes;
+    int end_damaged;
 
     resets = 48;
     void'($value$plusargs("resets=%d", resets));
@@ -1483,9 +2007,15 @@
     $display("%0d memory resets, %0d with write bursts unanswered (%0d bursts)", resets, lost_resets,
              expected_lost);
 
-    // Replay as the next pictures
+    // Replay as the next pictures. The last write bursts of the replay's first
+    // picture are cut by a memory reset, with a select-3 BASE waiting behind it.
     add_pass();
     passes = 2;
+    add_extra(2 * command_words, base_word(3, 2, stray_address()), "select_picture", "after_memory_reset");
+    reset_at_picture_end(case_pictures);
+    resets++;
+    end_damaged = u_mem.lost_at_reset > 0 ? 1 : 0;
+    lost_resets = lost_resets + end_damaged;
 
     // Two more passes, each with a memory reset before its first write burst.
     // The answers after the first reset fail, and so does a write response
@@ -1517,10 +2047,10 @@
     if (code_8 < lost_resets || code_8 > resets)
       fail($sformatf("%0d error pulses with code 8 for %0d resets, %0d of them with bursts unanswered",
                      code_8, resets, lost_resets));
-    if (pictures_damaged != 1 && !eco1_revision)
-      fail($sformatf("%0d pictures marked damaged, expected one", pictures_damaged));
-    if (pictures_damaged != 3 && eco1_revision)
-      fail($sformatf("%0d pictures marked damaged, expected three", pictures_damaged));
+    if (pictures_damaged != 1 + end_damaged && !eco1_revision)
+      fail($sformatf("%0d pictures marked damaged, expected %0d", pictures_damaged, 1 + end_damaged));
+    if (pictures_damaged != 3 + end_damaged && eco1_revision)
+      fail($sformatf("%0d pictures marked damaged, expected %0d", pictures_damaged, 3 + end_damaged));
     check_end(passes * case_pictures, 1'b1);
   endtask
 
@@ -1540,6 +2070,7 @@
     #1.9;
     rst_core_n = 1'b0;
     restart_streams();
+    add_extra(0, base_word(2, 3, stray_address()), "select_plane", "after_core_reset");
     if (eco1_revision)
       u_mem.hold_responses = 1'b1;
     add_pass();
@@ -1581,6 +2112,7 @@
     rst_core_n = 1'b0;
     rst_mem_n  = 1'b0;
     restart_streams();
+    add_extra(0, base_word(3, 3, stray_address()), "select_both", "after_both_resets");
     hold_reset();
     rst_core_n = 1'b1;
     rst_mem_n  = 1'b1;
@@ -1777,11 +2309,13 @@
       void'($urandom(seed));
     if (!$value$plusargs("revision=%s", revision_name))
       revision_name = "base";
-    if (revision_name != "base" && revision_name != "final" && revision_name != "eco1") begin
+    if (revision_name != "base" && revision_name != "final" && revision_name != "eco1" &&
+        revision_name != "eco2") begin
       fail($sformatf("unknown revision %s", revision_name));
       finish_run();
     end
-    eco1_revision  = revision_name == "eco1";
+    eco2_revision  = revision_name == "eco2";
+    eco1_revision  = revision_name == "eco1" || eco2_revision;
     final_revision = revision_name == "final" || eco1_revision;
 
     // Case folders, run in turn
@@ -1864,6 +2398,7 @@
     end
 
     power_on();
+    place_selects();
 
     case (test_name)
       "pictures":    if (eco1_revision) run_passes(2); else run_plain();
@@ -1885,7 +2420,7 @@
 
     if (test_name == "workload")
       report_figure();
-    if (eco1_revision)
+    if (eco1_revision || cases_wanted.size() > 0)
       check_cases();
     finish_run();
   end
