module rsb_bitmap (
  input  logic              clk,
  input  logic              initializing,
  input  logic [6:0]        init_row,

  input  logic [7:0]        read_enable,
  input  logic [6:0]        read_row,
  output logic [7:0][63:0]  read_data,

  input  logic              op_nack,
  input  logic              op_set,
  input  logic              op_clear,
  input  logic [7:0]        op_local,
  input  logic [7:0]        op_psn,
  input  logic [255:0]      op_clear_mask,

  input  logic              clear_valid,
  input  logic [7:0]        clear_local,
  input  logic [7:0]        clear_psn
);

  logic [7:0]       bank_write_enable;
  logic [7:0][6:0]  bank_write_row;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_write_mask;
  logic [63:0]      op_bit;
  logic [63:0]      clear_bit;

  assign op_bit = 64'd1 << op_psn[5:0];
  assign clear_bit = 64'd1 << clear_psn[5:0];

  // op write and dequeue clear merged per bank, clear after set
  // The row follows the op's bank alone, so the window check reaches only the enable and the mask.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic op_bank;
      logic op_hit;
      logic clear_hit;
      logic [63:0] op_mask;
      logic [63:0] op_data;
      logic [63:0] clear_mask;
      op_bank = (op_nack & ({op_psn[7:6], op_local[0]} == 3'(bank))) | (op_clear & (op_local[0] == bank[0]));
      op_hit = (op_set & ({op_psn[7:6], op_local[0]} == 3'(bank))) | (op_clear & (op_local[0] == bank[0]));
      clear_hit = clear_valid & ({clear_psn[7:6], clear_local[0]} == 3'(bank));
      op_mask = op_set ? op_bit : op_clear_mask[64 * (bank / 2) +: 64];
      op_data = op_set ? op_bit : '0;
      clear_mask = clear_hit ? clear_bit : '0;
      if (initializing) begin
        bank_write_enable[bank] = 1'b1;
        bank_write_row[bank] = init_row;
        bank_write_data[bank] = '0;
        bank_write_mask[bank] = '1;
      end else begin
        bank_write_enable[bank] = op_hit | clear_hit;
        bank_write_row[bank] = op_bank ? op_local[7:1] : clear_local[7:1];
        bank_write_data[bank] = (op_hit ? op_data : '0) & ~clear_mask;
        bank_write_mask[bank] = (op_hit ? op_mask : '0) | clear_mask;
      end
    end
  end

  // bank {psn[7:6], local[0]}, row local[7:1]
  rsb_sram_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_row),
    .read_data    (read_data[0]),
    .write_enable (bank_write_enable[0]),
    .write_addr   (bank_write_row[0]),
    .write_data   (bank_write_data[0]),
    .write_mask   (bank_write_mask[0])
  );

  rsb_sram_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_row),
    .read_data    (read_data[1]),
    .write_enable (bank_write_enable[1]),
    .write_addr   (bank_write_row[1]),
    .write_data   (bank_write_data[1]),
    .write_mask   (bank_write_mask[1])
  );

  rsb_sram_128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_row),
    .read_data    (read_data[2]),
    .write_enable (bank_write_enable[2]),
    .write_addr   (bank_write_row[2]),
    .write_data   (bank_write_data[2]),
    .write_mask   (bank_write_mask[2])
  );

  rsb_sram_128x64 u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_row),
    .read_data    (read_data[3]),
    .write_enable (bank_write_enable[3]),
    .write_addr   (bank_write_row[3]),
    .write_data   (bank_write_data[3]),
    .write_mask   (bank_write_mask[3])
  );

  rsb_sram_128x64 u_bank4 (
    .clk          (clk),
    .read_enable  (read_enable[4]),
    .read_addr    (read_row),
    .read_data    (read_data[4]),
    .write_enable (bank_write_enable[4]),
    .write_addr   (bank_write_row[4]),
    .write_data   (bank_write_data[4]),
    .write_mask   (bank_write_mask[4])
  );

  rsb_sram_128x64 u_bank5 (
    .clk          (clk),
    .read_enable  (read_enable[5]),
    .read_addr    (read_row),
    .read_data    (read_data[5]),
    .write_enable (bank_write_enable[5]),
    .write_addr   (bank_write_row[5]),
    .write_data   (bank_write_data[5]),
    .write_mask   (bank_write_mask[5])
  );

  rsb_sram_128x64 u_bank6 (
    .clk          (clk),
    .read_enable  (read_enable[6]),
    .read_addr    (read_row),
    .read_data    (read_data[6]),
    .write_enable (bank_write_enable[6]),
    .write_addr   (bank_write_row[6]),
    .write_data   (bank_write_data[6]),
    .write_mask   (bank_write_mask[6])
  );

  rsb_sram_128x64 u_bank7 (
    .clk          (clk),
    .read_enable  (read_enable[7]),
    .read_addr    (read_row),
    .read_data    (read_data[7]),
    .write_enable (bank_write_enable[7]),
    .write_addr   (bank_write_row[7]),
    .write_data   (bank_write_data[7]),
    .write_mask   (bank_write_mask[7])
  );

endmodule
