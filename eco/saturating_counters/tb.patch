diff -ruN a/tb/acrux_rsb_tb.sv b/tb/acrux_rsb_tb.sv
--- a/tb/acrux_rsb_tb.sv	2026-12-25 02:40:52.639090648 +0000
+++ b/tb/acrux_rsb_tb.sv	2026-12-25 05:46:51.922469955 +0000
@@ -995,28 +995,33 @@
     int low;
     int high;
     int sum;
+    int full;
     drain(COUNTER_SETTLE);
     step(CHECK_DELAY + 2);
     void'(model.settle());
     for (int slice = 0; slice < SLICES; slice++) begin
       sum = 0;
+      full = 0;
       for (int event_index = 0; event_index < EVENTS; event_index++) begin
         reg_read(12'h200 + 12'(16 * slice + 4 * event_index), value);
         model.counter_range(slice, event_index, low, high);
         if (value[31:16] !== 16'h0) begin
           fail($sformatf("%s: COUNT[%0d][%0d] reads %08h, unused bits set", label, slice, event_index, value));
         end
-        if (!((value[15:0] >= low[15:0] && value[15:0] <= high[15:0]) ||
-              (high - low >= 65535))) begin
+        if (value[15:0] < model.saturated(low) || value[15:0] > model.saturated(high)) begin
           fail($sformatf("%s: COUNT[%0d][%0d] reads %0d, expected %0d to %0d", label, slice, event_index, value[15:0],
-                         low, high));
+                         model.saturated(low), model.saturated(high)));
         end
         sum += value[15:0];
+        if (value[15:0] == 16'hFFFF) begin
+          full++;
+        end
       end
-      if ((sum & 16'hFFFF) != model.conservation(slice)) begin
-        fail($sformatf("%s: slice %0d counters add up to %0d, but %0d accepted NACKs less %0d fetches leave %0d",
-                       label, slice, sum & 16'hFFFF, model.accepted[slice], model.fetched[slice],
-                       model.conservation(slice)));
+
+      // a counter at 0xFFFF stands for that many events or more
+      if ((full == 0 && sum != model.conservation(slice)) || sum > model.conservation(slice)) begin
+        fail($sformatf("%s: slice %0d counters add up to %0d with %0d at 0xFFFF, but %0d accepted NACKs less %0d fetches leave %0d",
+                       label, slice, sum, full, model.accepted[slice], model.fetched[slice], model.conservation(slice)));
       end
     end
   endtask
diff -ruN a/tb/rsb_ref_model.sv b/tb/rsb_ref_model.sv
--- a/tb/rsb_ref_model.sv	2026-12-25 02:40:52.639486649 +0000
+++ b/tb/rsb_ref_model.sv	2026-12-25 05:46:51.725921957 +0000
@@ -12,6 +12,7 @@
   localparam int RESET_GRACE = 4;
   localparam int MAX_MESSAGES = 25;
   localparam int STRICT_MARGIN = 24;
+  localparam int COUNT_LIMIT = 16'hFFFF;
 
   // events are checked late enough that every window update that can race a NACK is known
   localparam int CHECK_DELAY = NACK_ORDER_GAP + 4;
@@ -680,7 +681,12 @@
       return nodes.size();
     endfunction
 
-    // counter range for slice s and event e after settle
+    // a counter stops at 0xFFFF and holds it until a core reset
+    function int saturated(int count);
+      return (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
+    endfunction
+
+    // counter range for slice s and event e after settle, before saturation
     function void counter_range(int slice, int event_index, output int low, output int high);
       case (event_index)
         EVT_DUPLICATE: begin
@@ -700,7 +706,7 @@
 
     // every accepted NACK is an outside, a duplicate, a fetch or a discard
     function int conservation(int slice);
-      return (accepted[slice] - fetched[slice]) & 16'hFFFF;
+      return accepted[slice] - fetched[slice];
     endfunction
 
   endclass
