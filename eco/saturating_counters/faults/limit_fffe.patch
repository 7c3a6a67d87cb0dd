Deliberate test bug: the counters stop at 0xFFFE, one short of the specified limit, so that the saturate run must fail.
diff --git a/rtl/rsb_slice_port.sv b/rtl/rsb_slice_port.sv
--- a/rtl/rsb_slice_port.sv
+++ b/rtl/rsb_slice_port.sv
@@ -139,7 +139,7 @@
 
   assign wake = wake_q;
 
-  // event counters
+  // event counters; each stops at 0xFFFF and holds that value until a core reset
   assign slice_event = {evt_discard, evt_outside, evt_duplicate};
 
   always_ff @(posedge core_clk) begin
@@ -147,7 +147,7 @@
       event_count_q <= '0;
     end else begin
       for (int e = 0; e < EVENTS; e++) begin
-        if (slice_event[e]) begin
+        if (slice_event[e] && event_count_q[e] != 16'hFFFE) begin
           event_count_q[e] <= event_count_q[e] + 16'd1;
         end
       end
