module acrux_rsb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsb_pkg::*;
  import rsb_ref_model::*;

  localparam logic [31:0] ID_VALUE = 32'h52534201;
  localparam int READY_LIMIT = 144;
  localparam int INIT_CYCLES = 128;
  localparam int LATENCY_LIMIT = 13;
  localparam int CORE_WAIT_LIMIT = 16;
  localparam int COUNTER_SETTLE = 736;
  localparam int NACK_HOLD_LIMIT = 4;
  localparam int STREAM_CYCLES = 119;
  localparam int STREAM_FETCHES = 50;
  localparam real RESET_NS = 20.0;
  localparam real HCLK_NS = 2.5;
  localparam real NACK_RATE_LIMIT = 2.38;

  localparam int FETCH_ALWAYS = 0;
  localparam int FETCH_RANDOM = 1;
  localparam int FETCH_NONE = 2;

  localparam int KEY_RANDOM = 0;
  localparam int KEY_SPREAD = 1;
  localparam int KEY_FIXED = 2;

  // clocks and resets

  real core_period;
  real hclk_period;
  string test_name;
  int seed;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    hclk_period = HCLK_NS;
    if (test_name == "ahb" || test_name == "reset_ahb" || test_name == "reset_both" || test_name == "reset_core") begin
      // drifts against core_clk so that crossings meet every phase, within 1% of the nominal period
      hclk_period = HCLK_NS * 1.0037;
    end
  end

  initial begin
    core_clk = 1'b0;
    #(0.01);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.37);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // design under test

  logic [2:0] nack_valid;
  logic [2:0] nack_ready;
  logic [NACK_BITS-1:0] nack_data [3];
  logic [1:0] wupd_valid;
  logic [1:0] wupd_ready;
  logic [WUPD_BITS-1:0] wupd_data [2];
  logic [2:0] fetch_valid;
  logic [2:0] fetch_ready;
  logic [FETCH_BITS-1:0] fetch_data [3];

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en;
  logic test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  acrux_rsb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .nack0_valid   (nack_valid[0]),
    .nack0_ready   (nack_ready[0]),
    .nack0_data    (nack_data[0]),
    .nack1_valid   (nack_valid[1]),
    .nack1_ready   (nack_ready[1]),
    .nack1_data    (nack_data[1]),
    .nack2_valid   (nack_valid[2]),
    .nack2_ready   (nack_ready[2]),
    .nack2_data    (nack_data[2]),
    .wupd0_valid   (wupd_valid[0]),
    .wupd0_ready   (wupd_ready[0]),
    .wupd0_data    (wupd_data[0]),
    .wupd1_valid   (wupd_valid[1]),
    .wupd1_ready   (wupd_ready[1]),
    .wupd1_data    (wupd_data[1]),
    .fetch0_valid  (fetch_valid[0]),
    .fetch0_ready  (fetch_ready[0]),
    .fetch0_data   (fetch_data[0]),
    .fetch1_valid  (fetch_valid[1]),
    .fetch1_ready  (fetch_ready[1]),
    .fetch1_data   (fetch_data[1]),
    .fetch2_valid  (fetch_valid[2]),
    .fetch2_ready  (fetch_ready[2]),
    .fetch2_data   (fetch_data[2]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rsb_model model;

  // samples at the rising edges, read half a cycle later

  longint cycle;
  longint hcycle;
  logic [2:0] sampled_nack_ready;
  logic [1:0] sampled_wupd_ready;
  logic [2:0] sampled_fetch_valid;
  logic [FETCH_BITS-1:0] sampled_fetch_data [3];
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;
  logic sampled_hresetn;

  initial begin
    cycle = 0;
    hcycle = 0;
  end

  always @(posedge core_clk) begin
    sampled_nack_ready <= nack_ready;
    sampled_wupd_ready <= wupd_ready;
    sampled_fetch_valid <= fetch_valid;
    sampled_fetch_data[0] <= fetch_data[0];
    sampled_fetch_data[1] <= fetch_data[1];
    sampled_fetch_data[2] <= fetch_data[2];
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    sampled_hreadyout <= ahb_hreadyout;
    sampled_hresp <= ahb_hresp;
    sampled_hrdata <= ahb_hrdata;
    sampled_hresetn <= hresetn;
    hcycle <= hcycle + 1;
  end

  // bench state

  bit bench_started;
  bit trace;
  int errors_local;
  bit finished;

  function automatic void fail(string message);
    if (model != null) begin
      model.now = cycle;
      model.fail(message);
    end else begin
      errors_local++;
      $display("BENCH FAIL %s: %s", test_name, message);
    end
  endfunction

  function automatic int error_count();
    return errors_local + ((model != null) ? model.errors : 0);
  endfunction

  // core reset bookkeeping
  bit core_reset_active;
  bit awaiting_ready;
  longint core_reset_cycle;
  longint core_release_cycle;
  bit [4:0] lane_rose;
  real core_fall_ns;
  real core_rise_ns;
  real core_ready_ns;
  int ahb_reset_edges;

  // lanes
  bit nack_busy [3];
  logic [63:0] nack_word [3];
  logic [63:0] nack_directed0 [$];
  logic [63:0] nack_directed1 [$];
  logic [63:0] nack_directed2 [$];
  bit wupd_busy [2];
  logic [47:0] wupd_word [2];
  logic [47:0] wupd_directed0 [$];
  logic [47:0] wupd_directed1 [$];
  int nack_gap_percent;

  // generators
  bit generate_nacks;
  int nack_percent;
  int mix_duplicate;
  int mix_below;
  int mix_beyond;
  int key_mode;
  int fixed_key;
  int nack_conns [$];
  bit generate_wupds;
  int wupd_percent;
  int wupd_churn;
  int wupd_conns [$];
  bit wupd_pending [CONNECTIONS];
  int cursor [CONNECTIONS];
  logic [63:0] recent_word [CONNECTIONS];
  bit recent_valid [CONNECTIONS];
  int key_of_class [QUEUES];
  bit spread_even;
  int spread_next;
  bit junk_upper;

  // fetch ports
  int fetch_mode;
  int fetch_percent [3];
  bit [2:0] fetch_hold;
  bit fetch_pending [3];
  longint fetch_since [3];
  logic [63:0] fetch_held [3];

  // logs for the tests
  longint last_accept_cycle;
  longint last_fetch_cycle;
  longint nack_accept_count;
  longint accepted_per_slice [SLICES];
  longint last_nack_accept [3];
  longint port_fetches [3];
  typedef struct {
    longint first_valid;
    longint cycle;
    int port;
    logic [63:0] data;
  } fetch_record_t;
  fetch_record_t fetch_log [$];
  bit fetch_logging;

  function automatic logic [63:0] make_nack(int conn, int psn, int key);
    logic [63:0] word;
    word = '0;
    if (junk_upper) begin
      word[63:44] = 20'($urandom());
    end
    word[NACK_CONN_LSB +: CONN_BITS] = CONN_BITS'(conn);
    word[NACK_PSN_LSB +: PSN_BITS] = PSN_BITS'(psn);
    word[NACK_PATH_LSB +: PATH_BITS] = key[3:0];
    word[NACK_REASON_LSB +: REASON_BITS] = key[6:4];
    word[NACK_URGENCY_LSB +: URGENCY_BITS] = key[8:7];
    return word;
  endfunction

  function automatic logic [47:0] make_wupd(int conn, int op, int value);
    logic [47:0] word;
    word = '0;
    if (junk_upper) begin
      word[47:37] = 11'($urandom());
    end
    word[WUPD_CONN_LSB +: CONN_BITS] = CONN_BITS'(conn);
    word[WUPD_OP_LSB +: 2] = 2'(op);
    word[WUPD_VALUE_LSB +: PSN_BITS] = PSN_BITS'(value);
    return word;
  endfunction

  // per-lane queues are separate variables, since arrays of queues lose entries in Verilator 5.046
  function automatic void nack_push(int lane, logic [63:0] word);
    case (lane)
      0: nack_directed0.push_back(word);
      1: nack_directed1.push_back(word);
      default: nack_directed2.push_back(word);
    endcase
  endfunction

  function automatic int nack_queued(int lane);
    case (lane)
      0: return nack_directed0.size();
      1: return nack_directed1.size();
      default: return nack_directed2.size();
    endcase
  endfunction

  function automatic logic [63:0] nack_pop(int lane);
    logic [63:0] word;
    case (lane)
      0: begin
        word = nack_directed0[0];
        nack_directed0.delete(0);
      end
      1: begin
        word = nack_directed1[0];
        nack_directed1.delete(0);
      end
      default: begin
        word = nack_directed2[0];
        nack_directed2.delete(0);
      end
    endcase
    return word;
  endfunction

  function automatic void wupd_push(int lane, logic [47:0] word);
    if (lane == 0) begin
      wupd_directed0.push_back(word);
    end else begin
      wupd_directed1.push_back(word);
    end
  endfunction

  function automatic int wupd_queued(int lane);
    return (lane == 0) ? wupd_directed0.size() : wupd_directed1.size();
  endfunction

  function automatic logic [47:0] wupd_pop(int lane);
    logic [47:0] word;
    if (lane == 0) begin
      word = wupd_directed0[0];
      wupd_directed0.delete(0);
    end else begin
      word = wupd_directed1[0];
      wupd_directed1.delete(0);
    end
    return word;
  endfunction

  function automatic int key_for(int class_index);
    return key_of_class[class_index % QUEUES];
  endfunction

  function automatic int pick_key(int conn, int psn);
    case (key_mode)
      KEY_SPREAD: return key_for(conn / SLICES + psn);
      KEY_FIXED: return fixed_key;
      default: return int'($urandom_range(511, 0));
    endcase
  endfunction

  function automatic logic [63:0] random_nack();
    int conn;
    int row;
    int psn;
    int size;
    int roll;
    if (spread_even) begin
      row = int'($urandom_range(nack_conns.size() / SLICES - 1, 0));
      conn = nack_conns[(spread_next % SLICES) + SLICES * row];
      spread_next++;
    end else begin
      conn = nack_conns[$urandom_range(nack_conns.size() - 1, 0)];
    end
    roll = int'($urandom_range(99, 0));
    if (roll < mix_duplicate && recent_valid[conn]) begin
      return recent_word[conn];
    end
    size = (model.pin_nxt[conn] - model.pin_una[conn]) & PSN_MASK;
    if (roll < mix_duplicate + mix_below) begin
      psn = (model.pin_una[conn] - 1 - int'($urandom_range(299, 0))) & PSN_MASK;
    end else if (roll < mix_duplicate + mix_below + mix_beyond || size == 0) begin
      psn = (model.pin_nxt[conn] + int'($urandom_range(299, 0))) & PSN_MASK;
    end else begin
      psn = (model.pin_una[conn] + (cursor[conn] % size)) & PSN_MASK;
      cursor[conn]++;
    end
    recent_word[conn] = make_nack(conn, psn, pick_key(conn, psn));
    recent_valid[conn] = 1;
    return recent_word[conn];
  endfunction

  function automatic bit random_wupd(output logic [47:0] word);
    int conn;
    int row;
    int size;
    int roll;
    int step;
    int value;
    if (spread_even) begin
      row = int'($urandom_range(wupd_conns.size() / SLICES - 1, 0));
      conn = wupd_conns[(spread_next % SLICES) + SLICES * row];
      spread_next++;
    end else begin
      conn = wupd_conns[$urandom_range(wupd_conns.size() - 1, 0)];
    end
    if (wupd_pending[conn]) begin
      return 0;
    end
    size = (model.pin_nxt[conn] - model.pin_una[conn]) & PSN_MASK;
    roll = int'($urandom_range(99, 0));
    if (!model.pin_open[conn] || roll < wupd_churn / 2) begin
      value = int'($urandom_range(PSN_MASK, 0));
      word = make_wupd(conn, WUPD_OPEN, value);
    end else if (roll < wupd_churn) begin
      word = make_wupd(conn, WUPD_CLOSE, int'($urandom_range(PSN_MASK, 0)));
    end else if (size < 256 && (roll % 2 == 0 || size == 0)) begin
      step = int'($urandom_range(((256 - size) < 24) ? (256 - size) : 24, 1));
      word = make_wupd(conn, WUPD_SENT, (model.pin_nxt[conn] + step) & PSN_MASK);
    end else begin
      step = int'($urandom_range((size < 24) ? size : 24, 1));
      word = make_wupd(conn, WUPD_ACK, (model.pin_una[conn] + step) & PSN_MASK);
    end
    wupd_pending[conn] = 1;
    return 1;
  endfunction

  // one core cycle, half a cycle after the edge

  task automatic core_step();
    bit lost;
    longint horizon;
    int conn;
    logic [47:0] word;
    model.now = cycle;
    lost = core_reset_active;

    // transfers at the last edge
    for (int lane = 0; lane < 3; lane++) begin
      if (nack_valid[lane] && sampled_nack_ready[lane] === 1'b1) begin
        conn = nack_data[lane][NACK_CONN_LSB +: CONN_BITS];
        if (trace) begin
          $display("trace %0d nack lane %0d conn %0d psn %06h class %0d%s", cycle, lane, conn,
                   nack_data[lane][NACK_PSN_LSB +: PSN_BITS], nack_class(nack_data[lane]), lost ? " lost" : "");
        end
        model.accept_nack(cycle, lane, nack_data[lane], lost);
        nack_busy[lane] = 0;
        last_accept_cycle = cycle;
        last_nack_accept[lane] = cycle;
        nack_accept_count++;
        accepted_per_slice[conn % SLICES]++;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (wupd_valid[lane] && sampled_wupd_ready[lane] === 1'b1) begin
        conn = wupd_data[lane][WUPD_CONN_LSB +: CONN_BITS];
        if (trace) begin
          $display("trace %0d wupd lane %0d conn %0d op %0d value %06h%s", cycle, lane, conn,
                   wupd_data[lane][WUPD_OP_LSB +: 2], wupd_data[lane][WUPD_VALUE_LSB +: PSN_BITS], lost ? " lost" : "");
        end
        model.accept_wupd(cycle, lane, wupd_data[lane], lost);
        wupd_busy[lane] = 0;
        wupd_pending[conn] = 0;
        last_accept_cycle = cycle;
      end
    end
    for (int port = 0; port < 3; port++) begin
      // the fetch ports hold their start state until the power-up reset has acted
      if (!bench_started) begin
        fetch_pending[port] = 0;
      end else if (sampled_fetch_valid[port] === 1'b1) begin
        if (!fetch_pending[port]) begin
          fetch_since[port] = cycle - 1;
        end else if (sampled_fetch_data[port] !== fetch_held[port]) begin
          fail($sformatf("fetch port %0d changed its word from %016h to %016h while not ready", port,
                         fetch_held[port], sampled_fetch_data[port]));
        end
        if (fetch_ready[port]) begin
          if (trace) begin
            $display("trace %0d fetch port %0d conn %0d psn %06h class %0d first valid %0d", cycle, port,
                     sampled_fetch_data[port][FETCH_CONN_LSB +: CONN_BITS], sampled_fetch_data[port][FETCH_PSN_LSB +: PSN_BITS],
                     sampled_fetch_data[port][FETCH_CLASS_LSB +: CLASS_BITS], fetch_since[port]);
          end
          if (!(core_reset_active && cycle > core_reset_cycle + RESET_GRACE) && !awaiting_ready) begin
            model.accept_fetch(fetch_since[port], cycle, port, sampled_fetch_data[port]);
            if (fetch_logging) begin
              fetch_log.push_back('{fetch_since[port], cycle, port, sampled_fetch_data[port]});
            end
          end
          last_fetch_cycle = cycle;
          port_fetches[port]++;
          fetch_pending[port] = 0;
        end else begin
          fetch_pending[port] = 1;
          fetch_held[port] = sampled_fetch_data[port];
        end
      end else begin
        if (fetch_pending[port] && !core_reset_active && !awaiting_ready) begin
          fail($sformatf("fetch port %0d dropped valid without a transfer", port));
        end
        fetch_pending[port] = 0;
      end
    end

    // ports during and after a core reset
    if (bench_started && !(core_reset_active && cycle <= core_reset_cycle + RESET_GRACE)) begin
      if ($isunknown(sampled_nack_ready) || $isunknown(sampled_wupd_ready) || $isunknown(sampled_fetch_valid)) begin
        fail($sformatf("core control outputs unknown: nack ready %b, window ready %b, fetch valid %b",
                       sampled_nack_ready, sampled_wupd_ready, sampled_fetch_valid));
      end
    end
    if ((core_reset_active && cycle > core_reset_cycle + RESET_GRACE) || awaiting_ready) begin
      if (sampled_fetch_valid !== 3'b000) begin
        fail($sformatf("fetch valid %b during core reset or initialization", sampled_fetch_valid));
      end
    end
    if (core_reset_active && cycle > core_reset_cycle + RESET_GRACE) begin
      if (sampled_nack_ready !== 3'b000 || sampled_wupd_ready !== 2'b00) begin
        fail($sformatf("lane ready (nack %b, window %b) during core reset", sampled_nack_ready, sampled_wupd_ready));
      end
    end
    if (awaiting_ready) begin
      for (int lane = 0; lane < 5; lane++) begin
        if (!lane_rose[lane] && ((lane < 3) ? sampled_nack_ready[lane] : sampled_wupd_ready[lane - 3]) === 1'b1) begin
          lane_rose[lane] = 1;
          if (cycle - 1 - core_release_cycle < INIT_CYCLES) begin
            fail($sformatf("lane %0d ready %0d cycles after the core reset ended, before the slices can have initialized",
                           lane, cycle - 1 - core_release_cycle));
          end
        end
      end
      if (lane_rose == 5'b11111) begin
        awaiting_ready = 0;
        core_ready_ns = $realtime;
      end else if (cycle - 1 - core_release_cycle > READY_LIMIT) begin
        fail($sformatf("lane ready (rose %b) not high %0d cycles after the core reset ended", lane_rose, READY_LIMIT));
        awaiting_ready = 0;
        core_ready_ns = $realtime;
      end
    end

    // checks run behind the pins; a fetch still waiting at a port holds them back
    horizon = cycle - CHECK_DELAY;
    for (int port = 0; port < 3; port++) begin
      if (fetch_pending[port] && fetch_since[port] - 1 < horizon) begin
        horizon = fetch_since[port] - 1;
      end
    end
    model.advance(horizon);

    // next words on the lanes
    for (int lane = 0; lane < 3; lane++) begin
      if (!nack_busy[lane]) begin
        if (nack_queued(lane) > 0) begin
          nack_word[lane] = nack_pop(lane);
          nack_busy[lane] = 1;
        end else if (generate_nacks && nack_conns.size() > 0 && $urandom_range(99, 0) < nack_percent) begin
          nack_word[lane] = random_nack();
          nack_busy[lane] = 1;
        end
      end
      nack_valid[lane] = nack_busy[lane] && (nack_gap_percent == 0 || $urandom_range(99, 0) >= nack_gap_percent);
      nack_data[lane] = nack_busy[lane] ? nack_word[lane] : '0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (!wupd_busy[lane]) begin
        if (wupd_queued(lane) > 0) begin
          wupd_word[lane] = wupd_pop(lane);
          wupd_busy[lane] = 1;
        end else if (generate_wupds && wupd_conns.size() > 0 && $urandom_range(99, 0) < wupd_percent) begin
          if (random_wupd(word)) begin
            wupd_word[lane] = word;
            wupd_busy[lane] = 1;
          end
        end
      end
      wupd_valid[lane] = wupd_busy[lane];
      wupd_data[lane] = wupd_busy[lane] ? wupd_word[lane] : '0;
    end
    for (int port = 0; port < 3; port++) begin
      case (fetch_mode)
        FETCH_ALWAYS: fetch_ready[port] = 1'b1;
        FETCH_NONE: fetch_ready[port] = 1'b0;
        default: fetch_ready[port] = ($urandom_range(99, 0) < fetch_percent[port]);
      endcase
      if (fetch_hold[port]) begin
        fetch_ready[port] = 1'b0;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (model != null && !finished) begin
      core_step();
    end
  end

  // AHB-Lite master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    bit select;
    logic [1:0] trans;
    longint start;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    bit cut;
    bit core_reset_seen;
    logic [31:0] rdata;
    int waits;
    real address_ns;
    real done_ns;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  int ahb_queue_id [$];
  ahb_result_t ahb_results [int];
  int ahb_next_id;
  bit ahb_present_in_reset;
  bit ahb_address_valid;
  ahb_request_t ahb_address;
  int ahb_address_id;
  bit ahb_data_valid;
  ahb_request_t ahb_data;
  int ahb_data_id;
  bit ahb_error_first;
  int ahb_waits;
  longint ahb_release_hcycle;

  function automatic void ahb_finish(int id, bit error, logic [31:0] rdata, bit cut);
    ahb_results[id].done = 1;
    ahb_results[id].error = error;
    ahb_results[id].rdata = rdata;
    ahb_results[id].cut = cut;
    ahb_results[id].waits = ahb_waits;
    ahb_results[id].done_ns = $realtime;
    if (core_fall_ns > ahb_results[id].address_ns - 2.0 * hclk_period) begin
      ahb_results[id].core_reset_seen = 1;
    end
  endfunction

  task automatic ahb_step();
    if (sampled_hresetn !== 1'b1) begin
      ahb_reset_edges++;
      if (ahb_reset_edges >= 1 && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)) begin
        fail($sformatf("AHB port shows hreadyout %b hresp %b during hresetn", sampled_hreadyout, sampled_hresp));
      end
      if (ahb_data_valid) begin
        ahb_finish(ahb_data_id, 0, '0, 1);
      end
      if (ahb_address_valid) begin
        ahb_finish(ahb_address_id, 0, '0, 1);
      end
      ahb_data_valid = 0;
      ahb_address_valid = 0;
      ahb_error_first = 0;
      ahb_waits = 0;
      if (ahb_present_in_reset && ahb_queue.size() > 0 && ahb_queue[0].start <= hcycle + 1) begin
        ahb_address = ahb_queue.pop_front();
        ahb_address_id = ahb_queue_id.pop_front();
        ahb_address_valid = 1;
        ahb_results[ahb_address_id].address_ns = $realtime + hclk_period / 2.0;
      end
    end else begin
      ahb_reset_edges = 0;
      if ($isunknown(sampled_hreadyout) || $isunknown(sampled_hresp)) begin
        fail($sformatf("AHB control outputs unknown: hreadyout %b hresp %b", sampled_hreadyout, sampled_hresp));
      end
      if (sampled_hreadyout === 1'b1) begin
        if (ahb_data_valid) begin
          if (sampled_hresp === 1'b1 && !ahb_error_first) begin
            fail($sformatf("ERROR response to address %03h without its first cycle", ahb_data.address));
          end
          if (sampled_hresp !== 1'b1 && ahb_error_first) begin
            fail($sformatf("ERROR response to address %03h not completed as ERROR", ahb_data.address));
          end
          ahb_finish(ahb_data_id, sampled_hresp === 1'b1, sampled_hrdata, 0);
        end
        ahb_data_valid = ahb_address_valid;
        ahb_data = ahb_address;
        ahb_data_id = ahb_address_id;
        ahb_address_valid = 0;
        ahb_error_first = 0;
        ahb_waits = 0;
        if (ahb_queue.size() > 0 && ahb_queue[0].start <= hcycle + 1) begin
          ahb_address = ahb_queue.pop_front();
          ahb_address_id = ahb_queue_id.pop_front();
          ahb_address_valid = 1;
          ahb_results[ahb_address_id].address_ns = $realtime + hclk_period / 2.0;
        end
      end else if (sampled_hreadyout === 1'b0) begin
        if (!ahb_data_valid && hcycle > ahb_release_hcycle + 2) begin
          fail("AHB slave inserts a wait state with no transfer in its data phase");
        end
        ahb_waits++;
        if (sampled_hresp === 1'b1) begin
          ahb_error_first = 1;
        end
        if (ahb_waits == 400) begin
          fail($sformatf("AHB transfer to address %03h hangs", ahb_data.address));
        end
      end
    end

    ahb_hsel = ahb_address_valid ? ahb_address.select : 1'b0;
    ahb_htrans = ahb_address_valid ? ahb_address.trans : 2'b00;
    ahb_haddr = ahb_address_valid ? ahb_address.address : 12'h000;
    ahb_hwrite = ahb_address_valid ? ahb_address.write : 1'b0;
    ahb_hsize = ahb_address_valid ? ahb_address.size : 3'd2;
    ahb_hburst = ahb_address_valid ? 3'($urandom()) : 3'd0;
    ahb_hprot = ahb_address_valid ? 4'($urandom()) : 4'd0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = ahb_data_valid ? ahb_data.wdata : 32'h0;
  endtask

  always @(negedge hclk) begin
    if (model != null && !finished) begin
      ahb_step();
    end
  end

  task automatic ahb_issue(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, bit select,
                           logic [1:0] trans, longint start, output int id);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.select = select;
    request.trans = trans;
    request.start = start;
    id = ahb_next_id++;
    ahb_results[id] = '{0, 0, 0, 0, '0, 0, 0.0, 0.0};
    ahb_queue.push_back(request);
    ahb_queue_id.push_back(id);
  endtask

  task automatic ahb_wait(int id);
    int guard;
    guard = 0;
    while (!ahb_results[id].done && guard < 2000) begin
      @(posedge hclk);
      guard++;
    end
    #(0.1);
    if (!ahb_results[id].done) begin
      fail($sformatf("AHB transfer %0d never completed", id));
      ahb_results[id].done = 1;
      ahb_results[id].cut = 1;
    end
  endtask

  // STATUS bit 0 is known only away from the edges that the spec allows it to move in
  function automatic int core_state_at(real when);
    real margin;
    margin = 9.0 * hclk_period;
    if (core_fall_ns > core_ready_ns) begin
      if (when >= core_fall_ns + margin) begin
        return 0;
      end
      return -1;
    end
    if (when >= core_ready_ns + margin && when < core_fall_ns + 1.0e9 && (core_fall_ns < 0.0 || when > core_fall_ns)) begin
      return 1;
    end
    if (when >= core_fall_ns + margin && when < core_ready_ns) begin
      return 0;
    end
    return -1;
  endfunction

  function automatic bit core_register(logic [11:0] address);
    if (address == 12'h010) begin
      return 1;
    end
    if (address >= 12'h100 && address < 12'h100 + 4 * QUEUES && address[1:0] == 2'b00) begin
      return 1;
    end
    if (address >= 12'h200 && address < 12'h280 && address[1:0] == 2'b00 && address[3:2] != 2'b11) begin
      return 1;
    end
    return 0;
  endfunction

  // checks one completed access against the register map; value_known asks for the read data too
  function automatic void check_access(ahb_request_t request, ahb_result_t result, bit value_known, logic [31:0] expected);
    int state;
    string what;
    what = $sformatf("%s of %03h size %0d", request.write ? "write" : "read", request.address, request.size);
    if (result.cut) begin
      return;
    end
    if (!request.select || !request.trans[1]) begin
      if (result.error || result.waits != 0) begin
        fail($sformatf("idle cycle (hsel %b htrans %b) got error %b after %0d waits", request.select, request.trans,
                       result.error, result.waits));
      end
      return;
    end
    if (request.size != 3'd2) begin
      if (!result.error) begin
        fail($sformatf("%s answered OKAY, expected ERROR", what));
      end
      return;
    end
    if (request.address == 12'h000 || request.address == 12'h004) begin
      if (result.error || result.waits != 0) begin
        fail($sformatf("%s got error %b after %0d waits, expected OKAY with no wait", what, result.error, result.waits));
      end
      if (!request.write && request.address == 12'h000 && result.rdata !== ID_VALUE) begin
        fail($sformatf("ID reads %08h", result.rdata));
      end
      if (!request.write && request.address == 12'h004) begin
        state = core_state_at(result.address_ns);
        if (state == 1 && result.rdata[0] !== 1'b0) begin
          fail($sformatf("STATUS reads %08h with the core domain running", result.rdata));
        end
        if (state == 0 && result.rdata[0] !== 1'b1) begin
          fail($sformatf("STATUS reads %08h with the core domain in reset or initializing", result.rdata));
        end
        if (result.rdata[31:2] !== '0) begin
          fail($sformatf("STATUS reads %08h, unused bits set", result.rdata));
        end
      end
      return;
    end
    if (!core_register(request.address)) begin
      if (result.error) begin
        fail($sformatf("%s of an unmapped address answered ERROR", what));
      end
      if (!request.write && result.rdata !== 32'h0) begin
        fail($sformatf("unmapped address %03h reads %08h", request.address, result.rdata));
      end
      return;
    end
    if (result.core_reset_seen) begin
      return;
    end
    state = core_state_at(result.address_ns);
    if (state == 0 && !result.error) begin
      fail($sformatf("%s answered OKAY while the core domain was in reset or initializing", what));
    end
    if (state == 1) begin
      if (result.error) begin
        fail($sformatf("%s answered ERROR with the core domain running", what));
      end
      if (result.waits > CORE_WAIT_LIMIT) begin
        fail($sformatf("%s took %0d wait states, more than %0d", what, result.waits, CORE_WAIT_LIMIT));
      end
      if (!request.write && value_known && result.rdata !== expected) begin
        fail($sformatf("%s returned %08h, expected %08h", what, result.rdata, expected));
      end
    end
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    if (address == 12'h000) begin
      return ID_VALUE;
    end
    if (address == 12'h010) begin
      return {24'h0, model.slice_enable};
    end
    if (address >= 12'h100 && address < 12'h100 + 4 * QUEUES) begin
      return {24'h0, model.weight[(address - 12'h100) >> 2]};
    end
    return 32'h0;
  endfunction

  function automatic void mirror_write(ahb_request_t request, ahb_result_t result);
    if (!request.write || result.error || result.cut || request.size != 3'd2 || !request.select || !request.trans[1]) begin
      return;
    end
    if (request.address == 12'h010) begin
      model.slice_enable = request.wdata[7:0];
    end
    if (request.address >= 12'h100 && request.address < 12'h100 + 4 * QUEUES && request.address[1:0] == 2'b00) begin
      model.weight[(request.address - 12'h100) >> 2] = request.wdata[7:0];
    end
  endfunction

  // one access, checked against the register map; counters are compared by the caller
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output ahb_result_t result);
    int id;
    ahb_request_t request;
    logic [31:0] expected;
    ahb_issue(write, address, wdata, size, 1, 2'b10, 0, id);
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.select = 1;
    request.trans = 2'b10;
    ahb_wait(id);
    result = ahb_results[id];
    expected = register_value(address);
    check_access(request, result, address < 12'h200, expected);
    mirror_write(request, result);
    rdata = result.rdata;
    error = result.error;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_result_t result;
    ahb_access(1, address, wdata, 3'd2, rdata, error, result);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] rdata);
    bit error;
    ahb_result_t result;
    ahb_access(0, address, 32'h0, 3'd2, rdata, error, result);
  endtask

  // waits

  task automatic step(int count);
    repeat (count) @(posedge core_clk);
    #(0.1);
  endtask

  task automatic hstep(int count);
    repeat (count) @(posedge hclk);
    #(0.1);
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 3; lane++) begin
      if (nack_busy[lane] || nack_queued(lane) > 0) begin
        return 0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (wupd_busy[lane] || wupd_queued(lane) > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_lanes_empty(int limit);
    int guard;
    guard = 0;
    while (!lanes_empty() && guard < limit) begin
      step(1);
      guard++;
    end
    if (!lanes_empty()) begin
      fail($sformatf("lanes still hold words after %0d cycles", limit));
    end
  endtask

  // stops the generators and waits until nothing moves, with every fetch port ready
  task automatic drain(int quiet);
    int guard;
    generate_nacks = 0;
    generate_wupds = 0;
    fetch_mode = FETCH_ALWAYS;
    fetch_hold = 3'b000;
    nack_gap_percent = 0;
    wait_lanes_empty(20000);
    guard = 0;
    while ((cycle - last_fetch_cycle < quiet || cycle - last_accept_cycle < quiet) && guard < 20000) begin
      step(1);
      guard++;
    end
  endtask

  // reads every counter after the quiet time that the spec asks for, and compares with the model
  task automatic check_counters(string label);
    logic [31:0] value;
    int low;
    int high;
    int sum;
    drain(COUNTER_SETTLE);
    step(CHECK_DELAY + 2);
    void'(model.settle());
    for (int slice = 0; slice < SLICES; slice++) begin
      sum = 0;
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        reg_read(12'h200 + 12'(16 * slice + 4 * event_index), value);
        model.counter_range(slice, event_index, low, high);
        if (value[31:16] !== 16'h0) begin
          fail($sformatf("%s: COUNT[%0d][%0d] reads %08h, unused bits set", label, slice, event_index, value));
        end
        if (!((value[15:0] >= low[15:0] && value[15:0] <= high[15:0]) ||
              (high - low >= 65535))) begin
          fail($sformatf("%s: COUNT[%0d][%0d] reads %0d, expected %0d to %0d", label, slice, event_index, value[15:0],
                         low, high));
        end
        sum += value[15:0];
      end
      if ((sum & 16'hFFFF) != model.conservation(slice)) begin
        fail($sformatf("%s: slice %0d counters add up to %0d, but %0d accepted NACKs less %0d fetches leave %0d",
                       label, slice, sum & 16'hFFFF, model.accepted[slice], model.fetched[slice],
                       model.conservation(slice)));
      end
    end
  endtask

  // connections

  task automatic open_connection(int conn, int una, int size, int lane);
    wupd_push(lane, make_wupd(conn, WUPD_OPEN, una));
    wupd_push(lane, make_wupd(conn, WUPD_SENT, (una + size) & PSN_MASK));
  endtask

  // opens connections over both window lanes and waits until no NACK can race the updates
  task automatic open_connections(int conns [$], int una_mode, int size_low, int size_high);
    int una;
    foreach (conns[i]) begin
      case (una_mode)
        0: una = 0;
        1: una = int'($urandom_range(PSN_MASK, 0));
        default: una = (PSN_MASK - int'($urandom_range(300, 0))) & PSN_MASK;
      endcase
      open_connection(conns[i], una, int'($urandom_range(size_high, size_low)), i % 2);
    end
    wait_lanes_empty(20000);
    step(64);
  endtask

  function automatic int conn_of(int slice, int local_index);
    return local_index * SLICES + slice;
  endfunction

  task automatic push_nack(int lane, int conn, int psn, int key);
    nack_push(lane, make_nack(conn, psn, key));
  endtask

  task automatic core_reset_pulse(real length, real offset);
    #(offset);
    core_rst_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycle = cycle;
    core_fall_ns = $realtime;
    model.core_reset(cycle);
    #(length);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_release_cycle = cycle;
    core_rise_ns = $realtime;
    awaiting_ready = 1;
    lane_rose = '0;
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while ((awaiting_ready || core_reset_active) && guard < 1000) begin
      step(1);
      guard++;
    end
    step(2);
  endtask

  task automatic hreset_pulse(int length);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
    ahb_release_hcycle = hcycle + 1;
  endtask

  // power-up with both resets at the minimum length
  // power-up releases, as processes of their own: a fork inside the long initial block is split by the
  // simulator's code generation in the sign-off build and does not compile
  bit power_up_request;
  bit power_up_core_done;
  bit power_up_ahb_done;

  always begin
    wait (power_up_request);
    #(RESET_NS + 0.3);
    core_rst_n = 1'b1;
    core_reset_active = 0;
    core_release_cycle = cycle;
    core_rise_ns = $realtime;
    awaiting_ready = 1;
    lane_rose = '0;
    power_up_core_done = 1;
    wait (!power_up_request);
  end

  always begin
    wait (power_up_request);
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    ahb_release_hcycle = hcycle + 1;
    power_up_ahb_done = 1;
    wait (!power_up_request);
  end

  task automatic power_up(bit junk);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1;
    core_reset_cycle = 0;
    core_fall_ns = 0.0;
    core_ready_ns = -1.0;
    power_up_core_done = 0;
    power_up_ahb_done = 0;
    power_up_request = 1;
    if (junk) begin
      repeat (12) begin
        step(1);
        for (int lane = 0; lane < 3; lane++) begin
          nack_push(lane, {$urandom(), $urandom()});
        end
        wupd_push(0, 48'({$urandom(), $urandom()}));
      end
    end
    wait (power_up_core_done && power_up_ahb_done);
    power_up_request = 0;
    bench_started = 1;
    $asserton;
    wait_core_ready();
  endtask

  // tests

  task automatic reset_generators();
    generate_nacks = 0;
    generate_wupds = 0;
    nack_percent = 100;
    wupd_percent = 0;
    mix_duplicate = 0;
    mix_below = 0;
    mix_beyond = 0;
    wupd_churn = 0;
    key_mode = KEY_RANDOM;
    nack_conns.delete();
    wupd_conns.delete();
    fetch_mode = FETCH_ALWAYS;
    fetch_hold = 3'b000;
    nack_gap_percent = 0;
  endtask

  // splits connections into NACK targets and window-update targets, so that the free order under backlog never matters
  task automatic split_connections(int conns [$], int nack_share);
    int shuffled [$];
    shuffled = conns;
    shuffled.shuffle();
    nack_conns.delete();
    wupd_conns.delete();
    foreach (shuffled[i]) begin
      if (i * 100 < nack_share * shuffled.size()) begin
        nack_conns.push_back(shuffled[i]);
      end else begin
        wupd_conns.push_back(shuffled[i]);
      end
    end
  endtask

  task automatic test_random();
    int conns [$];
    int weight;
    longint phase_fetches [3];
    for (int i = 0; i < 192; i++) begin
      conns.push_back(conn_of(i % SLICES, 1 + (i / SLICES) * 7 % 250));
    end
    junk_upper = 1;
    open_connections(conns, 2, 16, 256);
    for (int c = 0; c < QUEUES; c++) begin
      weight = int'($urandom_range(4, 0));
      reg_write(12'h100 + 12'(4 * c), {$urandom(), 8'(weight)} >> 0);
    end
    for (int phase = 0; phase < 5; phase++) begin
      split_connections(conns, 70);
      for (int i = 0; i < 12; i++) begin
        nack_conns.push_back(conn_of(i % SLICES, 251 + i / SLICES));
      end
      nack_percent = int'($urandom_range(100, 40));
      mix_duplicate = 20;
      mix_below = 8;
      mix_beyond = 8;
      key_mode = (phase % 2 == 0) ? KEY_RANDOM : KEY_SPREAD;
      wupd_percent = int'($urandom_range(60, 10));
      wupd_churn = 10;
      nack_gap_percent = (phase == 3) ? 30 : 0;
      fetch_mode = FETCH_RANDOM;
      for (int port = 0; port < 3; port++) begin
        fetch_percent[port] = int'($urandom_range(100, 5));
      end
      fetch_hold = (phase == 2) ? 3'b010 : ((phase == 4) ? 3'b101 : 3'b000);
      for (int port = 0; port < 3; port++) begin
        phase_fetches[port] = port_fetches[port];
      end
      generate_nacks = 1;
      generate_wupds = 1;
      repeat (6) begin
        step(200);
        for (int port = 0; port < 3; port++) begin
          fetch_percent[port] = int'($urandom_range(100, (fetch_hold != 0) ? 30 : 0));
        end
        if (fetch_hold == 0 && $urandom_range(3, 0) == 0) begin
          fetch_mode = FETCH_NONE;
          step(60);
          fetch_mode = FETCH_RANDOM;
        end
      end

      // a port held not ready never stops the others
      for (int port = 0; port < 3; port++) begin
        if (fetch_hold != 0 && !fetch_hold[port] && port_fetches[port] - phase_fetches[port] < 100) begin
          fail($sformatf("port %0d carried only %0d fetches while port mask %b was held not ready", port,
                         port_fetches[port] - phase_fetches[port], fetch_hold));
        end
      end
      drain(64);
    end
    check_counters("random");
  endtask

  // an ACK at a boundary of the bitmap words and nibbles, with queued NACKs on both sides of the old
  // una and of the value in every slice: bits below the value take a NACK of PSN + 256 again, and
  // NACKs of the bits at or above it are duplicates of nodes still queued
  task automatic ack_boundary(int case_index, int una, int distance);
    int targets [SLICES];
    int below [$];
    int above [$];
    int index;
    int key;
    key = key_for(9);
    for (int offset = 0; offset < 256; offset++) begin
      if (offset < 16 || (offset >= distance - 16 && offset < distance + 16) || offset >= 240) begin
        if (offset < distance) begin
          below.push_back(offset);
        end else begin
          above.push_back(offset);
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      targets[slice] = conn_of(slice, 148 + case_index % 2);
      open_connection(targets[slice], una, 256, slice % 2);
    end
    wait_lanes_empty(2000);
    step(ORDER_GAP + 4);
    fetch_mode = FETCH_NONE;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < 120; i++) begin
        push_nack(slice % 3, conn_of(slice, 151 + i % 3), (i / 3 + 40 * case_index) % 256, key);
      end
      foreach (below[i]) begin
        push_nack(slice % 3, targets[slice], (una + below[i]) & PSN_MASK, key);
      end
      foreach (above[i]) begin
        push_nack(slice % 3, targets[slice], (una + above[i]) & PSN_MASK, key);
      end
    end
    wait_lanes_empty(5000);
    step(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      model.set_strict_updates(targets[slice]);
    end
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    for (int slice = 0; slice < SLICES; slice++) begin
      wupd_push(slice % 2, make_wupd(targets[slice], WUPD_ACK, (una + distance) & PSN_MASK));
    end
    wait_lanes_empty(100);
    step(ORDER_GAP + 1);
    for (int slice = 0; slice < SLICES; slice++) begin
      wupd_push(slice % 2, make_wupd(targets[slice], WUPD_SENT, (una + distance + 256) & PSN_MASK));
    end
    wait_lanes_empty(100);
    step(ORDER_GAP + 1);
    index = 0;
    foreach (above[i]) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(index % 3, targets[slice], (una + above[i]) & PSN_MASK, key);
        index++;
      end
    end
    foreach (below[i]) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(index % 3, targets[slice], (una + below[i] + 256) & PSN_MASK, key_for(i));
        index++;
      end
    end
    wait_lanes_empty(5000);
    drain(64);
    step(CHECK_DELAY + 2);
    void'(model.settle());
  endtask

  // an ACK from the first PSN of each nibble group of the bitmap word to 16 PSNs later, eight groups
  // at a time in every slice; every bit of the group is set by a queued node and must be cleared, so
  // the NACK of each PSN + 256 is queued again
  task automatic ack_every_group(int half);
    int targets [SLICES][8];
    int una [8];
    int conns [$];
    int key;
    key = key_for(17);
    for (int k = 0; k < 8; k++) begin
      una[k] = 24'h030000 + 24'h1000 * k + 16 * (8 * half + k);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 8; k++) begin
        targets[slice][k] = conn_of(slice, 180 + k);
        open_connection(targets[slice][k], una[k], 256, k % 2);
      end
      for (int i = 0; i < 4; i++) begin
        conns.push_back(conn_of(slice, 188 + i));
      end
    end
    open_connections(conns, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 80; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(slice % 3, conn_of(slice, 188 + i % 4), 100 * half + i / 4, key);
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 16; j++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack(slice % 3, targets[slice][k], una[k] + j, key);
        end
      end
    end
    wait_lanes_empty(4000);
    step(40);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    for (int k = 0; k < 8; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wupd_push(slice % 2, make_wupd(targets[slice][k], WUPD_ACK, una[k] + 16));
      end
    end
    wait_lanes_empty(200);
    step(ORDER_GAP + 1);
    for (int k = 0; k < 8; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wupd_push(slice % 2, make_wupd(targets[slice][k], WUPD_SENT, una[k] + 16 + 256));
      end
    end
    wait_lanes_empty(200);
    step(ORDER_GAP + 1);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 16; j++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack((slice + j) % 3, targets[slice][k], una[k] + j + 256, key_for(j));
        end
      end
    end
    wait_lanes_empty(5000);
    drain(64);
    step(CHECK_DELAY + 2);
    void'(model.settle());
  endtask

  // a stream of NACKs of one PSN with a queued node meets an ACK that does not pass the PSN, so the
  // forwarded ACK clear reaches the NACK right behind it; every NACK of the stream is a duplicate
  task automatic ack_meets_nack();
    int plain [SLICES];
    int wrapped [SLICES];
    int conns [$];
    int key;
    int conn;
    int psn;
    int count;
    key = key_for(11);
    for (int slice = 0; slice < SLICES; slice++) begin
      plain[slice] = conn_of(slice, 160);
      wrapped[slice] = conn_of(slice, 161);
      for (int i = 0; i < 3; i++) begin
        conns.push_back(conn_of(slice, 162 + i));
      end
    end
    open_connections(conns, 0, 256, 256);
    for (int slice = 0; slice < SLICES; slice++) begin
      open_connection(plain[slice], 24'h009000, 256, 0);
      open_connection(wrapped[slice], 24'h00A0F0, 256, 1);
    end
    wait_lanes_empty(2000);
    step(ORDER_GAP + 4);
    fetch_mode = FETCH_NONE;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < 40; i++) begin
        push_nack(slice % 3, conn_of(slice, 162 + i % 3), 100 + i / 3, key);
      end
      push_nack(slice % 3, plain[slice], 24'h00900B, key);
      push_nack(slice % 3, wrapped[slice], 24'h00A115, key);
    end
    wait_lanes_empty(2000);
    step(40);
    fetch_log.delete();
    fetch_logging = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int variant = 0; variant < 2; variant++) begin
        conn = (variant == 0) ? plain[slice] : wrapped[slice];
        psn = (variant == 0) ? 24'h00900B : 24'h00A115;
        for (int i = 0; i < 10; i++) begin
          push_nack(slice % 3, conn, psn, key_for(i));
          if (i == 4) begin
            wupd_push(0, make_wupd(conn, WUPD_ACK, (variant == 0) ? 24'h00900B : 24'h00A110));
          end
          step(1);
        end
        wait_lanes_empty(200);
        step(4);
      end
    end
    drain(64);
    fetch_logging = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int variant = 0; variant < 2; variant++) begin
        conn = (variant == 0) ? plain[slice] : wrapped[slice];
        psn = (variant == 0) ? 24'h00900B : 24'h00A115;
        count = 0;
        foreach (fetch_log[i]) begin
          if (fetch_log[i].data[FETCH_CONN_LSB +: CONN_BITS] == conn && fetch_log[i].data[FETCH_PSN_LSB +: PSN_BITS] == psn) begin
            count++;
          end
        end
        if (count != 1) begin
          fail($sformatf("connection %0d psn %06h with its node queued was fetched %0d times after a stream of duplicates around an ACK",
                         conn, psn, count));
        end
      end
    end
  endtask

  task automatic test_dup_stale();
    int conn_a;
    int conn_b;
    int conn_c;
    int conn_d;
    int conn_e;
    int conn_f;
    int conn_z;
    int conns [$];
    int blockers [$];
    int una_a;
    int key;
    model.quiet_rules = 1;
    conn_a = conn_of(1, 17);
    conn_b = conn_of(2, 33);
    conn_c = conn_of(3, 49);
    conn_d = conn_of(4, 65);
    conn_e = conn_of(5, 81);
    conn_f = conn_of(5, 82);
    una_a = PSN_MASK - 99;
    open_connection(conn_a, una_a, 200, 0);
    open_connection(conn_b, 1000, 100, 1);
    open_connection(conn_d, 4000, 100, 0);
    open_connection(conn_e, 5000, 256, 1);
    open_connection(conn_f, 2000, 256, 0);
    for (int i = 0; i < 4; i++) begin
      blockers.push_back(conn_of(5, 90 + i));
      open_connection(conn_of(5, 90 + i), 0, 256, i % 2);
    end
    wait_lanes_empty(1000);
    step(ORDER_GAP + 4);
    wupd_push(0, make_wupd(conn_d, WUPD_CLOSE, 0));
    step(ORDER_GAP + 4);

    // one PSN on three lanes in one cycle: lane 0 is queued, the others are duplicates
    for (int i = 0; i < 12; i++) begin
      push_nack(0, conn_a, (una_a + i) & PSN_MASK, key_for(i));
      push_nack(1, conn_a, (una_a + i) & PSN_MASK, key_for(i + 5));
      push_nack(2, conn_a, (una_a + i) & PSN_MASK, key_for(i + 9));
      step(8);
    end
    step(40);

    // the same PSN twice on one lane
    for (int i = 12; i < 24; i++) begin
      push_nack(0, conn_a, (una_a + i) & PSN_MASK, key_for(i));
      push_nack(0, conn_a, (una_a + i) & PSN_MASK, key_for(i + 3));
      step(3);
    end
    step(40);

    // again after the fetch: the bit is clear and the PSN is queued anew
    for (int i = 0; i < 24; i++) begin
      push_nack(i % 3, conn_a, (una_a + i) & PSN_MASK, key_for(i + 1));
      step(1);
    end
    step(40);

    // across the 24-bit wrap and at the window's edges
    for (int i = 24; i < 200; i += 7) begin
      push_nack(i % 3, conn_a, (una_a + i) & PSN_MASK, key_for(i));
      step(1);
    end
    push_nack(0, conn_a, (una_a + 200) & PSN_MASK, key_for(1));
    push_nack(1, conn_a, (una_a - 1) & PSN_MASK, key_for(2));
    push_nack(2, conn_a, (una_a + 199) & PSN_MASK, key_for(3));
    step(40);

    // stale PSNs, a closed connection and one never opened
    push_nack(0, conn_b, 999, key_for(0));
    push_nack(1, conn_b, 1100, key_for(1));
    push_nack(2, conn_b, 1101, key_for(2));
    step(1);
    push_nack(0, conn_b, 0, key_for(3));
    push_nack(1, conn_b, 24'h800000, key_for(4));
    push_nack(2, conn_b, 700, key_for(5));
    step(1);
    push_nack(0, conn_b, 1000 + 256, key_for(6));
    push_nack(1, conn_c, 10, key_for(7));
    push_nack(2, conn_d, 4010, key_for(8));
    step(1);
    push_nack(0, conn_b, 1099, key_for(9));
    push_nack(1, conn_b, 1000, key_for(10));
    step(40);

    // an ACK clears the bit of a queued PSN so that PSN + 256 is queued, and the old node is discarded
    key = key_for(6);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 64; i++) begin
      push_nack(0, blockers[i % 4], i, key);
    end
    step(2);
    push_nack(0, conn_e, 5010, key);
    push_nack(0, conn_e, 5011, key);
    wait_lanes_empty(1000);
    step(40);
    model.set_strict_updates(conn_e);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_e, WUPD_ACK, 5020));
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_e, WUPD_SENT, 5020 + 256));
    step(ORDER_GAP + 1);
    push_nack(1, conn_e, 5010 + 256, key);
    push_nack(1, conn_e, 5011 + 256, key);
    step(200);

    // a SENT that moves nxt back leaves the discarded node's bit set until an ACK passes the PSN
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 64; i++) begin
      push_nack(0, blockers[i % 4], 64 + i, key);
    end
    push_nack(0, conn_f, 2200, key);
    wait_lanes_empty(1000);
    step(40);
    model.set_strict_updates(conn_f);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_f, WUPD_SENT, 2100));
    step(150);
    wupd_push(0, make_wupd(conn_f, WUPD_SENT, 2256));
    step(ORDER_GAP + 4);
    push_nack(0, conn_f, 2200, key_for(1));
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_f, WUPD_ACK, 2201));
    wupd_push(0, make_wupd(conn_f, WUPD_SENT, 2201 + 256));
    step(ORDER_GAP + 4);
    push_nack(0, conn_f, 2200 + 256, key_for(2));
    step(60);

    // a CLOSE with nodes queued: every node behind it is discarded and later NACKs are outside
    conn_z = conn_of(6, 170);
    blockers.delete();
    for (int i = 0; i < 3; i++) begin
      blockers.push_back(conn_of(6, 171 + i));
    end
    open_connections(blockers, 0, 256, 256);
    open_connections('{conn_z}, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 64; i++) begin
      push_nack(0, blockers[i % 3], i, key);
    end
    for (int i = 0; i < 20; i++) begin
      push_nack(0, conn_z, 100 + i, key);
    end
    wait_lanes_empty(1000);
    step(40);
    model.set_strict_updates(conn_z);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_z, WUPD_CLOSE, 0));
    step(150);
    push_nack(1, conn_z, 102, key_for(4));
    step(60);

    // ACK values on every kind of boundary: nibble, bitmap word, byte wrap, 2^24 wrap, a full window
    conns.delete();
    for (int i = 0; i < 3 * SLICES; i++) begin
      conns.push_back(conn_of(i % SLICES, 151 + i / SLICES));
    end
    open_connections(conns, 0, 256, 256);
    ack_boundary(0, 24'h001000, 24'h2F);
    ack_boundary(1, 24'h002005, 24'h3B);
    ack_boundary(2, 24'h0030E7, 24'h32);
    ack_boundary(3, 24'hFFFFC3, 24'h48);
    ack_boundary(4, 24'h004080, 256);
    ack_boundary(5, 24'h0050C1, 24'h3E);
    ack_boundary(6, 24'h00600F, 24'h61);
    ack_boundary(7, 24'h0080C3, 24'h12);
    ack_boundary(8, 24'h0090B4, 24'h1B);
    ack_every_group(0);
    ack_every_group(1);
    ack_meets_nack();
    check_counters("dup_stale");
  endtask

  // nodes queued behind a fetch stall must not survive a close and reopen, nor repeated opens
  task automatic test_reopen();
    int conn_x;
    int conn_y;
    int blockers [$];
    int key;
    int sweep_conns [$];
    int fillers [$];
    int stale_conns [$];
    longint start;
    model.quiet_rules = 1;
    conn_x = conn_of(2, 40);
    conn_y = conn_of(3, 41);
    key = key_for(3);
    for (int i = 0; i < 8; i++) begin
      blockers.push_back(conn_of(2, 100 + i));
      blockers.push_back(conn_of(3, 100 + i));
    end
    for (int d = 0; d < 10; d++) begin
      sweep_conns.push_back(conn_of(4, 120 + d));
    end
    open_connections(blockers, 0, 256, 256);
    open_connections('{conn_x, conn_y}, 0, 256, 256);
    open_connections(sweep_conns, 0, 256, 256);

    // stale nodes of an OPEN wait among seven other busy queues of every fresh slice, while new
    // NACKs take the nodes freed before them
    fillers.delete();
    stale_conns.delete();
    for (int i = 0; i < 8 * SLICES; i++) begin
      if (i < SLICES) begin
        stale_conns.push_back(conn_of(i, 30));
      end else begin
        fillers.push_back(conn_of(i % SLICES, 30 + i / SLICES));
      end
    end
    open_connections(fillers, 0, 256, 256);
    open_connections(stale_conns, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 60; i++) begin
      foreach (stale_conns[slice]) begin
        push_nack(slice % 3, stale_conns[slice], i, key);
      end
    end
    for (int i = 0; i < 20; i++) begin
      foreach (fillers[f]) begin
        push_nack((f % SLICES) % 3, fillers[f], i, key_for(10 + f / SLICES));
      end
    end
    wait_lanes_empty(2000);
    step(40);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    foreach (stale_conns[slice]) begin
      wupd_push(slice % 2, make_wupd(stale_conns[slice], WUPD_OPEN, 0));
    end
    step(ORDER_GAP + 1);
    foreach (stale_conns[slice]) begin
      wupd_push(slice % 2, make_wupd(stale_conns[slice], WUPD_SENT, 256));
    end
    step(ORDER_GAP + 4);
    for (int i = 0; i < 30; i++) begin
      foreach (stale_conns[slice]) begin
        push_nack(slice % 3, stale_conns[slice], 100 + i, key);
      end
    end
    step(600);

    // close and reopen with old nodes queued behind 48 blockers
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 48; i++) begin
      push_nack(0, blockers[2 * (i % 8)], i, key);
    end
    step(2);
    for (int i = 0; i < 20; i++) begin
      push_nack(0, conn_x, 100 + i, key);
    end
    wait_lanes_empty(1000);
    step(40);
    model.set_strict_updates(conn_x);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_x, WUPD_CLOSE, 0));
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_x, WUPD_OPEN, 100));
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn_x, WUPD_SENT, 356));
    step(ORDER_GAP + 1);
    for (int i = 0; i < 20; i++) begin
      push_nack(0, conn_x, 100 + i, key);
    end
    step(150);

    // five opens while older nodes wait behind 180 blockers of one queue
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 180; i++) begin
      push_nack(0, blockers[2 * (i % 8) + 1], i, key);
    end
    for (int i = 0; i < 5; i++) begin
      push_nack(0, conn_y, 10 + i, key);
    end
    wait_lanes_empty(1000);
    step(40);
    model.set_strict_updates(conn_y);
    fetch_mode = FETCH_ALWAYS;
    for (int round = 1; round <= 5; round++) begin
      step(ORDER_GAP + 1);
      wupd_push(0, make_wupd(conn_y, WUPD_OPEN, 0));
      wupd_push(0, make_wupd(conn_y, WUPD_SENT, 256));
      step(ORDER_GAP + 2);
      for (int i = 0; i < 5; i++) begin
        push_nack(0, conn_y, 10 * round + 10 + i, key);
        step(1);
      end
    end
    step(300);

    // an OPEN meeting dequeue clears and NACKs in flight of the same bitmap word
    for (int d = 0; d < 10; d++) begin
      start = cycle;
      for (int t = 0; t < 60; t++) begin
        if (t == 10 + d) begin
          wupd_push(0, make_wupd(sweep_conns[d], WUPD_OPEN, 0));
        end else if (t == 10 + d + ORDER_GAP + 1) begin
          wupd_push(0, make_wupd(sweep_conns[d], WUPD_SENT, 256));
        end else if (t < 40) begin
          push_nack(0, sweep_conns[d], t, key_for(t));
        end
        step(1);
      end
      step(ORDER_GAP + 4);
      for (int t = 0; t < 40; t++) begin
        push_nack(0, sweep_conns[d], t, key_for(t + 1));
        step(1);
      end
      step(40);
    end
    open_meets_nack();
    for (int round = 0; round < 3; round++) begin
      open_under_merge_backlog(round);
    end
    check_counters("reopen");
  endtask

  // an OPEN and a NACK inside the old window, offered up to two cycles apart so that they meet in
  // adjacent cycles of the slice: before the OPEN its node is stale and after it the window is empty,
  // so it is never fetched, not even once a SENT has taken the PSN back into the window while a node
  // of it would still wait behind 180 others
  task automatic open_meets_nack();
    int targets [SLICES][4];
    int conns [$];
    int blockers [$];
    int key;
    int count;
    int slot;
    int side;
    int pair;
    int offset;
    key = key_for(13);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int d = 0; d < 4; d++) begin
        targets[slice][d] = conn_of(slice, 210 + d);
        conns.push_back(targets[slice][d]);
        blockers.push_back(conn_of(slice, 214 + d));
      end
    end
    open_connections(conns, 0, 256, 256);
    open_connections(blockers, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 180; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(slice % 3, conn_of(slice, 214 + i % 4), i / 4, key);
      end
    end
    wait_lanes_empty(4000);
    step(40);
    fetch_log.delete();
    fetch_logging = 1;
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);

    // slots of six cycles, two slices each on lanes 0 and 1; a slot's SENT goes out three slots later
    for (slot = 0; slot < 19; slot++) begin
      for (int t = 0; t < 6; t++) begin
        for (side = 0; side < 2; side++) begin
          if (slot < 16) begin
            offset = slot / 4;
            pair = slot % 4;
            if (t == 1) begin
              wupd_push(side, make_wupd(targets[2 * pair + side][offset], WUPD_OPEN, 100));
            end
            if (t == offset) begin
              push_nack(side, targets[2 * pair + side][offset], 150, key);
            end
          end
          if (slot >= 3 && t == 5) begin
            offset = (slot - 3) / 4;
            pair = (slot - 3) % 4;
            wupd_push(side, make_wupd(targets[2 * pair + side][offset], WUPD_SENT, 356));
          end
        end
        step(1);
      end
    end
    wait_lanes_empty(1000);
    drain(64);
    fetch_logging = 0;
    foreach (conns[i]) begin
      count = 0;
      foreach (fetch_log[f]) begin
        if (fetch_log[f].data[FETCH_CONN_LSB +: CONN_BITS] == conns[i] && fetch_log[f].data[FETCH_PSN_LSB +: PSN_BITS] == 150) begin
          count++;
        end
      end
      if (count != 0) begin
        fail($sformatf("connection %0d psn 000096 met an OPEN within a few cycles and was fetched %0d times", conns[i], count));
      end
    end
  endtask

  // an OPEN of a queued connection in every slice while every slice has fetches waiting at the merge,
  // which serves each slice about three cycles in eight: the nodes checked before the OPEN reach the
  // ports behind up to six fetches of their slice, and every one of them must come before the bound
  // of the reference model. From the second round on, nodes of another connection in the same state
  // memory sit between them, whose dequeue clears hold the OPEN in S1 for up to three cycles.
  task automatic open_under_merge_backlog(int round);
    int targets [$];
    int blockers [$];
    int conn;
    longint opened_at;
    longint first_valid;
    int late;
    int worst;
    int old_fetches;
    for (int slice = 0; slice < SLICES; slice++) begin
      targets.push_back(conn_of(slice, 190 + 2 * round));
      blockers.push_back(conn_of(slice, 200 + 2 * round));
    end
    open_connections(targets, 0, 256, 256);
    open_connections(blockers, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 120; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        conn = (round == 0 || i % (round + 2) == round + 1) ? targets[slice] : blockers[slice];
        push_nack(slice % 3, conn, i, key_for(7 + round));
      end
    end
    wait_lanes_empty(2000);
    step(40);
    fetch_log.delete();
    fetch_logging = 1;
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 4 + 3 * round);
    for (int slice = 0; slice < SLICES; slice++) begin
      wupd_push(slice % 2, make_wupd(targets[slice], WUPD_OPEN, 1000));
    end
    wait_lanes_empty(100);
    drain(64);
    fetch_logging = 0;
    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      opened_at = model.pin_last_wupd[targets[slice]];
      old_fetches = 0;
      late = 0;
      foreach (fetch_log[f]) begin
        first_valid = fetch_log[f].first_valid;
        if (fetch_log[f].data[FETCH_CONN_LSB +: CONN_BITS] == targets[slice] && first_valid > opened_at) begin
          old_fetches++;
          if (first_valid - opened_at > late) begin
            late = int'(first_valid - opened_at);
          end
        end
      end
      model.note($sformatf("slice %0d: OPEN accepted at edge %0d, %0d older fetches after it, the last first valid %0d cycles after",
                           slice, opened_at, old_fetches, late));
      if (old_fetches == 0) begin
        fail($sformatf("OPEN of connection %0d met no fetch in flight, so it shows nothing about the merge", targets[slice]));
      end
      if (late > worst) begin
        worst = late;
      end
    end
    model.note($sformatf("round %0d: latest older fetch %0d cycles after its OPEN, bound %0d", round, worst, OPEN_FETCH_GAP));
  endtask

  // fetch ports held until every slice runs out of nodes, then released
  task automatic test_exhaust();
    int conns [$];
    int per_slice;
    int index;
    longint stalled_at;
    longint accepted_before;
    longint round_start;
    int presented;
    per_slice = 300;
    for (int slice = 0; slice < SLICES; slice++) begin
      conns.push_back(conn_of(slice, 11));
      conns.push_back(conn_of(slice, 12));
    end
    open_connections(conns, 0, 256, 256);

    // the second round finds the free nodes in the order that the first one left them
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        accepted_per_slice[slice] = 0;
      end
      fetch_mode = FETCH_NONE;
      index = 0;
      for (int i = 0; i < per_slice; i++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack(index % 3, conns[2 * slice + (i % 2)], i / 2, key_for(index + 7 * round));
          index++;
        end
      end
      presented = index;
      round_start = nack_accept_count;
      accepted_before = -1;
      stalled_at = cycle;
      while (cycle - stalled_at < 300) begin
        step(10);
        if (nack_accept_count != accepted_before) begin
          accepted_before = nack_accept_count;
          stalled_at = cycle;
        end
      end

      // window updates keep flowing while the NACK lanes stall
      for (int slice = 0; slice < SLICES; slice++) begin
        wupd_push(slice % 2, make_wupd(conn_of(slice, 13), WUPD_OPEN, 0));
      end
      step(40);
      if (wupd_busy[0] || wupd_busy[1] || wupd_queued(0) > 0 || wupd_queued(1) > 0) begin
        fail("window updates stopped while NACK lanes stalled");
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (accepted_per_slice[slice] < 256 - QUEUES) begin
          fail($sformatf("slice %0d stalled after %0d NACKs, before its %0d nodes ran out", slice,
                         accepted_per_slice[slice], 256 - QUEUES));
        end
      end
      if (lanes_empty()) begin
        fail($sformatf("all %0d NACKs were accepted with the fetch ports held, so no slice ran out of nodes", presented));
      end
      model.note($sformatf("stalled with %0d of %0d NACKs accepted", nack_accept_count - round_start, presented));
      fetch_mode = FETCH_RANDOM;
      fetch_percent = '{100, 50, 20};
      step(400);
      fetch_mode = FETCH_ALWAYS;
      drain(64);
    end
    check_counters("exhaust");
    counters_after_full_stall();
    check_counters("exhaust after the counter bound case");
    exact_fill(0);
    exact_fill(1);
    check_counters("exhaust after a core reset");
  endtask

  // every slice stalls with all its nodes queued, the last 20 from a connection that a CLOSE at edge T
  // then makes discard, and the fetch ports are released at T; with all eight slices sharing the
  // ports, each slice drains at about three fetches in eight cycles, and every counter read once the
  // lanes have been quiet for the counter bound must already hold its final value
  task automatic counters_after_full_stall();
    int blockers [$];
    int closing [$];
    int key;
    longint accepted_before;
    longint stalled_at;
    longint quiet_from;
    logic [31:0] early [SLICES][EVENTS];
    logic [31:0] value;
    key = key_for(17);
    for (int slice = 0; slice < SLICES; slice++) begin
      blockers.push_back(conn_of(slice, 70));
      closing.push_back(conn_of(slice, 71));
    end
    open_connections(blockers, 0, 256, 256);
    open_connections(closing, 0, 256, 256);
    for (int slice = 0; slice < SLICES; slice++) begin
      accepted_per_slice[slice] = 0;
    end
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 250; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (i >= 256 - QUEUES - 20 && i < 256 - QUEUES) begin
          push_nack(slice % 3, closing[slice], i, key);
        end else begin
          push_nack(slice % 3, blockers[slice], i, key);
        end
      end
    end
    accepted_before = -1;
    stalled_at = cycle;
    while (cycle - stalled_at < 100) begin
      step(10);
      if (nack_accept_count != accepted_before) begin
        accepted_before = nack_accept_count;
        stalled_at = cycle;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (accepted_per_slice[slice] < 256 - QUEUES) begin
        fail($sformatf("counter bound case: slice %0d stalled after %0d NACKs, before its %0d nodes ran out", slice,
                       accepted_per_slice[slice], 256 - QUEUES));
      end
    end

    // the words still offered are withdrawn, so the CLOSEs are the last transfers
    nack_directed0.delete();
    nack_directed1.delete();
    nack_directed2.delete();
    for (int lane = 0; lane < 3; lane++) begin
      nack_busy[lane] = 0;
    end
    step(2);
    for (int slice = 0; slice < SLICES; slice++) begin
      wupd_push(slice % 2, make_wupd(closing[slice], WUPD_CLOSE, 0));
    end
    fetch_mode = FETCH_ALWAYS;
    wait_lanes_empty(100);
    quiet_from = last_accept_cycle;
    while (cycle < quiet_from + COUNTER_SETTLE) begin
      step(1);
    end
    if (last_accept_cycle != quiet_from) begin
      fail("counter bound case: a lane accepted a word during the quiet time");
    end
    // discard counters first, since the last discards come last
    for (int event_index = EVENTS - 1; event_index >= 0; event_index--) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        reg_read(12'h200 + 12'(16 * slice + 4 * event_index), early[slice][event_index]);
      end
    end
    model.note($sformatf("counters read from %0d cycles after the last CLOSE at edge %0d", COUNTER_SETTLE, quiet_from));
    drain(64);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        reg_read(12'h200 + 12'(16 * slice + 4 * event_index), value);
        if (value !== early[slice][event_index]) begin
          fail($sformatf("COUNT[%0d][%0d] read %0d once the lanes had been quiet for %0d cycles, and %0d in the end",
                         slice, event_index, early[slice][event_index], COUNTER_SETTLE, value));
        end
      end
    end
  endtask

  // every slice fills its 256 - QUEUES free nodes with one queue behind held fetch ports, while more
  // NACKs of that queue and then one of every queue wait at the lanes; the first round starts from a
  // core reset, so the other queues' tails are still their reset nodes, and the second first moves
  // every tail
  task automatic exact_fill(int round);
    int conns [$];
    int fill_class;
    longint accepted_before;
    longint stalled_at;
    fill_class = 3 + 11 * round;
    if (round == 0) begin
      core_reset_pulse(RESET_NS, 0.3);
      wait_core_ready();
    end
    for (int i = 0; i < 4 * SLICES; i++) begin
      conns.push_back(conn_of(i % SLICES, 20 + i / SLICES));
    end
    open_connections(conns, 0, 256, 256);
    if (round != 0) begin
      for (int c = 0; c < QUEUES; c++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack(slice % 3, conn_of(slice, 20 + c % 2), 100 + c, key_for(c));
        end
      end
      wait_lanes_empty(2000);
      drain(64);
    end
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 240; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(slice % 3, conn_of(slice, 22 + i % 2), i / 2, key_for(fill_class));
      end
    end
    for (int i = 0; i < QUEUES; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(slice % 3, conn_of(slice, 20 + i % 2), 200 + i, key_for(i));
      end
    end
    accepted_before = -1;
    stalled_at = cycle;
    while (cycle - stalled_at < 100) begin
      step(10);
      if (nack_accept_count != accepted_before) begin
        accepted_before = nack_accept_count;
        stalled_at = cycle;
      end
    end
    fetch_mode = FETCH_ALWAYS;
    wait_lanes_empty(4000);
    drain(64);
    step(CHECK_DELAY + 2);
    void'(model.settle());
  endtask

  // a NACK stream to one bank against dequeue clears of other rows of that bank, and duplicates meeting their clear
  // a dequeue clear writes only its own bank: the clear of bit x in one word of a row leaves bit x of
  // the row's other seven words set while their nodes wait, so a second NACK of their PSNs is a duplicate
  task automatic clear_one_bank(int round);
    int pair_conn [SLICES][2];
    int blockers [$];
    int conns [$];
    int key;
    int x;
    int clearer;
    int count;
    int conn;
    int psn;
    key = key_for(21 + round);
    x = (round == 0) ? 24'h15 : 24'h2A;
    clearer = round;
    for (int slice = 0; slice < SLICES; slice++) begin
      pair_conn[slice][0] = conn_of(slice, 230);
      pair_conn[slice][1] = conn_of(slice, 231);
      conns.push_back(pair_conn[slice][0]);
      conns.push_back(pair_conn[slice][1]);
      for (int i = 0; i < 4; i++) begin
        blockers.push_back(conn_of(slice, 232 + i));
      end
    end
    open_connections(conns, 0, 256, 256);
    open_connections(blockers, 0, 256, 256);

    // the clearer's node behind 12 blockers, so that it is checked after the release, then 80 more
    // blockers, then the seven other words of the row
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 92; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (i == 12) begin
          push_nack(slice % 3, pair_conn[slice][clearer], x, key);
        end
        push_nack(slice % 3, conn_of(slice, 232 + i % 4), 64 * round + i / 4, key);
      end
    end
    for (int word = 0; word < 8; word++) begin
      if (word != clearer) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack(slice % 3, pair_conn[slice][word % 2], x + 64 * (word / 2), key);
        end
      end
    end
    wait_lanes_empty(4000);
    step(40);
    fetch_log.delete();
    fetch_logging = 1;
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 16);
    for (int word = 0; word < 8; word++) begin
      if (word != clearer) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack(slice % 3, pair_conn[slice][word % 2], x + 64 * (word / 2), key);
        end
      end
    end
    wait_lanes_empty(1000);
    drain(64);
    fetch_logging = 0;
    step(CHECK_DELAY + 2);
    void'(model.settle());
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int word = 0; word < 8; word++) begin
        conn = pair_conn[slice][word % 2];
        psn = x + 64 * (word / 2);
        count = 0;
        foreach (fetch_log[f]) begin
          if (fetch_log[f].data[FETCH_CONN_LSB +: CONN_BITS] == conn && fetch_log[f].data[FETCH_PSN_LSB +: PSN_BITS] == psn) begin
            count++;
          end
        end
        if (count != 1) begin
          fail($sformatf("connection %0d psn %06h was fetched %0d times after a clear of bit %0d in another word of its row",
                         conn, psn, count, x));
        end
      end
    end
  endtask

  // a NACK every cycle into one slice never stops its fetches, since NACKs and dequeues share the
  // state memory's read port; nodes wait behind held fetch ports while NACKs of a closed connection
  // in the same state memory and bitmap bank stream in, and the ports are released in mid-stream.
  // That bank makes every dequeue clear hold the NACK behind it, the slowest case for the dequeues.
  task automatic nack_stream_fetches(int slice);
    int conns [$];
    int closed;
    longint fetched_before;
    longint fetched;
    for (int i = 0; i < 4; i++) begin
      conns.push_back(conn_of(slice, 242 + 2 * i));
    end
    closed = conn_of(slice, 240);
    open_connections(conns, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 100; i++) begin
      push_nack(i % 3, conns[i % 4], i / 4, key_for(i));
    end
    wait_lanes_empty(2000);
    step(40);
    for (int i = 0; i < 300; i++) begin
      push_nack(i % 3, closed, i % 64, key_for(i));
    end
    step(40);
    fetch_mode = FETCH_ALWAYS;
    step(10);
    fetched_before = port_fetches[0] + port_fetches[1] + port_fetches[2];
    step(STREAM_CYCLES);
    fetched = port_fetches[0] + port_fetches[1] + port_fetches[2] - fetched_before;
    model.note($sformatf("slice %0d: %0d fetches in %0d cycles of a NACK stream", slice, fetched, STREAM_CYCLES));
    if (lanes_empty()) begin
      fail($sformatf("NACK stream into slice %0d ended early, so it shows nothing about fetch progress", slice));
    end
    if (fetched < STREAM_FETCHES) begin
      fail($sformatf("slice %0d gave only %0d fetches in %0d cycles while a NACK arrived every cycle, at least %0d expected",
                     slice, fetched, STREAM_CYCLES, STREAM_FETCHES));
    end
    wait_lanes_empty(2000);
    drain(64);
  endtask

  // a NACK held first for the state read port and then by the dequeue clears of the three nodes that
  // follow the refused read, all in its state memory and bitmap bank: W reads the state memory just
  // as the first node's read is due, so X behind it waits once for the read port and then once for
  // each clear, and its fetch shows the four cycles of hold as latency beyond the idle block's
  task automatic held_nack(int slice, int parity, int psn);
    int nodes [3];
    int conn_w;
    int conn_x;
    int key;
    int latency;
    longint start;
    longint accepted_x;
    longint first_valid;
    key = key_for(9);
    for (int k = 0; k < 3; k++) begin
      nodes[k] = conn_of(slice, 150 + 2 * k + parity);
    end
    conn_w = conn_of(slice, 156 + parity);
    conn_x = conn_of(slice, 158 + parity);
    open_connections('{nodes[0], nodes[1], nodes[2], conn_x}, 0, 256, 256);
    fetch_log.delete();
    fetch_logging = 1;
    start = cycle;
    for (int k = 0; k < 3; k++) begin
      push_nack(0, nodes[k], psn + k, key);
    end
    step(5);
    if (last_nack_accept[0] != start + 3) begin
      fail($sformatf("held NACK case: the third node's NACK was accepted at cycle %0d, not %0d", last_nack_accept[0],
                     start + 3));
    end
    push_nack(0, conn_w, psn, key);
    push_nack(0, conn_x, psn + 3, key);
    step(3);
    accepted_x = last_nack_accept[0];
    if (accepted_x != start + 7) begin
      fail($sformatf("held NACK case: X was accepted at cycle %0d, not %0d", accepted_x, start + 7));
    end
    step(40);
    fetch_logging = 0;
    first_valid = -1;
    foreach (fetch_log[f]) begin
      if (fetch_log[f].data[FETCH_CONN_LSB +: CONN_BITS] == conn_x && fetch_log[f].data[FETCH_PSN_LSB +: PSN_BITS] == psn + 3) begin
        first_valid = fetch_log[f].first_valid;
      end
    end
    if (first_valid < 0) begin
      fail($sformatf("held NACK case: X of connection %0d gave no fetch", conn_x));
    end else begin
      latency = int'(first_valid - accepted_x);
      model.note($sformatf("slice %0d state memory %0d: X accepted at edge %0d, fetch first valid at edge %0d, latency %0d",
                           slice, parity, accepted_x, first_valid, latency));
      if (latency > LATENCY_LIMIT + NACK_HOLD_LIMIT) begin
        fail($sformatf("held NACK case: latency %0d, more than %0d cycles of S1 hold beyond the idle limit of %0d",
                       latency, NACK_HOLD_LIMIT, LATENCY_LIMIT));
      end
    end
  endtask

  function automatic bit lanes_ready();
    return sampled_nack_ready === 3'b111 && sampled_wupd_ready === 2'b11;
  endfunction

  // a NACK N at the end of a stream on one lane into a slice that dequeues nodes of the NACKs' state
  // memory and bank, so that the slice serves under one operation per cycle while every lane stays
  // ready, then a SENT of N's connection that opens the window to N's PSN. A fetch of that PSN shows
  // the SENT applied first, which must not happen at the NACK order gap and is free at 12 cycles.
  task automatic update_behind_stream();
    int fillers [$];
    int targets [$];
    int runs [$];
    int gaps [$];
    longint nack_cycles [$];
    int closed;
    int key;
    int count;
    int run;
    int gap;
    int conn;
    int overtaken;
    longint nack_at;
    longint update_at;
    longint fetched_before;
    bit ready_fell;
    key = key_for(12);
    for (int k = 0; k < 8; k++) begin
      fillers.push_back(conn_of(0, 40 + 2 * k));
    end
    for (int j = 0; j < 16; j++) begin
      targets.push_back(conn_of(0, 60 + 2 * j));
    end
    closed = conn_of(0, 58);
    open_connections(fillers, 0, 256, 256);
    open_connections(targets, 0, 40, 40);
    fetch_log.delete();
    fetch_logging = 1;

    for (int group = 0; group < 4; group++) begin
      fetch_mode = FETCH_NONE;
      for (int i = 0; i < 216; i++) begin
        push_nack(i % 3, fillers[i % 8], (27 * group + i / 8) % 256, key);
      end
      wait_lanes_empty(2000);
      step(40);
      fetch_mode = FETCH_ALWAYS;
      step(ORDER_GAP + 4);
      for (int j = 4 * group; j < 4 * group + 4; j++) begin
        conn = targets[j];
        run = 8 + j / 2;
        gap = (j % 2 == 0) ? NACK_ORDER_GAP : ORDER_GAP;
        ready_fell = 0;
        fetched_before = port_fetches[0] + port_fetches[1] + port_fetches[2];
        for (int i = 0; i < run; i++) begin
          push_nack(0, closed, (16 * j + i) % 64, key);
        end
        push_nack(0, conn, 40, key);
        while (nack_busy[0] || nack_queued(0) > 0) begin
          step(1);
          ready_fell |= !lanes_ready();
        end
        nack_at = last_nack_accept[0];
        while (cycle < nack_at + gap - 1) begin
          step(1);
          ready_fell |= !lanes_ready();
        end
        wupd_push(0, make_wupd(conn, WUPD_SENT, 41));
        repeat (ORDER_GAP + 2) begin
          step(1);
          ready_fell |= !lanes_ready();
        end
        update_at = model.pin_last_wupd[conn];
        runs.push_back(run);
        gaps.push_back(gap);
        nack_cycles.push_back(nack_at);
        if (update_at != nack_at + gap || ready_fell) begin
          fail($sformatf("update behind a stream of %0d: SENT accepted %0d cycles after N, lane ready fell: %0d", run,
                         update_at - nack_at, ready_fell));
        end
        if (port_fetches[0] + port_fetches[1] + port_fetches[2] - fetched_before < run) begin
          fail($sformatf("update behind a stream of %0d: only %0d fetches meanwhile, so the slice hardly dequeued", run,
                         port_fetches[0] + port_fetches[1] + port_fetches[2] - fetched_before));
        end
      end
      wait_lanes_empty(2000);
      drain(64);
    end
    fetch_logging = 0;

    overtaken = 0;
    foreach (targets[j]) begin
      count = 0;
      foreach (fetch_log[f]) begin
        if (fetch_log[f].data[FETCH_CONN_LSB +: CONN_BITS] == targets[j] && fetch_log[f].data[FETCH_PSN_LSB +: PSN_BITS] == 40) begin
          count++;
        end
      end
      model.note($sformatf("update behind a stream of %0d: N of connection %0d accepted at edge %0d, SENT %0d cycles later, %s",
                           runs[j], targets[j], nack_cycles[j], gaps[j], count != 0 ? "SENT first, PSN 40 fetched" : "N first"));
      if (gaps[j] >= NACK_ORDER_GAP && count != 0) begin
        fail($sformatf("connection %0d psn 000028 was fetched, so a SENT accepted %0d cycles after its NACK was applied first",
                       targets[j], gaps[j]));
      end
      if (gaps[j] < NACK_ORDER_GAP && count != 0) begin
        overtaken++;
      end
    end
    model.note($sformatf("%0d of 8 SENTs accepted %0d cycles after N went first, an order left free", overtaken, ORDER_GAP));
    if (overtaken == 0) begin
      fail($sformatf("no SENT accepted %0d cycles after N went first, so the streams no longer delay N", ORDER_GAP));
    end
  endtask

  task automatic test_bank_stream();
    int conns [$];
    int conn_w;
    int psn;
    longint flood_start;
    for (int k = 1; k <= 60; k++) begin
      conns.push_back(conn_of(0, 2 * k));
    end
    conn_w = conn_of(1, 30);
    open_connections(conns, 0, 256, 256);
    open_connections('{conn_w}, 0, 256, 256);

    // prefill bank 0 with rows of 20 connections, then stream NACKs to other rows while they drain
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 200; i++) begin
      push_nack(i % 3, conns[i % 20], i / 20, key_for(i));
    end
    step(120);
    fetch_mode = FETCH_ALWAYS;
    for (int i = 0; i < 900; i++) begin
      push_nack(i % 3, conns[20 + (i % 40)], (i / 40) % 64, key_for(i));
    end
    wait_lanes_empty(5000);
    drain(64);
    step(CHECK_DELAY + 2);
    void'(model.settle());

    // every cleared bit takes a new NACK
    for (int i = 0; i < 200; i++) begin
      push_nack(i % 3, conns[i % 20], i / 20, key_for(i + 1));
    end
    for (int i = 0; i < 60; i++) begin
      push_nack(i % 3, conns[20 + i % 40], (i / 40) % 64, key_for(i + 2));
    end
    wait_lanes_empty(5000);
    drain(64);

    // a duplicate at each distance from its first NACK, then the same PSN once more
    model.quiet_rules = 1;
    for (int d = 1; d <= 24; d++) begin
      psn = 64 + d;
      push_nack(0, conn_w, psn, key_for(d));
      step(d);
      push_nack(0, conn_w, psn, key_for(d));
      step(40);
      step(CHECK_DELAY + 2);
      void'(model.settle());
      push_nack(0, conn_w, psn, key_for(d + 1));
      step(30);
    end
    clear_one_bank(0);
    clear_one_bank(1);
    for (int slice = 0; slice < SLICES; slice++) begin
      nack_stream_fetches(slice);
    end
    held_nack(5, 0, 20);
    held_nack(6, 1, 200);
    update_behind_stream();

    // a window update every cycle into one slice never stops its NACKs
    conns.delete();
    for (int i = 0; i < 4; i++) begin
      conns.push_back(conn_of(2, 180 + i));
    end
    open_connections(conns, 0, 256, 256);
    open_connections('{conn_of(2, 184)}, 0, 256, 256);
    for (int i = 0; i < 400; i++) begin
      wupd_push(i % 2, make_wupd(conns[i % 4], WUPD_SENT, 256));
    end
    for (int i = 0; i < 150; i++) begin
      push_nack(0, conn_of(2, 184), i, key_for(i));
    end
    flood_start = accepted_per_slice[2];
    step(200);
    model.note($sformatf("%0d NACKs taken in 200 cycles of window updates", accepted_per_slice[2] - flood_start));
    if (wupd_queued(0) + wupd_queued(1) == 0) begin
      fail("window update flood ended early, so it shows nothing about NACK progress");
    end
    if (accepted_per_slice[2] - flood_start < 40) begin
      fail($sformatf("slice 2 took only %0d NACKs in 200 cycles while window updates arrived every cycle",
                     accepted_per_slice[2] - flood_start));
    end
    wait_lanes_empty(2000);
    drain(64);
    check_counters("bank_stream");
  endtask

  task automatic test_idle();
    int conns [$];
    int blockers [$];
    int psn;
    int latency;
    int worst;
    int samples;
    longint accepted_at;
    longint start;
    int conn;
    model.quiet_rules = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      conns.push_back(conn_of(slice, 10));
    end
    open_connections(conns, 1, 256, 256);
    worst = 0;
    samples = 0;
    fetch_logging = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 3; lane++) begin
        step(40);
        fetch_log.delete();
        push_nack(lane, conns[slice], (model.pin_una[conns[slice]] + 3 * lane + slice) & PSN_MASK, key_for(slice + lane));
        start = cycle;
        while (nack_busy[lane] || nack_queued(lane) > 0) begin
          step(1);
        end
        accepted_at = last_nack_accept[lane];
        while (fetch_log.size() == 0 && cycle - start < 60) begin
          step(1);
        end
        if (fetch_log.size() == 0) begin
          fail($sformatf("NACK into the idle block on lane %0d for slice %0d gave no fetch", lane, slice));
        end else begin
          latency = int'(fetch_log[0].first_valid - accepted_at);
          samples++;
          if (latency > worst) begin
            worst = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("NACK on lane %0d to slice %0d accepted at edge %0d, fetch loaded at edge %0d: latency %0d, limit %0d",
                           lane, slice, accepted_at, fetch_log[0].first_valid, latency, LATENCY_LIMIT));
          end
        end
      end
    end
    fetch_logging = 0;
    $display("FIGURE nack_latency_cycles %0d", worst);
    check_counters("idle latency");

    // a single outside NACK into the idle block
    push_nack(0, conn_of(5, 200), 77, key_for(3));
    step(300);
    check_counters("idle outside");

    // a bit left set with no node, by a SENT that moved nxt back while its node waited behind 60 others
    conn = conns[3];
    psn = (model.pin_una[conn] + 100) & PSN_MASK;
    for (int i = 0; i < 3; i++) begin
      blockers.push_back(conn_of(3, 20 + i));
    end
    open_connections(blockers, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 60; i++) begin
      push_nack(0, blockers[i % 3], i, key_for(4));
    end
    push_nack(0, conn, psn, key_for(4));
    wait_lanes_empty(1000);
    step(40);
    model.set_strict_updates(conn);
    fetch_mode = FETCH_ALWAYS;
    step(ORDER_GAP + 1);
    wupd_push(0, make_wupd(conn, WUPD_SENT, (psn - 10) & PSN_MASK));
    step(150);
    wupd_push(0, make_wupd(conn, WUPD_SENT, (model.pin_una[conn] + 256) & PSN_MASK));
    step(100);

    // a single duplicate into the idle block, then a long idle with the register port quiet
    push_nack(1, conn, psn, key_for(2));
    step(60);
    $display("FIGURE idle_begin_ns %0.1f", $realtime);
    step(2400);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_counters("idle");
  endtask

  // queues 100 NACKs in each of two classes of one slice with the fetch ports held, then releases them
  task automatic backlog_two_queues(int conns [$], int class_a, int class_b, int psn_base);
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 200; i++) begin
      push_nack(0, conns[i % 4], psn_base + i / 4 + 64 * ((i / 2) % 2), key_for((i % 2 == 0) ? class_a : class_b));
    end
    wait_lanes_empty(2000);
    step(40);
    fetch_log.delete();
    fetch_logging = 1;
    fetch_mode = FETCH_ALWAYS;
  endtask

  // counts the fetches of one class among the logged fetches first to last
  task automatic count_share(int first, int last, int class_a, output int count_a, output int count_b);
    while (fetch_log.size() < last) begin
      step(1);
    end
    count_a = 0;
    count_b = 0;
    for (int i = first; i < last; i++) begin
      if (fetch_log[i].data[FETCH_CLASS_LSB +: CLASS_BITS] == class_a) begin
        count_a++;
      end else begin
        count_b++;
      end
    end
  endtask

  // checks the runs of one slice's picks against the weights: every visit after the first gives
  // exactly the weight's picks while other queues wait, or fewer only when its queue empties
  function automatic void check_runs(string label, int slice, int classes [$]);
    int remaining [QUEUES];
    int weight_now;
    int index;
    int first;
    int length;
    int others;
    foreach (remaining[c]) begin
      remaining[c] = 0;
    end
    foreach (classes[i]) begin
      remaining[classes[i]]++;
    end
    index = 0;
    while (index < classes.size() && classes[index] == classes[0]) begin
      remaining[classes[index]]--;
      index++;
    end
    while (index < classes.size()) begin
      first = index;
      length = 0;
      while (index < classes.size() && classes[index] == classes[first]) begin
        length++;
        index++;
      end
      remaining[classes[first]] -= length;
      others = classes.size() - first - length - remaining[classes[first]];
      if (others == 0) begin
        break;
      end
      weight_now = (model.weight[classes[first]] == 0) ? 1 : int'(model.weight[classes[first]]);
      if ((remaining[classes[first]] > 0 && length != weight_now) || length > weight_now) begin
        fail($sformatf("%s: slice %0d gave class %0d (weight %0d) a visit of %0d picks at pick %0d with %0d left in its queue",
                       label, slice, classes[first], weight_now, length, first, remaining[classes[first]]));
      end
    end
  endfunction

  // queues the given counts per class in every slice with the fetch ports held, a filler class first
  // so that the fetch path is full before the others arrive, then releases the ports and checks
  task automatic weighted_picks(string label, int filler, int counts [QUEUES], ref int next_psn [SLICES]);
    int classes [$];
    int total;
    int index;
    int slice;
    int conn;
    longint release_cycle;
    total = 0;
    foreach (counts[c]) begin
      total += counts[c];
    end
    fetch_mode = FETCH_NONE;
    for (int i = 0; i < 20; i++) begin
      for (slice = 0; slice < SLICES; slice++) begin
        conn = conn_of(slice, 140 + next_psn[slice] % 4);
        push_nack(slice % 3, conn, (next_psn[slice] / 4) % 256, key_for(filler));
        next_psn[slice]++;
      end
    end
    index = 0;
    for (int round = 0; index < total; round++) begin
      for (int c = 0; c < QUEUES; c++) begin
        if (counts[c] > round) begin
          for (slice = 0; slice < SLICES; slice++) begin
            conn = conn_of(slice, 140 + next_psn[slice] % 4);
            push_nack(slice % 3, conn, (next_psn[slice] / 4) % 256, key_for(c));
            next_psn[slice]++;
          end
          index++;
        end
      end
    end
    wait_lanes_empty(8000);
    step(40);
    fetch_log.delete();
    fetch_logging = 1;
    fetch_mode = FETCH_ALWAYS;
    release_cycle = cycle;
    while (fetch_log.size() < (total + 20) * SLICES && cycle - ((last_fetch_cycle > release_cycle) ? last_fetch_cycle : release_cycle) < 200) begin
      step(1);
    end
    fetch_logging = 0;
    if (fetch_log.size() != (total + 20) * SLICES) begin
      fail($sformatf("%s: %0d fetches after the release, %0d queued", label, fetch_log.size(), (total + 20) * SLICES));
    end
    for (slice = 0; slice < SLICES; slice++) begin
      classes.delete();
      foreach (fetch_log[i]) begin
        if (fetch_log[i].data[FETCH_CONN_LSB +: CONN_BITS] % SLICES == slice) begin
          classes.push_back(int'(fetch_log[i].data[FETCH_CLASS_LSB +: CLASS_BITS]));
        end
      end
      check_runs(label, slice, classes);
    end
    drain(64);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] previous_value;
    bit error;
    ahb_result_t result;
    int ids [$];
    ahb_request_t requests [$];
    ahb_request_t request;
    int conns [$];
    int class_a;
    int class_b;
    int count_a;
    int count_b;
    int conn;
    int v1;
    int v2;
    int unmapped [$];
    logic [31:0] last_count;
    longint change_cycle;
    int counts [QUEUES];
    int next_psn [SLICES];

    // reset values and the map; no crossing handshake is open after a quiet time
    reg_read(12'h000, value);
    hstep(40);
    reg_read(12'h004, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h with no crossing handshake open", value));
    end
    reg_read(12'h010, value);
    for (int c = 0; c < QUEUES; c++) begin
      reg_read(12'h100 + 12'(4 * c), value);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < EVENTS; e++) begin
        reg_read(12'h200 + 12'(16 * s + 4 * e), value);
        if (value !== 32'h0) begin
          fail($sformatf("COUNT[%0d][%0d] reads %08h after reset", s, e, value));
        end
      end
    end
    unmapped = '{12'h008, 12'h00C, 12'h014, 12'h0FC, 12'h100 + 4 * QUEUES, 12'h1FC, 12'h20C, 12'h27C, 12'h280,
                 12'h300, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], $urandom());
    end

    // writes, upper bits, read-only registers
    for (int c = 0; c < QUEUES; c++) begin
      reg_write(12'h100 + 12'(4 * c), $urandom());
    end
    for (int c = 0; c < QUEUES; c++) begin
      reg_read(12'h100 + 12'(4 * c), value);
    end
    reg_write(12'h000, 32'h12345678);
    reg_write(12'h004, 32'hFFFFFFFF);
    reg_write(12'h210, 32'h0000FFFF);
    reg_read(12'h000, value);
    reg_read(12'h210, value);
    if (value !== 32'h0) begin
      fail($sformatf("COUNT[1][0] took a write, reads %08h", value));
    end

    // sizes other than a word, and cycles that are not transfers
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_access(1, 12'h104, 32'h000000EE, 3'(size), value, error, result);
        ahb_access(0, 12'h000, 32'h0, 3'(size), value, error, result);
        ahb_access(0, 12'h800, 32'h0, 3'(size), value, error, result);
      end
    end
    reg_read(12'h104, value);
    previous_value = register_value(12'h108);
    ahb_issue(1, 12'h108, 32'h000000AB, 3'd2, 0, 2'b10, 0, ids[0]);
    ahb_issue(1, 12'h108, 32'h000000AC, 3'd2, 1, 2'b00, 0, ids[1]);
    ahb_issue(1, 12'h108, 32'h000000AD, 3'd2, 1, 2'b01, 0, ids[2]);
    ahb_wait(ids[2]);
    foreach (ids[i]) begin
      request.select = (i != 0);
      request.trans = (i == 0) ? 2'b10 : ((i == 1) ? 2'b00 : 2'b01);
      request.size = 3'd2;
      request.write = 1;
      request.address = 12'h108;
      check_access(request, ahb_results[ids[i]], 0, 0);
    end
    reg_read(12'h108, value);
    if (value !== previous_value) begin
      fail($sformatf("WEIGHT[2] changed by a cycle that was no transfer: %08h, was %08h", value, previous_value));
    end

    // back-to-back transfers of every kind, pipelined
    ids.delete();
    requests.delete();
    for (int i = 0; i < 60; i++) begin
      request.write = $urandom_range(1, 0);
      case ($urandom_range(5, 0))
        0: request.address = 12'h000;
        1: request.address = 12'h004;
        2: request.address = 12'h100 + 12'(4 * $urandom_range(QUEUES - 1, 0));
        3: request.address = 12'h200 + 12'(16 * $urandom_range(7, 0) + 4 * $urandom_range(2, 0));
        4: request.address = unmapped[$urandom_range(unmapped.size() - 1, 0)];
        default: request.address = 12'h010;
      endcase
      if (request.address == 12'h010 && request.write) begin
        request.wdata = 32'hFFFFFF00 | 32'hFF;
      end else begin
        request.wdata = $urandom();
      end
      request.size = ($urandom_range(9, 0) == 0) ? 3'd1 : 3'd2;
      request.select = 1;
      request.trans = 2'b10;
      requests.push_back(request);
    end
    foreach (requests[i]) begin
      ahb_issue(requests[i].write, requests[i].address, requests[i].wdata, requests[i].size, 1, 2'b10, 0, conn);
      ids.push_back(conn);
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      check_access(requests[i], ahb_results[ids[i]], requests[i].address < 12'h200, register_value(requests[i].address));
      mirror_write(requests[i], ahb_results[ids[i]]);
    end

    // weights while the scheduler uses them, with two queues of one slice backed up
    class_a = 2;
    class_b = 9;
    for (int c = 0; c < QUEUES; c++) begin
      reg_write(12'h100 + 12'(4 * c), 1);
    end
    reg_write(12'h100 + 12'(4 * class_b), 7);
    for (int i = 0; i < 4; i++) begin
      conns.push_back(conn_of(6, 20 + i));
    end
    open_connections(conns, 0, 256, 256);
    backlog_two_queues(conns, class_a, class_b, 0);
    count_share(8, 64, class_a, count_a, count_b);
    model.note($sformatf("weights 1 and 7: %0d and %0d picks", count_a, count_b));
    if (count_a * 8 > (count_a + count_b) * 3 || count_a == 0) begin
      fail($sformatf("weights 1 and 7: class %0d got %0d of %0d picks", class_a, count_a, count_a + count_b));
    end
    reg_write(12'h100 + 12'(4 * class_a), 7);
    reg_write(12'h100 + 12'(4 * class_b), 1);
    change_cycle = cycle;
    step(80);
    count_a = 0;
    count_b = 0;
    foreach (fetch_log[i]) begin
      if (fetch_log[i].cycle > change_cycle + 40 && count_a + count_b < 32) begin
        if (fetch_log[i].data[FETCH_CLASS_LSB +: CLASS_BITS] == class_a) begin
          count_a++;
        end else begin
          count_b++;
        end
      end
    end
    model.note($sformatf("weights changed to 7 and 1: %0d and %0d picks", count_a, count_b));
    if (count_a + count_b < 32 || count_a * 8 < (count_a + count_b) * 5) begin
      fail($sformatf("weights changed to 7 and 1: class %0d got %0d of %0d picks", class_a, count_a, count_a + count_b));
    end
    fetch_logging = 0;
    drain(64);

    // a weight of 0 counts as 1
    reg_write(12'h100 + 12'(4 * class_a), 0);
    reg_write(12'h100 + 12'(4 * class_b), 1);
    backlog_two_queues(conns, class_a, class_b, 100);
    count_share(8, 88, class_a, count_a, count_b);
    model.note($sformatf("weights 0 and 1: %0d and %0d picks", count_a, count_b));
    if (count_a * 100 < (count_a + count_b) * 35 || count_a * 100 > (count_a + count_b) * 65) begin
      fail($sformatf("weights 0 and 1: class %0d got %0d of %0d picks", class_a, count_a, count_a + count_b));
    end
    fetch_logging = 0;
    drain(64);

    // exact visits in every slice: large weights with high bits, then every class at once
    conns.delete();
    for (int i = 0; i < 4 * SLICES; i++) begin
      conns.push_back(conn_of(i % SLICES, 140 + i / SLICES));
    end
    open_connections(conns, 0, 256, 256);
    for (int slice = 0; slice < SLICES; slice++) begin
      next_psn[slice] = 0;
    end
    for (int c = 0; c < QUEUES; c++) begin
      reg_write(12'h100 + 12'(4 * c), 1);
      counts[c] = 0;
    end
    reg_write(12'h100 + 12'(4 * 30), 104);
    reg_write(12'h100 + 12'(4 * 17), 3);
    reg_write(12'h100 + 12'(4 * 5), 6);
    reg_write(12'h100 + 12'(4 * 8), 200);
    counts[30] = 120;
    counts[17] = 30;
    counts[5] = 30;
    weighted_picks("weights 104, 3 and 6", 31, counts, next_psn);
    reg_write(12'h100 + 12'(4 * 5), 1);
    reg_write(12'h100 + 12'(4 * 17), 1);
    reg_write(12'h100 + 12'(4 * 30), 1);
    reg_write(12'h100 + 12'(4 * 12), 130);
    reg_write(12'h100 + 12'(4 * 21), 33);
    counts = '{default: 0};
    counts[12] = 150;
    counts[21] = 40;
    weighted_picks("weights 130 and 33", 31, counts, next_psn);
    for (int c = 0; c < QUEUES; c++) begin
      reg_write(12'h100 + 12'(4 * c), (c % 4 == 3) ? 0 : ((c % 4 == 0) ? 2 : 3));
      counts[c] = 6;
    end
    weighted_picks("every class", 31, counts, next_psn);

    for (int c = 0; c < QUEUES; c++) begin
      reg_write(12'h100 + 12'(4 * c), $urandom_range(3, 0));
    end

    // a disabled slice drops NACKs and window updates, and keeps its state
    conn = conn_of(7, 50);
    open_connections('{conn}, 0, 256, 256);
    reg_write(12'h010, 32'h7F);
    step(4);
    push_nack(0, conn, 5, key_for(1));
    wupd_push(0, make_wupd(conn, WUPD_CLOSE, 0));
    step(40);
    reg_write(12'h010, 32'hFF);
    step(ORDER_GAP + 4);
    push_nack(1, conn, 6, key_for(2));
    step(40);

    // two window updates of one connection on both lanes, in one cycle and in adjacent cycles, with the FIFO backed up
    conns.delete();
    for (int i = 0; i < 48; i++) begin
      conns.push_back(conn_of(i % SLICES, 60 + i));
    end
    open_connections(conns, 0, 0, 0);
    foreach (conns[i]) begin
      wupd_push(0, make_wupd(conns[i], WUPD_OPEN, 1000));
      wupd_push(1, make_wupd(conns[i], WUPD_OPEN, 1000));
    end
    wait_lanes_empty(2000);
    for (int i = 0; i < conns.size(); i++) begin
      v1 = 1000 + int'($urandom_range(250, 1));
      v2 = 1000 + int'($urandom_range(250, 1));
      case (i % 4)
        0: begin
          wupd_push(0, make_wupd(conns[i], WUPD_SENT, v1));
          wupd_push(1, make_wupd(conns[i], WUPD_SENT, v2));
        end
        1: begin
          wupd_push(1, make_wupd(conns[i], WUPD_SENT, v1));
          wupd_push(0, make_wupd(conns[(i + 1) % conns.size()], WUPD_SENT, 1001));
          wupd_push(0, make_wupd(conns[i], WUPD_SENT, v2));
          wupd_push(1, make_wupd(conns[(i + 2) % conns.size()], WUPD_SENT, 1002));
        end
        2: begin
          wupd_push(0, make_wupd(conns[i], WUPD_CLOSE, 0));
          wupd_push(1, make_wupd(conns[i], WUPD_SENT, v2));
        end
        default: begin
          wupd_push(0, make_wupd(conns[i], WUPD_SENT, v1));
          wupd_push(1, make_wupd(conns[i], WUPD_CLOSE, 0));
        end
      endcase
    end
    wait_lanes_empty(2000);
    step(64);
    for (int i = 0; i < conns.size(); i++) begin
      for (int p = 1000; p < 1256; p += 16) begin
        push_nack(i % 3, conns[i], p + (i % 16), key_for(i));
      end
    end
    wait_lanes_empty(5000);

    // counters read while they count never go back
    nack_conns = '{conns[0], conns[8], conns[16]};
    mix_duplicate = 70;
    mix_below = 20;
    nack_percent = 50;
    generate_nacks = 1;
    last_count = 0;
    for (int i = 0; i < 20; i++) begin
      reg_read(12'h200, value);
      if (value[15:0] < last_count[15:0]) begin
        fail($sformatf("COUNT[0][0] went back from %0d to %0d", last_count[15:0], value[15:0]));
      end
      last_count = value;
    end
    generate_nacks = 0;
    check_counters("ahb");
  endtask

  // traffic used around resets: NACKs only, to connections that the test opened
  task automatic start_traffic(int conns [$], int fetch_ready_percent);
    nack_conns = conns;
    mix_duplicate = 15;
    mix_below = 10;
    mix_beyond = 5;
    nack_percent = 70;
    key_mode = KEY_RANDOM;
    fetch_mode = FETCH_RANDOM;
    fetch_percent = '{fetch_ready_percent, fetch_ready_percent, fetch_ready_percent};
    generate_nacks = 1;
  endtask

  task automatic poll_weight_during(int count, int class_index);
    logic [31:0] value;
    bit error;
    ahb_result_t result;
    repeat (count) begin
      ahb_access(0, 12'h100 + 12'(4 * class_index), 0, 3'd2, value, error, result);
      ahb_access(0, 12'h004, 0, 3'd2, value, error, result);
      hstep(1);
    end
  endtask

  task automatic test_reset_core();
    int conns [$];
    int idle_conns [$];
    int idle_conn;
    logic [31:0] value;
    bit error;
    ahb_result_t result;
    int id;
    for (int i = 0; i < 32; i++) begin
      conns.push_back(conn_of(i % SLICES, 20 + i));
    end

    // core reset alone in mid-traffic, with the register port polling a core register
    open_connections(conns, 1, 32, 256);
    reg_write(12'h100, 5);
    start_traffic(conns, 60);
    step(400);
    fork
      core_reset_pulse(RESET_NS, $urandom_range(1000, 0) / 1000.0 * core_period);
      poll_weight_during(24, 0);
    join
    wait_core_ready();
    reg_read(12'h100, value);
    step(100);
    drain(64);
    check_counters("core reset in traffic");

    // after the reset every connection is closed: old windows give outside
    start_traffic(conns, 100);
    mix_duplicate = 0;
    step(200);
    drain(64);

    // every slice idle, then a reset; an idle slice that missed it would keep its windows
    open_connections(conns, 0, 256, 256);
    step(400);
    core_reset_pulse(RESET_NS, 0.3);
    wait_core_ready();
    foreach (conns[i]) begin
      push_nack(i % 3, conns[i], 7, key_for(i));
    end
    wait_lanes_empty(1000);
    drain(64);

    // one slice idle while the others carry traffic
    idle_conns.delete();
    conns.delete();
    for (int i = 0; i < 28; i++) begin
      conns.push_back(conn_of(i % 7, 80 + i));
    end
    idle_conn = conn_of(7, 90);
    open_connections(conns, 1, 64, 256);
    open_connections('{idle_conn}, 0, 256, 256);
    start_traffic(conns, 80);
    step(300);
    core_reset_pulse(RESET_NS, 0.7);

    // words offered in the first cycle after the reset ends are taken when ready rises
    generate_nacks = 0;
    push_nack(0, idle_conn, 5, key_for(0));
    wupd_push(0, make_wupd(idle_conn, WUPD_OPEN, 100));
    wupd_push(1, make_wupd(idle_conn, WUPD_SENT, 356));
    ahb_issue(0, 12'h100, 0, 3'd2, 1, 2'b10, 0, id);
    ahb_wait(id);
    if (!ahb_results[id].error) begin
      fail("core register read right after the core reset answered OKAY");
    end
    wait_core_ready();
    step(ORDER_GAP + 4);
    push_nack(1, idle_conn, 110, key_for(1));
    push_nack(2, idle_conn, 5, key_for(2));
    step(60);
    reg_read(12'h100, value);

    // a core reset in each cycle of a register write crossing
    for (int k = 0; k < 14; k++) begin
      ahb_issue(1, 12'h108, 32'h55, 3'd2, 1, 2'b10, 0, id);
      @(posedge hclk);
      #(k * core_period / 2.0 + 0.05);
      core_reset_pulse(RESET_NS, 0.0);
      ahb_wait(id);
      wait_core_ready();
      hstep(12);
      reg_read(12'h108, value);
      if (value !== 32'h1 && value !== 32'h55) begin
        fail($sformatf("WEIGHT[2] reads %08h after a core reset cut its write at offset %0d", value, k));
      end
      model.weight[2] = 8'h01;
      reg_write(12'h108, 32'h1);
      reg_read(12'h108, value);
    end
    queues_after_reset(0);
    queues_after_reset(1);
    check_counters("reset_core");
  endtask

  // a core reset that meets a NACK in every queue of every slice leaves every queue empty, so a
  // NACK in each queue afterwards is fetched once; the rounds leave the tails at different nodes
  task automatic queues_after_reset(int round);
    int conns [$];
    for (int i = 0; i < 2 * SLICES; i++) begin
      conns.push_back(conn_of(i % SLICES, 100 + i / SLICES));
    end
    open_connections(conns, 0, 256, 256);
    fetch_mode = FETCH_NONE;
    for (int n = 0; n <= round; n++) begin
      for (int c = 0; c < QUEUES; c++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_nack(slice % 3, conn_of(slice, 100 + c % 2), 40 * n + c, key_for(c + n));
        end
      end
    end
    wait_lanes_empty(4000);
    step(20);
    core_reset_pulse(RESET_NS, 0.4);
    fetch_mode = FETCH_ALWAYS;
    wait_core_ready();
    open_connections(conns, 0, 256, 256);
    for (int c = 0; c < QUEUES; c++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_nack(slice % 3, conn_of(slice, 100 + c % 2), 200 + c, key_for(c));
      end
    end
    wait_lanes_empty(4000);
    drain(64);
    step(CHECK_DELAY + 2);
    void'(model.settle());
  endtask

  task automatic test_reset_ahb();
    int conns [$];
    logic [31:0] value;
    logic [31:0] old_value;
    int id;
    int read_id;
    longint release_edge;
    ahb_request_t request;
    for (int i = 0; i < 32; i++) begin
      conns.push_back(conn_of(i % SLICES, 30 + i));
    end
    open_connections(conns, 1, 32, 256);
    for (int c = 0; c < QUEUES; c++) begin
      reg_write(12'h100 + 12'(4 * c), 32'(c + 2));
    end
    reg_write(12'h010, 32'hFF);

    // hresetn alone in mid-traffic: the core side keeps its registers and traffic
    start_traffic(conns, 70);
    step(300);
    ahb_issue(0, 12'h104, 0, 3'd2, 1, 2'b10, 0, id);
    hstep(3);
    hreset_pulse(8);
    ahb_wait(id);
    hstep(1);
    for (int c = 0; c < QUEUES; c++) begin
      reg_read(12'h100 + 12'(4 * c), value);
    end
    reg_read(12'h000, value);
    step(200);

    // hresetn in each cycle of a register write crossing: old or new value, never stuck
    for (int k = 0; k < 18; k++) begin
      old_value = register_value(12'h10C);
      ahb_issue(1, 12'h10C, 32'(8'h40 + k), 3'd2, 1, 2'b10, 0, id);
      while (!ahb_address_valid || ahb_address_id != id) begin
        @(negedge hclk);
        #(0.01);
      end
      repeat (k) @(negedge hclk);
      hresetn = 1'b0;
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      ahb_release_hcycle = hcycle + 1;
      ahb_wait(id);
      hstep(2);
      ahb_issue(0, 12'h10C, 0, 3'd2, 1, 2'b10, 0, read_id);
      ahb_wait(read_id);
      value = ahb_results[read_id].rdata;
      if (ahb_results[read_id].error || (value !== old_value && value !== 32'(8'h40 + k))) begin
        fail($sformatf("WEIGHT[3] reads %08h (error %b) after hresetn cut its write at cycle %0d, expected %08h or %08h",
                       value, ahb_results[read_id].error, k, old_value, 8'h40 + k));
      end
      model.weight[3] = value[7:0];
      reg_write(12'h10C, 32'(8'h80 + k));
      reg_read(12'h10C, value);
    end

    // a read crossing cut the same way
    for (int k = 0; k < 12; k++) begin
      ahb_issue(0, 12'h110, 0, 3'd2, 1, 2'b10, 0, id);
      while (!ahb_address_valid || ahb_address_id != id) begin
        @(negedge hclk);
        #(0.01);
      end
      repeat (k) @(negedge hclk);
      hresetn = 1'b0;
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      ahb_release_hcycle = hcycle + 1;
      ahb_wait(id);
      reg_read(12'h110, value);
      reg_read(12'h000, value);
    end

    // a read and a write in each cycle around the release
    for (int d = -2; d <= 3; d++) begin
      old_value = register_value(12'h114);
      @(negedge hclk);
      hresetn = 1'b0;
      ahb_present_in_reset = 1;
      repeat (7) @(negedge hclk);
      release_edge = hcycle + 2;
      ahb_issue(1, 12'h114, 32'(8'hC0 + d + 2), 3'd2, 1, 2'b10, release_edge + d, id);
      ahb_issue(0, 12'h000, 0, 3'd2, 1, 2'b10, release_edge + d, read_id);
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_release_hcycle = hcycle + 1;
      ahb_wait(id);
      ahb_wait(read_id);
      ahb_present_in_reset = 0;
      request.write = 1;
      request.address = 12'h114;
      request.wdata = 32'(8'hC0 + d + 2);
      request.size = 3'd2;
      request.select = 1;
      request.trans = 2'b10;
      if (d >= 0) begin
        if (ahb_results[id].cut) begin
          fail($sformatf("write with its address phase %0d cycles after the hresetn release was not taken", d));
        end
        check_access(request, ahb_results[id], 0, 0);
        mirror_write(request, ahb_results[id]);
        request.write = 0;
        request.address = 12'h000;
        if (ahb_results[read_id].cut) begin
          fail($sformatf("read of ID %0d cycles after the hresetn release was not taken", d));
        end
        check_access(request, ahb_results[read_id], 1, ID_VALUE);
      end
      reg_read(12'h114, value);
      if (d < 0 && value !== old_value) begin
        fail($sformatf("write with its address phase in hresetn (%0d cycles before release) was taken", -d));
      end
    end
    drain(64);
    check_counters("reset_ahb");
  endtask

  task automatic test_reset_both();
    int conns [$];
    logic [31:0] value;
    int id;
    for (int i = 0; i < 24; i++) begin
      conns.push_back(conn_of(i % SLICES, 70 + i));
    end

    // traffic from the power-up state, then both resets together at a random point
    open_connections(conns, 1, 32, 256);
    start_traffic(conns, 60);
    step(int'($urandom_range(600, 100)));
    ahb_issue(1, 12'h118, 32'h77, 3'd2, 1, 2'b10, 0, id);
    fork
      core_reset_pulse(RESET_NS, 0.0);
      hreset_pulse(8);
    join
    ahb_wait(id);
    wait_core_ready();
    reg_read(12'h000, value);
    reg_read(12'h118, value);
    if (value !== 32'h1 && value !== 32'h77) begin
      fail($sformatf("WEIGHT[6] reads %08h after both resets", value));
    end
    model.weight[6] = value[7:0];
    drain(64);
    check_counters("both resets together");

    // overlapping in both orders
    for (int order = 0; order < 2; order++) begin
      open_connections(conns, 1, 32, 256);
      start_traffic(conns, 50);
      step(int'($urandom_range(300, 50)));
      fork
        begin
          if (order == 1) begin
            #(7.3);
          end
          core_reset_pulse(RESET_NS, 0.0);
        end
        begin
          if (order == 0) begin
            #(9.1);
          end
          hreset_pulse(8);
        end
      join
      wait_core_ready();
      for (int c = 0; c < QUEUES; c++) begin
        reg_read(12'h100 + 12'(4 * c), value);
      end
      reg_read(12'h010, value);
      drain(64);
    end

    // both resets in each cycle of a register write crossing
    for (int k = 0; k < 10; k++) begin
      ahb_issue(1, 12'h11C, 32'(8'h30 + k), 3'd2, 1, 2'b10, 0, id);
      while (!ahb_address_valid || ahb_address_id != id) begin
        @(negedge hclk);
        #(0.01);
      end
      repeat (k) @(negedge hclk);
      fork
        core_reset_pulse(RESET_NS, 0.2);
        hreset_pulse(8);
      join
      ahb_wait(id);
      wait_core_ready();
      hstep(12);
      reg_read(12'h11C, value);
      if (value !== 32'h1 && value !== 32'(8'h30 + k)) begin
        fail($sformatf("WEIGHT[7] reads %08h after both resets cut its write at cycle %0d", value, k));
      end
      model.weight[7] = 8'h01;
      reg_write(12'h11C, 32'h1);
    end
    open_connections(conns, 1, 32, 256);
    start_traffic(conns, 100);
    step(300);
    check_counters("reset_both");
  endtask

  // connections for the sustained runs: NACK targets stay put, window updates go to others, and every
  // cycle's words go to slices in turn, with the connection drawn at random within the slice
  task automatic sustained_setup(int per_slice_nack, int per_slice_wupd);
    int targets [$];
    int movers [$];
    for (int i = 0; i < per_slice_nack * SLICES; i++) begin
      targets.push_back(conn_of(i % SLICES, 1 + i / SLICES));
    end
    for (int i = 0; i < per_slice_wupd * SLICES; i++) begin
      movers.push_back(conn_of(i % SLICES, 1 + per_slice_nack + i / SLICES));
    end
    open_connections(targets, 1, 256, 256);
    open_connections(movers, 1, 128, 200);
    nack_conns = targets;
    wupd_conns = movers;
    spread_even = 1;
    for (int i = 0; i < targets.size(); i++) begin
      cursor[targets[i]] = int'($urandom_range(255, 0));
    end
  endtask

  task automatic test_workload();
    longint begin_count;
    longint begin_cycle;
    real begin_ns;
    real end_ns;
    real rate;
    int window_cycles;
    window_cycles = 4000;
    sustained_setup(64, 32);
    mix_duplicate = 15;
    mix_below = 8;
    mix_beyond = 7;
    key_mode = KEY_RANDOM;
    nack_percent = 100;
    wupd_percent = 100;
    wupd_churn = 0;
    fetch_mode = FETCH_ALWAYS;
    generate_nacks = 1;
    generate_wupds = 1;
    step(200);
    begin_count = nack_accept_count;
    begin_cycle = cycle;
    begin_ns = $realtime;
    step(window_cycles);
    end_ns = $realtime;
    rate = real'(nack_accept_count - begin_count) / (real'(cycle - begin_cycle) * core_period);
    $display("FIGURE workload_begin_ns %0.1f", begin_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE nack_gfps %0.3f", rate);
    if (rate < NACK_RATE_LIMIT) begin
      fail($sformatf("sustained workload accepted %0.3f G NACKs per second, the specification asks for %0.2f", rate,
                     NACK_RATE_LIMIT));
    end
    drain(64);
    check_counters("workload");
  endtask

  task automatic test_virus();
    real begin_ns;
    sustained_setup(96, 24);
    mix_duplicate = 0;
    mix_below = 0;
    mix_beyond = 0;
    key_mode = KEY_SPREAD;
    nack_percent = 100;
    wupd_percent = 100;
    fetch_mode = FETCH_ALWAYS;
    generate_nacks = 1;
    generate_wupds = 1;
    step(300);
    begin_ns = $realtime;
    fork
      step(3000);
      begin
        logic [31:0] value;
        repeat (40) begin
          reg_read(12'h200 + 12'(4 * $urandom_range(23, 0)), value);
        end
      end
    join
    $display("FIGURE virus_begin_ns %0.1f", begin_ns);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    drain(64);
    check_counters("virus");
  endtask

  // run control

  real watchdog_ns;

  initial begin
    int key;
    // The design's own assertions wait for the power-up reset, since a random start state may break them
    // before the reset has reached every register.
    $assertoff;
    nack_valid = '0;
    wupd_valid = '0;
    fetch_ready = '0;
    for (int lane = 0; lane < 3; lane++) begin
      nack_data[lane] = '0;
      nack_busy[lane] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      wupd_data[lane] = '0;
      wupd_busy[lane] = 0;
    end
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    errors_local = 0;
    finished = 0;
    bench_started = 0;
    core_reset_active = 1;
    awaiting_ready = 0;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    core_ready_ns = -1.0;
    ahb_reset_edges = 0;
    ahb_next_id = 0;
    ahb_present_in_reset = 0;
    ahb_address_valid = 0;
    ahb_data_valid = 0;
    ahb_error_first = 0;
    ahb_waits = 0;
    ahb_release_hcycle = 0;
    last_accept_cycle = 0;
    last_fetch_cycle = 0;
    nack_accept_count = 0;
    fetch_logging = 0;
    junk_upper = 0;
    fixed_key = 0;
    spread_even = 0;
    spread_next = 0;
    for (int port = 0; port < 3; port++) begin
      fetch_pending[port] = 0;
      fetch_since[port] = 0;
      fetch_percent[port] = 100;
      last_nack_accept[port] = 0;
      port_fetches[port] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      accepted_per_slice[slice] = 0;
    end
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      wupd_pending[conn] = 0;
      cursor[conn] = 0;
      recent_valid[conn] = 0;
      recent_word[conn] = '0;
    end
    for (int c = 0; c < QUEUES; c++) begin
      key_of_class[c] = -1;
    end
    for (key = 0; key < 512; key++) begin
      if (key_of_class[class_of(key[6:4], key[8:7], key[3:0])] < 0) begin
        key_of_class[class_of(key[6:4], key[8:7], key[3:0])] = key;
      end
    end
    #(0.001);
    seed = 1;
    foreach (test_name[i]) begin
      seed = seed * 31 + test_name[i];
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(test_name, core_period);
    reset_generators();
    $display("bench %s: core_clk %0.3f ns, hclk %0.4f ns, seed %0d", test_name, core_period, hclk_period, seed);

    power_up(test_name == "reset_both");
    model.flush();
    case (test_name)
      "random": test_random();
      "dup_stale": test_dup_stale();
      "reopen": test_reopen();
      "exhaust": test_exhaust();
      "bank_stream": test_bank_stream();
      "idle": test_idle();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "workload": test_workload();
      "virus": test_virus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    model.flush();
    $display("bench %s: %0d NACKs accepted, %0d queued, %0d fetches, %0d nodes that had to be discarded, %0d cycles",
             test_name, model.total_nacks, model.total_queued, model.total_fetches, model.total_strict, cycle);
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (error_count() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %s: %0d errors", test_name, error_count());
    end
  endtask

  // watchdog
  initial begin
    watchdog_ns = 400000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finished = 1;
    $fatal(1, "BENCH FAIL %s: watchdog", test_name);
  end

endmodule
