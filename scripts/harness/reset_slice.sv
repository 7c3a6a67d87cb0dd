module reset_harness;

  timeunit 1ns;
  timeprecision 1ps;

  import rsb_pkg::*;

  localparam real CORE_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 600;
  localparam int CONTROLS = 7;

  logic core_clk;
  logic rst_n;
  logic wake;
  logic nack_ready;
  logic wupd_ready;
  logic fetch_valid;
  logic init_done;
  logic evt_duplicate;
  logic evt_outside;
  logic evt_discard;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  // the top holds wake high from reset until init_done, and every other input rests
  rsb_slice dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .nack_valid    (1'b0),
    .nack_ready    (nack_ready),
    .nack_data     ('0),
    .wupd_valid    (1'b0),
    .wupd_ready    (wupd_ready),
    .wupd_data     ('0),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (1'b1),
    .fetch_data    (),
    .cfg_valid     (1'b0),
    .cfg_addr      ('0),
    .cfg_data      ('0),
    .evt_duplicate (evt_duplicate),
    .evt_outside   (evt_outside),
    .evt_discard   (evt_discard),
    .wake          (wake),
    .init_done     (init_done),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  string names [CONTROLS] = '{"evt_discard", "evt_outside", "evt_duplicate", "init_done", "fetch_valid", "wupd_ready",
                              "nack_ready"};

  bit reported [string];
  int samples;
  int edges;
  bit reset_done;

  always @(posedge core_clk) begin
    edges++;
  end

  always @(negedge core_clk) begin
    if (reset_done) begin
      logic [CONTROLS-1:0] controls;
      controls = {nack_ready, wupd_ready, fetch_valid, init_done, evt_duplicate, evt_outside, evt_discard};
      for (int i = 0; i < CONTROLS; i++) begin
        samples++;
        if ((controls[i] !== 1'b0 && controls[i] !== 1'b1) && !reported.exists(names[i])) begin
          reported[names[i]] = 1;
          $display("UNKNOWN %s %b at %0.3f ns, core_clk edge %0d", names[i], controls[i], $realtime, edges);
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (init_done === 1'b1) begin
      wake <= 1'b0;
    end
  end

  // the synchronous reset for the top's minimum length, then a quiet run through the initialization
  initial begin
    rst_n = 1'b0;
    wake = 1'b1;
    edges = 0;
    samples = 0;
    reset_done = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_done = 1;
    $display("RESET ACTED at %0.3f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("INIT dut %b", init_done);
    $display("XCHECK DONE %0d samples, %0d unknown", samples, reported.num());
    $finish;
  end

endmodule
