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
@@ -733,6 +738,14 @@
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
@@ -911,6 +924,9 @@
         end
         mon_number = d[23:0];
         mon_start_edge = valid_since;
+        if (events_expected.size() == 0 && free_events) begin
+          expect_event((cyc > 3000) ? cyc - 3000 : 0, cyc, 16'h0001);
+        end
         if (events_expected.size() == 0) begin
           report_error($sformatf("event %0d sent without an accepted trigger", d[23:0]));
           mon_known = 1'b0;
@@ -960,6 +976,19 @@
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
@@ -2361,6 +2390,7 @@
 
   task automatic test_refused();
     localparam int PRE = 200;
+    logic [31:0] refused_now;
     longint t;
     longint e0;
     longint fill;
@@ -2449,6 +2479,30 @@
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
@@ -2535,21 +2589,21 @@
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
@@ -2719,8 +2773,11 @@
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
