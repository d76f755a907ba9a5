--- a/rtl/mcs_cfg_cdc.sv
+++ b/rtl/mcs_cfg_cdc.sv
@@ -243,11 +243,39 @@
     end
   end
 
+  // BIST FIELDS AFTER A START
+  // A capture after the start's acknowledge may still carry a snapshot launched before
+  // the start reached ck_mc; the second one cannot. A ck_mc reset waits instead for the
+  // first capture after the link restarts, which carries the reset state.
+  logic start_out;
+  logic start_acked;
+  logic start_landed;
+  logic bist_wait;
+
+  assign start_out = start_pending | (held_start & cfg_req_h);
+  assign bist_wait = start_out | start_acked | start_landed;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      start_acked  <= 1'b0;
+      start_landed <= 1'b0;
+    end else if (!link_h_n) begin
+      start_acked  <= 1'b0;
+      start_landed <= bist_wait | bist_start_h;
+    end else if (start_pending) begin
+      start_acked  <= 1'b0;
+      start_landed <= 1'b0;
+    end else begin
+      start_acked  <= (held_start & cfg_req_h & cfg_ack_h) | (start_acked & ~status_capture);
+      start_landed <= (start_acked & status_capture) | (start_landed & ~status_capture);
+    end
+  end
+
   assign status_h.idle         = copy.idle;
-  assign status_h.bist_busy    = copy.bist_busy;
-  assign status_h.bist_done    = copy.bist_done;
-  assign status_h.bist_fail    = copy.bist_fail;
-  assign status_h.bist_pass    = {16{copy.bist_done}} & ~copy.bist_fail;
+  assign status_h.bist_busy    = copy.bist_busy | bist_wait;
+  assign status_h.bist_done    = copy.bist_done & ~bist_wait;
+  assign status_h.bist_fail    = copy.bist_fail & {16{~bist_wait}};
+  assign status_h.bist_pass    = {16{copy.bist_done & ~bist_wait}} & ~copy.bist_fail;
   assign status_h.bist_cycles  = copy.bist_cycles;
   assign status_h.accept_count = copy.accept_count;
   assign status_h.retry_count  = copy.retry_count;
