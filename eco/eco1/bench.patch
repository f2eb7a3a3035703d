--- a/tb/lsm_ref_pkg.sv
+++ b/tb/lsm_ref_pkg.sv
@@ -449,13 +449,14 @@
     return {7'h0, q, 7'h0, p};
   endfunction
 
+  // Bit 7 is the link's lock flag, as the LOCKED register gives it
   function automatic logic [31:0] link_header(int link, logic [7:0] freeze_point, logic [7:0] stop_pointer,
-                                              int offset);
+                                              int offset, bit locked);
     logic [3:0] l;
     logic [4:0] o;
     l = link[3:0];
     o = offset[4:0];
-    return {LINK_TAG, l, freeze_point, stop_pointer, 3'h0, o};
+    return {LINK_TAG, l, freeze_point, stop_pointer, locked, 2'h0, o};
   endfunction
 
   function automatic logic [31:0] trailer_beat(int unsigned number);
@@ -497,7 +498,7 @@
   localparam int U_TPRES = 24;
   localparam int U_TCOUNT = 28;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4D02;
 
   localparam int CTRL_TRIG_EN = 0;
   localparam int CTRL_ARM_REQ = 1;
--- a/tb/lsm_tb.sv
+++ b/tb/lsm_tb.sv
@@ -11,6 +11,11 @@
   localparam int SETTLE = 16;
   // Time from zero to the power-on reset, long enough for every reset synchronizer to fill
   localparam int POWER_ON_NS = 100;
+  // A lock taken from the window sampled at edge se shows first in a link header that enters the output stage
+  // at edge se + 3. A loss of lock shows two cycles later, after its errored word has passed the decoder, so a
+  // change in the two windows before that edge may give either value.
+  localparam int LOCK_TO_HEADER = 3;
+  localparam int LOCK_SPREAD = 2;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_ERROR = 1;
@@ -180,6 +185,7 @@
   bit comma_block [LINKS];
   tx_symbol_t directed [LINKS][$];
   logic [39:0] raw_queue [LINKS][$];
+  logic [39:0] scheduled_raw [LINKS][longint];
   tx_record_t tx_records [LINKS][$];
   int comma_percent = 25;
   int control_percent = 2;
@@ -282,6 +288,13 @@
   function automatic logic [39:0] draw_raw(int l, longint e, bit quiet);
     logic [39:0] raw;
     int used;
+    // Scheduled raw words stand in for the line at their own sample edge
+    if (scheduled_raw[l].exists(e + 1)) begin
+      raw = scheduled_raw[l][e + 1];
+      scheduled_raw[l].delete(e + 1);
+      tx_records[l].delete();
+      return raw;
+    end
     // Queued raw words stand in for the line, which resumes at the same bit phase
     if (raw_queue[l].size() > 0) begin
       tx_records[l].delete();
@@ -399,6 +412,7 @@
 
   logic [35:0] hist_word [LINKS][HISTORY];
   logic [1:0] hist_flags [LINKS][HISTORY];
+  bit hist_locked [LINKS][HISTORY];
 
   function automatic int hidx(longint e);
     return int'(((e % HISTORY) + HISTORY) % HISTORY);
@@ -503,6 +517,7 @@
                  lock_now[l].locked, lock_now[l].offset);
       end
     end
+    hist_locked[l][hidx(se)] = lock_now[l].locked;
     window_count[l]++;
     expect_delayed(l, se);
   endfunction
@@ -739,6 +754,15 @@
   bit prev_stalled = 1'b0;
   longint beat_valid_since = 0;
   longint beats_taken = 0;
+  longint prev_beat_since = -1;
+  longint prev_beat_taken = -1;
+
+  // Lock bits of the link headers
+  int lock_headers = 0;
+  int lock_headers_unlocked = 0;
+  int lock_headers_window = 0;
+  longint header_entered [LINKS];
+  logic header_lock [LINKS];
 
   // Buffer word w of the current link's window, from the history
   function automatic logic [47:0] mon_expected_word(int w);
@@ -843,8 +867,27 @@
                    mon_number, mon_pre, mon_post, drain_last));
   endfunction
 
-  function automatic void mon_beat_in(logic [31:0] d, logic last, longint h, longint valid_since);
+  // Lock bit of the current link's header: the model's lock state LOCK_TO_HEADER cycles before the header
+  // entered the output stage, or the header's own bit where the link's lock changed inside the window
+  function automatic bit mon_lock_bit(logic seen, longint entered_from, longint entered_to);
+    longint newest;
+    newest = entered_to - LOCK_TO_HEADER;
+    header_entered[mon_link] = entered_to;
+    header_lock[mon_link] = seen;
+    lock_headers++;
+    for (longint se = entered_from - LOCK_TO_HEADER - LOCK_SPREAD + 1; se <= newest; se++) begin
+      if (hist_locked[mon_link][hidx(se)] != hist_locked[mon_link][hidx(se - 1)]) begin
+        lock_headers_window++;
+        return seen === 1'b1;
+      end
+    end
+    if (!hist_locked[mon_link][hidx(newest)]) lock_headers_unlocked++;
+    return hist_locked[mon_link][hidx(newest)];
+  endfunction
+
+  function automatic void mon_beat_in(logic [31:0] d, logic last, longint h, longint valid_since, longint entered_from);
     int offset_expected;
+    bit locked_expected;
     beats_taken++;
     if (expect_marker) begin
       if (d !== RESET_MARKER || last !== 1'b1) begin
@@ -917,9 +960,11 @@
         offset_expected = mon_known ? int'(mon_event.offsets[5*mon_link +: 5]) : int'(d[4:0]);
         last_freeze[mon_link] = d[23:16];
         last_stop[mon_link] = d[15:8];
-        if (d !== link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected)) begin
+        locked_expected = mon_lock_bit(d[7], entered_from, valid_since);
+        if (d !== link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected, locked_expected)) begin
           report_error($sformatf("event %0d: link header %h, expected %h", mon_number, d,
-                                 link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected)));
+                                 link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected,
+                                             locked_expected)));
         end
         if (mon_known && mon_t_known) mon_trigger_edge = trigger_write_edge(mon_t + 1, offset_expected);
         mon_word = 0;
@@ -989,6 +1034,7 @@
     logic [31:0] d;
     logic last;
     bit ready;
+    longint entered_from;
     v = daq_tvalid;
     d = daq_tdata;
     last = daq_tlast;
@@ -996,6 +1042,7 @@
       if (v !== 1'b0 && core_reset_cycles > 1) report_error("daq_tvalid not low during core reset");
       prev_stalled = 1'b0;
       prev_tvalid = 1'b0;
+      prev_beat_taken = -1;
       daq_tready = ready_policy(e);
       return;
     end
@@ -1007,7 +1054,12 @@
     ready = ready_policy(e);
     daq_tready = ready;
     if (v === 1'b1 && ready) begin
-      mon_beat_in(d, last, e + 1, beat_valid_since);
+      // A beat that follows a stalled one without a gap may have waited in the skid entry since the edge
+      // after that one showed
+      entered_from = (beat_valid_since == prev_beat_taken) ? prev_beat_since + 1 : beat_valid_since;
+      mon_beat_in(d, last, e + 1, beat_valid_since, entered_from);
+      prev_beat_since = beat_valid_since;
+      prev_beat_taken = e + 1;
       beat_valid_since = e + 1;
       prev_stalled = 1'b0;
     end else begin
@@ -1725,6 +1777,37 @@
     return 10'h000;
   endfunction
 
+  // Four zero words, invalid at every offset, whose last is sampled at edge se
+  function automatic void schedule_drop(int l, longint se);
+    for (longint e = se - 3; e <= se; e++) scheduled_raw[l][e] = '0;
+  endfunction
+
+  // A comma at the given offset in the window sampled at edge se, then two filler words
+  function automatic void schedule_comma(int l, longint se, int offset);
+    logic [79:0] window;
+    window = {FILLER, FILLER};
+    window[offset +: 10] = K28_5_NEG;
+    scheduled_raw[l][se - 1] = window[39:0];
+    scheduled_raw[l][se] = window[79:40];
+    scheduled_raw[l][se + 1] = FILLER;
+    scheduled_raw[l][se + 2] = FILLER;
+  endfunction
+
+  // Print each link's lock change nearest its header, in cycles before the header's entry
+  function automatic void note_lock_distances();
+    for (int l = 0; l < LINKS; l++) begin
+      longint changed;
+      changed = -1;
+      for (longint se = header_entered[l] - 12; se <= header_entered[l] + 4; se++) begin
+        if (hist_locked[l][hidx(se)] != hist_locked[l][hidx(se - 1)]) changed = se;
+      end
+      if (changed < 0) note($sformatf("link %0d: no lock change near its header, header bit %b", l, header_lock[l]));
+      else note($sformatf("link %0d: %s in the window sampled %0d cycles before its header entered, header bit %b", l,
+                          hist_locked[l][hidx(changed)] ? "lock" : "loss of lock", header_entered[l] - changed,
+                          header_lock[l]));
+    end
+  endfunction
+
   task automatic test_code();
     int offset_before [LINKS];
     int second_windows_before [LINKS];
@@ -1872,6 +1955,69 @@
     comma_percent = 25;
     wait_cycles(40);
     reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the slip");
+    test_header_lock();
+  endtask
+
+  // A window of one word gives a link header every three cycles
+  task automatic test_header_lock();
+    longint t;
+    longint from_trigger [LINKS];
+    int done;
+    int unlocked_before;
+    int window_before;
+
+    note("lock bit of the link headers: link 3 unlocked through a whole drain");
+    arm_basic(1, 0);
+    set_all_offsets(0);
+    comma_block[3] = 1'b1;
+    wait_cycles(4);
+    schedule_drop(3, cyc + 6);
+    wait_cycles(40);
+    if (lock_now[3].locked) report_error("link 3 still locked in the model after the zero words");
+    done = events_done;
+    unlocked_before = lock_headers_unlocked;
+    t = pulse_trigger(2);
+    expect_event(t, t, 16'h0001);
+    wait_events(done + 1, 2000);
+    if (lock_headers_unlocked == unlocked_before) report_error("no header of an unlocked link was checked");
+    reg_expect(A_LOCKED, 32'h0000_FFF7, 32'hFFFF_FFFF, "link 3 unlocked through the drain");
+    for (int l = 0; l < LINKS; l++) from_trigger[l] = header_entered[l] - t;
+    comma_block[3] = 1'b0;
+    wait_locked(200);
+
+    // Even links lock at their scheduled comma and odd links lose lock at their fourth zero word, each at its
+    // own distance from its header, from seven cycles before its entry to the entry itself
+    note("lock bit of the link headers: a lock or a loss of lock near each link's header");
+    for (int l = 0; l < LINKS; l++) comma_block[l] = 1'b1;
+    wait_cycles(4);
+    for (int l = 0; l < LINKS; l += 2) schedule_drop(l, cyc + 6);
+    wait_cycles(40);
+
+    // Slip the unlocked lines by one bit, so that each locks at a new offset, where the model starts its running
+    // disparity afresh as the decoder does; the comma upsets the disparity of the line that follows
+    for (int l = 0; l < LINKS; l += 2) begin
+      if (lock_now[l].locked) report_error($sformatf("link %0d still locked in the model", l));
+      pending_slip[l] = 1;
+    end
+    wait_cycles(4);
+    done = events_done;
+    window_before = lock_headers_window;
+    t = pulse_trigger(2);
+    for (int l = 0; l < LINKS; l++) begin
+      longint se;
+      se = t + from_trigger[l] - LOCK_TO_HEADER - 4 + l / 2;
+      if (l % 2 == 0) schedule_comma(l, se, (lock_now[l].offset + 1) % OFFSETS);
+      else schedule_drop(l, se);
+    end
+    expect_event(t, t, 16'h0001);
+    wait_events(done + 1, 2000);
+    note_lock_distances();
+    if (lock_headers_window == window_before) report_error("no header was judged by the lock window");
+    wait_cycles(12);
+    for (int l = 0; l < LINKS; l++) comma_block[l] = 1'b0;
+    wait_locked(200);
+    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the header lock changes");
+    check_counts("header lock");
   endtask
 
   // ---------------------------------------------------------------
@@ -2994,6 +3140,10 @@
     end
     if (freeze_max >= 0) $display("FIGURE freeze_latency_cycles %0d", freeze_max);
     note($sformatf("%0d decoded words and %0d events checked, %0d beats", link_words_checked, events_done, beats_taken));
+    if (lock_headers > 0) begin
+      note($sformatf("%0d link headers checked for lock, %0d of unlocked links, %0d judged by the window", lock_headers,
+                     lock_headers_unlocked, lock_headers_window));
+    end
     if (shift_used[0] + shift_used[1] + shift_used[3] + shift_used[4] > 0) begin
       note($sformatf("words that matched a lock change moved by -2, -1, +1, +2 words: %0d %0d %0d %0d",
                      shift_used[0], shift_used[1], shift_used[3], shift_used[4]));
