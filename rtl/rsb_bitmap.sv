module rsb_bitmap (
  input  logic             clk,

  input  logic [7:0]       read_enable,
  input  logic [6:0]       read_row,
  output logic [7:0][63:0] read_data,

  input  logic [7:0]       write_enable,
  input  logic [7:0][6:0]  write_row,
  input  logic [7:0][63:0] write_data,
  input  logic [7:0][63:0] write_mask
);

  // bank {psn[7:6], local[0]}, row local[7:1]
  rsb_sram_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_row),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_row[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0])
  );

  rsb_sram_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_row),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_row[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1])
  );

  rsb_sram_128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_row),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_addr   (write_row[2]),
    .write_data   (write_data[2]),
    .write_mask   (write_mask[2])
  );

  rsb_sram_128x64 u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_row),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_addr   (write_row[3]),
    .write_data   (write_data[3]),
    .write_mask   (write_mask[3])
  );

  rsb_sram_128x64 u_bank4 (
    .clk          (clk),
    .read_enable  (read_enable[4]),
    .read_addr    (read_row),
    .read_data    (read_data[4]),
    .write_enable (write_enable[4]),
    .write_addr   (write_row[4]),
    .write_data   (write_data[4]),
    .write_mask   (write_mask[4])
  );

  rsb_sram_128x64 u_bank5 (
    .clk          (clk),
    .read_enable  (read_enable[5]),
    .read_addr    (read_row),
    .read_data    (read_data[5]),
    .write_enable (write_enable[5]),
    .write_addr   (write_row[5]),
    .write_data   (write_data[5]),
    .write_mask   (write_mask[5])
  );

  rsb_sram_128x64 u_bank6 (
    .clk          (clk),
    .read_enable  (read_enable[6]),
    .read_addr    (read_row),
    .read_data    (read_data[6]),
    .write_enable (write_enable[6]),
    .write_addr   (write_row[6]),
    .write_data   (write_data[6]),
    .write_mask   (write_mask[6])
  );

  rsb_sram_128x64 u_bank7 (
    .clk          (clk),
    .read_enable  (read_enable[7]),
    .read_addr    (read_row),
    .read_data    (read_data[7]),
    .write_enable (write_enable[7]),
    .write_addr   (write_row[7]),
    .write_data   (write_data[7]),
    .write_mask   (write_mask[7])
  );

endmodule
