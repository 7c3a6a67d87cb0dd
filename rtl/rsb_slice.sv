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

  logic                        clk;
  logic                        slice_rst_n;
  logic                        busy;
  logic                        initializing;
  logic [6:0]                  init_row;

  logic                        nack_accepted;
  logic                        nack_head_valid;
  logic [SLICE_NACK_BITS-1:0]  nack_head_data;
  logic                        nack_take;
  logic                        nack_lane_busy;
  logic                        wupd_head_valid;
  logic [SLICE_WUPD_BITS-1:0]  wupd_head_data;
  logic                        wupd_take;
  logic                        wupd_lane_busy;
  logic                        nack_unused_accepted;
  logic                        node_room;

  logic [1:0]                  state_read_enable;
  logic [1:0][6:0]             state_read_row;
  logic [1:0][63:0]            state_read_data;
  logic [1:0]                  state_write_enable;
  logic [6:0]                  state_write_row;
  logic [63:0]                 state_write_data;
  logic [63:0]                 state_write_mask;
  logic                        forward_valid;
  logic [7:0]                  forward_local;
  logic                        forward_una;
  logic                        forward_nxt;
  logic                        forward_open;
  logic [PSN_BITS-1:0]         forward_value;
  logic                        forward_open_value;

  logic [7:0]                  bitmap_read_enable;
  logic [6:0]                  bitmap_read_row;
  logic [7:0][63:0]            bitmap_read_data;
  logic                        bitmap_nack;
  logic                        bitmap_set;
  logic                        bitmap_clear;
  logic [7:0]                  bitmap_local;
  logic [7:0]                  bitmap_psn;
  logic [255:0]                bitmap_clear_mask;
  logic                        clear_valid;
  logic [7:0]                  clear_local;
  logic [7:0]                  clear_psn;

  logic                        open_valid;
  logic [7:0]                  open_local;
  logic                        enqueue_valid;
  logic [7:0]                  enqueue_local;
  logic [PSN_BITS-1:0]         enqueue_psn;
  logic [CLASS_BITS-1:0]       enqueue_class;
  logic [NODE_BITS-1:0]        enqueue_node;
  logic                        drop_valid;
  logic                        pipe_busy;

  logic [NODE_BITS-1:0]        candidate;

  logic [1:0]                  entry_write_enable;
  logic [6:0]                  entry_write_row;
  logic [63:0]                 entry_write_data;
  logic [1:0]                  entry_read_enable;
  logic [6:0]                  entry_read_row;
  logic [1:0][63:0]            entry_read_data;

  logic                        pick_enable;
  logic                        d1_valid;
  logic [NODE_BITS-1:0]        d1_node;
  logic [CLASS_BITS-1:0]       d1_queue;
  logic [7:0]                  d1_local;
  logic [PSN_BITS-1:0]         d1_psn;
  logic                        d1_stale;
  logic                        scheduler_busy;

  logic                        d2_request;
  logic [7:0]                  d2_local;
  logic                        d2_grant;
  logic [1:0]                  d2_psn_high;
  logic                        hold_for_clear;
  logic                        fetch_push;
  logic [SLICE_FETCH_BITS-1:0] fetch_push_data;
  logic [2:0]                  fetch_occupancy;
  logic                        dequeue_busy;

  logic                        cfg_valid_sampled;
  logic [CFG_ADDR_BITS-1:0]    cfg_addr_sampled;
  logic [CFG_DATA_BITS-1:0]    cfg_data_sampled;
  logic [QUEUES-1:0][7:0]      reloads;

  // root clock gate
  rsb_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (wake | busy | test_mode),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // reset flop, so that the reset tree starts inside the slice with a whole cycle
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // initialization sweep
  rsb_slice_init u_init (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .initializing (initializing),
    .row          (init_row)
  );

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= !initializing;
    end
  end

  // input lanes
  rsb_op_lane #(
    .WIDTH (SLICE_NACK_BITS)
  ) u_nack_lane (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .in_valid   (nack_valid),
    .in_data    (nack_data),
    .ready      (nack_ready),
    .allow      (!initializing & node_room),
    .take       (nack_take),
    .accepted   (nack_accepted),
    .head_valid (nack_head_valid),
    .head_data  (nack_head_data),
    .occupied   (nack_lane_busy)
  );

  rsb_op_lane #(
    .WIDTH (SLICE_WUPD_BITS)
  ) u_wupd_lane (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .in_valid   (wupd_valid),
    .in_data    (wupd_data),
    .ready      (wupd_ready),
    .allow      (!initializing),
    .take       (wupd_take),
    .accepted   (nack_unused_accepted),
    .head_valid (wupd_head_valid),
    .head_data  (wupd_head_data),
    .occupied   (wupd_lane_busy)
  );

  // nack and window pipeline
  rsb_nack_pipe u_pipe (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .nack_valid         (nack_head_valid),
    .nack_data          (nack_head_data),
    .nack_take          (nack_take),
    .wupd_valid         (wupd_head_valid),
    .wupd_data          (wupd_head_data),
    .wupd_take          (wupd_take),
    .d2_request         (d2_request),
    .d2_local           (d2_local),
    .d2_psn_high        (d2_psn_high),
    .d2_grant           (d2_grant),
    .hold_for_clear     (hold_for_clear),
    .state_read_enable  (state_read_enable),
    .state_read_row     (state_read_row),
    .state_read_data    (state_read_data),
    .state_write_enable (state_write_enable),
    .state_write_row    (state_write_row),
    .state_write_data   (state_write_data),
    .state_write_mask   (state_write_mask),
    .forward_valid      (forward_valid),
    .forward_local      (forward_local),
    .forward_una        (forward_una),
    .forward_nxt        (forward_nxt),
    .forward_open       (forward_open),
    .forward_value      (forward_value),
    .forward_open_value (forward_open_value),
    .bitmap_read_enable (bitmap_read_enable),
    .bitmap_read_row    (bitmap_read_row),
    .bitmap_read_data   (bitmap_read_data),
    .bitmap_nack        (bitmap_nack),
    .bitmap_set         (bitmap_set),
    .bitmap_clear       (bitmap_clear),
    .bitmap_local       (bitmap_local),
    .bitmap_psn         (bitmap_psn),
    .bitmap_clear_mask  (bitmap_clear_mask),
    .clear_valid        (clear_valid),
    .clear_local        (clear_local),
    .clear_psn          (clear_psn),
    .open_valid         (open_valid),
    .open_local         (open_local),
    .enqueue_valid      (enqueue_valid),
    .enqueue_local      (enqueue_local),
    .enqueue_psn        (enqueue_psn),
    .enqueue_class      (enqueue_class),
    .drop_valid         (drop_valid),
    .evt_duplicate      (evt_duplicate),
    .evt_outside        (evt_outside),
    .busy               (pipe_busy)
  );

  // memories
  rsb_state_store u_state (
    .clk          (clk),
    .initializing (initializing),
    .init_row     (init_row),
    .read_enable  (state_read_enable),
    .read_row     (state_read_row),
    .read_data    (state_read_data),
    .write_enable (state_write_enable),
    .write_row    (state_write_row),
    .write_data   (state_write_data),
    .write_mask   (state_write_mask)
  );

  rsb_bitmap u_bitmap (
    .clk           (clk),
    .initializing  (initializing),
    .init_row      (init_row),
    .read_enable   (bitmap_read_enable),
    .read_row      (bitmap_read_row),
    .read_data     (bitmap_read_data),
    .op_nack       (bitmap_nack),
    .op_set        (bitmap_set),
    .op_clear      (bitmap_clear),
    .op_local      (bitmap_local),
    .op_psn        (bitmap_psn),
    .op_clear_mask (bitmap_clear_mask),
    .clear_valid   (clear_valid),
    .clear_local   (clear_local),
    .clear_psn     (clear_psn)
  );

  rsb_queue_store u_queues (
    .clk          (clk),
    .read_enable  (entry_read_enable),
    .read_row     (entry_read_row),
    .read_data    (entry_read_data),
    .write_enable (entry_write_enable),
    .write_row    (entry_write_row),
    .write_data   (entry_write_data)
  );

  // nodes
  rsb_free_list u_free_list (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .reserve       (nack_accepted),
    .unreserve     (drop_valid),
    .allocate      (enqueue_valid),
    .release_valid (d1_valid),
    .release_node  (d1_node),
    .nack_ready    (nack_ready),
    .candidate     (candidate),
    .room          (node_room)
  );

  rsb_node_table u_node_table (
    .clk         (clk),
    .write_valid (enqueue_valid),
    .write_node  (enqueue_node),
    .write_local (enqueue_local),
    .open_valid  (open_valid),
    .open_local  (open_local),
    .read_node   (d1_node),
    .read_stale  (d1_stale)
  );

  // queues and scheduler
  rsb_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .reloads            (reloads),
    .enqueue_valid      (enqueue_valid),
    .enqueue_class      (enqueue_class),
    .enqueue_local      (enqueue_local),
    .enqueue_psn        (enqueue_psn),
    .enqueue_next       (candidate),
    .enqueue_node       (enqueue_node),
    .entry_write_enable (entry_write_enable),
    .entry_write_row    (entry_write_row),
    .entry_write_data   (entry_write_data),
    .entry_read_enable  (entry_read_enable),
    .entry_read_row     (entry_read_row),
    .entry_read_data    (entry_read_data),
    .pick_enable        (pick_enable),
    .d1_valid           (d1_valid),
    .d1_node            (d1_node),
    .d1_queue           (d1_queue),
    .d1_local           (d1_local),
    .d1_psn             (d1_psn),
    .busy               (scheduler_busy)
  );

  // dequeue check and fetch output
  rsb_dequeue u_dequeue (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .d1_valid           (d1_valid),
    .d1_queue           (d1_queue),
    .d1_local           (d1_local),
    .d1_psn             (d1_psn),
    .d1_stale           (d1_stale),
    .open_valid         (open_valid),
    .open_local         (open_local),
    .d2_request         (d2_request),
    .d2_local           (d2_local),
    .d2_psn_high        (d2_psn_high),
    .d2_grant           (d2_grant),
    .state_read_data    (state_read_data),
    .forward_valid      (forward_valid),
    .forward_local      (forward_local),
    .forward_una        (forward_una),
    .forward_nxt        (forward_nxt),
    .forward_open       (forward_open),
    .forward_value      (forward_value),
    .forward_open_value (forward_open_value),
    .hold_for_clear     (hold_for_clear),
    .fetch_occupancy    (fetch_occupancy),
    .pick_enable        (pick_enable),
    .fetch_push         (fetch_push),
    .fetch_push_data    (fetch_push_data),
    .clear_valid        (clear_valid),
    .clear_local        (clear_local),
    .clear_psn          (clear_psn),
    .evt_discard        (evt_discard),
    .busy               (dequeue_busy)
  );

  rsb_fetch_buffer u_fetch_buffer (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .push        (fetch_push),
    .push_data   (fetch_push_data),
    .occupancy   (fetch_occupancy),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_data  (fetch_data)
  );

  // weight table
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      cfg_valid_sampled <= 1'b0;
    end else begin
      cfg_valid_sampled <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_sampled <= cfg_addr;
    cfg_data_sampled <= cfg_data;
  end

  // kept as the picks left after the first of a visit, a weight of 0 counting as 1
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!slice_rst_n) begin
        reloads[q] <= '0;
      end else if (cfg_valid_sampled && (cfg_addr_sampled == CFG_ADDR_BITS'(q))) begin
        reloads[q] <= (cfg_data_sampled == '0) ? '0 : cfg_data_sampled - 8'd1;
      end
    end
  end

  // every flop that still has work to do keeps the clock running
  assign busy = initializing | nack_lane_busy | wupd_lane_busy | pipe_busy | scheduler_busy
              | dequeue_busy | (fetch_occupancy != 3'd0) | cfg_valid_sampled;

  // the chains are stitched by synthesis
  assign scan_out = '0;

endmodule
