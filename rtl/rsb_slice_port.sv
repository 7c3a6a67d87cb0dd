module rsb_slice_port
  import rsb_pkg::*;
#(
  parameter int NACK_DEPTH = 10,
  parameter int WUPD_DEPTH = 4
) (
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic [2:0]                        nack_steer_valid,
  input  logic [2:0][SLICE_NACK_BITS-1:0]   nack_steer_data,
  output logic                              nack_credit_return,
  input  logic [1:0]                        wupd_steer_valid,
  input  logic [1:0][SLICE_WUPD_BITS-1:0]   wupd_steer_data,
  output logic                              wupd_credit_return,

  input  logic                              cfg_in_valid,
  input  logic [CFG_ADDR_BITS-1:0]          cfg_in_addr,
  input  logic [CFG_DATA_BITS-1:0]          cfg_in_data,
  input  logic [1:0]                        count_select,
  output logic [15:0]                       count_value,

  output logic                              slice_rst_n,
  output logic                              nack_valid,
  input  logic                              nack_ready,
  output logic [SLICE_NACK_BITS-1:0]        nack_data,
  output logic                              wupd_valid,
  input  logic                              wupd_ready,
  output logic [SLICE_WUPD_BITS-1:0]        wupd_data,
  output logic                              cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]          cfg_addr,
  output logic [CFG_DATA_BITS-1:0]          cfg_data,
  input  logic                              evt_duplicate,
  input  logic                              evt_outside,
  input  logic                              evt_discard,
  output logic                              wake,
  input  logic                              init_done
);

  logic                              slice_rst_q;
  logic                              nack_pop;
  logic                              wupd_pop;
  logic                              nack_credit_q;
  logic                              wupd_credit_q;
  logic                              cfg_valid_q;
  logic [CFG_ADDR_BITS-1:0]          cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]          cfg_data_q;
  logic                              wake_q;
  logic [EVENTS-1:0]                 slice_event;
  logic [EVENTS-1:0][15:0]           event_count_q;

  // reset stage for the slice, a plain copy so that an unknown reset stays unknown in simulation
  always_ff @(posedge core_clk) begin
    slice_rst_q <= rst_n;
  end

  assign slice_rst_n = slice_rst_q;

  // NACK queue, its head drives the slice pins
  assign nack_pop = nack_valid && nack_ready;

  rsb_port_queue #(
    .WIDTH  (SLICE_NACK_BITS),
    .DEPTH  (NACK_DEPTH),
    .WRITES (3)
  ) u_nack_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (nack_steer_valid),
    .in_data    (nack_steer_data),
    .out_valid  (nack_valid),
    .out_ready  (nack_ready),
    .out_data   (nack_data),
    .count_next ()
  );

  // window queue
  assign wupd_pop = wupd_valid && wupd_ready;

  rsb_port_queue #(
    .WIDTH  (SLICE_WUPD_BITS),
    .DEPTH  (WUPD_DEPTH),
    .WRITES (2)
  ) u_wupd_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (wupd_steer_valid),
    .in_data    (wupd_steer_data),
    .out_valid  (wupd_valid),
    .out_ready  (wupd_ready),
    .out_data   (wupd_data),
    .count_next ()
  );

  // credit return, one per entry taken by the slice
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      nack_credit_q <= 1'b0;
      wupd_credit_q <= 1'b0;
    end else begin
      nack_credit_q <= nack_pop;
      wupd_credit_q <= wupd_pop;
    end
  end

  assign nack_credit_return = nack_credit_q;
  assign wupd_credit_return = wupd_credit_q;

  // configuration writes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_in_valid) begin
      cfg_addr_q <= cfg_in_addr;
      cfg_data_q <= cfg_in_data;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

  // Wake is high in every cycle in which an operation waits at the slice pins, so the slice's
  // root gate is open at the edge that takes it. It is held from reset until the slice has
  // cleared its macros.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake_q <= 1'b1;
    end else begin
      wake_q <= !init_done || nack_valid || nack_steer_valid != '0 || wupd_valid || wupd_steer_valid != '0 || cfg_in_valid;
    end
  end

  assign wake = wake_q;

  // event counters
  assign slice_event = {evt_discard, evt_outside, evt_duplicate};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_count_q <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        if (slice_event[e]) begin
          event_count_q[e] <= event_count_q[e] + 16'd1;
        end
      end
    end
  end

  // read back, held stable by the register block for the snapshot
  always_comb begin
    count_value = '0;
    for (int e = 0; e < EVENTS; e++) begin
      if (count_select == 2'(e)) begin
        count_value = event_count_q[e];
      end
    end
  end

endmodule
