module rsb_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int WRITES = 1,
  parameter int READS = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [WRITES-1:0]                 in_valid,
  input  logic [WRITES-1:0][WIDTH-1:0]      in_data,

  input  logic [$clog2(READS+1)-1:0]        pop_count,
  output logic [READS-1:0]                  out_valid,
  output logic [READS-1:0][WIDTH-1:0]       out_data,

  output logic [$clog2(DEPTH+1)-1:0]        count_next
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH + READS + WRITES + 1);
  localparam int EXTENDED = DEPTH + READS;

  logic [DEPTH-1:0][WIDTH-1:0]    entry_q;
  logic [DEPTH-1:0]               filled_q;
  logic [EXTENDED-1:0][WIDTH-1:0] entry_extended;
  logic [EXTENDED-1:0]            filled_extended;
  logic [INDEX_BITS-1:0]          count;
  logic [INDEX_BITS-1:0]          in_count;
  logic [INDEX_BITS-1:0]          count_after;
  logic [WRITES-1:0][WIDTH-1:0]   compact;
  logic [DEPTH-1:0][WIDTH-1:0]    entry_next;
  logic [DEPTH-1:0]               filled_next;

  // occupancy from the fill flags
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (filled_q[i]) begin
        count = INDEX_BITS'(i + 1);
      end
    end
  end

  // writes packed in index order
  always_comb begin
    compact = '0;
    in_count = '0;
    for (int k = 0; k < WRITES; k++) begin
      for (int m = 0; m < WRITES; m++) begin
        if (in_valid[k] && in_count == INDEX_BITS'(m)) begin
          compact[m] = in_data[k];
        end
      end
      in_count = in_count + INDEX_BITS'(in_valid[k]);
    end
  end

  assign entry_extended = {{(READS * WIDTH){1'b0}}, entry_q};
  assign filled_extended = {{READS{1'b0}}, filled_q};
  assign count_after = count - INDEX_BITS'(pop_count) + in_count;
  assign count_next = COUNT_BITS'(count_after);

  // shift by the pops, then append the writes
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = entry_q[i];
      filled_next[i] = INDEX_BITS'(i) < count_after;
      for (int r = 0; r <= READS; r++) begin
        if (int'(pop_count) == r) begin
          if (filled_extended[i + r]) begin
            entry_next[i] = entry_extended[i + r];
          end else begin
            for (int m = 0; m < WRITES; m++) begin
              if (INDEX_BITS'(i + r) == count + INDEX_BITS'(m) && INDEX_BITS'(m) < in_count) begin
                entry_next[i] = compact[m];
              end
            end
          end
        end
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
    entry_q <= entry_next;
  end

  assign out_valid = filled_q[READS-1:0];
  assign out_data = entry_q[READS-1:0];

endmodule
