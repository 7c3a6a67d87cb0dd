module rsb_port_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int WRITES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [WRITES-1:0]             in_valid,
  input  logic [WRITES-1:0][WIDTH-1:0]  in_data,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [WIDTH-1:0]              out_data,

  output logic [$clog2(DEPTH+1)-1:0]    count_next
);

  // DEPTH counts the output register, so the storage holds one entry less
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = STORE > 1 ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [STORE-1:0][WIDTH-1:0]        store_q;
  logic [POINTER_BITS-1:0]            read_q;
  logic [POINTER_BITS-1:0]            write_q;
  logic [COUNT_BITS-1:0]              stored_q;
  logic                               out_valid_q;
  logic [WIDTH-1:0]                   out_data_q;
  logic [WIDTH-1:0]                   store_head;

  logic [WRITES-1:0][WIDTH-1:0]       compact;
  logic [COUNT_BITS-1:0]              in_count;
  logic [WRITES-1:0]                  at_least;
  logic                               load;
  logic                               from_store;
  logic                               bypass;
  logic [COUNT_BITS-1:0]              stored_next;
  logic [COUNT_BITS-1:0]              stored_sum;
  logic [COUNT_BITS-1:0]              stored_less;
  logic                               out_valid_next;
  logic [WRITES-1:0][POINTER_BITS-1:0] slot;
  logic [POINTER_BITS-1:0]            read_next;
  logic [POINTER_BITS-1:0]            write_next;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= STORE) begin
      sum = sum - STORE;
    end
    return POINTER_BITS'(sum);
  endfunction

  // writes packed in index order, with a thermometer count that avoids an adder in the selects
  always_comb begin
    logic [WRITES:0] seen;
    compact = '0;
    seen = {{WRITES{1'b0}}, 1'b1};
    for (int k = 0; k < WRITES; k++) begin
      for (int m = 0; m < WRITES; m++) begin
        if (in_valid[k] && seen[m] && !seen[m + 1]) begin
          compact[m] = in_data[k];
        end
      end
      if (in_valid[k]) begin
        seen = {seen[WRITES-1:0], 1'b1};
      end
    end
    at_least = seen[WRITES:1];
  end

  always_comb begin
    in_count = '0;
    for (int k = 0; k < WRITES; k++) begin
      in_count = in_count + COUNT_BITS'(in_valid[k]);
    end
  end

  // Every write goes into the storage, so the storage never waits on out_ready. The output
  // register refills from the storage head, or takes the first write directly when the storage
  // is empty, and the read pointer then steps over that write's copy. out_ready comes late
  // from the slice or the pick, so it only selects between sums made ahead.
  assign load = !out_valid_q || out_ready;
  assign from_store = load && stored_q != '0;
  assign bypass = load && stored_q == '0 && in_count != '0;
  assign stored_sum = stored_q + in_count;
  assign stored_less = stored_sum - COUNT_BITS'(stored_sum != '0);
  assign out_valid_next = out_valid_q && !out_ready || stored_sum != '0 && load;
  assign stored_next = load ? stored_less : stored_sum;
  assign count_next = load ? stored_sum : stored_sum + COUNT_BITS'(1);
  assign read_next = load && stored_sum != '0 ? advance(read_q, 1) : read_q;

  always_comb begin
    write_next = write_q;
    for (int o = 0; o < WRITES; o++) begin
      slot[o] = advance(write_q, o);
      if (in_count == COUNT_BITS'(o + 1)) begin
        write_next = advance(write_q, o + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE; e++) begin
      for (int o = 0; o < WRITES; o++) begin
        if (at_least[o] && slot[o] == POINTER_BITS'(e)) begin
          store_q[e] <= compact[o];
        end
      end
    end
  end

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE; e++) begin
      if (read_q == POINTER_BITS'(e)) begin
        store_head = store_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data_q <= store_head;
    end else if (bypass) begin
      out_data_q <= compact[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      stored_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      stored_q <= stored_next;
      read_q <= read_next;
      write_q <= write_next;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
