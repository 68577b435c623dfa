module gre_gram_store (
  input  logic clk,
  input  logic [1:0] write,
  input  logic [1:0][7:0] write_address,
  input  logic [1:0][63:0] write_data,
  input  logic [1:0] read,
  input  logic [1:0][7:0] read_address,
  output logic [1:0][63:0] read_data
);

  logic [1:0] sram_enable;
  logic [1:0][7:0] sram_address;

  assign sram_enable = write | read;
  assign sram_address[0] = write[0] ? write_address[0] : read_address[0];
  assign sram_address[1] = write[1] ? write_address[1] : read_address[1];

  // even users
  gre_sram_256x64 u_gs0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(write[0]),
    .address(sram_address[0]),
    .write_data(write_data[0]),
    .read_data(read_data[0])
  );

  // odd users
  gre_sram_256x64 u_gs1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(write[1]),
    .address(sram_address[1]),
    .write_data(write_data[1]),
    .read_data(read_data[1])
  );

endmodule
