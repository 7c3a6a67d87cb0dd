module rsb_state_store (
  input  logic             clk,

  input  logic [1:0]       read_enable,
  input  logic [1:0][6:0]  read_row,
  output logic [1:0][63:0] read_data,

  input  logic [1:0]       write_enable,
  input  logic [6:0]       write_row,
  input  logic [63:0]      write_data,
  input  logic [63:0]      write_mask
);

  // even connections
  rsb_sram_128x64 u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_row[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // odd connections
  rsb_sram_128x64 u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_row[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

endmodule
