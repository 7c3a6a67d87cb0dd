module rsb_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int WRITES = 2,
  parameter int READS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [WRITES-1:0]                 in_valid,
  input  logic [WRITES-1:0][WIDTH-1:0]      in_data,

  input  logic [$clog2(READS+1)-1:0]        pop_count,
  output logic [READS-1:0]                  out_valid,
  output logic [READS-1:0][WIDTH-1:0]       out_data,

  output logic [DEPTH-1:0]                  filled_next
);

  localparam int EXTENDED = DEPTH + READS;

  logic [DEPTH-1:0][WIDTH-1:0]    entry_q;
  logic [DEPTH-1:0]               filled_q;
  logic [EXTENDED-1:0][WIDTH-1:0] entry_extended;
  logic [EXTENDED-1:0]            filled_extended;
  logic [EXTENDED-1:0]            first_free;
  logic [WRITES-1:0][WIDTH-1:0]   compact;
  logic [WRITES-1:0]              at_least;
  logic [READS:0][DEPTH-1:0][WIDTH-1:0] shifted_entry;
  logic [READS:0][DEPTH-1:0]      shifted_load;
  logic [READS:0][DEPTH-1:0]      shifted_filled;
  logic [DEPTH-1:0][WIDTH-1:0]    entry_next;
  logic [DEPTH-1:0]               entry_load;

  // writes packed in index order, counted as a thermometer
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

  assign entry_extended = {{(READS * WIDTH){1'b0}}, entry_q};
  assign filled_extended = {{READS{1'b0}}, filled_q};

  always_comb begin
    for (int i = 0; i < EXTENDED; i++) begin
      first_free[i] = !filled_extended[i] && (i == 0 || filled_extended[(i + EXTENDED - 1) % EXTENDED]);
    end
  end

  // For each possible pop count the entries move down and the writes fill the first free
  // places. The places come from the fill flags alone, and the write valids only pick the
  // word and the load. The pop count comes late from the steering, so it only picks among the
  // results.
  always_comb begin
    logic [WRITES-1:0] place;
    for (int r = 0; r <= READS; r++) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int m = 0; m < WRITES; m++) begin
          place[m] = i + r >= m && first_free[(i + r - m) % EXTENDED];
        end
        shifted_entry[r][i] = entry_extended[i + r];
        shifted_load[r][i] = r != 0;
        shifted_filled[r][i] = filled_extended[i + r];
        if (place != '0) begin
          shifted_entry[r][i] = '0;
          shifted_load[r][i] = 1'b0;
          shifted_filled[r][i] = 1'b0;
          for (int m = 0; m < WRITES; m++) begin
            if (place[m]) begin
              shifted_entry[r][i] = compact[m];
              shifted_load[r][i] = at_least[m];
              shifted_filled[r][i] = at_least[m];
            end
          end
        end
      end
    end
  end

  always_comb begin
    entry_next = shifted_entry[0];
    entry_load = shifted_load[0];
    filled_next = shifted_filled[0];
    for (int r = 1; r <= READS; r++) begin
      if (int'(pop_count) == r) begin
        entry_next = shifted_entry[r];
        entry_load = shifted_load[r];
        filled_next = shifted_filled[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
    end else begin
      filled_q <= filled_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_load[i]) begin
        entry_q[i] <= entry_next[i];
      end
    end
  end

  assign out_valid = filled_q[READS-1:0];
  assign out_data = entry_q[READS-1:0];

endmodule
