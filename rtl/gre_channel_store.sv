module gre_channel_store (
  input  logic clk,
  input  logic write,
  input  logic select,
  input  logic [7:0] write_address,
  input  logic [127:0] write_data,
  input  logic [1:0] read,
  input  logic [1:0][7:0] read_address,
  output logic [1:0][127:0] read_data
);

  logic [1:0] sram_write;
  logic [1:0] sram_enable;
  logic [1:0][7:0] sram_address;

  // a write wins over a read of the same macro
  assign sram_write[0] = write && !select;
  assign sram_write[1] = write && select;
  assign sram_enable = sram_write | read;
  assign sram_address[0] = sram_write[0] ? write_address : read_address[0];
  assign sram_address[1] = sram_write[1] ? write_address : read_address[1];

  // antennas 0 to 31
  gre_sram_256x128 u_cs0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(write_data),
    .read_data(read_data[0])
  );

  // antennas 32 to 63
  gre_sram_256x128 u_cs1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(write_data),
    .read_data(read_data[1])
  );

endmodule
