module rsb_ingress
  import rsb_pkg::*;
#(
  parameter int LANE_DEPTH = 2,
  parameter int WUPD_DEPTH = 4,
  parameter int NACK_CREDITS = 10,
  parameter int WUPD_CREDITS = 4
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              core_up,
  input  logic [SLICES-1:0]                 slice_enable,

  input  logic [2:0]                        nack_valid,
  output logic [2:0]                        nack_ready,
  input  logic [2:0][NACK_BITS-1:0]         nack_data,

  input  logic [1:0]                        wupd_valid,
  output logic [1:0]                        wupd_ready,
  input  logic [1:0][WUPD_BITS-1:0]         wupd_data,

  output logic [SLICES-1:0][2:0]            nack_steer_valid,
  output logic [2:0][SLICE_NACK_BITS-1:0]   nack_steer_data,
  input  logic [SLICES-1:0]                 nack_credit_return,

  output logic [SLICES-1:0][1:0]            wupd_steer_valid,
  output logic [1:0][SLICE_WUPD_BITS-1:0]   wupd_steer_data,
  input  logic [SLICES-1:0]                 wupd_credit_return
);

  localparam int LANES = 3;
  localparam int WUPD_LANES = 2;
  localparam int NACK_WORD_BITS = NACK_PATH_LSB + PATH_BITS;
  localparam int WUPD_WORD_BITS = WUPD_VALUE_LSB + PSN_BITS;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int LANE_COUNT_BITS = $clog2(LANE_DEPTH + 1);
  localparam int NACK_CREDIT_BITS = $clog2(NACK_CREDITS + 1);
  localparam int WUPD_CREDIT_BITS = $clog2(WUPD_CREDITS + 1);

  logic [LANES-1:0][LANE_DEPTH-1:0][NACK_WORD_BITS-1:0]                lane_entry_q;
  logic [LANES-1:0][LANE_DEPTH-1:0][LANES-1:0][LANE_COUNT_BITS-1:0]    lane_ahead_q;
  logic [LANES-1:0][LANE_DEPTH-1:0]                                    lane_filled_q;
  logic [LANES-1:0]                                                    lane_ready_q;
  logic [LANES-1:0][LANE_DEPTH-1:0][NACK_WORD_BITS-1:0]                lane_entry_next;
  logic [LANES-1:0][LANE_DEPTH-1:0][LANES-1:0][LANE_COUNT_BITS-1:0]    lane_ahead_next;
  logic [LANES-1:0][LANE_DEPTH-1:0]                                    lane_filled_next;
  logic [LANES-1:0][LANE_COUNT_BITS-1:0]                               lane_count;
  logic [LANES-1:0][LANE_COUNT_BITS-1:0]                               lane_count_next;
  logic [LANES-1:0]                                                    lane_push;
  logic [LANES-1:0][LANES-1:0][LANE_COUNT_BITS-1:0]                    push_ahead;

  logic [LANES-1:0][SLICE_BITS-1:0]                                    head_slice;
  logic [LANES-1:0]                                                    nack_pop;
  logic [LANES-1:0]                                                    nack_send;
  logic [SLICES-1:0][NACK_CREDIT_BITS-1:0]                             nack_credit_q;
  logic [SLICES-1:0][NACK_CREDIT_BITS-1:0]                             nack_credit_next;
  logic [SLICES-1:0][2:0]                                              nack_steer_valid_q;
  logic [2:0][SLICE_NACK_BITS-1:0]                                     nack_steer_data_q;

  logic [WUPD_LANES-1:0]                                               wupd_push;
  logic [WUPD_LANES-1:0][WUPD_WORD_BITS-1:0]                           wupd_word;
  logic [WUPD_LANES-1:0]                                               wupd_head_valid;
  logic [WUPD_LANES-1:0][WUPD_WORD_BITS-1:0]                           wupd_head;
  logic [WUPD_LANES-1:0][SLICE_BITS-1:0]                               wupd_slice;
  logic [WUPD_LANES-1:0]                                               wupd_pop;
  logic [WUPD_LANES-1:0]                                               wupd_send;
  logic [1:0]                                                          wupd_pop_count;
  logic [WUPD_DEPTH-1:0]                                               wupd_filled_next;
  logic [WUPD_LANES-1:0]                                               wupd_ready_q;
  logic [SLICES-1:0][WUPD_CREDIT_BITS-1:0]                             wupd_credit_q;
  logic [SLICES-1:0][WUPD_CREDIT_BITS-1:0]                             wupd_credit_next;
  logic [SLICES-1:0][1:0]                                              wupd_steer_valid_q;
  logic [1:0][SLICE_WUPD_BITS-1:0]                                     wupd_steer_data_q;

  // NACK lane acceptance
  assign lane_push = nack_valid & lane_ready_q;

  // A NACK accepted together with one of the same connection on a lower lane records how many
  // entries of that lane must leave first, so the lower lane's NACK reaches the slice first even
  // when its lane queue is longer.
  always_comb begin
    push_ahead = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < k; j++) begin
        if (lane_push[k] && lane_push[j] && nack_data[j][CONN_BITS-1:0] == nack_data[k][CONN_BITS-1:0]) begin
          push_ahead[k][j] = lane_count[j] - LANE_COUNT_BITS'(nack_pop[j]) + LANE_COUNT_BITS'(1);
        end
      end
    end
  end

  // lane occupancy
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_count[k] = '0;
      for (int i = 0; i < LANE_DEPTH; i++) begin
        if (lane_filled_q[k][i]) begin
          lane_count[k] = LANE_COUNT_BITS'(i + 1);
        end
      end
      lane_count_next[k] = lane_count[k] - LANE_COUNT_BITS'(nack_pop[k]) + LANE_COUNT_BITS'(lane_push[k]);
    end
  end

  // NACK steering in lane order. A head waits until every entry of a lower lane that must go
  // first has left, or leaves in the same cycle as the last of them. A lane counts the credits
  // that the lower lanes' heads may take from its slice. That count can only be too high, when a
  // lower head waits after all, which costs a cycle but never a credit.
  always_comb begin
    logic [LANES-1:0]            may_go;
    logic [LANES-1:0]            wants;
    logic [LANES-1:0]            base;
    logic                        order_ok;
    logic [NACK_CREDIT_BITS-1:0] prior;
    nack_pop = '0;
    nack_send = '0;
    for (int k = 0; k < LANES; k++) begin
      head_slice[k] = lane_entry_q[k][0][SLICE_BITS-1:0];
      may_go[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (lane_ahead_q[k][0][j] > LANE_COUNT_BITS'(1)) begin
          may_go[k] = 1'b0;
        end
      end
      wants[k] = lane_filled_q[k][0] && may_go[k] && slice_enable[head_slice[k]];
    end
    for (int k = 0; k < LANES; k++) begin
      prior = '0;
      for (int j = 0; j < k; j++) begin
        if (wants[j] && head_slice[j] == head_slice[k]) begin
          prior = prior + NACK_CREDIT_BITS'(1);
        end
      end
      base[k] = lane_filled_q[k][0] && may_go[k] && (!slice_enable[head_slice[k]] || nack_credit_q[head_slice[k]] > prior);
    end
    for (int k = 0; k < LANES; k++) begin
      order_ok = 1'b1;
      for (int j = 0; j < k; j++) begin
        if (lane_ahead_q[k][0][j] == LANE_COUNT_BITS'(1) && !nack_pop[j]) begin
          order_ok = 1'b0;
        end
      end
      nack_pop[k] = base[k] && order_ok;
      nack_send[k] = nack_pop[k] && slice_enable[head_slice[k]];
    end
  end

  // lane queues shift by the pop and append the accepted word
  always_comb begin
    logic [LANE_DEPTH:0][NACK_WORD_BITS-1:0]              entry_extended;
    logic [LANE_DEPTH:0][LANES-1:0][LANE_COUNT_BITS-1:0]  ahead_extended;
    logic [LANE_DEPTH:0]                                  filled_extended;
    for (int k = 0; k < LANES; k++) begin
      entry_extended = {{NACK_WORD_BITS{1'b0}}, lane_entry_q[k]};
      ahead_extended = {{(LANES * LANE_COUNT_BITS){1'b0}}, lane_ahead_q[k]};
      filled_extended = {1'b0, lane_filled_q[k]};
      for (int i = 0; i < LANE_DEPTH; i++) begin
        lane_filled_next[k][i] = LANE_COUNT_BITS'(i) < lane_count_next[k];
        if (nack_pop[k] && filled_extended[i + 1]) begin
          lane_entry_next[k][i] = entry_extended[i + 1];
          lane_ahead_next[k][i] = ahead_extended[i + 1];
        end else begin
          lane_entry_next[k][i] = entry_extended[i];
          lane_ahead_next[k][i] = ahead_extended[i];
        end

        // entries already queued count down the pops of the lower lanes
        for (int j = 0; j < LANES; j++) begin
          if (nack_pop[j] && lane_ahead_next[k][i][j] != '0) begin
            lane_ahead_next[k][i][j] = lane_ahead_next[k][i][j] - LANE_COUNT_BITS'(1);
          end
        end

        if (lane_push[k] && LANE_COUNT_BITS'(i) == lane_count[k] - LANE_COUNT_BITS'(nack_pop[k])) begin
          lane_entry_next[k][i] = nack_data[k][NACK_WORD_BITS-1:0];
          lane_ahead_next[k][i] = push_ahead[k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_filled_q <= '0;
      lane_ahead_q <= '0;
      lane_ready_q <= '0;
    end else begin
      lane_filled_q <= lane_filled_next;
      lane_ahead_q <= lane_ahead_next;
      for (int k = 0; k < LANES; k++) begin
        lane_ready_q[k] <= core_up && lane_count_next[k] < LANE_COUNT_BITS'(LANE_DEPTH);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    lane_entry_q <= lane_entry_next;
  end

  // NACK credits per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      nack_credit_next[s] = nack_credit_q[s] + NACK_CREDIT_BITS'(nack_credit_return[s]);
      for (int k = 0; k < LANES; k++) begin
        if (nack_send[k] && head_slice[k] == SLICE_BITS'(s)) begin
          nack_credit_next[s] = nack_credit_next[s] - NACK_CREDIT_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      nack_credit_q <= {SLICES{NACK_CREDIT_BITS'(NACK_CREDITS)}};
      nack_steer_valid_q <= '0;
    end else begin
      nack_credit_q <= nack_credit_next;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < LANES; k++) begin
          nack_steer_valid_q[s][k] <= nack_send[k] && head_slice[k] == SLICE_BITS'(s);
        end
      end
    end
  end

  // slice bits stripped on the way to the spine
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (nack_send[k]) begin
        nack_steer_data_q[k] <= {lane_entry_q[k][0][NACK_WORD_BITS-1:CONN_BITS], lane_entry_q[k][0][CONN_BITS-1:SLICE_BITS]};
      end
    end
  end

  assign nack_ready = lane_ready_q;
  assign nack_steer_valid = nack_steer_valid_q;
  assign nack_steer_data = nack_steer_data_q;

  // window queue shared by both lanes, lane 0 first within a cycle
  assign wupd_push = wupd_valid & wupd_ready_q;

  always_comb begin
    for (int j = 0; j < WUPD_LANES; j++) begin
      wupd_word[j] = wupd_data[j][WUPD_WORD_BITS-1:0];
    end
  end

  rsb_shift_queue #(
    .WIDTH  (WUPD_WORD_BITS),
    .DEPTH  (WUPD_DEPTH),
    .WRITES (WUPD_LANES),
    .READS  (WUPD_LANES)
  ) u_wupd_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .in_valid    (wupd_push),
    .in_data     (wupd_word),
    .pop_count   (wupd_pop_count),
    .out_valid   (wupd_head_valid),
    .out_data    (wupd_head),
    .filled_next (wupd_filled_next)
  );

  // window steering strictly in order, stopping at the first update without a credit
  always_comb begin
    logic                        in_order;
    logic [WUPD_CREDIT_BITS-1:0] prior;
    in_order = 1'b1;
    wupd_pop = '0;
    wupd_send = '0;
    for (int j = 0; j < WUPD_LANES; j++) begin
      wupd_slice[j] = wupd_head[j][SLICE_BITS-1:0];
      prior = '0;
      for (int i = 0; i < j; i++) begin
        if (wupd_send[i] && wupd_slice[i] == wupd_slice[j]) begin
          prior = prior + WUPD_CREDIT_BITS'(1);
        end
      end
      wupd_pop[j] = in_order && wupd_head_valid[j] && (!slice_enable[wupd_slice[j]] || wupd_credit_q[wupd_slice[j]] > prior);
      wupd_send[j] = wupd_pop[j] && slice_enable[wupd_slice[j]];
      in_order = wupd_pop[j];
    end
  end

  assign wupd_pop_count = 2'(wupd_pop[0]) + 2'(wupd_pop[1]);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      wupd_credit_next[s] = wupd_credit_q[s] + WUPD_CREDIT_BITS'(wupd_credit_return[s]);
      for (int j = 0; j < WUPD_LANES; j++) begin
        if (wupd_send[j] && wupd_slice[j] == SLICE_BITS'(s)) begin
          wupd_credit_next[s] = wupd_credit_next[s] - WUPD_CREDIT_BITS'(1);
        end
      end
    end
  end

  // lane 1 may only write when two entries are free
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wupd_ready_q <= '0;
      wupd_credit_q <= {SLICES{WUPD_CREDIT_BITS'(WUPD_CREDITS)}};
      wupd_steer_valid_q <= '0;
    end else begin
      wupd_ready_q[0] <= core_up && !wupd_filled_next[WUPD_DEPTH-1];
      wupd_ready_q[1] <= core_up && !wupd_filled_next[WUPD_DEPTH-2];
      wupd_credit_q <= wupd_credit_next;
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < WUPD_LANES; j++) begin
          wupd_steer_valid_q[s][j] <= wupd_send[j] && wupd_slice[j] == SLICE_BITS'(s);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < WUPD_LANES; j++) begin
      if (wupd_send[j]) begin
        wupd_steer_data_q[j] <= {wupd_head[j][WUPD_WORD_BITS-1:CONN_BITS], wupd_head[j][CONN_BITS-1:SLICE_BITS]};
      end
    end
  end

  assign wupd_ready = wupd_ready_q;
  assign wupd_steer_valid = wupd_steer_valid_q;
  assign wupd_steer_data = wupd_steer_data_q;

endmodule
