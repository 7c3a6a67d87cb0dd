module rsb_node_table
  import rsb_pkg::*;
(
  input  logic                 clk,

  input  logic                 write_valid,
  input  logic [NODE_BITS-1:0] write_node,
  input  logic [7:0]           write_local,

  input  logic                 open_valid,
  input  logic [7:0]           open_local,

  input  logic [NODE_BITS-1:0] read_node,
  output logic                 read_stale
);

  logic [7:0]       node_local [NODES];
  logic [NODES-1:0] stale;

  // local index of every queued node, so an open can mark all of them stale in one cycle
  always_ff @(posedge clk) begin
    if (write_valid) begin
      node_local[write_node] <= write_local;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (write_valid && (write_node == NODE_BITS'(n))) begin
        stale[n] <= open_valid & (open_local == write_local);
      end else if (open_valid && (node_local[n] == open_local)) begin
        stale[n] <= 1'b1;
      end
    end
  end

  assign read_stale = stale[read_node];

endmodule
