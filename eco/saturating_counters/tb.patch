diff -ruN a/designs/acrux_rsb.json b/designs/acrux_rsb.json
--- a/designs/acrux_rsb.json	2026-12-25 12:01:55.001330024 +0000
+++ b/designs/acrux_rsb.json	2026-12-25 12:01:57.105538509 +0000
@@ -71,7 +71,7 @@
       "+test=ahb",
       "+test=reset_core",
       "+test=reset_ahb",
-      "+test=reset_both",
+      "+test=reset_both,saturate",
       "+test=workload",
       "+test=virus"
     ]
diff -ruN a/tb/acrux_rsb_tb.sv b/tb/acrux_rsb_tb.sv
--- a/tb/acrux_rsb_tb.sv	2026-12-25 12:01:55.000731313 +0000
+++ b/tb/acrux_rsb_tb.sv	2026-12-25 12:02:05.833314507 +0000
@@ -32,6 +32,7 @@
   real core_period;
   real hclk_period;
   string test_name;
+  string test_names [$];
   int seed;
 
   logic core_clk;
@@ -46,8 +47,20 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "random";
     end
+
+    // a run may name several tests, separated by commas
+    begin
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          test_names.push_back(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    end
     hclk_period = HCLK_NS;
-    if (test_name == "ahb" || test_name == "reset_ahb" || test_name == "reset_both" || test_name == "reset_core") begin
+    if (test_names[0] == "ahb" || test_names[0] == "reset_ahb" || test_names[0] == "reset_both" || test_names[0] == "reset_core") begin
       // drifts against core_clk so that crossings meet every phase, within 1% of the nominal period
       hclk_period = HCLK_NS * 1.0037;
     end
@@ -268,6 +281,8 @@
   longint accepted_per_slice [SLICES];
   longint last_nack_accept [3];
   longint port_fetches [3];
+  longint lane_accepts [3];
+  longint slice_fetches [SLICES];
   typedef struct {
     longint first_valid;
     longint cycle;
@@ -277,6 +292,24 @@
   fetch_record_t fetch_log [$];
   bit fetch_logging;
 
+  // saturating counter streams
+  bit saturate_running;
+  bit saturate_duplicates;
+  bit saturate_outsides;
+  bit saturate_discards;
+  int duplicate_conn;
+  int duplicate_psn;
+  int outside_conn;
+  int discard_conns [2];
+  longint outside_pushed;
+  longint discard_pushed;
+  longint discard_reopened;
+  longint discard_phase_end;
+  longint drain_from;
+  longint drain_to;
+  longint lane_base [3];
+  longint discard_fetch_base;
+
   function automatic logic [63:0] make_nack(int conn, int psn, int key);
     logic [63:0] word;
     word = '0;
@@ -463,6 +496,7 @@
         nack_busy[lane] = 0;
         last_accept_cycle = cycle;
         last_nack_accept[lane] = cycle;
+        lane_accepts[lane]++;
         nack_accept_count++;
         accepted_per_slice[conn % SLICES]++;
       end
@@ -505,6 +539,7 @@
           end
           last_fetch_cycle = cycle;
           port_fetches[port]++;
+          slice_fetches[sampled_fetch_data[port][FETCH_CONN_LSB +: CONN_BITS] % SLICES]++;
           fetch_pending[port] = 0;
         end else begin
           fetch_pending[port] = 1;
@@ -607,6 +642,9 @@
 
   always @(negedge core_clk) begin
     if (model != null && !finished) begin
+      if (saturate_running) begin
+        saturate_feed();
+      end
       core_step();
     end
   end
@@ -995,28 +1033,33 @@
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
@@ -3450,6 +3493,190 @@
     check_counters("virus");
   endtask
 
+  // saturating counters: three streams at one event a cycle each, in slices of their own
+
+  localparam int SATURATE_LIMIT = 16'hFFFF;
+  localparam int SATURATE_PHASE = 100;
+  localparam int SATURATE_QUEUED = 320;
+  localparam int SATURATE_MORE = 1000;
+  localparam int DUPLICATE_SLICE = 1;
+  localparam int OUTSIDE_SLICE = 2;
+  localparam int DISCARD_SLICE = 3;
+
+  // Lane 2 sends the discard slice's two connections a phase of 100 NACKs in turn, with the fetch ports
+  // held, and opens each connection again once its phase is accepted and ordered ahead of the OPEN. A
+  // stale node needs no fetch, so the slice discards one connection's phase while the other's NACKs
+  // arrive; the two lie in different halves of the state memory and do not take turns. The ports open
+  // briefly after each OPEN, for the nodes picked ahead of it.
+  function automatic void saturate_feed();
+    int conn;
+    if (saturate_duplicates && nack_queued(0) == 0) begin
+      nack_push(0, make_nack(duplicate_conn, duplicate_psn, key_for(6)));
+    end
+    if (saturate_outsides && nack_queued(1) == 0) begin
+      nack_push(1, make_nack(outside_conn, int'(outside_pushed % 256), key_for(2)));
+      outside_pushed++;
+    end
+    if (!saturate_discards) begin
+      return;
+    end
+    if (nack_queued(2) == 0) begin
+      conn = discard_conns[int'((discard_pushed / SATURATE_PHASE) % 2)];
+      nack_push(2, make_nack(conn, int'(discard_pushed % SATURATE_PHASE), key_for(5)));
+      discard_pushed++;
+    end
+    if (lane_accepts[2] - lane_base[2] >= (discard_reopened + 1) * SATURATE_PHASE) begin
+      if (discard_phase_end < 0) begin
+        discard_phase_end = cycle;
+      end else if (cycle - discard_phase_end >= NACK_ORDER_GAP + 4) begin
+        conn = discard_conns[int'(discard_reopened % 2)];
+        wupd_push(1, make_wupd(conn, WUPD_OPEN, 0));
+        wupd_push(1, make_wupd(conn, WUPD_SENT, 256));
+        drain_from = cycle + 32;
+        drain_to = cycle + 48;
+        discard_reopened++;
+        discard_phase_end = -1;
+      end
+    end
+    fetch_mode = (cycle >= drain_from && cycle < drain_to) ? FETCH_ALWAYS : FETCH_NONE;
+  endfunction
+
+  // events that have surely reached the counters
+  function automatic longint saturate_least(int event_index);
+    case (event_index)
+      EVT_DUPLICATE: return lane_accepts[0] - lane_base[0];
+      EVT_OUTSIDE: return lane_accepts[1] - lane_base[1];
+      default: return lane_accepts[2] - lane_base[2] - (slice_fetches[DISCARD_SLICE] - discard_fetch_base) -
+                      SATURATE_QUEUED;
+    endcase
+  endfunction
+
+  task automatic saturate_read(string label, logic [31:0] expected [EVENTS]);
+    logic [31:0] value;
+    int slices [EVENTS];
+    slices = '{DUPLICATE_SLICE, OUTSIDE_SLICE, DISCARD_SLICE};
+    for (int e = 0; e < EVENTS; e++) begin
+      reg_read(12'h200 + 12'(16 * slices[e] + 4 * e), value);
+      if (value !== expected[e]) begin
+        fail($sformatf("%s: COUNT[%0d][%0d] reads %08h, expected %08h", label, slices[e], e, value, expected[e]));
+      end
+    end
+  endtask
+
+  task automatic test_saturate();
+    int blockers [$];
+    int conns [$];
+    int key;
+    longint start;
+    longint full_at;
+    bit reached;
+    logic [31:0] expected [EVENTS];
+    key = key_for(6);
+    duplicate_conn = conn_of(DUPLICATE_SLICE, 17);
+    duplicate_psn = 2200;
+    outside_conn = conn_of(OUTSIDE_SLICE, 200);
+    for (int i = 0; i < 2; i++) begin
+      discard_conns[i] = conn_of(DISCARD_SLICE, 40 + i);
+      conns.push_back(discard_conns[i]);
+    end
+    for (int i = 0; i < 3; i++) begin
+      blockers.push_back(conn_of(DUPLICATE_SLICE, 90 + i));
+    end
+    open_connections(blockers, 0, 256, 256);
+    open_connection(duplicate_conn, 2000, 256, 0);
+    foreach (conns[i]) begin
+      open_connection(conns[i], 0, 256, i % 2);
+    end
+    wait_lanes_empty(1000);
+    step(64);
+
+    // the duplicate PSN's node waits behind blockers at held ports, and a SENT that moves nxt back then
+    // has it discarded and leaves its bit set with no node behind it
+    fetch_mode = FETCH_NONE;
+    for (int i = 0; i < 64; i++) begin
+      push_nack(0, blockers[i % 3], i, key);
+    end
+    push_nack(0, duplicate_conn, duplicate_psn, key);
+    start = cycle;
+    while ((nack_busy[0] || nack_queued(0) > 0) && cycle - start < 1000) begin
+      step(1);
+    end
+    if (nack_busy[0] || nack_queued(0) > 0) begin
+      fail("saturate: lane 0 still holds the setup NACKs after 1000 cycles");
+    end
+    // the SENT comes NACK_ORDER_GAP after the NACK, so that the model knows the node is queued and the
+    // stream's NACKs are sure duplicates; nearer, each would leave the model an open node to track
+    model.set_strict_updates(duplicate_conn);
+    step(NACK_ORDER_GAP + 4);
+    wupd_push(0, make_wupd(duplicate_conn, WUPD_SENT, 2100));
+    step(ORDER_GAP + 1);
+    fetch_mode = FETCH_ALWAYS;
+    step(150);
+    wupd_push(0, make_wupd(duplicate_conn, WUPD_SENT, 2256));
+    wait_lanes_empty(1000);
+    step(ORDER_GAP + 4);
+
+    // the three streams
+    start = cycle;
+    for (int lane = 0; lane < 3; lane++) begin
+      lane_base[lane] = lane_accepts[lane];
+    end
+    discard_fetch_base = slice_fetches[DISCARD_SLICE];
+    outside_pushed = 0;
+    discard_pushed = 0;
+    discard_reopened = 0;
+    discard_phase_end = -1;
+    drain_from = 0;
+    drain_to = 0;
+    saturate_duplicates = 1;
+    saturate_outsides = 1;
+    saturate_discards = 1;
+    saturate_running = 1;
+
+    // until every stream has surely passed the limit
+    reached = 0;
+    while (!reached) begin
+      step(64);
+      reached = 1;
+      for (int e = 0; e < EVENTS; e++) begin
+        if (saturate_least(e) <= SATURATE_LIMIT) begin
+          reached = 0;
+        end
+      end
+      if (cycle - start > 4 * SATURATE_LIMIT) begin
+        fail($sformatf("saturate: streams reached %0d duplicates, %0d outsides and %0d discards in %0d cycles",
+                       saturate_least(0), saturate_least(1), saturate_least(2), cycle - start));
+        reached = 1;
+      end
+    end
+    full_at = cycle;
+    step(40);
+    expected = '{32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF};
+    saturate_read("at the limit", expected);
+    model.note($sformatf("%0d duplicates, %0d outsides and at least %0d discards, %0d cycles from the first NACK",
+                         saturate_least(0), saturate_least(1), saturate_least(2), full_at - start));
+
+    // more of the same events leave the counters at the limit
+    step(SATURATE_MORE);
+    saturate_read("after more events", expected);
+    model.note($sformatf("read again after %0d duplicates, %0d outsides and at least %0d discards",
+                         saturate_least(0), saturate_least(1), saturate_least(2)));
+
+    // every other counter holds its exact count
+    saturate_duplicates = 0;
+    saturate_outsides = 0;
+    saturate_discards = 0;
+    saturate_running = 0;
+    fetch_mode = FETCH_ALWAYS;
+    check_counters("saturate");
+
+    // a core reset clears the counters at the limit
+    core_reset_pulse(RESET_NS, 0.3);
+    wait_core_ready();
+    expected = '{32'h0, 32'h0, 32'h0};
+    saturate_read("after a core reset", expected);
+  endtask
+
   // run control
 
   real watchdog_ns;
@@ -3514,10 +3741,13 @@
       fetch_percent[port] = 100;
       last_nack_accept[port] = 0;
       port_fetches[port] = 0;
+      lane_accepts[port] = 0;
     end
     for (int slice = 0; slice < SLICES; slice++) begin
       accepted_per_slice[slice] = 0;
+      slice_fetches[slice] = 0;
     end
+    saturate_running = 0;
     for (int conn = 0; conn < CONNECTIONS; conn++) begin
       wupd_pending[conn] = 0;
       cursor[conn] = 0;
@@ -3534,8 +3764,8 @@
     end
     #(0.001);
     seed = 1;
-    foreach (test_name[i]) begin
-      seed = seed * 31 + test_name[i];
+    for (int i = 0; i < test_names[0].len(); i++) begin
+      seed = seed * 31 + test_names[0][i];
     end
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
@@ -3544,9 +3774,33 @@
     reset_generators();
     $display("bench %s: core_clk %0.3f ns, hclk %0.4f ns, seed %0d", test_name, core_period, hclk_period, seed);
 
-    power_up(test_name == "reset_both");
+    power_up(test_names[0] == "reset_both");
     model.flush();
-    case (test_name)
+
+    // A further test starts once the test before it has made all its checks, from a core reset and with
+    // the seed of a run of its own, so that the earlier test runs exactly as it does alone.
+    foreach (test_names[i]) begin
+      if (i > 0) begin
+        model.flush();
+        $display("bench %s: ends at cycle %0d", test_names[i - 1], cycle);
+        core_reset_pulse(RESET_NS, 0.3);
+        wait_core_ready();
+        reset_generators();
+        model.quiet_rules = 0;
+        seed = 1;
+        foreach (test_names[i][j]) begin
+          seed = seed * 31 + test_names[i][j];
+        end
+        void'($urandom(seed));
+        $display("bench %s: seed %0d", test_names[i], seed);
+      end
+      run_test(test_names[i]);
+    end
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "random": test_random();
       "dup_stale": test_dup_stale();
       "reopen": test_reopen();
@@ -3559,10 +3813,10 @@
       "reset_both": test_reset_both();
       "workload": test_workload();
       "virus": test_virus();
-      default: fail($sformatf("unknown test %s", test_name));
+      "saturate": test_saturate();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
   task automatic finish_run();
     model.flush();
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-25 12:01:55.000909346 +0000
+++ b/tb/bench.mk	2026-12-25 12:01:57.105921166 +0000
@@ -1,7 +1,7 @@
 # top-level testbench: every run in Verilator (bench) and in the four-state simulator (bench-$(SIM))
 
 BENCH_DIR := $(BUILD)/bench
-BENCH_RUNS := random dup_stale reopen exhaust bank_stream idle ahb reset_core reset_ahb reset_both workload virus
+BENCH_RUNS := random dup_stale reopen exhaust bank_stream idle ahb reset_core reset_ahb reset_both,saturate workload virus
 BENCH_PERIOD ?= 1.25
 BENCH_SEED ?= 1
 BENCH_TIMEOUT ?= 300
diff -ruN a/tb/rsb_ref_model.sv b/tb/rsb_ref_model.sv
--- a/tb/rsb_ref_model.sv	2026-12-25 12:01:55.001196895 +0000
+++ b/tb/rsb_ref_model.sv	2026-12-25 12:01:55.010664114 +0000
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
