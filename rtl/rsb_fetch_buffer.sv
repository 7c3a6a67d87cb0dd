module rsb_fetch_buffer
  import rsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        push,
  input  logic [SLICE_FETCH_BITS-1:0] push_data,
  output logic [2:0]                  occupancy,

  output logic                        fetch_valid,
  input  logic                        fetch_ready,
  output logic [SLICE_FETCH_BITS-1:0] fetch_data
);

  localparam int DEPTH = 4;

  logic [SLICE_FETCH_BITS-1:0] entry [DEPTH];
  logic [1:0]                  read_pointer;
  logic [1:0]                  write_pointer;
  logic [2:0]                  count;
  logic                        output_free;
  logic                        pop;
  logic                        store;
  logic [2:0]                  count_after_pop;
  logic [2:0]                  count_after_store;

  // fetch_ready comes from the landing buffer's flop and decides the transfer at this edge, so it is
  // used before a flop here. A sampled copy would offer a taken fetch again.
  assign output_free = !fetch_valid | fetch_ready;
  assign pop = output_free & (count != 3'd0);
  assign store = push & !(output_free & (count == 3'd0));

  // the push comes late from the dequeue check, so it only selects the count
  assign count_after_pop = count - {2'b00, pop};
  assign count_after_store = count_after_pop + {2'b00, !(output_free & (count == 3'd0))};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (output_free) begin
        fetch_valid <= (count != 3'd0) | push;
      end
      count <= push ? count_after_store : count_after_pop;
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  // only the output flops wait for fetch_ready
  always_ff @(posedge clk) begin
    if (output_free) begin
      fetch_data <= (count != 3'd0) ? entry[read_pointer] : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign occupancy = count + {2'b00, fetch_valid};

  // no fetch beyond the four entries
  assert property (@(posedge clk) (rst_n === 1'b1) |-> !((count == 3'(DEPTH)) && store && !pop));

endmodule
