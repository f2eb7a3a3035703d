--- a/tb/lsm_ref_pkg.sv
+++ b/tb/lsm_ref_pkg.sv
@@ -253,6 +253,7 @@
     logic [5:0] candidate;
     logic [1:0] candidate_count;
     logic [2:0] error_run;
+    logic [1:0] drop_delay;
   } lock_state_t;
 
   localparam lock_state_t LOCK_RESET = '0;
@@ -266,6 +267,7 @@
     next = state;
     q = lowest_position(commas);
     if (!state.locked) begin
+      next.drop_delay = 0;
       if (q >= 0) begin
         next.locked = 1'b1;
         next.offset = q[5:0];
@@ -275,6 +277,21 @@
       return next;
     end
 
+    // Count errored words in a row, in two bits as the decoder does
+    if (word_err) next.error_run = (state.error_run + 3'd1) % 3'd4;
+    else next.error_run = 0;
+
+    // The fourth errored word in a row drops lock two windows later, since the decoder sees the word after
+    // the comma search has moved on; the drop takes the place of the rules in its window
+    if (state.drop_delay == 2'd1) begin
+      next.locked = 1'b0;
+      next.drop_delay = 0;
+      next.candidate_count = 0;
+      return next;
+    end
+    if (state.drop_delay != 0) next.drop_delay = state.drop_delay - 2'd1;
+    if (word_err && state.error_run == 3'd3) next.drop_delay = 2'd2;
+
     // Confirm or count towards a relock
     if (commas[state.offset]) begin
       next.candidate_count = 0;
@@ -290,15 +307,6 @@
         next.candidate_count = 0;
       end
     end
-
-    // Drop lock after four errored words in a row
-    if (word_err) next.error_run = (state.error_run == 7) ? 3'd7 : state.error_run + 1;
-    else next.error_run = 0;
-    if (next.error_run >= 4) begin
-      next.locked = 1'b0;
-      next.error_run = 0;
-      next.candidate_count = 0;
-    end
     return next;
   endfunction
 
@@ -498,7 +506,7 @@
   localparam int U_TPRES = 24;
   localparam int U_TCOUNT = 28;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4D03;
 
   localparam int CTRL_TRIG_EN = 0;
   localparam int CTRL_ARM_REQ = 1;
--- a/tb/lsm_tb.sv
+++ b/tb/lsm_tb.sv
@@ -153,11 +153,16 @@
   always @(posedge clk_core) cyc <= cyc + 1;
   always @(posedge clk_ahb) ahb_cyc <= ahb_cyc + 1;
 
-  // Rising edges of clk_ahb since rst_ahb_n rose, up to 3
+  // Rising edges of clk_ahb since each reset pin rose, up to 5
   int ahb_edges_since_release = 0;
+  int ahb_edges_since_core_release = 0;
   always @(posedge clk_ahb or negedge rst_ahb_n) begin
     if (!rst_ahb_n) ahb_edges_since_release <= 0;
-    else if (ahb_edges_since_release < 3) ahb_edges_since_release <= ahb_edges_since_release + 1;
+    else if (ahb_edges_since_release < 5) ahb_edges_since_release <= ahb_edges_since_release + 1;
+  end
+  always @(posedge clk_ahb or negedge rst_core_n) begin
+    if (!rst_core_n) ahb_edges_since_core_release <= 0;
+    else if (ahb_edges_since_core_release < 5) ahb_edges_since_core_release <= ahb_edges_since_core_release + 1;
   end
 
   // ---------------------------------------------------------------
@@ -384,6 +389,7 @@
   lock_state_t lock_now [LINKS];
   rd_t model_rd [LINKS];
   logic [5:0] model_rd_offset [LINKS];
+  bit model_rd_locked [LINKS];
   logic [79:0] window_ring [LINKS][8];
   bit quiet_ring [LINKS][8];
   lock_state_t state_ring [LINKS][8];
@@ -391,6 +397,7 @@
   longint window_count [LINKS];
   rd_t shift_rd [LINKS][SHIFTS];
   logic [5:0] shift_offset [LINKS][SHIFTS];
+  bit shift_locked [LINKS][SHIFTS];
   link_expect_t expect_ring [LINKS][8][SHIFTS];
   longint expect_edge [LINKS][8];
   int stable_windows [LINKS];
@@ -422,9 +429,11 @@
     lock_now[l] = LOCK_RESET;
     model_rd[l] = RD_UNKNOWN;
     model_rd_offset[l] = '0;
+    model_rd_locked[l] = 1'b0;
     for (int k = 0; k < SHIFTS; k++) begin
       shift_rd[l][k] = RD_UNKNOWN;
       shift_offset[l][k] = '0;
+      shift_locked[l][k] = 1'b0;
     end
     stable_windows[l] = 0;
     tx_records[l].delete();
@@ -459,8 +468,10 @@
         word = decoded_ring[l][r];
       end else begin
         state = state_ring[l][int'((j + k - CENTRE) % 8)];
-        if (state.offset != shift_offset[l][k]) shift_rd[l][k] = RD_UNKNOWN;
+        // The disparity is unknown after an offset change and whenever the link locks
+        if (state.offset != shift_offset[l][k] || (state.locked && !shift_locked[l][k])) shift_rd[l][k] = RD_UNKNOWN;
         shift_offset[l][k] = state.offset;
+        shift_locked[l][k] = state.locked;
         rd = shift_rd[l][k];
         word = decode_word(align_word(window_ring[l][r], state.offset), rd);
         shift_rd[l][k] = rd;
@@ -489,8 +500,9 @@
     state_ring[l][r] = lock_now[l];
 
     if (!quiet) begin
-      if (lock_now[l].offset != model_rd_offset[l]) model_rd[l] = RD_UNKNOWN;
+      if (lock_now[l].offset != model_rd_offset[l] || (lock_now[l].locked && !model_rd_locked[l])) model_rd[l] = RD_UNKNOWN;
       model_rd_offset[l] = lock_now[l].offset;
+      model_rd_locked[l] = lock_now[l].locked;
       rd = model_rd[l];
       word = decode_word(align_word(window, lock_now[l].offset), rd);
       if (lock_now[l].locked) for (int i = 0; i < 4; i++) symbol_seen[align_word(window, lock_now[l].offset)[10*i +: 10]] = 1'b1;
@@ -733,6 +745,14 @@
   longint last_t = -1;
   logic [7:0] last_freeze [LINKS];
   logic [7:0] last_stop [LINKS];
+
+  // Continuous requests: events are taken as they come, and each link's fill is judged from F and S
+  bit free_events = 1'b0;
+  bit fill_judge = 1'b0;
+  bit fill_stop_known [LINKS];
+  int fill_stop [LINKS];
+  int fill_words_min = 1 << 30;
+  int fill_events = 0;
   longint last_trigger_edge [LINKS];
   longint last_trailer_edge = -1;
   longint last_start_edge = -1;
@@ -911,6 +931,9 @@
         end
         mon_number = d[23:0];
         mon_start_edge = valid_since;
+        if (events_expected.size() == 0 && free_events) begin
+          expect_event((cyc > 3000) ? cyc - 3000 : 0, cyc, 16'h0001);
+        end
         if (events_expected.size() == 0) begin
           report_error($sformatf("event %0d sent without an accepted trigger", d[23:0]));
           mon_known = 1'b0;
@@ -960,6 +983,19 @@
         offset_expected = mon_known ? int'(mon_event.offsets[5*mon_link +: 5]) : int'(d[4:0]);
         last_freeze[mon_link] = d[23:16];
         last_stop[mon_link] = d[15:8];
+        // The trigger word is written 4 edges after the match edge m, and a re-armed link writes from its
+        // last stop pointer on, so the link had written F - S_prev - 3 words before the accepting cycle.
+        if (fill_judge && fill_stop_known[mon_link]) begin
+          int words;
+          words = (int'(last_freeze[mon_link]) - fill_stop[mon_link] + DEPTH) % DEPTH - 3;
+          if (words < mon_pre) begin
+            report_error($sformatf("event %0d: link %0d had written %0d words since its re-arm when the trigger was accepted, pre is %0d",
+                                   mon_number, mon_link, words, mon_pre));
+          end
+          if (words < fill_words_min) fill_words_min = words;
+        end
+        fill_stop[mon_link] = int'(last_stop[mon_link]);
+        fill_stop_known[mon_link] = 1'b1;
         locked_expected = mon_lock_bit(d[7], entered_from, valid_since);
         if (d !== link_header(mon_link, d[23:16], stop_pointer(d[23:16], mon_post), offset_expected, locked_expected)) begin
           report_error($sformatf("event %0d: link header %h, expected %h", mon_number, d,
@@ -1620,6 +1656,7 @@
     reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked");
     test_near_misses();
     test_relock_candidates();
+    test_single_form_commas();
   endtask
 
   // One window with a comma at q1, then three at q2, where q1 and q2 differ in one bit, bit l % 6 on
@@ -1723,6 +1760,68 @@
     reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the near-miss commas");
   endtask
 
+  // Each K28.5 form alone locks an unlocked link, at every position of the search window. For each
+  // form and position, six zero words drop lock on every link, then one window holds a comma of that
+  // form at that position, with filler words behind it, which are valid at every offset. Each link
+  // must be locked at that position in the model, and in LOCKED while the filler words run.
+  task automatic test_single_form_commas();
+    int commas;
+    logic [9:0] form;
+    string name;
+    logic [31:0] locked;
+    logic [15:0] missed_links;
+    int missed_pairs;
+    string summary;
+
+    missed_links = '0;
+    missed_pairs = 0;
+    comma_percent = 0;
+    wait_cycles(4);
+    for (int n = loop_zero; n < 2 * OFFSETS; n++) begin
+      int position;
+      position = n % OFFSETS;
+      form = (n < OFFSETS) ? K28_5_NEG : K28_5_POS;
+      name = (n < OFFSETS) ? "negative" : "positive";
+      if (position == 0) note($sformatf("K28.5 with %s disparity alone locks every link at each of the %0d positions", name, OFFSETS));
+      commas = 0;
+      for (int l = loop_zero; l < LINKS; l++) begin
+        repeat (6) raw_queue[l].push_back('0);
+        commas += queue_pattern(l, form, position);
+        repeat (36) raw_queue[l].push_back(FILLER);
+      end
+      if (commas != LINKS) report_error($sformatf("the windows of one comma each hold %0d commas, not %0d", commas, LINKS));
+      while (raw_queue[0].size() > 30) wait_cycles(1);
+      for (int l = loop_zero; l < LINKS; l++) begin
+        if (!lock_now[l].locked || lock_now[l].offset != position) begin
+          report_error($sformatf("link %0d: the model is not locked at %0d after one comma", l, position));
+        end
+      end
+      reg_read(A_LOCKED, locked);
+      if (locked !== 32'h0000_FFFF) begin
+        report_error($sformatf("every link locked at position %0d by a K28.5 with %s disparity alone: LOCKED reads %h",
+                               position, name, locked));
+        missed_links |= ~locked[15:0];
+        missed_pairs++;
+      end
+      if (raw_queue[0].size() == 0) report_error($sformatf("the filler words ran out before LOCKED was read at position %0d", position));
+    end
+    // The summary is printed even past the limit of printed errors
+    if (missed_pairs > 0) begin
+      summary = $sformatf("single-form commas: links %h not locked at %0d of %0d form and position pairs",
+                          missed_links, missed_pairs, 2 * OFFSETS);
+      report_error(summary);
+      if (errors > max_prints) $display("ERROR cycle %0d: %s", cyc, summary);
+    end
+    // Drop the last lock, whose position may be off the symbol grid, and lock on the payload again
+    for (int l = loop_zero; l < LINKS; l++) repeat (6) raw_queue[l].push_back('0);
+    while (raw_queue[0].size() > 0) wait_cycles(1);
+    wait_cycles(4);
+    comma_percent = 30;
+    wait_locked(200);
+    wait_cycles(24);
+    reg_expect(A_LOCKED, 32'h0000_FFFF, 32'hFFFF_FFFF, "every link locked after the single-form commas");
+  endtask
+
   // ---------------------------------------------------------------
   // Run: code table, errors and lock
   // ---------------------------------------------------------------
@@ -2361,6 +2460,7 @@
 
   task automatic test_refused();
     localparam int PRE = 200;
+    logic [31:0] refused_now;
     longint t;
     longint e0;
     longint fill;
@@ -2449,6 +2549,30 @@
     expect_event(t, t, 16'h0001);
     wait_events(done + 1, 4000);
     check_counts("after BIST");
+
+    note("a request in every cycle with pre 2 and post 0, DAQ ready in 80% of the cycles");
+    set_window(2, 0);
+    set_all_offsets(0);
+    unit_clear(0);
+    wait_cycles(40);
+    done = events_done;
+    for (int l = 0; l < LINKS; l++) fill_stop_known[l] = 1'b0;
+    fill_words_min = 1 << 30;
+    ready_percent = 80;
+    free_events = 1'b1;
+    fill_judge = 1'b1;
+    reg_write(unit_addr(0, U_TCTRL), 32'h1);
+    wait_events(done + 400, 80000);
+    reg_write(unit_addr(0, U_TCTRL), 32'h0);
+    wait_stream_idle(400);
+    free_events = 1'b0;
+    fill_judge = 1'b0;
+    ready_percent = 100;
+    note($sformatf("%0d events, fewest words written on a link before the accepting cycle %0d",
+                   events_done - done, fill_words_min));
+    reg_read(A_REFUSED, refused_now);
+    exp_refused = int'(refused_now);
+    check_counts("after the requests in every cycle");
   endtask
 
   // ---------------------------------------------------------------
@@ -2535,21 +2659,21 @@
     return value & reg_rw_mask(unit_addr(0, U_TBX));
   endfunction
 
-  // A write right after the release must be performed with OKAY or refused with ERROR
+  // A write in the first address phase that the slave takes after the release must be performed with OKAY
   task automatic first_access(input logic [11:0] addr, input logic [31:0] value, input string what);
     logic [31:0] unused;
     logic [31:0] old;
     int resp;
     old = shadow[addr >> 2];
-    // Start in the first address phase after the AHB reset has ended
-    if (ahb_edges_since_release < 2) begin
-      while (ahb_edges_since_release < 2) @(negedge clk_ahb);
+    // Start in the address phase that ends at the fifth rising edge after the later reset pin rose
+    if (ahb_edges_since_release < 4 || ahb_edges_since_core_release < 4) begin
+      while (ahb_edges_since_release < 4 || ahb_edges_since_core_release < 4) @(negedge clk_ahb);
       #5;
     end
     ahb_transfer(addr, 1'b1, value, 3'd2, 1'b1, unused, resp);
     if (resp == RESP_OKAY) begin
       shadow_write(addr, value);
-    end else if (resp != RESP_ERROR) begin
+    end else begin
       report_error($sformatf("%s: first access after the release ended with response %0d", what, resp));
     end
     reg_expect(addr, (resp == RESP_OKAY) ? value : old, reg_rw_mask(addr),
@@ -2719,8 +2843,11 @@
         join
 
         // Response against the cycle of the reset
+        // The AHB side sees a core reset two cycles after the pin, so an acknowledge already on its way
+        // completes the transfer.
         if (reset_core) begin
-          if (j < done && resp != RESP_ERROR) report_error($sformatf("core reset in cycle %0d of a write: response %0d, expected ERROR", j, resp));
+          if (j < done - 2 && resp != RESP_ERROR) report_error($sformatf("core reset in cycle %0d of a write: response %0d, expected ERROR", j, resp));
+          if (j < done && resp != RESP_ERROR && resp != RESP_OKAY) report_error($sformatf("core reset in cycle %0d of a write: response %0d", j, resp));
           if (j >= done && resp != RESP_OKAY) report_error($sformatf("core reset after a write: response %0d", resp));
         end else begin
           if (j <= done && resp != RESP_ABANDONED) report_error($sformatf("AHB reset in cycle %0d of a write: response %0d", j, resp));
