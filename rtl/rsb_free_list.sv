module rsb_free_list
  import rsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 reserve,
  input  logic                 unreserve,
  input  logic                 allocate,
  input  logic                 release_valid,
  input  logic [NODE_BITS-1:0] release_node,
  input  logic                 nack_ready,

  output logic [NODE_BITS-1:0] candidate,
  output logic                 room
);

  localparam int FREE_AT_RESET = NODES - QUEUES;

  logic [NODES-1:0]     free;
  logic [NODES-1:0]     search;
  logic                 take;
  logic [15:0]          candidate_group;
  logic [15:0]          candidate_member;
  logic [15:0]          next_group;
  logic [15:0]          next_member;
  logic [15:0]          member_in_group [16];
  logic                 release_pending;
  logic [15:0]          release_group;
  logic [15:0]          release_member;
  logic [NODE_BITS:0]   available;
  logic [NODE_BITS:0]   available_next;

  // one-hot lowest set bit of sixteen, by a four-level prefix or
  function automatic logic [15:0] lowest(input logic [15:0] value);
    logic [15:0] below;
    below = value << 1;
    for (int shift = 1; shift < 16; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return value & ~below;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (4'(i) & {4{hot[i]}});
    end
    return index;
  endfunction

  // released node, back one cycle later as two one-hot halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_group <= 16'd1 << release_node[7:4];
    release_member <= 16'd1 << release_node[3:0];
  end

  // The candidate stays in the free vector until it is allocated and is left out of the search, so
  // an allocation only decides whether the search result is taken. It is kept as two one-hot
  // halves, both zero when no node is free. A released node enters the vector first and the search
  // a cycle later.
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      search[n] = free[n] & !(candidate_group[n / 16] & candidate_member[n % 16]);
    end
  end

  // lowest free node, each group searched while the first group is chosen
  always_comb begin
    logic [15:0] group_free;
    for (int g = 0; g < 16; g++) begin
      group_free[g] = search[16 * g +: 16] != '0;
      member_in_group[g] = lowest(search[16 * g +: 16]);
    end
    next_group = lowest(group_free);
    next_member = '0;
    for (int g = 0; g < 16; g++) begin
      next_member = next_member | (member_in_group[g] & {16{next_group[g]}});
    end
  end

  assign take = allocate | (candidate_group == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NODES; n++) begin
        free[n] <= n >= QUEUES;
      end
      candidate_group <= 16'd1 << (QUEUES / 16);
      candidate_member <= 16'd1 << (QUEUES % 16);
    end else begin
      for (int n = 0; n < NODES; n++) begin
        free[n] <= (free[n] & !(allocate & candidate_group[n / 16] & candidate_member[n % 16]))
                 | (release_pending & release_group[n / 16] & release_member[n % 16]);
      end
      if (take) begin
        candidate_group <= next_group;
        candidate_member <= next_member;
      end
    end
  end

  assign candidate = {index_of(candidate_group), index_of(candidate_member)};

  // unreserved free nodes
  assign available_next = available - {{NODE_BITS{1'b0}}, reserve}
                        + {{NODE_BITS{1'b0}}, unreserve}
                        + {{NODE_BITS{1'b0}}, release_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= (NODE_BITS + 1)'(FREE_AT_RESET);
    end else begin
      available <= available_next;
    end
  end

  // an enqueue always finds a node, and the count never runs below zero
  assert property (@(posedge clk) (rst_n === 1'b1) |-> !(allocate && (candidate_group == '0)));
  assert property (@(posedge clk) (rst_n === 1'b1) |->
    !((available == '0) && reserve && !unreserve && !release_pending));

  // a registered ready can still admit one nack, so keep one node beyond it
  assign room = available_next > {{NODE_BITS{1'b0}}, nack_ready};

endmodule
