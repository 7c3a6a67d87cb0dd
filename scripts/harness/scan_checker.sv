module scan_checker #(
  parameter int CHAINS = 8
) (
  output logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;

  int flush_cycles;
  int pattern_cycles;
  logic polarity [CHAINS];
  bit pattern [CHAINS][$];
  logic sample [CHAINS][$];

  task automatic cycle(input logic [CHAINS-1:0] bits, input bit keep);
    scan_in = bits;
    #(PERIOD_NS / 4.0);
    if (keep) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(bits[chain]);
        sample[chain].push_back(scan_out[chain]);
      end
    end
    #(PERIOD_NS / 4.0);
    clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    if (!$value$plusargs("flush=%d", flush_cycles) || !$value$plusargs("pattern=%d", pattern_cycles)) begin
      $fatal(1, "scan checker needs +flush=N and +pattern=N");
    end
    clk = 1'b0;
    scan_in = '0;
    #(PERIOD_NS / 2.0);

    // flush every chain with zeros, then read each chain's resting value
    for (int u = 0; u < flush_cycles; u++) begin
      cycle('0, 0);
    end
    scan_in = '0;
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity[chain] = scan_out[chain];
    end
    #(PERIOD_NS / 4.0);

    // a one, then random bits, independent for each chain
    for (int u = 0; u < pattern_cycles; u++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (u == 0) ? 1'b1 : 1'($urandom);
      end
      cycle(bits, 1);
    end

    // the length is the cycle at which the leading one arrives
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      length = -1;
      mismatches = 0;
      if (polarity[chain] !== 1'b0 && polarity[chain] !== 1'b1) begin
        $display("CHAIN %0d unknown %b", chain, polarity[chain]);
        continue;
      end
      for (int u = 0; u < pattern_cycles; u++) begin
        if (sample[chain][u] !== polarity[chain]) begin
          length = u;
          break;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d lost %0d", chain, pattern_cycles);
        continue;
      end
      for (int u = length; u < pattern_cycles; u++) begin
        if (sample[chain][u] !== (pattern[chain][u - length] ^ polarity[chain])) begin
          mismatches++;
        end
      end
      $display("CHAIN %0d length %0d inverted %0d mismatches %0d checked %0d", chain, length, polarity[chain],
               mismatches, pattern_cycles - length);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
