cfg_bridge.sv after the freeze, as changed for the rst_n crossing
--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -66,19 +66,21 @@ module cfg_bridge (
 );
 
   // Synchronize the requests
+  // Both handshakes reset with hresetn alone, like their hclk side. They keep running while rst_n is low,
+  // so the held copy and the snapshot stay fresh through that reset.
   logic cfg_req_sync;
   logic sts_req_sync;
 
   sync_bits u_cfg_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (hrst_n),
     .d     (cfg_req),
     .q     (cfg_req_sync)
   );
 
   sync_bits u_sts_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (hrst_n),
     .d     (sts_req),
     .q     (sts_req_sync)
   );
@@ -88,21 +90,25 @@ module cfg_bridge (
 
   assign cfg_copy = cfg_req_sync && !cfg_ack;
 
+  always_ff @(posedge clk) begin
+    if (!hrst_n) begin
+      cfg_ack <= 1'b0;
+    end else begin
+      cfg_ack <= cfg_req_sync;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_ack    <= 1'b0;
       configured <= 1'b0;
       lvq_en     <= 1'b0;
       boq_en     <= 1'b0;
       scb_en     <= 1'b0;
-    end else begin
-      cfg_ack <= cfg_req_sync;
-      if (cfg_copy) begin
-        configured <= 1'b1;
-        lvq_en     <= cfg_lvq_en;
-        boq_en     <= cfg_boq_en;
-        scb_en     <= cfg_scb_en;
-      end
+    end else if (cfg_copy) begin
+      configured <= 1'b1;
+      lvq_en     <= cfg_lvq_en;
+      boq_en     <= cfg_boq_en;
+      scb_en     <= cfg_scb_en;
     end
   end
 
@@ -118,31 +124,46 @@ module cfg_bridge (
     end
   end
 
-  // Arm an injection when the register block flips its arm toggle
-  // The fields follow every copy, so a new arming replaces one that is still pending. The toggle flips one
-  // cycle after the new fields, and only if the retire capture has taken the old injection by then, so an
-  // old injection taken with the old fields at the copy edge still leaves the new one armed.
-  // The first copy after rst_n only loads the toggle, so an old arming is not replayed.
+  // Follow the arm toggle through every copy
+  // rst_n cancels what the clk side has armed, but an arming copied while rst_n is low waits and is armed
+  // as the reset ends, so it reaches the first entry written after the reset.
   logic inj_arm_seen;
-  logic inj_retry;
-  logic arm_event;
+  logic arm_change;
+  logic arm_waiting;
 
-  assign arm_event = cfg_copy && configured && (cfg_inj_arm != inj_arm_seen);
+  assign arm_change = cfg_copy && (cfg_inj_arm != inj_arm_seen);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!hrst_n) begin
       inj_arm_seen <= 1'b0;
-      inj_retry    <= 1'b0;
-      inj_toggle   <= 1'b0;
-    end else if (!hrst_n) begin
-      inj_arm_seen <= 1'b0;
-      inj_retry    <= 1'b0;
-      inj_toggle   <= inj_done_toggle;
+      arm_waiting  <= 1'b0;
     end else begin
       if (cfg_copy) begin
         inj_arm_seen <= cfg_inj_arm;
       end
-      inj_retry <= arm_event;
+      if (!rst_n) begin
+        arm_waiting <= arm_waiting || arm_change;
+      end else begin
+        arm_waiting <= 1'b0;
+      end
+    end
+  end
+
+  // Arm an injection
+  // The fields follow every copy, so a new arming replaces one that is still pending. The toggle flips one
+  // cycle after the new fields, and only if the retire capture has taken the old injection by then, so an
+  // old injection taken with the old fields at the copy edge still leaves the new one armed.
+  logic inj_retry;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      inj_retry  <= 1'b0;
+      inj_toggle <= 1'b0;
+    end else if (!hrst_n) begin
+      inj_retry  <= 1'b0;
+      inj_toggle <= inj_done_toggle;
+    end else begin
+      inj_retry <= arm_change || arm_waiting;
       if (inj_retry && inj_toggle == inj_done_toggle) begin
         inj_toggle <= !inj_toggle;
       end
@@ -156,7 +177,7 @@ module cfg_bridge (
   assign sts_copy = sts_req_sync && !sts_ack;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!hrst_n) begin
       sts_ack <= 1'b0;
     end else begin
       sts_ack <= sts_req_sync;
@@ -182,7 +203,7 @@ module cfg_bridge (
     sts_l2_held     <= l2_held;
     sts_link_ready  <= link_ready;
     sts_configured  <= configured;
-    sts_inj_pending <= inj_retry || (inj_toggle != inj_done_toggle);
+    sts_inj_pending <= arm_waiting || inj_retry || (inj_toggle != inj_done_toggle);
   end
 
 endmodule
