module rsb_reset (
  input  logic hclk,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic crossing_reset_n
);

  logic core_reset_sync;
  logic bus_reset_held;
  logic bus_reset_sync;

  // The bus reset crosses from a register of its own domain. From the pin, its 1.0 ns bus budget would
  // leave the wire to the core synchronizer no time.
  always_ff @(posedge hclk) begin
    bus_reset_held <= hresetn;
  end

  // Both reset pins are asynchronous to core_clk and pass two flops in both directions. These
  // flops make the reset, so they have none themselves.
  rsb_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_reset_sync)
  );

  rsb_sync u_bus_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (bus_reset_held),
    .sync_out (bus_reset_sync)
  );

  // scan takes the pins directly
  assign core_reset_n = test_mode ? core_rst_n : core_reset_sync;
  assign crossing_reset_n = core_reset_n && (test_mode ? hresetn : bus_reset_sync);

endmodule
