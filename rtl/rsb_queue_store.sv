module rsb_queue_store (
  input  logic             clk,

  input  logic [1:0]       read_enable,
  input  logic [6:0]       read_row,
  output logic [1:0][63:0] read_data,

  input  logic [1:0]       write_enable,
  input  logic [6:0]       write_row,
  input  logic [63:0]      write_data
);

  // node n sits in macro n[7] at row n[6:0]
  rsb_sram_128x64 u_entry0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_row),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   ('1)
  );

  rsb_sram_128x64 u_entry1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_row),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_row),
    .write_data   (write_data),
    .write_mask   ('1)
  );

endmodule
