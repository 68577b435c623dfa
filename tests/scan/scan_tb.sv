module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic ch_tvalid = 1'b0;
  logic ch_tready;
  logic [127:0] ch_tdata = '0;
  logic ch_tlast = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [39:0] req_users = '0;
  logic [7:0] req_tag = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [127:0] rsp_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  kellswater_gre dut (.*);

  // shift clocks, 200 MHz each, with pclk offset so that the domains never share an edge
  always #2.5 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 pclk = !pclk;
  end

  // chain lengths and clocks from the chain list, pattern longer than every chain
  int pattern_length;
  int timeout_ns;
  logic [CHAINS-1:0] done = '0;
  int failures = 0;

  initial begin
    if (!$value$plusargs("pattern=%d", pattern_length)) begin
      $display("SCAN FAIL: no +pattern given");
      $fatal(1);
    end
    timeout_ns = 0;
    if (!$value$plusargs("timeout=%d", timeout_ns) || timeout_ns <= 0) begin
      $display("SCAN FAIL: no +timeout given");
      $fatal(1);
    end
    #(timeout_ns * 1ns);
    $display("SCAN FAIL: time-out after %0d ns, chains done %b", timeout_ns, done);
    $fatal(1);
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int length;
    int on_pclk;
    int checked;
    int mismatches;
    int first_mismatch;
    logic drive = 1'b0;
    logic chain_clock;
    logic expected;
    logic pattern [];
    logic [31:0] state;
    string clock_name;

    assign scan_in[chain] = drive;
    assign chain_clock = on_pclk != 0 ? pclk : clk;

    initial begin
      length = 0;
      on_pclk = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length <= 0) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      void'($value$plusargs($sformatf("pclk%0d=%%d", chain), on_pclk));
      wait (pattern_length > 0);

      // xorshift pattern, seeded per chain
      pattern = new[pattern_length];
      state = 32'h2545_f491 ^ (32'(chain) * 32'h9e37_79b9);
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[bit_index] = state[0];
      end

      // Inputs change and outputs are sampled on the falling edge. The bit driven at cycle c
      // leaves the chain at cycle c + length, inverted once by every stage.
      checked = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = 0; cycle < length + pattern_length; cycle++) begin
        @(negedge chain_clock);
        if (cycle >= length) begin
          expected = pattern[cycle - length] ^ length[0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (mismatches == 0) begin
              first_mismatch = cycle;
            end
            mismatches++;
          end
        end
        drive = cycle < pattern_length ? pattern[cycle] : 1'b0;
      end

      clock_name = on_pclk != 0 ? "pclk" : "clk";
      if (mismatches == 0) begin
        $display("SCAN chain %0d: %0d flops on %s, %0d bits checked, 0 mismatches",
                 chain, length, clock_name, checked);
      end else begin
        $display("SCAN chain %0d: %0d flops on %s, %0d bits checked, %0d mismatches, first at cycle %0d",
                 chain, length, clock_name, checked, mismatches, first_mismatch);
      end
      if (mismatches != 0 || checked != pattern_length) begin
        failures++;
      end
      done[chain] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, pattern of %0d bits, %0d ns simulated", CHAINS, pattern_length, $time);
    $finish;
  end

endmodule
