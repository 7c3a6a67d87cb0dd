module rsb_fetch_buffer
  import rsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        push,
  input  logic [SLICE_FETCH_BITS-1:0] push_data,
  output logic [1:0]                  count,
  output logic                        permit,

  output logic                        fetch_valid,
  input  logic                        fetch_ready,
  output logic [SLICE_FETCH_BITS-1:0] fetch_data
);

  logic                        ready_sampled;
  logic [SLICE_FETCH_BITS-1:0] entry [3];
  logic                        pop;
  logic [1:0]                  count_after_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= fetch_ready;
    end
  end

  // every cycle with fetch_valid high hands one fetch to the top, so send only on a sampled ready
  assign permit = ready_sampled;
  assign pop = permit & (count != 2'd0);
  assign count_after_pop = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      count <= '0;
    end else begin
      fetch_valid <= permit & ((count != 2'd0) | push);
      count <= count_after_pop + {1'b0, push & !(permit & (count == 2'd0))};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fetch_data <= entry[0];
    end else begin
      fetch_data <= push_data;
    end
  end

  // entries shift towards entry 0
  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
      entry[1] <= entry[2];
    end
    if (push && !(permit && (count == 2'd0))) begin
      entry[count_after_pop] <= push_data;
    end
  end

endmodule
