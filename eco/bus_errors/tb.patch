diff --git a/designs/acrux_rsb.json b/designs/acrux_rsb.json
index 758e174..412e679 100644
--- a/designs/acrux_rsb.json
+++ b/designs/acrux_rsb.json
@@ -70,7 +70,7 @@
       "+test=idle",
       "+test=ahb",
       "+test=reset_core",
-      "+test=reset_ahb",
+      "+test=reset_ahb,bus_errors",
       "+test=reset_both,saturate",
       "+test=workload",
       "+test=virus"
diff --git a/tb/acrux_rsb_tb.sv b/tb/acrux_rsb_tb.sv
index a3c9569..3eaa84a 100644
--- a/tb/acrux_rsb_tb.sv
+++ b/tb/acrux_rsb_tb.sv
@@ -6,7 +6,7 @@ module acrux_rsb_tb;
   import rsb_pkg::*;
   import rsb_ref_model::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h52534201;
+  localparam logic [31:0] ID_VALUE = 32'h52534202;
   localparam int READY_LIMIT = 144;
   localparam int INIT_CYCLES = 128;
   localparam int LATENCY_LIMIT = 13;
@@ -670,6 +670,7 @@ module acrux_rsb_tb;
     int waits;
     real address_ns;
     real done_ns;
+    bit status_flag;
   } ahb_result_t;
 
   ahb_request_t ahb_queue [$];
@@ -715,6 +716,7 @@ module acrux_rsb_tb;
       ahb_address_valid = 0;
       ahb_error_first = 0;
       ahb_waits = 0;
+      model.ahb_reset();
       if (ahb_present_in_reset && ahb_queue.size() > 0 && ahb_queue[0].start <= hcycle + 1) begin
         ahb_address = ahb_queue.pop_front();
         ahb_address_id = ahb_queue_id.pop_front();
@@ -736,6 +738,12 @@ module acrux_rsb_tb;
           end
           ahb_finish(ahb_data_id, sampled_hresp === 1'b1, sampled_hrdata, 0);
         end
+
+        // a STATUS read returns the error flag as its address phase finds it
+        if (ahb_address_valid && ahb_address.select && ahb_address.trans[1] && !ahb_address.write &&
+            ahb_address.address[11:2] == 10'h001 && !model.size_refused(0, ahb_address.size)) begin
+          ahb_results[ahb_address_id].status_flag = model.status_read();
+        end
         ahb_data_valid = ahb_address_valid;
         ahb_data = ahb_address;
         ahb_data_id = ahb_address_id;
@@ -755,6 +763,7 @@ module acrux_rsb_tb;
         ahb_waits++;
         if (sampled_hresp === 1'b1) begin
           ahb_error_first = 1;
+          model.error_response();
         end
         if (ahb_waits == 400) begin
           fail($sformatf("AHB transfer to address %03h hangs", ahb_data.address));
@@ -790,7 +799,7 @@ module acrux_rsb_tb;
     request.trans = trans;
     request.start = start;
     id = ahb_next_id++;
-    ahb_results[id] = '{0, 0, 0, 0, '0, 0, 0.0, 0.0};
+    ahb_results[id] = '{0, 0, 0, 0, '0, 0, 0.0, 0.0, 0};
     ahb_queue.push_back(request);
     ahb_queue_id.push_back(id);
   endtask
@@ -846,6 +855,7 @@ module acrux_rsb_tb;
   function automatic void check_access(ahb_request_t request, ahb_result_t result, bit value_known, logic [31:0] expected);
     int state;
     string what;
+    logic [11:0] word;
     what = $sformatf("%s of %03h size %0d", request.write ? "write" : "read", request.address, request.size);
     if (result.cut) begin
       return;
@@ -857,20 +867,23 @@ module acrux_rsb_tb;
       end
       return;
     end
-    if (request.size != 3'd2) begin
+    if (model.size_refused(request.write, request.size)) begin
       if (!result.error) begin
         fail($sformatf("%s answered OKAY, expected ERROR", what));
       end
       return;
     end
-    if (request.address == 12'h000 || request.address == 12'h004) begin
+
+    // a byte or halfword read is a read of the word that holds its address
+    word = {request.address[11:2], 2'b00};
+    if (word == 12'h000 || word == 12'h004) begin
       if (result.error || result.waits != 0) begin
         fail($sformatf("%s got error %b after %0d waits, expected OKAY with no wait", what, result.error, result.waits));
       end
-      if (!request.write && request.address == 12'h000 && result.rdata !== ID_VALUE) begin
-        fail($sformatf("ID reads %08h", result.rdata));
+      if (!request.write && word == 12'h000 && result.rdata !== ID_VALUE) begin
+        fail($sformatf("%s: ID reads %08h", what, result.rdata));
       end
-      if (!request.write && request.address == 12'h004) begin
+      if (!request.write && word == 12'h004) begin
         state = core_state_at(result.address_ns);
         if (state == 1 && result.rdata[0] !== 1'b0) begin
           fail($sformatf("STATUS reads %08h with the core domain running", result.rdata));
@@ -878,13 +891,16 @@ module acrux_rsb_tb;
         if (state == 0 && result.rdata[0] !== 1'b1) begin
           fail($sformatf("STATUS reads %08h with the core domain in reset or initializing", result.rdata));
         end
-        if (result.rdata[31:2] !== '0) begin
+        if (result.rdata[2] !== result.status_flag) begin
+          fail($sformatf("%s: STATUS reads %08h, bit 2 expected %0d", what, result.rdata, result.status_flag));
+        end
+        if (result.rdata[31:3] !== '0) begin
           fail($sformatf("STATUS reads %08h, unused bits set", result.rdata));
         end
       end
       return;
     end
-    if (!core_register(request.address)) begin
+    if (!core_register(word)) begin
       if (result.error) begin
         fail($sformatf("%s of an unmapped address answered ERROR", what));
       end
@@ -914,6 +930,7 @@ module acrux_rsb_tb;
   endfunction
 
   function automatic logic [31:0] register_value(logic [11:0] address);
+    address[1:0] = 2'b00;
     if (address == 12'h000) begin
       return ID_VALUE;
     end
@@ -3677,6 +3694,240 @@ module acrux_rsb_tb;
     saturate_read("after a core reset", expected);
   endtask
 
+  // bus errors: byte and halfword reads, refused sizes and the error flag of STATUS bit 2
+
+  typedef struct {
+    bit write;
+    logic [11:0] address;
+    logic [2:0] size;
+    longint start;
+    int flag;
+  } bus_step_t;
+
+  // flag is the STATUS bit 2 that a read must return, or -1 where the step is no STATUS read
+  function automatic bus_step_t bus_step(bit write, logic [11:0] address, logic [2:0] size, int flag);
+    bus_step_t item;
+    item.write = write;
+    item.address = address;
+    item.size = size;
+    item.start = 0;
+    item.flag = flag;
+    return item;
+  endfunction
+
+  task automatic issue_steps(bus_step_t steps [$], output int ids [$]);
+    int id;
+    ids.delete();
+    foreach (steps[i]) begin
+      ahb_issue(steps[i].write, steps[i].address, 32'hFF, steps[i].size, 1, 2'b10, steps[i].start, id);
+      ids.push_back(id);
+    end
+  endtask
+
+  // Each step is checked against the register map and the model, and a STATUS read also against its step.
+  // A STATUS read right behind an ERROR must complete one cycle after it, so that its address phase was
+  // taken at the edge that ends the ERROR.
+  task automatic check_steps(string label, bus_step_t steps [$], int ids [$]);
+    ahb_request_t request;
+    ahb_result_t result;
+    foreach (steps[i]) begin
+      ahb_wait(ids[i]);
+      result = ahb_results[ids[i]];
+      request.write = steps[i].write;
+      request.address = steps[i].address;
+      request.wdata = 32'hFF;
+      request.size = steps[i].size;
+      request.select = 1;
+      request.trans = 2'b10;
+      check_access(request, result, steps[i].address < 12'h200, register_value(steps[i].address));
+      mirror_write(request, result);
+      if (steps[i].flag >= 0 && (result.cut || result.error || result.rdata[2] !== steps[i].flag[0])) begin
+        fail($sformatf("%s: step %0d, STATUS read of %03h size %0d gives %08h (error %b, cut %b), bit 2 expected %0d",
+                       label, i, steps[i].address, steps[i].size, result.rdata, result.error, result.cut,
+                       steps[i].flag));
+      end
+      if (steps[i].flag >= 0 && i > 0 && ahb_results[ids[i - 1]].error &&
+          result.done_ns - ahb_results[ids[i - 1]].done_ns > 1.5 * hclk_period) begin
+        fail($sformatf("%s: step %0d, the STATUS read did not follow the ERROR back to back", label, i));
+      end
+    end
+  endtask
+
+  task automatic run_steps(string label, bus_step_t steps [$]);
+    int ids [$];
+    issue_steps(steps, ids);
+    check_steps(label, steps, ids);
+  endtask
+
+  // an ERROR, then two STATUS reads: the first finds the flag set and clears it
+  task automatic refused_then_status(string label, bit write, logic [11:0] address, logic [2:0] size);
+    run_steps(label, '{bus_step(write, address, size, -1), bus_step(0, 12'h004, 3'd2, 1), bus_step(0, 12'h004, 3'd2, 0)});
+  endtask
+
+  task automatic test_bus_errors();
+    logic [31:0] value;
+    bit error;
+    ahb_result_t result;
+    int conn;
+    int id;
+    int ids [$];
+    int refused_in_wait;
+    longint release_edge;
+    bus_step_t steps [$];
+    logic [11:0] words [$];
+    logic [31:0] contents [$];
+    string label;
+
+    // contents that tell a word from a byte: a weight, the slice enables and seven outside events in slice 3
+    conn = conn_of(3, 11);
+    for (int i = 0; i < 7; i++) begin
+      push_nack(i % 3, conn, 100 + i, key_for(i));
+    end
+    wait_lanes_empty(1000);
+    step(100);
+    reg_write(12'h134, 32'h5C);
+    reg_write(12'h010, 32'hA5);
+    reg_read(12'h234, value);
+    if (value !== 32'h7) begin
+      fail($sformatf("COUNT[3][1] reads %08h after seven NACKs to a closed connection", value));
+    end
+    run_steps("start", '{bus_step(0, 12'h004, 3'd2, -1), bus_step(0, 12'h004, 3'd2, 0)});
+
+    // byte and halfword reads at each byte offset return the whole word
+    words = '{12'h000, 12'h010, 12'h134, 12'h234, 12'h008, 12'h23C, 12'h800};
+    contents = '{ID_VALUE, 32'hA5, 32'h5C, 32'h7, 32'h0, 32'h0, 32'h0};
+    foreach (words[w]) begin
+      for (int size = 0; size < 2; size++) begin
+        for (int offset = 0; offset < 4; offset++) begin
+          ahb_access(0, words[w] + 12'(offset), 32'h0, 3'(size), value, error, result);
+          if (error || value !== contents[w]) begin
+            fail($sformatf("read of %03h size %0d gives %08h (error %b), expected the word %08h", words[w] + 12'(offset),
+                           size, value, error, contents[w]));
+          end
+        end
+      end
+    end
+
+    // narrow STATUS reads return the flag and clear it
+    for (int size = 0; size < 2; size++) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        label = $sformatf("STATUS read size %0d offset %0d", size, offset);
+        run_steps(label, '{bus_step(1, 12'h134 + 12'(offset), 3'(size), -1),
+                           bus_step(0, 12'h004 + 12'(offset), 3'(size), 1),
+                           bus_step(0, 12'h004 + 12'(3 - offset), 3'(size), 0)});
+      end
+    end
+
+    // byte and halfword writes are refused everywhere, and every size above a word in both directions
+    words = '{12'h000, 12'h004, 12'h010, 12'h134, 12'h800};
+    foreach (words[w]) begin
+      for (int size = 0; size < 2; size++) begin
+        for (int offset = 0; offset < 4; offset++) begin
+          refused_then_status($sformatf("write of %03h size %0d", words[w] + 12'(offset), size), 1,
+                              words[w] + 12'(offset), 3'(size));
+        end
+      end
+      for (int size = 3; size < 8; size++) begin
+        refused_then_status($sformatf("write of %03h size %0d", words[w], size), 1, words[w], 3'(size));
+        refused_then_status($sformatf("read of %03h size %0d", words[w], size), 0, words[w], 3'(size));
+      end
+    end
+    reg_read(12'h010, value);
+    reg_read(12'h134, value);
+
+    // an ERROR and a STATUS read back to back in both orders, and two ERRORs before one read
+    run_steps("meeting", '{bus_step(0, 12'h004, 3'd2, 0), bus_step(1, 12'h134, 3'd0, -1), bus_step(0, 12'h004, 3'd2, 1),
+                           bus_step(0, 12'h004, 3'd2, 0), bus_step(1, 12'h010, 3'd1, -1), bus_step(0, 12'h004, 3'd4, -1),
+                           bus_step(0, 12'h005, 3'd0, 1), bus_step(1, 12'h000, 3'd3, -1), bus_step(0, 12'h006, 3'd1, 1),
+                           bus_step(0, 12'h004, 3'd2, 0)});
+
+    // a core reset leaves the flag, and a core register read at the first hclk edge after it is refused
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0) begin
+        run_steps("before a core reset", '{bus_step(1, 12'h134, 3'd1, -1)});
+        steps = '{bus_step(0, 12'h004, 3'd2, 1), bus_step(0, 12'h134, 3'd0, -1), bus_step(0, 12'h004, 3'd2, 1),
+                  bus_step(0, 12'h004, 3'd2, 0)};
+      end else begin
+        steps = '{bus_step(0, 12'h136, 3'd1, -1), bus_step(0, 12'h004, 3'd2, 1), bus_step(0, 12'h004, 3'd2, 0)};
+      end
+      @(negedge hclk);
+      steps[0].start = hcycle + 9;
+      issue_steps(steps, ids);
+      core_reset_pulse(RESET_NS, 0.0);
+      check_steps($sformatf("first cycle after a core reset, round %0d", round), steps, ids);
+      if (ahb_results[ids[round == 0 ? 1 : 0]].error !== 1'b1) begin
+        fail($sformatf("core register read at the first hclk edge after a core reset answered OKAY, round %0d", round));
+      end
+      if (round == 0 && ahb_results[ids[0]].rdata[0] !== 1'b1) begin
+        fail($sformatf("STATUS reads %08h at the first hclk edge after a core reset", ahb_results[ids[0]].rdata));
+      end
+      wait_core_ready();
+    end
+
+    // core register reads refused during their wait states as the core domain goes into reset
+    refused_in_wait = 0;
+    for (int k = 0; k < 6; k++) begin
+      steps = '{bus_step(0, 12'h134 + 12'(k % 4), 3'(k % 2), -1), bus_step(0, 12'h004, 3'd2, -1),
+                bus_step(0, 12'h004, 3'd2, 0)};
+      issue_steps(steps, ids);
+      while (!ahb_address_valid || ahb_address_id != ids[0]) begin
+        @(negedge hclk);
+        #(0.01);
+      end
+      @(posedge hclk);
+      #(k * hclk_period / 2.0 + 0.05);
+      core_reset_pulse(RESET_NS, 0.0);
+      check_steps($sformatf("core reset %0d half cycles into a read", k), steps, ids);
+      if (ahb_results[ids[1]].rdata[2] !== ahb_results[ids[0]].error) begin
+        fail($sformatf("STATUS reads %08h after a read answered with error %b at a core reset", ahb_results[ids[1]].rdata,
+                       ahb_results[ids[0]].error));
+      end
+      if (ahb_results[ids[0]].error && ahb_results[ids[0]].waits >= 2) begin
+        refused_in_wait++;
+      end
+      wait_core_ready();
+    end
+    model.note($sformatf("%0d of 6 reads cut by a core reset were refused during their wait states", refused_in_wait));
+    if (refused_in_wait == 0) begin
+      fail("no core register read was refused during its wait states");
+    end
+
+    // hresetn clears the flag, and a STATUS read at the first edge after the release finds it clear
+    run_steps("before hresetn", '{bus_step(1, 12'h134, 3'd0, -1)});
+    steps = '{bus_step(0, 12'h004, 3'd2, 0), bus_step(0, 12'h003, 3'd0, -1), bus_step(1, 12'h008, 3'd1, -1),
+              bus_step(0, 12'h006, 3'd1, 1), bus_step(0, 12'h004, 3'd0, 0)};
+    @(negedge hclk);
+    hresetn = 1'b0;
+    ahb_present_in_reset = 1;
+    repeat (7) @(negedge hclk);
+    release_edge = hcycle + 2;
+    steps[0].start = release_edge;
+    issue_steps(steps, ids);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_release_hcycle = hcycle + 1;
+    check_steps("first cycle after hresetn", steps, ids);
+    ahb_present_in_reset = 0;
+
+    // an ERROR cut by hresetn in each of its cycles, and one just completed, leave the flag clear
+    for (int k = 0; k < 4; k++) begin
+      run_steps("before a cut ERROR", '{bus_step(1, 12'h134, 3'd0, -1)});
+      ahb_issue(1, 12'h010, 32'hFF, 3'd1, 1, 2'b10, 0, id);
+      while (!ahb_address_valid || ahb_address_id != id) begin
+        @(negedge hclk);
+        #(0.01);
+      end
+      repeat (k) @(negedge hclk);
+      hresetn = 1'b0;
+      repeat (8) @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_release_hcycle = hcycle + 1;
+      ahb_wait(id);
+      run_steps($sformatf("hresetn %0d cycles into an ERROR", k), '{bus_step(0, 12'h004, 3'd2, 0)});
+    end
+    reg_read(12'h000, value);
+  endtask
+
   // run control
 
   real watchdog_ns;
@@ -3814,6 +4065,7 @@ module acrux_rsb_tb;
       "workload": test_workload();
       "virus": test_virus();
       "saturate": test_saturate();
+      "bus_errors": test_bus_errors();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff --git a/tb/bench.mk b/tb/bench.mk
index 860dac4..d73c747 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,7 +1,7 @@
 # top-level testbench: every run in Verilator (bench) and in the four-state simulator (bench-$(SIM))
 
 BENCH_DIR := $(BUILD)/bench
-BENCH_RUNS := random dup_stale reopen exhaust bank_stream idle ahb reset_core reset_ahb reset_both,saturate workload virus
+BENCH_RUNS := random dup_stale reopen exhaust bank_stream idle ahb reset_core reset_ahb,bus_errors reset_both,saturate workload virus
 BENCH_PERIOD ?= 1.25
 BENCH_SEED ?= 1
 BENCH_TIMEOUT ?= 300
diff --git a/tb/rsb_ref_model.sv b/tb/rsb_ref_model.sv
index aa07cba..d10c954 100644
--- a/tb/rsb_ref_model.sv
+++ b/tb/rsb_ref_model.sv
@@ -74,6 +74,7 @@ package rsb_ref_model;
     // registers as the AHB port shows them
     bit [7:0] weight [QUEUES];
     bit [7:0] slice_enable;
+    bit error_flag;
 
     // connection state in acceptance order, for the generators
     bit pin_open [CONNECTIONS];
@@ -127,6 +128,7 @@ package rsb_ref_model;
       total_fetches = 0;
       total_queued = 0;
       total_strict = 0;
+      error_flag = 0;
       reset_state(0);
     endfunction
 
@@ -709,6 +711,28 @@ package rsb_ref_model;
       return accepted[slice] - fetched[slice];
     endfunction
 
+    // byte and halfword reads are served as word reads, and only word writes are served
+    function bit size_refused(bit write, logic [2:0] size);
+      return size > 3'd2 || (write && size != 3'd2);
+    endfunction
+
+    // STATUS bit 2: set at the end of the first cycle of every ERROR response, returned and cleared by a
+    // STATUS read at its address phase, and cleared by hresetn
+    function void error_response();
+      error_flag = 1;
+    endfunction
+
+    function bit status_read();
+      bit value;
+      value = error_flag;
+      error_flag = 0;
+      return value;
+    endfunction
+
+    function void ahb_reset();
+      error_flag = 0;
+    endfunction
+
   endclass
 
 endpackage
