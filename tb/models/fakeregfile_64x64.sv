module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // a read on the edge of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the block writes one 32-bit entry at a time, so a mask that is not one whole half is a fault
  // even when the other half is written again before it is read
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && wmask_in !== {{32{1'b1}}, 32'd0} && wmask_in !== {32'd0, {32{1'b1}}}) begin
      $error("fakeregfile_64x64: write mask %016h at word %0d is not one half of the word", wmask_in, waddr_in);
    end
  end

endmodule
