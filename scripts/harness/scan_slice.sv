module scan_harness;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_checker #(.CHAINS(8)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional inputs rest at zero, since scan_en selects the scan input of every flop
  rsb_slice dut (
    .core_clk    (clk),
    .rst_n       (1'b1),
    .nack_valid  (1'b0),
    .nack_ready  (),
    .nack_data   ('0),
    .wupd_valid  (1'b0),
    .wupd_ready  (),
    .wupd_data   ('0),
    .fetch_valid (),
    .fetch_ready (1'b0),
    .fetch_data  (),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .evt_duplicate (),
    .evt_outside (),
    .evt_discard (),
    .wake        (1'b0),
    .init_done   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
