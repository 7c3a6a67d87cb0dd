module acrux_rsb
  import rsb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   nack0_valid,
  output logic                   nack0_ready,
  input  logic [NACK_BITS-1:0]   nack0_data,
  input  logic                   nack1_valid,
  output logic                   nack1_ready,
  input  logic [NACK_BITS-1:0]   nack1_data,
  input  logic                   nack2_valid,
  output logic                   nack2_ready,
  input  logic [NACK_BITS-1:0]   nack2_data,

  input  logic                   wupd0_valid,
  output logic                   wupd0_ready,
  input  logic [WUPD_BITS-1:0]   wupd0_data,
  input  logic                   wupd1_valid,
  output logic                   wupd1_ready,
  input  logic [WUPD_BITS-1:0]   wupd1_data,

  output logic                   fetch0_valid,
  input  logic                   fetch0_ready,
  output logic [FETCH_BITS-1:0]  fetch0_data,
  output logic                   fetch1_valid,
  input  logic                   fetch1_ready,
  output logic [FETCH_BITS-1:0]  fetch1_data,
  output logic                   fetch2_valid,
  input  logic                   fetch2_ready,
  output logic [FETCH_BITS-1:0]  fetch2_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

endmodule
