module rsb_slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       initializing,
  output logic [6:0] row
);

  // sweep every row once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      row <= '0;
    end else if (initializing) begin
      row <= row + 7'd1;
      if (row == 7'd127) begin
        initializing <= 1'b0;
      end
    end
  end

endmodule
