module scan_harness;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  scan_checker #(.CHAINS(17)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks run at the shift period in phase, since no chain changes clock
  acrux_rsb dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .nack0_valid   (1'b0),
    .nack0_ready   (),
    .nack0_data    ('0),
    .nack1_valid   (1'b0),
    .nack1_ready   (),
    .nack1_data    ('0),
    .nack2_valid   (1'b0),
    .nack2_ready   (),
    .nack2_data    ('0),
    .wupd0_valid   (1'b0),
    .wupd0_ready   (),
    .wupd0_data    ('0),
    .wupd1_valid   (1'b0),
    .wupd1_ready   (),
    .wupd1_data    ('0),
    .fetch0_valid  (),
    .fetch0_ready  (1'b0),
    .fetch0_data   (),
    .fetch1_valid  (),
    .fetch1_ready  (1'b0),
    .fetch1_data   (),
    .fetch2_valid  (),
    .fetch2_ready  (1'b0),
    .fetch2_data   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
