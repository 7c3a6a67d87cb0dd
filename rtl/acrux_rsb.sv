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


  // queue depths and credits
  localparam int LANE_DEPTH = 2;
  localparam int WUPD_DEPTH = 4;
  localparam int NACK_CREDITS = 10;
  localparam int WUPD_CREDITS = 4;
  localparam int LANDING_DEPTH = 2;

  logic                                  core_reset_n;
  logic                                  crossing_reset_n;

  logic                                  core_up;
  logic [SLICES-1:0]                     slice_enable;
  logic                                  cfg_valid;
  logic [CFG_ADDR_BITS-1:0]              cfg_addr;
  logic [CFG_DATA_BITS-1:0]              cfg_data;
  logic [1:0]                            count_select;
  logic [SLICES-1:0][15:0]               count_value;

  logic [SLICES-1:0][2:0]                nack_steer_valid;
  logic [2:0][SLICE_NACK_BITS-1:0]       nack_steer_data;
  logic [SLICES-1:0]                     nack_credit_return;
  logic [SLICES-1:0][1:0]                wupd_steer_valid;
  logic [1:0][SLICE_WUPD_BITS-1:0]       wupd_steer_data;
  logic [SLICES-1:0]                     wupd_credit_return;

  logic [SLICES-1:0]                     slice_rst_n;
  logic [SLICES-1:0]                     slice_nack_valid;
  logic [SLICES-1:0]                     slice_nack_ready;
  logic [SLICES-1:0][SLICE_NACK_BITS-1:0] slice_nack_data;
  logic [SLICES-1:0]                     slice_wupd_valid;
  logic [SLICES-1:0]                     slice_wupd_ready;
  logic [SLICES-1:0][SLICE_WUPD_BITS-1:0] slice_wupd_data;
  logic [SLICES-1:0]                     slice_fetch_valid;
  logic [SLICES-1:0]                     slice_fetch_ready;
  logic [SLICES-1:0][SLICE_FETCH_BITS-1:0] slice_fetch_data;
  logic [SLICES-1:0]                     slice_cfg_valid;
  logic [SLICES-1:0][CFG_ADDR_BITS-1:0]  slice_cfg_addr;
  logic [SLICES-1:0][CFG_DATA_BITS-1:0]  slice_cfg_data;
  logic [SLICES-1:0]                     slice_evt_duplicate;
  logic [SLICES-1:0]                     slice_evt_outside;
  logic [SLICES-1:0]                     slice_evt_discard;
  logic [SLICES-1:0]                     slice_wake;
  logic [SLICES-1:0]                     slice_init_done;

  // resets
  rsb_reset u_reset (
    .hclk             (hclk),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .core_reset_n     (core_reset_n),
    .crossing_reset_n (crossing_reset_n)
  );

  // west end
  rsb_ingress #(
    .LANE_DEPTH   (LANE_DEPTH),
    .WUPD_DEPTH   (WUPD_DEPTH),
    .NACK_CREDITS (NACK_CREDITS),
    .WUPD_CREDITS (WUPD_CREDITS)
  ) u_ingress (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .core_up            (core_up),
    .slice_enable       (slice_enable),
    .nack_valid         ({nack2_valid, nack1_valid, nack0_valid}),
    .nack_ready         ({nack2_ready, nack1_ready, nack0_ready}),
    .nack_data          ({nack2_data, nack1_data, nack0_data}),
    .wupd_valid         ({wupd1_valid, wupd0_valid}),
    .wupd_ready         ({wupd1_ready, wupd0_ready}),
    .wupd_data          ({wupd1_data, wupd0_data}),
    .nack_steer_valid   (nack_steer_valid),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return),
    .wupd_steer_valid   (wupd_steer_valid),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return)
  );

  // register block
  rsb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .crossing_rst_n (crossing_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .init_done      (slice_init_done),
    .core_up        (core_up),
    .slice_enable   (slice_enable),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .count_select   (count_select),
    .count_value    (count_value)
  );

  // east end
  rsb_fetch_merge #(
    .LANDING_DEPTH (LANDING_DEPTH)
  ) u_fetch_merge (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .slice_fetch_valid (slice_fetch_valid),
    .slice_fetch_ready (slice_fetch_ready),
    .slice_fetch_data  (slice_fetch_data),
    .fetch_valid       ({fetch2_valid, fetch1_valid, fetch0_valid}),
    .fetch_ready       ({fetch2_ready, fetch1_ready, fetch0_ready}),
    .fetch_data        ({fetch2_data, fetch1_data, fetch0_data})
  );

  // The flow stitches the scan chains, so the top's chain ends are tied off in the RTL.
  assign scan_out = '0;

  // slice 0
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port0 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[0]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[0]),
    .wupd_steer_valid   (wupd_steer_valid[0]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[0]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[0]),
    .slice_rst_n        (slice_rst_n[0]),
    .nack_valid         (slice_nack_valid[0]),
    .nack_ready         (slice_nack_ready[0]),
    .nack_data          (slice_nack_data[0]),
    .wupd_valid         (slice_wupd_valid[0]),
    .wupd_ready         (slice_wupd_ready[0]),
    .wupd_data          (slice_wupd_data[0]),
    .cfg_valid          (slice_cfg_valid[0]),
    .cfg_addr           (slice_cfg_addr[0]),
    .cfg_data           (slice_cfg_data[0]),
    .evt_duplicate      (slice_evt_duplicate[0]),
    .evt_outside        (slice_evt_outside[0]),
    .evt_discard        (slice_evt_discard[0]),
    .wake               (slice_wake[0]),
    .init_done          (slice_init_done[0])
  );

  rsb_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[0]),
    .nack_valid    (slice_nack_valid[0]),
    .nack_ready    (slice_nack_ready[0]),
    .nack_data     (slice_nack_data[0]),
    .wupd_valid    (slice_wupd_valid[0]),
    .wupd_ready    (slice_wupd_ready[0]),
    .wupd_data     (slice_wupd_data[0]),
    .fetch_valid   (slice_fetch_valid[0]),
    .fetch_ready   (slice_fetch_ready[0]),
    .fetch_data    (slice_fetch_data[0]),
    .cfg_valid     (slice_cfg_valid[0]),
    .cfg_addr      (slice_cfg_addr[0]),
    .cfg_data      (slice_cfg_data[0]),
    .evt_duplicate (slice_evt_duplicate[0]),
    .evt_outside   (slice_evt_outside[0]),
    .evt_discard   (slice_evt_discard[0]),
    .wake          (slice_wake[0]),
    .init_done     (slice_init_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 1
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port1 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[1]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[1]),
    .wupd_steer_valid   (wupd_steer_valid[1]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[1]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[1]),
    .slice_rst_n        (slice_rst_n[1]),
    .nack_valid         (slice_nack_valid[1]),
    .nack_ready         (slice_nack_ready[1]),
    .nack_data          (slice_nack_data[1]),
    .wupd_valid         (slice_wupd_valid[1]),
    .wupd_ready         (slice_wupd_ready[1]),
    .wupd_data          (slice_wupd_data[1]),
    .cfg_valid          (slice_cfg_valid[1]),
    .cfg_addr           (slice_cfg_addr[1]),
    .cfg_data           (slice_cfg_data[1]),
    .evt_duplicate      (slice_evt_duplicate[1]),
    .evt_outside        (slice_evt_outside[1]),
    .evt_discard        (slice_evt_discard[1]),
    .wake               (slice_wake[1]),
    .init_done          (slice_init_done[1])
  );

  rsb_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[1]),
    .nack_valid    (slice_nack_valid[1]),
    .nack_ready    (slice_nack_ready[1]),
    .nack_data     (slice_nack_data[1]),
    .wupd_valid    (slice_wupd_valid[1]),
    .wupd_ready    (slice_wupd_ready[1]),
    .wupd_data     (slice_wupd_data[1]),
    .fetch_valid   (slice_fetch_valid[1]),
    .fetch_ready   (slice_fetch_ready[1]),
    .fetch_data    (slice_fetch_data[1]),
    .cfg_valid     (slice_cfg_valid[1]),
    .cfg_addr      (slice_cfg_addr[1]),
    .cfg_data      (slice_cfg_data[1]),
    .evt_duplicate (slice_evt_duplicate[1]),
    .evt_outside   (slice_evt_outside[1]),
    .evt_discard   (slice_evt_discard[1]),
    .wake          (slice_wake[1]),
    .init_done     (slice_init_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 2
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port2 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[2]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[2]),
    .wupd_steer_valid   (wupd_steer_valid[2]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[2]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[2]),
    .slice_rst_n        (slice_rst_n[2]),
    .nack_valid         (slice_nack_valid[2]),
    .nack_ready         (slice_nack_ready[2]),
    .nack_data          (slice_nack_data[2]),
    .wupd_valid         (slice_wupd_valid[2]),
    .wupd_ready         (slice_wupd_ready[2]),
    .wupd_data          (slice_wupd_data[2]),
    .cfg_valid          (slice_cfg_valid[2]),
    .cfg_addr           (slice_cfg_addr[2]),
    .cfg_data           (slice_cfg_data[2]),
    .evt_duplicate      (slice_evt_duplicate[2]),
    .evt_outside        (slice_evt_outside[2]),
    .evt_discard        (slice_evt_discard[2]),
    .wake               (slice_wake[2]),
    .init_done          (slice_init_done[2])
  );

  rsb_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[2]),
    .nack_valid    (slice_nack_valid[2]),
    .nack_ready    (slice_nack_ready[2]),
    .nack_data     (slice_nack_data[2]),
    .wupd_valid    (slice_wupd_valid[2]),
    .wupd_ready    (slice_wupd_ready[2]),
    .wupd_data     (slice_wupd_data[2]),
    .fetch_valid   (slice_fetch_valid[2]),
    .fetch_ready   (slice_fetch_ready[2]),
    .fetch_data    (slice_fetch_data[2]),
    .cfg_valid     (slice_cfg_valid[2]),
    .cfg_addr      (slice_cfg_addr[2]),
    .cfg_data      (slice_cfg_data[2]),
    .evt_duplicate (slice_evt_duplicate[2]),
    .evt_outside   (slice_evt_outside[2]),
    .evt_discard   (slice_evt_discard[2]),
    .wake          (slice_wake[2]),
    .init_done     (slice_init_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 3
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port3 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[3]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[3]),
    .wupd_steer_valid   (wupd_steer_valid[3]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[3]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[3]),
    .slice_rst_n        (slice_rst_n[3]),
    .nack_valid         (slice_nack_valid[3]),
    .nack_ready         (slice_nack_ready[3]),
    .nack_data          (slice_nack_data[3]),
    .wupd_valid         (slice_wupd_valid[3]),
    .wupd_ready         (slice_wupd_ready[3]),
    .wupd_data          (slice_wupd_data[3]),
    .cfg_valid          (slice_cfg_valid[3]),
    .cfg_addr           (slice_cfg_addr[3]),
    .cfg_data           (slice_cfg_data[3]),
    .evt_duplicate      (slice_evt_duplicate[3]),
    .evt_outside        (slice_evt_outside[3]),
    .evt_discard        (slice_evt_discard[3]),
    .wake               (slice_wake[3]),
    .init_done          (slice_init_done[3])
  );

  rsb_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[3]),
    .nack_valid    (slice_nack_valid[3]),
    .nack_ready    (slice_nack_ready[3]),
    .nack_data     (slice_nack_data[3]),
    .wupd_valid    (slice_wupd_valid[3]),
    .wupd_ready    (slice_wupd_ready[3]),
    .wupd_data     (slice_wupd_data[3]),
    .fetch_valid   (slice_fetch_valid[3]),
    .fetch_ready   (slice_fetch_ready[3]),
    .fetch_data    (slice_fetch_data[3]),
    .cfg_valid     (slice_cfg_valid[3]),
    .cfg_addr      (slice_cfg_addr[3]),
    .cfg_data      (slice_cfg_data[3]),
    .evt_duplicate (slice_evt_duplicate[3]),
    .evt_outside   (slice_evt_outside[3]),
    .evt_discard   (slice_evt_discard[3]),
    .wake          (slice_wake[3]),
    .init_done     (slice_init_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 4
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port4 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[4]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[4]),
    .wupd_steer_valid   (wupd_steer_valid[4]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[4]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[4]),
    .slice_rst_n        (slice_rst_n[4]),
    .nack_valid         (slice_nack_valid[4]),
    .nack_ready         (slice_nack_ready[4]),
    .nack_data          (slice_nack_data[4]),
    .wupd_valid         (slice_wupd_valid[4]),
    .wupd_ready         (slice_wupd_ready[4]),
    .wupd_data          (slice_wupd_data[4]),
    .cfg_valid          (slice_cfg_valid[4]),
    .cfg_addr           (slice_cfg_addr[4]),
    .cfg_data           (slice_cfg_data[4]),
    .evt_duplicate      (slice_evt_duplicate[4]),
    .evt_outside        (slice_evt_outside[4]),
    .evt_discard        (slice_evt_discard[4]),
    .wake               (slice_wake[4]),
    .init_done          (slice_init_done[4])
  );

  rsb_slice u_slice4 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[4]),
    .nack_valid    (slice_nack_valid[4]),
    .nack_ready    (slice_nack_ready[4]),
    .nack_data     (slice_nack_data[4]),
    .wupd_valid    (slice_wupd_valid[4]),
    .wupd_ready    (slice_wupd_ready[4]),
    .wupd_data     (slice_wupd_data[4]),
    .fetch_valid   (slice_fetch_valid[4]),
    .fetch_ready   (slice_fetch_ready[4]),
    .fetch_data    (slice_fetch_data[4]),
    .cfg_valid     (slice_cfg_valid[4]),
    .cfg_addr      (slice_cfg_addr[4]),
    .cfg_data      (slice_cfg_data[4]),
    .evt_duplicate (slice_evt_duplicate[4]),
    .evt_outside   (slice_evt_outside[4]),
    .evt_discard   (slice_evt_discard[4]),
    .wake          (slice_wake[4]),
    .init_done     (slice_init_done[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 5
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port5 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[5]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[5]),
    .wupd_steer_valid   (wupd_steer_valid[5]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[5]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[5]),
    .slice_rst_n        (slice_rst_n[5]),
    .nack_valid         (slice_nack_valid[5]),
    .nack_ready         (slice_nack_ready[5]),
    .nack_data          (slice_nack_data[5]),
    .wupd_valid         (slice_wupd_valid[5]),
    .wupd_ready         (slice_wupd_ready[5]),
    .wupd_data          (slice_wupd_data[5]),
    .cfg_valid          (slice_cfg_valid[5]),
    .cfg_addr           (slice_cfg_addr[5]),
    .cfg_data           (slice_cfg_data[5]),
    .evt_duplicate      (slice_evt_duplicate[5]),
    .evt_outside        (slice_evt_outside[5]),
    .evt_discard        (slice_evt_discard[5]),
    .wake               (slice_wake[5]),
    .init_done          (slice_init_done[5])
  );

  rsb_slice u_slice5 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[5]),
    .nack_valid    (slice_nack_valid[5]),
    .nack_ready    (slice_nack_ready[5]),
    .nack_data     (slice_nack_data[5]),
    .wupd_valid    (slice_wupd_valid[5]),
    .wupd_ready    (slice_wupd_ready[5]),
    .wupd_data     (slice_wupd_data[5]),
    .fetch_valid   (slice_fetch_valid[5]),
    .fetch_ready   (slice_fetch_ready[5]),
    .fetch_data    (slice_fetch_data[5]),
    .cfg_valid     (slice_cfg_valid[5]),
    .cfg_addr      (slice_cfg_addr[5]),
    .cfg_data      (slice_cfg_data[5]),
    .evt_duplicate (slice_evt_duplicate[5]),
    .evt_outside   (slice_evt_outside[5]),
    .evt_discard   (slice_evt_discard[5]),
    .wake          (slice_wake[5]),
    .init_done     (slice_init_done[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 6
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port6 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[6]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[6]),
    .wupd_steer_valid   (wupd_steer_valid[6]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[6]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[6]),
    .slice_rst_n        (slice_rst_n[6]),
    .nack_valid         (slice_nack_valid[6]),
    .nack_ready         (slice_nack_ready[6]),
    .nack_data          (slice_nack_data[6]),
    .wupd_valid         (slice_wupd_valid[6]),
    .wupd_ready         (slice_wupd_ready[6]),
    .wupd_data          (slice_wupd_data[6]),
    .cfg_valid          (slice_cfg_valid[6]),
    .cfg_addr           (slice_cfg_addr[6]),
    .cfg_data           (slice_cfg_data[6]),
    .evt_duplicate      (slice_evt_duplicate[6]),
    .evt_outside        (slice_evt_outside[6]),
    .evt_discard        (slice_evt_discard[6]),
    .wake               (slice_wake[6]),
    .init_done          (slice_init_done[6])
  );

  rsb_slice u_slice6 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[6]),
    .nack_valid    (slice_nack_valid[6]),
    .nack_ready    (slice_nack_ready[6]),
    .nack_data     (slice_nack_data[6]),
    .wupd_valid    (slice_wupd_valid[6]),
    .wupd_ready    (slice_wupd_ready[6]),
    .wupd_data     (slice_wupd_data[6]),
    .fetch_valid   (slice_fetch_valid[6]),
    .fetch_ready   (slice_fetch_ready[6]),
    .fetch_data    (slice_fetch_data[6]),
    .cfg_valid     (slice_cfg_valid[6]),
    .cfg_addr      (slice_cfg_addr[6]),
    .cfg_data      (slice_cfg_data[6]),
    .evt_duplicate (slice_evt_duplicate[6]),
    .evt_outside   (slice_evt_outside[6]),
    .evt_discard   (slice_evt_discard[6]),
    .wake          (slice_wake[6]),
    .init_done     (slice_init_done[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // slice 7
  rsb_slice_port #(
    .NACK_DEPTH (NACK_CREDITS),
    .WUPD_DEPTH (WUPD_CREDITS)
  ) u_port7 (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .nack_steer_valid   (nack_steer_valid[7]),
    .nack_steer_data    (nack_steer_data),
    .nack_credit_return (nack_credit_return[7]),
    .wupd_steer_valid   (wupd_steer_valid[7]),
    .wupd_steer_data    (wupd_steer_data),
    .wupd_credit_return (wupd_credit_return[7]),
    .cfg_in_valid       (cfg_valid),
    .cfg_in_addr        (cfg_addr),
    .cfg_in_data        (cfg_data),
    .count_select       (count_select),
    .count_value        (count_value[7]),
    .slice_rst_n        (slice_rst_n[7]),
    .nack_valid         (slice_nack_valid[7]),
    .nack_ready         (slice_nack_ready[7]),
    .nack_data          (slice_nack_data[7]),
    .wupd_valid         (slice_wupd_valid[7]),
    .wupd_ready         (slice_wupd_ready[7]),
    .wupd_data          (slice_wupd_data[7]),
    .cfg_valid          (slice_cfg_valid[7]),
    .cfg_addr           (slice_cfg_addr[7]),
    .cfg_data           (slice_cfg_data[7]),
    .evt_duplicate      (slice_evt_duplicate[7]),
    .evt_outside        (slice_evt_outside[7]),
    .evt_discard        (slice_evt_discard[7]),
    .wake               (slice_wake[7]),
    .init_done          (slice_init_done[7])
  );

  rsb_slice u_slice7 (
    .core_clk      (core_clk),
    .rst_n         (slice_rst_n[7]),
    .nack_valid    (slice_nack_valid[7]),
    .nack_ready    (slice_nack_ready[7]),
    .nack_data     (slice_nack_data[7]),
    .wupd_valid    (slice_wupd_valid[7]),
    .wupd_ready    (slice_wupd_ready[7]),
    .wupd_data     (slice_wupd_data[7]),
    .fetch_valid   (slice_fetch_valid[7]),
    .fetch_ready   (slice_fetch_ready[7]),
    .fetch_data    (slice_fetch_data[7]),
    .cfg_valid     (slice_cfg_valid[7]),
    .cfg_addr      (slice_cfg_addr[7]),
    .cfg_data      (slice_cfg_data[7]),
    .evt_duplicate (slice_evt_duplicate[7]),
    .evt_outside   (slice_evt_outside[7]),
    .evt_discard   (slice_evt_discard[7]),
    .wake          (slice_wake[7]),
    .init_done     (slice_init_done[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

endmodule
