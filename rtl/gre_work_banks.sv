module gre_work_banks (
  input  logic clk,
  input  logic [3:0] read,
  input  logic [5:0] read_address,
  output logic [3:0][63:0] read_data,
  input  logic [3:0] series_write,
  input  logic [3:0][5:0] series_write_address,
  input  logic [3:0] series_write_half,
  input  logic [3:0][31:0] series_write_data,
  input  logic [3:0] gather_write,
  input  logic [3:0][5:0] gather_write_address,
  input  logic [3:0] gather_write_half,
  input  logic [3:0][31:0] gather_write_data
);

  // column c of a matrix is in bank c mod 4, columns b and b + 4 share a word
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write;
    logic [5:0] write_address;
    logic half;
    logic [31:0] entry;
    logic [63:0] write_mask;

    // the series has priority, the gather waits for a free cycle
    assign write = series_write[b] | gather_write[b];
    assign write_address = series_write[b] ? series_write_address[b] : gather_write_address[b];
    assign half = series_write[b] ? series_write_half[b] : gather_write_half[b];
    assign entry = series_write[b] ? series_write_data[b] : gather_write_data[b];
    assign write_mask = half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    gre_regfile_64x64 bank (
      .clk(clk),
      .read(read[b]),
      .read_address(read_address),
      .read_data(read_data[b]),
      .write(write),
      .write_address(write_address),
      .write_data({entry, entry}),
      .write_mask(write_mask)
    );
  end

endmodule
