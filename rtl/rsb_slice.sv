module rsb_slice
  import rsb_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic                        nack_valid,
  output logic                        nack_ready,
  input  logic [SLICE_NACK_BITS-1:0]  nack_data,

  input  logic                        wupd_valid,
  output logic                        wupd_ready,
  input  logic [SLICE_WUPD_BITS-1:0]  wupd_data,

  output logic                        fetch_valid,
  input  logic                        fetch_ready,
  output logic [SLICE_FETCH_BITS-1:0] fetch_data,

  input  logic                        cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]    cfg_data,

  output logic                        evt_duplicate,
  output logic                        evt_outside,
  output logic                        evt_discard,

  input  logic                        wake,
  output logic                        init_done,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  logic clk;
  logic busy;
  logic initializing;
  logic [6:0] init_row;

  logic [1:0][63:0] state_read_data;
  logic [7:0][63:0] bitmap_read_data;
  logic [1:0][63:0] entry_read_data;

  logic nack_valid_q;
  logic [SLICE_NACK_BITS-1:0] nack_data_q;
  logic wupd_valid_q;
  logic [SLICE_WUPD_BITS-1:0] wupd_data_q;
  logic fetch_ready_q;

  // root clock gate
  rsb_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (wake | busy | test_mode),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // initialization sweep
  rsb_slice_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .initializing (initializing),
    .row          (init_row)
  );

  // port capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_valid_q <= 1'b0;
      wupd_valid_q <= 1'b0;
      fetch_ready_q <= 1'b0;
    end else begin
      nack_valid_q <= nack_valid & nack_ready;
      wupd_valid_q <= wupd_valid & wupd_ready;
      fetch_ready_q <= fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    nack_data_q <= nack_data;
    wupd_data_q <= wupd_data;
  end

  // storage
  rsb_state_store u_state (
    .clk          (clk),
    .read_enable  ({2{nack_valid_q}}),
    .read_row     ({2{nack_data_q[7:1]}}),
    .read_data    (state_read_data),
    .write_enable ({2{initializing}}),
    .write_row    (init_row),
    .write_data   ('0),
    .write_mask   ('1)
  );

  rsb_bitmap u_bitmap (
    .clk          (clk),
    .read_enable  ({8{nack_valid_q}}),
    .read_row     (nack_data_q[7:1]),
    .read_data    (bitmap_read_data),
    .write_enable ({8{initializing}}),
    .write_row    ({8{init_row}}),
    .write_data   ('0),
    .write_mask   ('1)
  );

  rsb_queue_store u_queues (
    .clk          (clk),
    .read_enable  ({2{wupd_valid_q}}),
    .read_row     (wupd_data_q[6:0]),
    .read_data    (entry_read_data),
    .write_enable ({2{wupd_valid_q}}),
    .write_row    (wupd_data_q[13:7]),
    .write_data   ({30'd0, wupd_data_q})
  );

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_ready <= 1'b0;
      wupd_ready <= 1'b0;
      fetch_valid <= 1'b0;
      evt_duplicate <= 1'b0;
      evt_outside <= 1'b0;
      evt_discard <= 1'b0;
      init_done <= 1'b0;
    end else begin
      nack_ready <= !initializing;
      wupd_ready <= !initializing;
      fetch_valid <= fetch_ready_q & (^state_read_data) & (^entry_read_data);
      evt_duplicate <= ^bitmap_read_data;
      evt_outside <= 1'b0;
      evt_discard <= cfg_valid & (^{cfg_addr, cfg_data});
      init_done <= !initializing;
    end
  end

  always_ff @(posedge clk) begin
    fetch_data <= {state_read_data[0][SLICE_FETCH_BITS-1:0] ^ state_read_data[1][SLICE_FETCH_BITS-1:0]};
  end

  assign busy = initializing | nack_valid_q | wupd_valid_q | fetch_valid;
  assign scan_out = scan_in;

endmodule
