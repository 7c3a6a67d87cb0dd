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
  logic [2:0]                  count;
  logic                        output_free;
  logic                        pop;
  logic                        bypass;
  logic [2:0]                  count_after_pop;

  // fetch_ready comes from the landing buffer's flop and decides the transfer at this edge, so it
  // is used before a flop here: the handshake cannot be kept with a sampled copy
  assign output_free = !fetch_valid | fetch_ready;
  assign pop = output_free & (count != 3'd0);
  assign bypass = output_free & (count == 3'd0) & push;
  assign count_after_pop = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      count <= '0;
    end else begin
      if (output_free) begin
        fetch_valid <= (count != 3'd0) | push;
      end
      count <= count_after_pop + {2'b00, push & !bypass};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fetch_data <= entry[0];
    end else if (bypass) begin
      fetch_data <= push_data;
    end
  end

  // entries shift towards entry 0
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry[i] <= entry[i + 1];
      end
    end
    if (push && !bypass) begin
      entry[count_after_pop[1:0]] <= push_data;
    end
  end

  assign occupancy = count + {2'b00, fetch_valid};

endmodule
