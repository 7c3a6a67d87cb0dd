module rsb_nack_pipe
  import rsb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       nack_valid,
  input  logic [SLICE_NACK_BITS-1:0] nack_data,
  output logic                       nack_take,
  input  logic                       wupd_valid,
  input  logic [SLICE_WUPD_BITS-1:0] wupd_data,
  output logic                       wupd_take,

  input  logic                       d2_request,
  input  logic [7:0]                 d2_local,
  input  logic [1:0]                 d2_psn_high,
  output logic                       d2_grant,
  output logic                       hold_for_clear,

  output logic [1:0]                 state_read_enable,
  output logic [1:0][6:0]            state_read_row,
  input  logic [1:0][63:0]           state_read_data,
  output logic [1:0]                 state_write_enable,
  output logic [6:0]                 state_write_row,
  output logic [63:0]                state_write_data,
  output logic [63:0]                state_write_mask,

  output logic                       forward_valid,
  output logic [7:0]                 forward_local,
  output logic                       forward_una,
  output logic                       forward_nxt,
  output logic                       forward_open,
  output logic [PSN_BITS-1:0]        forward_value,
  output logic                       forward_open_value,

  output logic [7:0]                 bitmap_read_enable,
  output logic [6:0]                 bitmap_read_row,
  input  logic [7:0][63:0]           bitmap_read_data,
  output logic                       bitmap_nack,
  output logic                       bitmap_set,
  output logic                       bitmap_clear,
  output logic [7:0]                 bitmap_local,
  output logic [7:0]                 bitmap_psn,
  output logic [255:0]               bitmap_clear_mask,
  input  logic                       clear_valid,
  input  logic [7:0]                 clear_local,
  input  logic [7:0]                 clear_psn,

  output logic                       open_valid,
  output logic [7:0]                 open_local,

  output logic                       enqueue_valid,
  output logic [7:0]                 enqueue_local,
  output logic [PSN_BITS-1:0]        enqueue_psn,
  output logic [CLASS_BITS-1:0]      enqueue_class,
  output logic                       drop_valid,

  output logic                       evt_duplicate,
  output logic                       evt_outside,
  output logic                       busy
);

  localparam int UNA_LSB = 0;
  localparam int NXT_LSB = 24;
  localparam int OPEN_BIT = 48;

  logic                  s1_valid;
  logic                  s1_nack;
  wupd_op_t              s1_op;
  logic [7:0]            s1_local;
  logic [PSN_BITS-1:0]   s1_value;
  logic [CLASS_BITS-1:0] s1_class;
  logic                  s1_needs_state;
  logic                  s1_state_read;
  logic                  s1_hold;
  logic                  s1_free;
  logic                  d3_next;
  logic                  d2_stays;
  wupd_op_t              wupd_op;
  logic                  clear_s1;
  logic                  clear_nack;
  logic                  clear_wupd;
  logic                  state_s1;
  logic                  state_nack;
  logic                  state_wupd;

  logic                  s2_valid;
  logic                  s2_nack;
  wupd_op_t              s2_op;
  logic [7:0]            s2_local;
  logic [PSN_BITS-1:0]   s2_value;
  logic [CLASS_BITS-1:0] s2_class;
  logic [15:0]           s2_value_high_less;

  logic [1:0]            nack_wait;
  logic                  nack_first;

  logic                  bitmap_forward_set;
  logic                  bitmap_forward_open;
  logic                  bitmap_forward_ack;
  logic [7:0]            bitmap_forward_local;
  logic [7:0]            bitmap_forward_psn;
  logic [7:0]            bitmap_forward_low;
  logic                  bitmap_forward_far;
  logic                  bitmap_forward_wrap;
  logic                  clear_forward_valid;
  logic [7:0]            clear_forward_local;
  logic [7:0]            clear_forward_psn;

  logic [63:0]           state_word;
  logic [PSN_BITS-1:0]   una;
  logic [PSN_BITS-1:0]   nxt;
  logic                  open;
  logic                  state_hit;
  logic                  in_window;
  logic                  read_bit;
  logic                  forward_hit;
  logic                  ack_ge;
  logic                  ack_lt;
  logic                  ack_covers;
  logic                  forward_clear;
  logic                  forward_set;
  logic                  forward_clear_dequeue;
  logic                  bit_set;
  logic                  queued;
  logic                  s2_open;
  logic                  s2_sent;
  logic                  s2_ack;
  logic                  s2_close;
  logic                  ack_wrap;
  logic                  ack_far;
  logic [255:0]          ack_from_low;
  logic [255:0]          ack_below_high;

  // thermometer code from two 4-bit halves
  function automatic logic [255:0] at_or_above(input logic [7:0] value);
    logic [15:0] high_above;
    logic [15:0] high_equal;
    logic [15:0] low_at_or_above;
    logic [255:0] result;
    for (int k = 0; k < 16; k++) begin
      high_above[k] = 4'(k) > value[7:4];
      high_equal[k] = 4'(k) == value[7:4];
      low_at_or_above[k] = 4'(k) >= value[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      result[i] = high_above[i / 16] | (high_equal[i / 16] & low_at_or_above[i % 16]);
    end
    return result;
  endfunction

  // s0 arbitration, window update first unless the nack has waited two cycles
  assign nack_first = nack_wait == 2'd2;
  assign s1_free = !s1_valid | !s1_hold;
  assign wupd_take = s1_free & wupd_valid & !(nack_valid & nack_first);
  assign nack_take = s1_free & nack_valid & !wupd_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_wait <= '0;
    end else if (!nack_valid | nack_take) begin
      nack_wait <= '0;
    end else if (!nack_first) begin
      nack_wait <= nack_wait + 2'd1;
    end
  end

  // s1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= nack_take | wupd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      if (wupd_take) begin
        s1_nack <= 1'b0;
        s1_op <= wupd_op_t'(wupd_data[SLICE_WUPD_OP_LSB +: 2]);
        s1_local <= wupd_data[7:0];
        s1_value <= wupd_data[SLICE_WUPD_VALUE_LSB +: PSN_BITS];
        s1_class <= '0;
      end else begin
        s1_nack <= 1'b1;
        s1_op <= WUPD_OPEN;
        s1_local <= nack_data[7:0];
        s1_value <= nack_data[SLICE_NACK_PSN_LSB +: PSN_BITS];
        s1_class <= class_of(nack_data[SLICE_NACK_REASON_LSB +: REASON_BITS],
                             nack_data[SLICE_NACK_URGENCY_LSB +: URGENCY_BITS],
                             nack_data[SLICE_NACK_PATH_LSB +: PATH_BITS]);
      end
    end
  end

  // s1 waits for a dequeue clear that needs one of its bitmap banks for another row two edges after
  // the check, or for a dequeue read that has waited once for the same state macro. Both are decided
  // a cycle early from the operation that will be in s1, and registered.
  function automatic logic clash(input logic [7:0] node_local, input logic [1:0] node_psn_high,
                                 input logic nack, input wupd_op_t op, input logic [7:0] op_local,
                                 input logic [1:0] op_psn_high);
    logic banks;
    banks = nack ? (node_psn_high == op_psn_high) : ((op == WUPD_OPEN) | (op == WUPD_ACK));
    return (node_local[0] == op_local[0]) & (node_local != op_local) & banks;
  endfunction

  function automatic logic reads(input logic nack, input wupd_op_t op, input logic op_macro,
                                 input logic node_macro);
    return (nack | (op == WUPD_ACK)) & (op_macro == node_macro);
  endfunction

  assign d3_next = d2_request & d2_grant;
  assign d2_stays = d2_request & !d2_grant;
  assign wupd_op = wupd_op_t'(wupd_data[SLICE_WUPD_OP_LSB +: 2]);
  assign clear_s1 = d3_next & clash(d2_local, d2_psn_high, s1_nack, s1_op, s1_local, s1_value[7:6]);
  assign clear_wupd = d3_next & clash(d2_local, d2_psn_high, 1'b0, wupd_op, wupd_data[7:0], 2'b00);
  assign clear_nack = d3_next & clash(d2_local, d2_psn_high, 1'b1, WUPD_OPEN, nack_data[7:0],
                                      nack_data[SLICE_NACK_PSN_LSB + 6 +: 2]);
  assign state_s1 = d2_stays & reads(s1_nack, s1_op, s1_local[0], d2_local[0]);
  assign state_wupd = d2_stays & reads(1'b0, wupd_op, wupd_data[0], d2_local[0]);
  assign state_nack = d2_stays & reads(1'b1, WUPD_OPEN, nack_data[0], d2_local[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_for_clear <= 1'b0;
      s1_hold <= 1'b0;
    end else if (s1_valid & s1_hold) begin
      hold_for_clear <= clear_s1;
      s1_hold <= clear_s1 | state_s1;
    end else if (wupd_take) begin
      hold_for_clear <= clear_wupd;
      s1_hold <= clear_wupd | state_wupd;
    end else begin
      hold_for_clear <= nack_take & clear_nack;
      s1_hold <= nack_take & (clear_nack | state_nack);
    end
  end

  // state read ports
  assign s1_needs_state = s1_valid & (s1_nack | (s1_op == WUPD_ACK));
  assign s1_state_read = s1_needs_state & !s1_hold;
  assign d2_grant = d2_request & !(s1_state_read & (d2_local[0] == s1_local[0]));

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic s1_here;
      s1_here = s1_state_read & (s1_local[0] == k[0]);
      state_read_enable[k] = s1_here | (d2_grant & (d2_local[0] == k[0]));
      state_read_row[k] = s1_here ? s1_local[7:1] : d2_local[7:1];
    end
  end

  // bitmap word of the nack
  always_comb begin
    bitmap_read_enable = '0;
    bitmap_read_enable[{s1_value[7:6], s1_local[0]}] = s1_valid & s1_nack;
  end
  assign bitmap_read_row = s1_local[7:1];

  // s2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & !s1_hold;
    end
  end

  always_ff @(posedge clk) begin
    s2_nack <= s1_nack;
    s2_op <= s1_op;
    s2_local <= s1_local;
    s2_value <= s1_value;
    s2_class <= s1_class;
    s2_value_high_less <= s1_value[23:8] - 16'd1;
  end

  assign s2_open = s2_valid & !s2_nack & (s2_op == WUPD_OPEN);
  assign s2_sent = s2_valid & !s2_nack & (s2_op == WUPD_SENT);
  assign s2_ack = s2_valid & !s2_nack & (s2_op == WUPD_ACK);
  assign s2_close = s2_valid & !s2_nack & (s2_op == WUPD_CLOSE);

  // state at s2, with the write of the previous cycle forwarded field by field
  assign state_word = state_read_data[s2_local[0]];
  assign state_hit = forward_valid & (forward_local == s2_local);
  assign una = (state_hit & forward_una) ? forward_value : state_word[UNA_LSB +: PSN_BITS];
  assign nxt = (state_hit & forward_nxt) ? forward_value : state_word[NXT_LSB +: PSN_BITS];
  assign open = (state_hit & forward_open) ? forward_open_value : state_word[OPEN_BIT];

  // window by parallel comparisons, no subtraction
  assign in_window = open & ((una <= nxt) ? ((s2_value >= una) & (s2_value < nxt))
                                          : ((s2_value >= una) | (s2_value < nxt)));

  // bitmap bit at s2, with the op write and the clear of the previous cycle forwarded
  assign read_bit = bitmap_read_data[{s2_value[7:6], s2_local[0]}][s2_value[5:0]];
  assign forward_hit = bitmap_forward_local == s2_local;
  assign ack_ge = s2_value[7:0] >= bitmap_forward_low;
  assign ack_lt = s2_value[7:0] < bitmap_forward_psn;
  assign ack_covers = bitmap_forward_far | (bitmap_forward_wrap ? (ack_ge | ack_lt) : (ack_ge & ack_lt));
  assign forward_clear = forward_hit & (bitmap_forward_open | (bitmap_forward_ack & ack_covers));
  assign forward_set = forward_hit & bitmap_forward_set & (bitmap_forward_psn == s2_value[7:0]);
  assign forward_clear_dequeue = clear_forward_valid & (clear_forward_local == s2_local)
                               & (clear_forward_psn == s2_value[7:0]);
  assign bit_set = ((read_bit & !forward_clear) | forward_set) & !forward_clear_dequeue;

  assign queued = s2_valid & s2_nack & in_window & !bit_set;

  // ack clear range [old una, value), every bit when value - old una is 256 or more
  assign ack_wrap = s2_value[7:0] < una[7:0];
  assign ack_far = ack_wrap ? (una[23:8] != s2_value_high_less) : (una[23:8] != s2_value[23:8]);
  assign ack_from_low = at_or_above(una[7:0]);
  assign ack_below_high = ~at_or_above(s2_value[7:0]);

  always_comb begin
    if (s2_ack) begin
      for (int i = 0; i < 256; i++) begin
        bitmap_clear_mask[i] = ack_far | (ack_wrap ? (ack_from_low[i] | ack_below_high[i])
                                                   : (ack_from_low[i] & ack_below_high[i]));
      end
    end else begin
      bitmap_clear_mask = '1;
    end
  end

  // writes at the end of s2
  assign bitmap_nack = s2_valid & s2_nack;
  assign bitmap_set = s2_valid & s2_nack & in_window;
  assign bitmap_clear = s2_open | s2_ack;
  assign bitmap_local = s2_local;
  assign bitmap_psn = s2_value[7:0];

  assign state_write_enable[0] = s2_valid & !s2_nack & !s2_local[0];
  assign state_write_enable[1] = s2_valid & !s2_nack & s2_local[0];
  assign state_write_row = s2_local[7:1];
  assign state_write_data = {15'd0, s2_open, s2_value, s2_value};
  assign state_write_mask = {15'd0, s2_open | s2_close, {PSN_BITS{s2_open | s2_sent}},
                             {PSN_BITS{s2_open | s2_ack}}};

  // one row per bitmap bank and edge, which the s1 hold keeps
  assert property (@(posedge clk) (rst_n === 1'b1) |->
    !(clear_valid & (clear_local[0] == s2_local[0]) & (clear_local[7:1] != s2_local[7:1])
      & ((bitmap_nack & (clear_psn[7:6] == s2_value[7:6])) | bitmap_clear)));

  assign open_valid = s2_open;
  assign open_local = s2_local;

  // forward records of the writes at this edge, for the reads sampled at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      bitmap_forward_set <= 1'b0;
      bitmap_forward_open <= 1'b0;
      bitmap_forward_ack <= 1'b0;
      clear_forward_valid <= 1'b0;
    end else begin
      forward_valid <= s2_valid & !s2_nack;
      bitmap_forward_set <= bitmap_set;
      bitmap_forward_open <= s2_open;
      bitmap_forward_ack <= s2_ack;
      clear_forward_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    forward_local <= s2_local;
    forward_una <= s2_open | s2_ack;
    forward_nxt <= s2_open | s2_sent;
    forward_open <= s2_open | s2_close;
    forward_value <= s2_value;
    forward_open_value <= s2_open;
    bitmap_forward_local <= s2_local;
    bitmap_forward_psn <= s2_value[7:0];
    bitmap_forward_low <= una[7:0];
    bitmap_forward_far <= ack_far;
    bitmap_forward_wrap <= ack_wrap;
    clear_forward_local <= clear_local;
    clear_forward_psn <= clear_psn;
  end

  // s3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      drop_valid <= 1'b0;
      evt_duplicate <= 1'b0;
      evt_outside <= 1'b0;
    end else begin
      enqueue_valid <= queued;
      drop_valid <= s2_valid & s2_nack & !queued;
      evt_duplicate <= s2_valid & s2_nack & in_window & bit_set;
      evt_outside <= s2_valid & s2_nack & !in_window;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_local <= s2_local;
    enqueue_psn <= s2_value;
    enqueue_class <= s2_class;
  end

  assign busy = s1_valid | s2_valid | enqueue_valid | drop_valid | evt_duplicate | evt_outside;

endmodule
