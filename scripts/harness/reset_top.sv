module reset_harness;

  timeunit 1ns;
  timeprecision 1ps;

  import rsb_pkg::*;

  localparam real CORE_NS = 1.25;
  localparam real HCLK_NS = 2.5;
  localparam real RESET_NS = 20.0;
  localparam int CORE_KNOWN_EDGE = 4;
  localparam int AHB_KNOWN_EDGE = 1;
  localparam int RUN_CYCLES = 600;
  localparam int PORT_CONTROLS = 8;
  localparam int SLICE_CONTROLS = 8;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  logic [2:0] nack_ready;
  logic [1:0] wupd_ready;
  logic [2:0] fetch_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // hclk drifts against core_clk so that the edges of the two clocks meet at many phases
  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.37);
    forever #(HCLK_NS * 1.0037 / 2.0) hclk = ~hclk;
  end

  // every input at rest, every port ready to take a fetch
  acrux_rsb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .nack0_valid   (1'b0),
    .nack0_ready   (nack_ready[0]),
    .nack0_data    ('0),
    .nack1_valid   (1'b0),
    .nack1_ready   (nack_ready[1]),
    .nack1_data    ('0),
    .nack2_valid   (1'b0),
    .nack2_ready   (nack_ready[2]),
    .nack2_data    ('0),
    .wupd0_valid   (1'b0),
    .wupd0_ready   (wupd_ready[0]),
    .wupd0_data    ('0),
    .wupd1_valid   (1'b0),
    .wupd1_ready   (wupd_ready[1]),
    .wupd1_data    ('0),
    .fetch0_valid  (fetch_valid[0]),
    .fetch0_ready  (1'b1),
    .fetch0_data   (),
    .fetch1_valid  (fetch_valid[1]),
    .fetch1_ready  (1'b1),
    .fetch1_data   (),
    .fetch2_valid  (fetch_valid[2]),
    .fetch2_ready  (1'b1),
    .fetch2_data   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    ('0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // control pins of each slice, as the top sees them
  logic [SLICE_CONTROLS-1:0] slice_controls [SLICES];
  assign slice_controls[0] = {dut.u_slice0.wake, dut.u_slice0.init_done, dut.u_slice0.nack_ready, dut.u_slice0.wupd_ready,
                              dut.u_slice0.fetch_valid, dut.u_slice0.evt_duplicate, dut.u_slice0.evt_outside, dut.u_slice0.evt_discard};
  assign slice_controls[1] = {dut.u_slice1.wake, dut.u_slice1.init_done, dut.u_slice1.nack_ready, dut.u_slice1.wupd_ready,
                              dut.u_slice1.fetch_valid, dut.u_slice1.evt_duplicate, dut.u_slice1.evt_outside, dut.u_slice1.evt_discard};
  assign slice_controls[2] = {dut.u_slice2.wake, dut.u_slice2.init_done, dut.u_slice2.nack_ready, dut.u_slice2.wupd_ready,
                              dut.u_slice2.fetch_valid, dut.u_slice2.evt_duplicate, dut.u_slice2.evt_outside, dut.u_slice2.evt_discard};
  assign slice_controls[3] = {dut.u_slice3.wake, dut.u_slice3.init_done, dut.u_slice3.nack_ready, dut.u_slice3.wupd_ready,
                              dut.u_slice3.fetch_valid, dut.u_slice3.evt_duplicate, dut.u_slice3.evt_outside, dut.u_slice3.evt_discard};
  assign slice_controls[4] = {dut.u_slice4.wake, dut.u_slice4.init_done, dut.u_slice4.nack_ready, dut.u_slice4.wupd_ready,
                              dut.u_slice4.fetch_valid, dut.u_slice4.evt_duplicate, dut.u_slice4.evt_outside, dut.u_slice4.evt_discard};
  assign slice_controls[5] = {dut.u_slice5.wake, dut.u_slice5.init_done, dut.u_slice5.nack_ready, dut.u_slice5.wupd_ready,
                              dut.u_slice5.fetch_valid, dut.u_slice5.evt_duplicate, dut.u_slice5.evt_outside, dut.u_slice5.evt_discard};
  assign slice_controls[6] = {dut.u_slice6.wake, dut.u_slice6.init_done, dut.u_slice6.nack_ready, dut.u_slice6.wupd_ready,
                              dut.u_slice6.fetch_valid, dut.u_slice6.evt_duplicate, dut.u_slice6.evt_outside, dut.u_slice6.evt_discard};
  assign slice_controls[7] = {dut.u_slice7.wake, dut.u_slice7.init_done, dut.u_slice7.nack_ready, dut.u_slice7.wupd_ready,
                              dut.u_slice7.fetch_valid, dut.u_slice7.evt_duplicate, dut.u_slice7.evt_outside, dut.u_slice7.evt_discard};

  string slice_names [SLICE_CONTROLS] = '{"evt_discard", "evt_outside", "evt_duplicate", "fetch_valid", "wupd_ready",
                                          "nack_ready", "init_done", "wake"};
  string port_names [PORT_CONTROLS] = '{"nack0_ready", "nack1_ready", "nack2_ready", "wupd0_ready", "wupd1_ready",
                                        "fetch0_valid", "fetch1_valid", "fetch2_valid"};

  bit reported [string];
  int samples;
  int core_edges;
  int hclk_edges;
  bit core_reset_done;

  function automatic void judge(string name, logic value, string when);
    samples++;
    if ((value !== 1'b0 && value !== 1'b1) && !reported.exists(name)) begin
      reported[name] = 1;
      $display("UNKNOWN %s %b at %0.3f ns, %s", name, value, $realtime, when);
    end
  endfunction

  // core outputs are judged just before each core_clk edge, from the fourth edge of the reset on; the slices'
  // pins from the reset's release on, since the slice reset passes the top's synchronizer first
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges == CORE_KNOWN_EDGE) begin
      $display("RESET ACTED at %0.3f ns", $realtime);
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= CORE_KNOWN_EDGE) begin
      logic [PORT_CONTROLS-1:0] ports;
      ports = {fetch_valid, wupd_ready, nack_ready};
      for (int i = 0; i < PORT_CONTROLS; i++) begin
        judge(port_names[i], ports[i], $sformatf("core_clk edge %0d", core_edges));
      end
    end
    if (core_reset_done) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SLICE_CONTROLS; i++) begin
          judge($sformatf("u_slice%0d.%s", s, slice_names[i]), slice_controls[s][i], $sformatf("core_clk edge %0d", core_edges));
        end
      end
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  always @(negedge hclk) begin
    if (hclk_edges >= AHB_KNOWN_EDGE) begin
      judge("ahb_hreadyout", ahb_hreadyout, $sformatf("hclk edge %0d", hclk_edges));
      judge("ahb_hresp", ahb_hresp, $sformatf("hclk edge %0d", hclk_edges));
    end
  end

  // both resets at their minimum length from power-up, then a quiet run through the initialization
  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_edges = 0;
    hclk_edges = 0;
    samples = 0;
    core_reset_done = 0;
    fork
      begin
        #(RESET_NS + 0.3);
        core_rst_n = 1'b1;
        core_reset_done = 1;
      end
      begin
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      $display("INIT u_slice%0d %b", s, slice_controls[s][6]);
    end
    $display("XCHECK DONE %0d samples, %0d unknown", samples, reported.num());
    $finish;
  end

endmodule
