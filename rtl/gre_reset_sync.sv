module gre_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic port_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The pin is sampled like any other asynchronous input, so it asserts and releases on an edge.
  // The flops have no clear, which also lets them become scan flops.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The port reset runs one cycle ahead of the logic reset at both ends, so a ready or valid
  // register is low before the edge at which its logic is reset, and can take its first value
  // after reset at the last edge at which the logic is reset.
  // the pin drives both resets directly in test mode, so scan can control them
  assign sync_rst_n = test_mode ? async_rst_n : stage3;
  assign port_rst_n = test_mode ? async_rst_n : stage2;

endmodule
