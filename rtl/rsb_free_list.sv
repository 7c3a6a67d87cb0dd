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
  logic [NODES-1:0]     free_next;
  logic [NODE_BITS-1:0] first_free;
  logic [NODE_BITS:0]   available;
  logic [NODE_BITS:0]   available_next;

  // free nodes, the first QUEUES nodes start as the queues' empty tails
  always_comb begin
    free_next = free;
    if (allocate) begin
      free_next[candidate] = 1'b0;
    end
    if (release_valid) begin
      free_next[release_node] = 1'b1;
    end
  end

  // lowest set bit of sixteen by halving
  function automatic logic [3:0] first_of_sixteen(input logic [15:0] value);
    logic [15:0] search;
    logic [3:0] index;
    search = value;
    index = '0;
    for (int level = 3; level >= 0; level--) begin
      if ((search & ((16'd1 << (1 << level)) - 16'd1)) == '0) begin
        index[level] = 1'b1;
        search = search >> (1 << level);
      end
    end
    return index;
  endfunction

  // lowest free node: first group of sixteen with a free node, then the node inside it
  always_comb begin
    logic [15:0] group_free;
    logic [3:0] group;
    for (int g = 0; g < 16; g++) begin
      group_free[g] = free_next[16 * g +: 16] != '0;
    end
    group = first_of_sixteen(group_free);
    first_free = {group, first_of_sixteen(free_next[16 * group +: 16])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NODES; n++) begin
        free[n] <= n >= QUEUES;
      end
      candidate <= NODE_BITS'(QUEUES);
    end else begin
      free <= free_next;
      candidate <= first_free;
    end
  end

  // unreserved free nodes: taken when a nack is accepted, given back when it is dropped or its node dequeued
  assign available_next = available - {{NODE_BITS{1'b0}}, reserve}
                        + {{NODE_BITS{1'b0}}, unreserve}
                        + {{NODE_BITS{1'b0}}, release_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= (NODE_BITS + 1)'(FREE_AT_RESET);
    end else begin
      available <= available_next;
    end
  end

  // a registered ready can still admit one nack, so keep one node beyond it
  assign room = available_next > {{NODE_BITS{1'b0}}, nack_ready};

endmodule
