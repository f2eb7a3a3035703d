--- a/rtl/lsm_ahb_regs.sv
+++ b/rtl/lsm_ahb_regs.sv
@@ -81,18 +81,20 @@
 
   // AHB half of the bridge
   ahb_state_t  ahb_state;
-  logic        ahb_bridge_rst_n;
-  logic        core_in_reset;
+  logic        core_up;
+  logic        core_down;
   logic        transfer;
   logic        bad_transfer;
   logic [9:0]  held_addr;
   logic        held_write;
   logic [31:0] held_wdata;
   logic        req_toggle;
+  logic        ack_synced;
   logic        ack_seen;
 
   // Core half of the bridge
-  logic        core_bridge_rst_n;
+  logic        ahb_up;
+  logic        req_synced;
   logic        req_seen;
   logic        ack_toggle;
   logic        access;
@@ -116,33 +118,32 @@
   logic [31:0] unit_read;
   logic [31:0] offset_word [4];
 
-  assign core_in_reset = ~core_rst_ahb_n;
-  assign ahb_bridge_rst_n = rst_ahb_n & core_rst_ahb_n;
-  assign core_bridge_rst_n = rst_core_n & ahb_rst_core_n;
+  // Each reset acts only on its own half. The other half learns of it through a synchronizer, since a
+  // reset synchronizer's output asserts asynchronously and may drive reset pins alone.
+  lsm_sync u_core_up_sync (
+    .clk(clk_ahb),
+    .rst_n(rst_ahb_n),
+    .d(core_rst_ahb_n),
+    .q(core_up)
+  );
+
+  assign core_down = ~core_up;
 
   // Take a new transfer in any cycle that ends with HREADY high
   assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
-  assign bad_transfer = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00 || core_in_reset;
+  assign bad_transfer = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00 || core_down;
 
   always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
     if (!rst_ahb_n) begin
       ahb_state <= AhbIdle;
-      held_addr <= 10'h000;
-      held_write <= 1'b0;
-      held_wdata <= 32'h0;
       ahb_hrdata <= 32'h0;
     end else begin
       case (ahb_state)
         AhbData: begin
-          if (core_in_reset) begin
-            ahb_state <= AhbError1;
-          end else begin
-            ahb_state <= AhbWait;
-            held_wdata <= ahb_hwdata;
-          end
+          ahb_state <= core_down ? AhbError1 : AhbWait;
         end
         AhbWait: begin
-          if (core_in_reset) begin
+          if (core_down) begin
             ahb_state <= AhbError1;
           end else if (ack_seen == req_toggle) begin
             ahb_state <= resp_error ? AhbError1 : AhbDone;
@@ -157,8 +158,6 @@
             ahb_state <= AhbError1;
           end else if (transfer) begin
             ahb_state <= AhbData;
-            held_addr <= ahb_haddr[11:2];
-            held_write <= ahb_hwrite;
           end else begin
             ahb_state <= AhbIdle;
           end
@@ -167,47 +166,88 @@
     end
   end
 
+  // Hold the request for the core half. The AHB reset leaves it alone, so that a request the core half
+  // may be copying never changes under it.
+  always_ff @(posedge clk_ahb or negedge core_rst_ahb_n) begin
+    if (!core_rst_ahb_n) begin
+      held_addr <= 10'h000;
+      held_write <= 1'b0;
+      held_wdata <= 32'h0;
+    end else if (ahb_state == AhbData && !core_down) begin
+      held_wdata <= ahb_hwdata;
+    end else if (ahb_state != AhbData && ahb_state != AhbWait && ahb_state != AhbError1 && transfer && !bad_transfer) begin
+      held_addr <= ahb_haddr[11:2];
+      held_write <= ahb_hwrite;
+    end
+  end
+
   assign ahb_hreadyout = ahb_state == AhbIdle || ahb_state == AhbDone || ahb_state == AhbError2;
   assign ahb_hresp = ahb_state == AhbError1 || ahb_state == AhbError2;
 
-  // Toggle the request once the write data is held
-  always_ff @(posedge clk_ahb or negedge ahb_bridge_rst_n) begin
-    if (!ahb_bridge_rst_n) begin
+  // Toggle the request once the write data is held, and withdraw it while the core side is in reset
+  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
+    if (!rst_ahb_n) begin
+      req_toggle <= 1'b0;
+    end else if (core_down) begin
       req_toggle <= 1'b0;
-    end else if (ahb_state == AhbData && !core_in_reset) begin
+    end else if (ahb_state == AhbData) begin
       req_toggle <= ~req_toggle;
     end
   end
 
+  // Take the acknowledge one stage after the core-down flag, so that a core reset is always seen first
   lsm_sync u_ack_sync (
     .clk(clk_ahb),
-    .rst_n(ahb_bridge_rst_n),
+    .rst_n(rst_ahb_n),
     .d(ack_toggle),
-    .q(ack_seen)
+    .q(ack_synced)
   );
 
+  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
+    if (!rst_ahb_n) begin
+      ack_seen <= 1'b0;
+    end else begin
+      ack_seen <= ack_synced;
+    end
+  end
+
+  lsm_sync u_ahb_up_sync (
+    .clk(clk_core),
+    .rst_n(rst_core_n),
+    .d(ahb_rst_core_n),
+    .q(ahb_up)
+  );
+
+  // Take the request one stage after the AHB-up flag, so that an AHB reset is always seen first
   lsm_sync u_req_sync (
     .clk(clk_core),
-    .rst_n(core_bridge_rst_n),
+    .rst_n(rst_core_n),
     .d(req_toggle),
-    .q(req_seen)
+    .q(req_synced)
   );
 
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      req_seen <= 1'b0;
+    end else begin
+      req_seen <= req_synced;
+    end
+  end
+
   // Copy the held request into the core domain, then perform it a cycle later
-  always_ff @(posedge clk_core or negedge core_bridge_rst_n) begin
-    if (!core_bridge_rst_n) begin
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
       access <= 1'b0;
       access_write <= 1'b0;
       access_addr <= 10'h000;
       access_wdata <= 32'h0;
       ack_toggle <= 1'b0;
-      resp_rdata <= 32'h0;
-      resp_error <= 1'b0;
+    end else if (!ahb_up) begin
+      access <= 1'b0;
+      ack_toggle <= 1'b0;
     end else if (access) begin
       access <= 1'b0;
       ack_toggle <= ~ack_toggle;
-      resp_rdata <= access_write ? 32'h0 : read_data;
-      resp_error <= ~mapped | refused;
     end else if (req_seen != ack_toggle) begin
       access <= 1'b1;
       access_write <= held_write;
@@ -216,6 +256,17 @@
     end
   end
 
+  // Keep the response through a core reset, so that the AHB half never takes one that is changing
+  always_ff @(posedge clk_core or negedge ahb_rst_core_n) begin
+    if (!ahb_rst_core_n) begin
+      resp_rdata <= 32'h0;
+      resp_error <= 1'b0;
+    end else if (access) begin
+      resp_rdata <= access_write ? 32'h0 : read_data;
+      resp_error <= ~mapped | refused;
+    end
+  end
+
   // Decode the trigger unit window from 0x100
   assign unit_slot = access_addr[9:3] - 7'd8;
   assign unit_hit = access_addr[9:3] >= 7'd8 && unit_slot < 7'(TRIG_UNITS);
@@ -254,7 +305,7 @@
     mapped = 1'b1;
     read_data = 32'h0;
     case (access_addr)
-      AddrId: read_data = 32'h4C53_4D02;
+      AddrId: read_data = 32'h4C53_4D03;
       AddrCtrl: read_data[1:0] = {arm_required, trig_enable};
       AddrWindow: read_data = {7'h00, post, 7'h00, pre};
       AddrStatus: read_data[5:0] = {sending, bist_fail, bist_done, bist_busy, armed, event_busy};
--- a/rtl/lsm_capture.sv
+++ b/rtl/lsm_capture.sv
@@ -75,10 +75,13 @@
     end
   end
 
-  // Compare on the free-running clock, since pre can change while stopped
+  // Compare on the free-running clock, since pre can change while stopped. A re-arm clears the count at
+  // this edge, so the flag takes the cleared count's result.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       filled <= 1'b0;
+    end else if (rearm) begin
+      filled <= pre == '0;
     end else begin
       filled <= written >= pre;
     end
