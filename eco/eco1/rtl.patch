--- a/rtl/lsm_drain_arb.sv
+++ b/rtl/lsm_drain_arb.sv
@@ -9,6 +9,7 @@
   input  logic        scan_en,
   input  logic        event_busy,
   input  logic [31:0] link_state,
+  input  logic [15:0] link_locked,
   input  logic [23:0] event_number,
   input  logic [31:0] event_orbit,
   input  logic [11:0] event_bx,
@@ -320,7 +321,7 @@
       FmtLinkHeader: begin
         push = in_ready & head_valid;
         pop = push;
-        push_data = {4'hA, fmt_link, head[7:0], head[15:8], 3'h0, link_offset};
+        push_data = {4'hA, fmt_link, head[7:0], head[15:8], link_locked[fmt_link], 2'h0, link_offset};
         if (push) begin
           fmt_next = FmtWordA;
         end
--- a/rtl/lsm_top.sv
+++ b/rtl/lsm_top.sv
@@ -261,6 +261,7 @@
     .scan_en(scan_en),
     .event_busy(event_busy),
     .link_state(link_state),
+    .link_locked(link_locked),
     .event_number(event_number),
     .event_orbit(event_orbit),
     .event_bx(event_bx),
--- a/rtl/lsm_ahb_regs.sv
+++ b/rtl/lsm_ahb_regs.sv
@@ -254,7 +254,7 @@
     mapped = 1'b1;
     read_data = 32'h0;
     case (access_addr)
-      AddrId: read_data = 32'h4C53_4D01;
+      AddrId: read_data = 32'h4C53_4D02;
       AddrCtrl: read_data[1:0] = {arm_required, trig_enable};
       AddrWindow: read_data = {7'h00, post, 7'h00, pre};
       AddrStatus: read_data[5:0] = {sending, bist_fail, bist_done, bist_busy, armed, event_busy};
