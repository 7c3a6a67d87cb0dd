module rsb_dequeue
  import rsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        d1_valid,
  input  logic [CLASS_BITS-1:0]       d1_queue,
  input  logic [7:0]                  d1_local,
  input  logic [PSN_BITS-1:0]         d1_psn,
  input  logic                        d1_stale,

  input  logic                        open_valid,
  input  logic [7:0]                  open_local,

  output logic                        d2_request,
  output logic [7:0]                  d2_local,
  output logic [1:0]                  d2_psn_high,
  input  logic                        d2_grant,

  input  logic [1:0][63:0]            state_read_data,
  input  logic                        forward_valid,
  input  logic [7:0]                  forward_local,
  input  logic                        forward_una,
  input  logic                        forward_nxt,
  input  logic                        forward_open,
  input  logic [PSN_BITS-1:0]         forward_value,
  input  logic                        forward_open_value,

  input  logic                        hold_for_clear,

  input  logic [2:0]                  fetch_occupancy,
  output logic                        pick_enable,
  output logic                        fetch_push,
  output logic [SLICE_FETCH_BITS-1:0] fetch_push_data,

  output logic                        clear_valid,
  output logic [7:0]                  clear_local,
  output logic [7:0]                  clear_psn,
  output logic                        evt_discard,
  output logic                        busy
);

  localparam int UNA_LSB = 0;
  localparam int NXT_LSB = 24;
  localparam int OPEN_BIT = 48;
  localparam int FETCH_ROOM = 5;

  logic [1:0]            wait_count;
  logic [7:0]            wait_local [2];
  logic [PSN_BITS-1:0]   wait_psn [2];
  logic [CLASS_BITS-1:0] wait_queue [2];
  logic [1:0]            wait_stale;
  logic                  d1_stale_now;
  logic [1:0]            wait_stale_now;
  logic                  pop;
  logic [1:0]            wait_count_after;

  logic                  d3_valid;
  logic [7:0]            d3_local;
  logic [PSN_BITS-1:0]   d3_psn;
  logic [CLASS_BITS-1:0] d3_queue;
  logic                  d3_stale;
  logic [63:0]           state_word;
  logic                  state_hit;
  logic [PSN_BITS-1:0]   una;
  logic [PSN_BITS-1:0]   nxt;
  logic                  open;
  logic                  in_window;
  logic                  fresh;

  logic [2:0]            in_flight;

  // stale marking by an open in s2 this cycle
  assign d1_stale_now = d1_stale | (open_valid & (open_local == d1_local));
  assign wait_stale_now[0] = wait_stale[0] | (open_valid & (open_local == wait_local[0]));
  assign wait_stale_now[1] = wait_stale[1] | (open_valid & (open_local == wait_local[1]));

  // d2 slots waiting for the state read port
  assign d2_request = wait_count != 2'd0;
  assign d2_local = wait_local[0];
  assign d2_psn_high = wait_psn[0][7:6];
  assign pop = d2_request & d2_grant;
  assign wait_count_after = wait_count + {1'b0, d1_valid} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count_after;
    end
  end

  always_ff @(posedge clk) begin
    logic slot;
    slot = wait_count[0] ^ pop;
    wait_stale <= wait_stale_now;
    if (pop) begin
      wait_local[0] <= wait_local[1];
      wait_psn[0] <= wait_psn[1];
      wait_queue[0] <= wait_queue[1];
      wait_stale[0] <= wait_stale_now[1];
    end
    if (d1_valid) begin
      wait_local[slot] <= d1_local;
      wait_psn[slot] <= d1_psn;
      wait_queue[slot] <= d1_queue;
      wait_stale[slot] <= d1_stale_now;
    end
  end

  // d3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    d3_local <= wait_local[0];
    d3_psn <= wait_psn[0];
    d3_queue <= wait_queue[0];
    d3_stale <= wait_stale_now[0];
  end

  assign state_word = state_read_data[d3_local[0]];
  assign state_hit = forward_valid & (forward_local == d3_local);
  assign una = (state_hit & forward_una) ? forward_value : state_word[UNA_LSB +: PSN_BITS];
  assign nxt = (state_hit & forward_nxt) ? forward_value : state_word[NXT_LSB +: PSN_BITS];
  assign open = (state_hit & forward_open) ? forward_open_value : state_word[OPEN_BIT];
  assign in_window = (una <= nxt) ? ((d3_psn >= una) & (d3_psn < nxt)) : ((d3_psn >= una) | (d3_psn < nxt));
  assign fresh = !d3_stale & !(open_valid & (open_local == d3_local));

  assign fetch_push = d3_valid & fresh & open & in_window;
  assign fetch_push_data = {d3_queue, d3_psn, d3_local};

  // clear of the fetched node's bit, written at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      evt_discard <= 1'b0;
    end else begin
      clear_valid <= fetch_push;
      evt_discard <= d3_valid & !fetch_push;
    end
  end

  always_ff @(posedge clk) begin
    clear_local <= d3_local;
    clear_psn <= d3_psn[7:0];
  end

  // no node beyond the two wait slots
  assert property (@(posedge clk) (rst_n === 1'b1) |-> !((wait_count == 2'd2) && d1_valid && !pop));

  // pick only when the wait slots and the fetch buffer hold everything in flight after the pick
  assign in_flight = fetch_occupancy + {2'b00, d3_valid} + {2'b00, d1_valid} + {1'b0, wait_count};
  assign pick_enable = (wait_count_after <= 2'd1) & (in_flight < 3'(FETCH_ROOM)) & !hold_for_clear;

  assign busy = d2_request | d3_valid | clear_valid | evt_discard;

endmodule
