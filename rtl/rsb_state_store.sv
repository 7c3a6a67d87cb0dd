module rsb_state_store (
  input  logic             clk,
  input  logic             initializing,
  input  logic [6:0]       init_row,

  input  logic [1:0]       read_enable,
  input  logic [1:0][6:0]  read_row,
  output logic [1:0][63:0] read_data,

  input  logic [1:0]       write_enable,
  input  logic [6:0]       write_row,
  input  logic [63:0]      write_data,
  input  logic [63:0]      write_mask
);

  logic [1:0]  ram_write_enable;
  logic [6:0]  ram_write_row;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  // initialization writes zero into both macros
  assign ram_write_enable = initializing ? 2'b11 : write_enable;
  assign ram_write_row = initializing ? init_row : write_row;
  assign ram_write_data = initializing ? '0 : write_data;
  assign ram_write_mask = initializing ? '1 : write_mask;

  // even connections
  rsb_sram_128x64 u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_row[0]),
    .read_data    (read_data[0]),
    .write_enable (ram_write_enable[0]),
    .write_addr   (ram_write_row),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask)
  );

  // odd connections
  rsb_sram_128x64 u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_row[1]),
    .read_data    (read_data[1]),
    .write_enable (ram_write_enable[1]),
    .write_addr   (ram_write_row),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask)
  );

endmodule
