diff --git a/rtl/rsb_regs.sv b/rtl/rsb_regs.sv
index 9843593..8825929 100644
--- a/rtl/rsb_regs.sv
+++ b/rtl/rsb_regs.sv
@@ -28,7 +28,7 @@ module rsb_regs
   input  logic [SLICES-1:0][15:0]        count_value
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5253_4202;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] STATUS_WORD = 10'h001;
   localparam logic [9:0] SLICE_ENABLE_WORD = 10'h004;
@@ -73,6 +73,9 @@ module rsb_regs
   logic                              acknowledge_sync;
   logic                              core_up_sync;
   logic                              address_phase;
+  logic                              size_error;
+  logic                              status_read;
+  logic                              error_flag_q;
   logic                              handshake_idle;
   logic [31:0]                       local_read;
   logic [9:0]                        cross_word_q;
@@ -116,10 +119,14 @@ module rsb_regs
   assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
   assign handshake_idle = !request_q && !acknowledge_sync;
 
+  // Byte and halfword reads are served as word reads of the word that holds the address, and only
+  // word writes are served.
+  assign size_error = ahb_hsize > 3'd2 || (ahb_hwrite && ahb_hsize != 3'd2);
+
   always_comb begin
     case (ahb_haddr[11:2])
       ID_WORD: local_read = ID_VALUE;
-      STATUS_WORD: local_read = {30'd0, request_q || acknowledge_sync, !core_up_sync};
+      STATUS_WORD: local_read = {29'd0, error_flag_q, request_q || acknowledge_sync, !core_up_sync};
       default: local_read = '0;
     endcase
   end
@@ -139,7 +146,7 @@ module rsb_regs
           hresp_q <= 1'b0;
           bus_state_q <= BUS_IDLE;
           if (address_phase) begin
-            if (ahb_hsize != 3'd2 || (is_core(ahb_haddr[11:2]) && !core_up_sync)) begin
+            if (size_error || (is_core(ahb_haddr[11:2]) && !core_up_sync)) begin
               bus_state_q <= BUS_ERROR;
               hreadyout_q <= 1'b0;
               hresp_q <= 1'b1;
@@ -190,6 +197,21 @@ module rsb_regs
     end
   end
 
+  // Every ERROR response sets the flag at the end of its first cycle, and a STATUS read returns and clears
+  // it. No address phase is taken in that cycle, so a set and a clear never fall on one edge.
+  assign status_read = (bus_state_q == BUS_IDLE || bus_state_q == BUS_ERROR_END) && address_phase && !size_error &&
+                       !ahb_hwrite && ahb_haddr[11:2] == STATUS_WORD;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      error_flag_q <= 1'b0;
+    end else if (bus_state_q == BUS_ERROR) begin
+      error_flag_q <= 1'b1;
+    end else if (status_read) begin
+      error_flag_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (bus_state_q == BUS_IDLE || bus_state_q == BUS_ERROR_END) begin
       if (address_phase) begin
