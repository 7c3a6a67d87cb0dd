module rsb_fetch_merge
  import rsb_pkg::*;
#(
  parameter int LANDING_DEPTH = 2
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  input  logic [SLICES-1:0]                     slice_fetch_valid,
  output logic [SLICES-1:0]                     slice_fetch_ready,
  input  logic [SLICES-1:0][SLICE_FETCH_BITS-1:0] slice_fetch_data,

  output logic [2:0]                            fetch_valid,
  input  logic [2:0]                            fetch_ready,
  output logic [2:0][FETCH_BITS-1:0]            fetch_data
);

  localparam int PORTS = 3;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int PORT_WORD_BITS = FETCH_CLASS_LSB + CLASS_BITS;
  localparam int LANDING_COUNT_BITS = $clog2(LANDING_DEPTH + 1);

  logic [SLICES-1:0]                             landing_push;
  logic [SLICES-1:0]                             landing_valid;
  logic [SLICES-1:0][SLICE_FETCH_BITS-1:0]       landing_head;
  logic [SLICES-1:0][LANDING_COUNT_BITS-1:0]     landing_count_next;
  logic [SLICES-1:0]                             slice_ready_q;
  logic [SLICES-1:0]                             first_q;
  logic [SLICES-1:0]                             first_next;
  logic [SLICES-1:0]                             taken;
  logic [PORTS-1:0][SLICES-1:0]                  grant;
  logic [PORTS-1:0]                              port_room;
  logic [PORTS-1:0]                              port_in_valid;
  logic [PORTS-1:0][PORT_WORD_BITS-1:0]          port_in_data;
  logic [PORTS-1:0]                              out_valid_q;
  logic [PORTS-1:0][PORT_WORD_BITS-1:0]          out_data_q;
  logic [PORTS-1:0]                              skid_valid_q;
  logic [PORTS-1:0][PORT_WORD_BITS-1:0]          skid_data_q;

  // landing buffers, slice ready from the occupancy after this cycle's pick
  genvar s;
  for (s = 0; s < SLICES; s++) begin : g_landing
    assign landing_push[s] = slice_fetch_valid[s] && slice_ready_q[s];

    rsb_port_queue #(
      .WIDTH  (SLICE_FETCH_BITS),
      .DEPTH  (LANDING_DEPTH),
      .WRITES (1)
    ) u_landing (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .in_valid   (landing_push[s]),
      .in_data    (slice_fetch_data[s]),
      .out_valid  (landing_valid[s]),
      .out_ready  (taken[s]),
      .out_data   (landing_head[s]),
      .count_next (landing_count_next[s])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_ready_q <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        slice_ready_q[i] <= landing_count_next[i] < LANDING_COUNT_BITS'(LANDING_DEPTH);
      end
    end
  end

  assign slice_fetch_ready = slice_ready_q;

  // A port takes a new fetch only while its skid register is empty, so the pick never waits
  // on a port's ready pin and a stalled port drops out of the pick.
  assign port_room = ~skid_valid_q;

  // Round-robin pick of up to three slices. Slices at or after the pointer (first_q) rank
  // ahead of those before it, and the n-th ranked slice goes to the n-th port with room.
  // Ranks are prefix counts that stop at three, since three ports is all there is to hand out.
  function automatic logic [1:0] add_capped(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum > 3'd3 ? 2'd3 : sum[1:0];
  endfunction

  function automatic logic [SLICES-1:0][1:0] prefix_count(input logic [SLICES-1:0] bits);
    logic [SLICES-1:0][1:0] sum;
    for (int i = 0; i < SLICES; i++) begin
      sum[i] = 2'(bits[i]);
    end
    for (int distance = 1; distance < SLICES; distance = distance * 2) begin
      for (int i = SLICES - 1; i >= distance; i--) begin
        sum[i] = add_capped(sum[i], sum[i - distance]);
      end
    end
    return sum;
  endfunction

  always_comb begin
    logic [SLICES-1:0]      upper;
    logic [SLICES-1:0]      lower;
    logic [SLICES-1:0][1:0] upper_sum;
    logic [SLICES-1:0][1:0] lower_sum;
    logic [1:0]             rank;
    logic [1:0]             port_rank;
    upper = landing_valid & first_q;
    lower = landing_valid & ~first_q;
    upper_sum = prefix_count(upper);
    lower_sum = prefix_count(lower);
    grant = '0;
    for (int i = 0; i < SLICES; i++) begin
      if (upper[i]) begin
        rank = i == 0 ? 2'd0 : upper_sum[(i + SLICES - 1) % SLICES];
      end else begin
        rank = add_capped(upper_sum[SLICES-1], i == 0 ? 2'd0 : lower_sum[(i + SLICES - 1) % SLICES]);
      end
      port_rank = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (landing_valid[i] && port_room[p] && rank == port_rank) begin
          grant[p][i] = 1'b1;
        end
        port_rank = port_rank + 2'(port_room[p]);
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      taken = taken | grant[p];
    end
  end

  // the pointer moves past the last slice taken
  always_comb begin
    logic [SLICES-1:0] last_half;
    logic              later;
    last_half = (taken & ~first_q) != '0 ? taken & ~first_q : taken & first_q;
    later = 1'b0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      later = later || last_half[i];
      first_next[i] = !later;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_q <= '1;
    end else if (taken != '0) begin
      first_q <= first_next;
    end
  end

  // port words with the slice bits added back into the connection
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_in_valid[p] = grant[p] != '0;
      port_in_data[p] = '0;
      for (int i = 0; i < SLICES; i++) begin
        if (grant[p][i]) begin
          port_in_data[p] = port_in_data[p] | {landing_head[i], SLICE_BITS'(i)};
        end
      end
    end
  end

  // output and skid registers per port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      skid_valid_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (!out_valid_q[p] || fetch_ready[p]) begin
          out_valid_q[p] <= skid_valid_q[p] || port_in_valid[p];
          skid_valid_q[p] <= 1'b0;
        end else if (port_in_valid[p]) begin
          skid_valid_q[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!out_valid_q[p] || fetch_ready[p]) begin
        if (skid_valid_q[p]) begin
          out_data_q[p] <= skid_data_q[p];
        end else if (port_in_valid[p]) begin
          out_data_q[p] <= port_in_data[p];
        end
      end else if (port_in_valid[p]) begin
        skid_data_q[p] <= port_in_data[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fetch_valid[p] = out_valid_q[p];
      fetch_data[p] = {{(FETCH_BITS - PORT_WORD_BITS){1'b0}}, out_data_q[p]};
    end
  end

endmodule
