module rsb_op_lane #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,

  input  logic             allow,
  input  logic             take,
  output logic             accepted,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             occupied
);

  logic             capture_valid;
  logic             ready_sampled;
  logic [WIDTH-1:0] capture_data;
  logic [1:0]       hold_count;
  logic [WIDTH-1:0] hold_data [2];
  logic             taken;
  logic [1:0]       remaining;

  // pin capture in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      capture_valid <= in_valid;
      ready_sampled <= ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= in_data;
  end

  assign accepted = capture_valid & ready_sampled;
  assign head_valid = (hold_count != 2'd0) | accepted;
  assign head_data = (hold_count != 2'd0) ? hold_data[0] : capture_data;
  assign taken = take & head_valid;
  assign remaining = hold_count + {1'b0, accepted} - {1'b0, taken};
  assign occupied = head_valid;

  // hold slots for words not taken in their capture cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      hold_count <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      if (hold_count == 2'd1) begin
        hold_data[0] <= capture_data;
      end
      if (hold_count == 2'd2) begin
        hold_data[0] <= hold_data[1];
        hold_data[1] <= capture_data;
      end
    end else if (accepted) begin
      if (hold_count == 2'd0) begin
        hold_data[0] <= capture_data;
      end
      if (hold_count == 2'd1) begin
        hold_data[1] <= capture_data;
      end
    end
  end

  // no word beyond the two hold slots
  assert property (@(posedge clk) (rst_n === 1'b1) |-> !((hold_count == 2'd2) && accepted && !taken));

  // ready is registered, so it must leave room for the word that the current ready still admits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= allow & ({1'b0, remaining} + {2'b00, ready} <= 3'd1);
    end
  end

endmodule
