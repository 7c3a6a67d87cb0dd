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

endmodule
