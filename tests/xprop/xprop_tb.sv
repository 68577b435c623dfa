`timescale 1ns/1ps

module kellswater_gre_xprop;

  import gre_pkg::*;

  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic ch_tvalid = 1'b0;
  logic ch_tready;
  logic [127:0] ch_tdata = '0;
  logic ch_tlast = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [39:0] req_users = '0;
  logic [7:0] req_tag = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [127:0] rsp_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  kellswater_gre dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ch_tvalid(ch_tvalid),
    .ch_tready(ch_tready),
    .ch_tdata(ch_tdata),
    .ch_tlast(ch_tlast),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_users(req_users),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.5085 clk = ~clk;

  initial begin
    #3.7183;
    forever #5.0 pclk = ~pclk;
  end

  int errors = 0;
  bit checking = 1'b0;

  // Icarus gives a wrong $isunknown on a concatenation, so the check uses a reduction
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void report(input string message);
    if (errors < 5) $display("XPROP FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (checking && unknown({ch_tready, req_ready, rsp_valid})) begin
      report($sformatf("ch_tready %b req_ready %b rsp_valid %b", ch_tready, req_ready, rsp_valid));
    end
  end

  always @(posedge pclk) begin
    if (checking && unknown({pready, pslverr})) begin
      report($sformatf("pready %b pslverr %b", pready, pslverr));
    end
  end

  task automatic apb_read(input logic [11:0] address);
    int waits;
    waits = 0;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 16);
    if (pready !== 1'b1) report($sformatf("pready %b for 16 cycles reading 0x%03h", pready, address));
    if (unknown(prdata)) begin
      report($sformatf("prdata %h reading 0x%03h", prdata, address));
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge pclk);
    checking = 1'b1;

    // release off the clock edges, pclk domain first
    #2.9;
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    apb_read(REG_ID);
    apb_read(REG_LAMBDA);
    apb_read(REG_COMMIT);
    apb_read(REG_STATUS);
    apb_read(REG_ERROR);
    apb_read(REG_GROUPS);
    repeat (20) @(posedge clk);

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
