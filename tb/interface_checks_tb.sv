module interface_checks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int USERS = 32;
  localparam int ANTENNAS = 64;
  localparam int LAYERS = 8;
  localparam int LOAD_BEATS = 512;

  localparam logic [11:0] REG_LAMBDA = 12'h004;
  localparam logic [11:0] REG_SIGMA2 = 12'h008;
  localparam logic [11:0] REG_POWER = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_LAMBDA_C = 12'h014;
  localparam logic [11:0] REG_SIGMA2_C = 12'h018;
  localparam logic [11:0] REG_POWER_C = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;

  localparam logic [31:0] LAMBDA_DEFAULT = 32'h0001_0000;
  localparam logic [31:0] SIGMA2_DEFAULT = 32'h0001_0000;
  localparam logic [15:0] POWER_DEFAULT = 16'h0100;

  localparam int SUM_LSB = 96;
  localparam int TAG_LSB = 111;
  localparam int POOL_LSB = 119;
  localparam int FLAGS_LSB = 121;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.7183;
  localparam real DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real WATCHDOG_NS = 2_000_000.0;

  // a rate may differ from round(256 log2(1 + SINR)) by this much
  localparam int RATE_TOLERANCE = 3;

  // STATUS and GROUPS follow the clk side within 16 pclk cycles
  localparam int SNAPSHOT_CYCLES = 16;

  // ports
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "";
  int failures = 0;

  function automatic void fail(input string message);
    $display("FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    failures++;
  endfunction

  // $finish ends the simulation only after the current time step, so the two verdicts are exclusive
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d checks failed", test_name, failures);
    end
    $finish;
  endtask

  // clocks
  real clk_period_ns = 1.017;

  initial begin
    int low_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    low_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) / 2;
    high_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) - low_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  longint pclk_count = 0;

  always @(posedge pclk) pclk_count <= pclk_count + 1;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

  // helpers
  function automatic longint round_real(input real x);
    if (x >= 0.0) return longint'($floor(x + 0.5));
    return -longint'($floor(-x + 0.5));
  endfunction

  function automatic int clip16(input longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return int'(x);
  endfunction

  function automatic real log2(input real x);
    return $ln(x) / $ln(2.0);
  endfunction

  function automatic string rate_list(input logic [127:0] word);
    string text;
    text = "";
    for (int k = 0; k < LAYERS; k++) text = {text, $sformatf("%0s%0d", k == 0 ? "" : " ", word[12*k +: 12])};
    return {text, $sformatf(", sum %0d, flags %06b", word[SUM_LSB +: 15], word[FLAGS_LSB +: 6])};
  endfunction

  function automatic logic [39:0] pack_users(input int users [LAYERS]);
    logic [39:0] packed_users;
    for (int a = 0; a < LAYERS; a++) packed_users[5*a +: 5] = 5'(users[a]);
    return packed_users;
  endfunction

  // channel pools
  logic [127:0] pool_beats [LOAD_BEATS];
  longint diagonal [USERS];

  function automatic void set_sample(input int user, input int antenna, input int i_value, input int q_value);
    int beat;
    int lane;
    beat = 16 * user + antenna / 4;
    lane = antenna % 4;
    pool_beats[beat][32*lane +: 16] = 16'(i_value);
    pool_beats[beat][32*lane + 16 +: 16] = 16'(q_value);
    diagonal[user] += longint'(i_value) * i_value + longint'(q_value) * q_value;
  endfunction

  // user u on beam 2u of a 64-point DFT
  // one loop over every sample, because Verilator unrolls nested loops of constant bounds
  function automatic void build_beam_pool();
    real angle;
    int u;
    int m;
    for (int k = 0; k < USERS; k++) diagonal[k] = 0;
    for (int sample = 0; sample < USERS * ANTENNAS; sample++) begin
      u = sample / ANTENNAS;
      m = sample % ANTENNAS;
      angle = 2.0 * 3.14159265358979323846 * real'((2 * u * m) % 64) / 64.0;
      set_sample(u, m, int'(round_real(2047.0 * $cos(angle))), int'(round_real(2047.0 * $sin(angle))));
    end
  endfunction

  longint unsigned noise_state = 64'h2545_F491_4F6C_DD1D;

  function automatic real uniform();
    noise_state = noise_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return (real'(noise_state >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real radius;
    radius = $sqrt(-2.0 * $ln(uniform()));
    return radius * $cos(2.0 * 3.14159265358979323846 * uniform());
  endfunction

  // independent Rayleigh users with gains spread over 12 dB
  function automatic void build_gaussian_pool();
    real gain;
    int u;
    for (int k = 0; k < USERS; k++) diagonal[k] = 0;
    for (int sample = 0; sample < USERS * ANTENNAS; sample++) begin
      u = sample / ANTENNAS;
      gain = 3000.0 * $pow(2.0, -real'(u % 5) / 2.0);
      set_sample(u, sample % ANTENNAS, clip16(round_real(gain * gaussian())), clip16(round_real(gain * gaussian())));
    end
  endfunction

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input bit at_once = 1'b0);
    int waits;
    waits = 0;
    if (!at_once) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready) break;
      waits++;
      if (waits > 32) begin
        fail($sformatf("pready low for 32 cycles at 0x%03h", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error, at_once);
    if (error) fail($sformatf("write of %08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    bit error;
    apb_transfer(1'b0, address, '0, data, error, at_once);
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // polling starts a few cycles after the COMMIT write, so that these waits do not rest on the first read after it
  task automatic wait_commit(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    repeat (8) @(posedge pclk);
    forever begin
      apb_read(REG_COMMIT, data);
      if (data[0] == 1'b0) break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: COMMIT still reads 1 after %0d reads", what, polls));
        break;
      end
    end
  endtask

  task automatic commit_set(input logic [31:0] lambda, input logic [31:0] sigma2, input logic [15:0] power);
    apb_write(REG_LAMBDA, lambda);
    apb_write(REG_SIGMA2, sigma2);
    apb_write(REG_POWER, {16'h0, power});
    apb_write(REG_COMMIT, 32'h1);
    wait_commit($sformatf("set %08h %08h %04h", lambda, sigma2, power));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls_max, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == value) break;
      polls++;
      if (polls > polls_max) begin
        fail($sformatf("%s: STATUS reads %08h after %0d reads", what, data, polls));
        break;
      end
    end
  endtask

  // clk side drivers
  task automatic drive_point();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic load_pool();
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      drive_point();
      ch_tvalid = 1'b1;
      ch_tdata = pool_beats[beat];
      ch_tlast = beat == LOAD_BEATS - 1;
      @(posedge clk);
      while (!ch_tready) @(posedge clk);
      #(DRIVE_NS);
      ch_tvalid = 1'b0;
      ch_tlast = 1'b0;
    end
  endtask

  // one group at a time, with rsp_ready held high
  task automatic score(input logic [39:0] users, input logic [7:0] tag, output logic [127:0] result);
    int waits;
    drive_point();
    req_valid = 1'b1;
    req_users = users;
    req_tag = tag;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (!req_ready && waits < 20000);
    #(DRIVE_NS);
    req_valid = 1'b0;
    if (waits >= 20000) begin
      fail($sformatf("request with tag %02h not taken", tag));
      result = '0;
      return;
    end
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (!rsp_valid && waits < 2000);
    result = rsp_data;
    if (waits >= 2000) fail($sformatf("no result for tag %02h", tag));
    else if (result[TAG_LSB +: 8] != tag) fail($sformatf("result carries tag %02h, expected %02h", result[TAG_LSB +: 8], tag));
  endtask

  // both domains out of reset, defaults in use
  task automatic start_run();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge clk);
    repeat (3) @(posedge pclk);
    #(2.9);
    presetn = 1'b1;
    repeat (7) @(posedge clk);
    #(0.31);
    rst_n = 1'b1;
    wait_commit("defaults after reset");
    wait_status(32'h10, 32'h10, 100, "set after reset");
  endtask

  task automatic clk_reset_pulse(input int cycles);
    @(posedge clk);
    #(0.31);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.31);
    rst_n = 1'b1;
  endtask

  // high_power
  function automatic int expected_rate(input longint d, input logic [31:0] sigma2, input logic [15:0] power);
    real sinr;
    longint rate;
    sinr = (real'(power) / 256.0) * real'(d) / real'(longint'(sigma2));
    rate = round_real(256.0 * log2(1.0 + sinr));
    return rate > 4095 ? 4095 : int'(rate);
  endfunction

  task automatic check_rates(input int users [LAYERS], input logic [31:0] lambda, input logic [31:0] sigma2,
                             input logic [15:0] power, input logic [7:0] tag, inout int checked);
    logic [127:0] result;
    int expected [LAYERS];
    int expected_sum;
    int seen_sum;
    string where;
    bit bad;

    score(pack_users(users), tag, result);
    where = $sformatf("LAMBDA %08h SIGMA2 %08h POWER %04h users %0d..%0d", lambda, sigma2, power, users[0], users[LAYERS-1]);
    expected_sum = 0;
    seen_sum = 0;
    for (int k = 0; k < LAYERS; k++) begin
      expected[k] = expected_rate(diagonal[users[k]], sigma2, power);
      expected_sum += expected[k];
      seen_sum += int'(result[12*k +: 12]);
    end
    $display("%s: rates %s, expected %0d each", where, rate_list(result), expected[0]);

    if (result[127] !== 1'b0 || result[POOL_LSB +: 2] != 2'd1) fail($sformatf("%s: bit 127 %b, pool count %0d", where, result[127], result[POOL_LSB +: 2]));
    if (int'(result[SUM_LSB +: 15]) != seen_sum) fail($sformatf("%s: sum %0d, the rates add up to %0d", where, result[SUM_LSB +: 15], seen_sum));

    // flagged rates need not follow the formula
    if (result[FLAGS_LSB +: 6] != '0) return;
    checked++;
    bad = 1'b0;
    for (int k = 0; k < LAYERS; k++) begin
      if (int'(result[12*k +: 12]) > expected[k] + RATE_TOLERANCE || int'(result[12*k +: 12]) < expected[k] - RATE_TOLERANCE) bad = 1'b1;
    end
    if (bad) begin
      fail($sformatf("%s: rates %s, log2(1 + SINR) gives %0d %0d %0d %0d %0d %0d %0d %0d, sum %0d", where, rate_list(result),
                     expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6], expected[7], expected_sum));
    end else if (seen_sum > expected_sum + LAYERS * RATE_TOLERANCE || seen_sum < expected_sum - LAYERS * RATE_TOLERANCE) begin
      fail($sformatf("%s: sum %0d, expected %0d", where, seen_sum, expected_sum));
    end
  endtask

  task automatic run_high_power();
    int low_users [LAYERS] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int high_users [LAYERS] = '{24, 25, 26, 27, 28, 29, 30, 31};
    logic [31:0] lambdas [7] = '{32'h0100_0100, 32'h0100_0100, 32'h0200_0000, 32'h0000_0000, 32'h0001_0000, 32'h0001_0000, 32'h0100_0000};
    logic [31:0] sigmas [7] = '{32'hFFFF_FFFF, 32'h3FFF_FFFF, 32'h8000_0000, 32'hC000_0000, 32'h0100_0000, 32'h0001_0000, 32'h0080_0000};
    logic [15:0] powers [7] = '{16'hFFFF, 16'hFFFF, 16'h4000, 16'h0100, 16'h0100, 16'h0100, 16'h0080};
    int checked;

    build_beam_pool();
    start_run();
    load_pool();
    wait_status(32'h7, 32'h3, 2000, "pool after the load");

    for (int s = 0; s < 7; s++) begin
      commit_set(lambdas[s], sigmas[s], powers[s]);
      checked = 0;
      check_rates(low_users, lambdas[s], sigmas[s], powers[s], 8'(2 * s), checked);
      check_rates(high_users, lambdas[s], sigmas[s], powers[s], 8'(2 * s + 1), checked);
      if (checked == 0) fail($sformatf("set %0d: every result was flagged, no rate was checked", s));
    end
  endtask

  // commit_poll
  task automatic poll_commit(input string what, input bit at_once);
    logic [31:0] data;
    string seen;
    bit cleared;
    bit bounced;
    int zeros;
    seen = "";
    bounced = 1'b0;
    cleared = 1'b0;
    zeros = 0;
    for (int n = 0; n < 40 && zeros < 4; n++) begin
      apb_read(REG_COMMIT, data, at_once || n > 0);
      seen = {seen, $sformatf("%0d", data[0])};
      if (n == 0 && data[0] !== 1'b1) fail($sformatf("%s: the first COMMIT read returns %0d", what, data[0]));
      if (cleared && data[0] && !bounced) fail($sformatf("%s: COMMIT[0] back to 1 after reading 0", what));
      if (cleared && data[0]) bounced = 1'b1;
      if (!data[0]) begin
        cleared = 1'b1;
        zeros++;
      end
    end
    $display("%s: COMMIT[0] reads %s", what, seen);
    if (!cleared) fail($sformatf("%s: COMMIT[0] never returned to 0", what));
  endtask

  task automatic check_committed(input logic [31:0] lambda, input logic [31:0] sigma2, input logic [15:0] power, input string what);
    apb_expect(REG_LAMBDA_C, lambda, what);
    apb_expect(REG_SIGMA2_C, sigma2, what);
    apb_expect(REG_POWER_C, {16'h0, power}, what);
  endtask

  task automatic run_commit_poll();
    logic [31:0] data;
    logic [31:0] lambda;
    logic [31:0] sigma2;
    logic [15:0] power;

    start_run();
    sigma2 = SIGMA2_DEFAULT;
    for (int round = 0; round < 3; round++) begin
      lambda = 32'h0002_0000 + 32'(round);

      // back to back
      apb_expect(REG_COMMIT, 32'h0, "COMMIT before the write");
      apb_write(REG_LAMBDA, lambda);
      apb_write(REG_COMMIT, 32'h1);
      poll_commit($sformatf("round %0d, reads right after the write", round), 1'b1);
      check_committed(lambda, sigma2, round == 0 ? POWER_DEFAULT : power, "committed set");

      // one idle cycle
      repeat (round + 1) @(posedge pclk);
      sigma2 = 32'h0003_0000 + 32'(round);
      apb_write(REG_SIGMA2, sigma2);
      apb_write(REG_COMMIT, 32'h1);
      poll_commit($sformatf("round %0d, one idle cycle after the write", round), 1'b0);
      check_committed(lambda, sigma2, round == 0 ? POWER_DEFAULT : power, "committed set");

      // second COMMIT after k reads of the first transfer
      for (int k = 0; k < 3; k++) begin
        apb_expect(REG_COMMIT, 32'h0, "COMMIT before the write");
        apb_write(REG_POWER, 32'h0000_0200 + 32'(16 * k + round));
        apb_write(REG_COMMIT, 32'h1);
        for (int n = 0; n < k; n++) begin
          apb_read(REG_COMMIT, data, 1'b1);
          if (n == 0 && data[0] !== 1'b1) fail($sformatf("round %0d: the first COMMIT read after the write returns %0d", round, data[0]));
        end
        power = 16'h0300 + 16'(16 * k + round);
        apb_write(REG_POWER, {16'h0, power}, 1'b1);
        apb_write(REG_COMMIT, 32'h1, 1'b1);
        poll_commit($sformatf("round %0d, second COMMIT after %0d reads", round, k), 1'b1);
        check_committed(lambda, sigma2, power, "committed set after two writes");
      end
      repeat (7) @(posedge clk);
    end
  endtask

  // short_apb_reset
  task automatic read_across_reset(input logic [11:0] address, input real low_ns, input int setup_edge,
                                   input int done_edge, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int edge_index;
    int waits;

    @(posedge pclk);
    #(3.0);
    presetn = 1'b0;
    fork
      begin
        #(low_ns);
        presetn = 1'b1;
      end
    join_none
    edge_index = 0;
    while (edge_index < setup_edge - 1) begin
      @(posedge pclk);
      edge_index++;
    end

    #(APB_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    edge_index++;
    #(APB_DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      edge_index++;
      waits++;
    end while (!pready && waits < 32);
    data = prdata;
    error = pslverr;
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;

    $display("%s: read of 0x%03h completes at edge %0d with %08h", what, address, edge_index, data);
    if (edge_index != done_edge) fail($sformatf("%s: the read completes at edge %0d after presetn fell, expected %0d", what, edge_index, done_edge));
    if (error) fail($sformatf("%s: pslverr", what));
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
    wait (presetn);
  endtask

  task automatic run_short_apb_reset();
    // with the pin low from 3 ns after edge 0, the last edge of the logic reset is edge 3 after the rise
    real short_ns = 16.0;
    real long_ns = 50.0;
    int short_last = 4;
    int long_last = 8;

    start_run();
    for (int pulse = 0; pulse < 2; pulse++) begin
      real low_ns;
      int last;
      string name;
      low_ns = pulse == 0 ? short_ns : long_ns;
      last = pulse == 0 ? short_last : long_last;
      name = pulse == 0 ? "1.6-period presetn" : "5-period presetn";
      for (int place = 0; place < 3; place++) begin
        int setup_edge;
        if (pulse == 0 && place == 2) continue;
        setup_edge = place == 0 ? 4 : place == 1 ? 3 : last;
        for (int target = 0; target < 2; target++) begin
          apb_write(REG_POWER, 32'h0000_1D64);
          apb_expect(REG_POWER, 32'h0000_1D64, "POWER before presetn");
          apb_expect(REG_COMMIT, 32'h0, "COMMIT before presetn");
          read_across_reset(target == 0 ? REG_POWER : REG_COMMIT, low_ns, setup_edge, last + 1,
                            target == 0 ? {16'h0, POWER_DEFAULT} : 32'h1,
                            $sformatf("%s, setup phase at edge %0d", name, setup_edge));
          wait_commit({name, ", defaults"});
          apb_expect(REG_POWER, {16'h0, POWER_DEFAULT}, {name, ", POWER afterwards"});
        end
      end
    end
  endtask

  // status_build_end
  task automatic watch_build_end(input logic [3:0] old_state, input logic [3:0] new_state, input string what, inout int bad_ends);
    logic [31:0] data;
    string seen;
    logic [3:0] last;
    int repeats;
    int reads;
    bit ended;
    bit bad;

    repeat (SNAPSHOT_CYCLES + 1) @(posedge pclk);
    seen = "";
    last = 4'hF;
    repeats = 0;
    ended = 1'b0;
    bad = 1'b0;
    for (reads = 0; reads < 4000; reads++) begin
      apb_read(REG_STATUS, data, reads > 0);
      if (data[3:0] != last) begin
        seen = {seen, $sformatf(" %h@%0d", data[3:0], reads)};
        last = data[3:0];
        repeats = 0;
      end
      repeats++;
      if (data[3:0] == new_state) ended = 1'b1;
      if (!(data[3:0] == new_state || (data[3:0] == old_state && !ended))) begin
        if (!bad) fail($sformatf("%s: read %0d returns STATUS[3:0] = %h, only %h and then %h are allowed", what, reads, data[3:0], old_state, new_state));
        bad = 1'b1;
      end
      if (ended && repeats >= 6) break;
    end
    $display("%s: STATUS[3:0] at read:%s", what, seen);
    if (!ended) fail($sformatf("%s: STATUS never read %h", what, new_state));
    if (bad) bad_ends++;
  endtask

  task automatic run_status_build_end();
    int bad_ends;
    int ends;

    build_gaussian_pool();
    start_run();
    bad_ends = 0;
    ends = 0;
    // the snapshot repeats every six pclk cycles, so each load starts at a fixed place in that period and one
    // clk cycle later every round, and the second load half a period later
    for (int round = 0; round < 30; round++) begin
      if (round > 0) begin
        clk_reset_pulse(6);
        wait_status(32'h1F, 32'h10, 200, "STATUS after rst_n");
      end

      do @(posedge pclk); while (pclk_count % 6 != 0);
      repeat (round) @(posedge clk);
      load_pool();
      watch_build_end(4'h8, 4'h3, $sformatf("round %0d, first build", round), bad_ends);

      do @(posedge pclk); while (pclk_count % 6 != 3);
      repeat (round) @(posedge clk);
      load_pool();
      watch_build_end(4'hB, 4'h5, $sformatf("round %0d, second build", round), bad_ends);
      ends += 2;
    end
    $display("%0d of %0d build ends showed a STATUS value outside the allowed pair", bad_ends, ends);
  endtask

  // power_up
  localparam int GROUPS = 4;
  localparam logic [31:0] FAR_LAMBDA = 32'h4000_0000;
  localparam logic [31:0] FAR_SIGMA2 = 32'h4000_0000;
  localparam logic [15:0] FAR_POWER = 16'h0100;

  logic [39:0] group_users [GROUPS];
  bit offering = 1'b0;
  int power_up_index = 0;
  int early_ready [8];
  int accepted [8];
  logic [127:0] results [$];
  realtime result_times [$];

  task automatic offer_requests();
    int group;
    group = 0;
    drive_point();
    req_valid = 1'b1;
    req_users = group_users[0];
    req_tag = {power_up_index[3:0], 4'h0};
    while (offering) begin
      @(posedge clk);
      if (req_ready) begin
        accepted[power_up_index]++;
        group = (group + 1) % GROUPS;
        #(DRIVE_NS);
        req_users = group_users[group];
        req_tag = {power_up_index[3:0], 4'(group)};
      end
    end
    #(DRIVE_NS);
    req_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (offering && !presetn && req_ready) begin
      if (early_ready[power_up_index] == 0) fail($sformatf("power-up %0d: req_ready high while presetn is low", power_up_index));
      early_ready[power_up_index]++;
    end
    if (rsp_valid && rsp_ready) begin
      results.push_back(rsp_data);
      result_times.push_back($realtime);
    end
  end

  // both pins are low here
  task automatic power_up(input real release_ns);
    realtime fall;
    fall = $realtime;
    #(release_ns);
    rst_n = 1'b1;

    // a pulse this short leaves the ports running at the first edges after the fall, so checks start once the
    // logic reset has ended at the third edge after the rise
    repeat (3) @(posedge clk);
    offering = 1'b1;
    fork
      offer_requests();
    join_none

    // the pool goes in as soon as ch_tready rises
    @(posedge clk);
    while (!ch_tready) @(posedge clk);
    load_pool();

    // ch_tready rises again when the build has read the channel store
    @(posedge clk);
    while (!ch_tready) @(posedge clk);
    #(2000.0);
    if ($realtime < fall + 12000.0) #(fall + 12000.0 - $realtime);
    @(posedge pclk);
    #(2.9);
    presetn = 1'b1;
    $display("power-up %0d: presetn released at %0.1f ns, %0d groups taken while it was low", power_up_index, $realtime, accepted[power_up_index]);

    wait_commit("defaults after presetn");
    for (int waits = 0; waits < 40000 && accepted[power_up_index] < 12; waits++) @(posedge clk);
    offering = 1'b0;
    repeat (2000) @(posedge clk);
  endtask

  task automatic run_power_up();
    logic [127:0] far_result [GROUPS];
    logic [127:0] default_result [GROUPS];
    logic [127:0] masked;
    int mismatches;
    real fall_offsets [4] = '{0.7, 3.1, 5.9, 8.3};
    int release_cycles [4] = '{2, 2, 3, 2};

    build_gaussian_pool();
    group_users[0] = {5'd7, 5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0};
    group_users[1] = {5'd29, 5'd25, 5'd21, 5'd17, 5'd13, 5'd9, 5'd5, 5'd1};
    group_users[2] = {5'd31, 5'd30, 5'd27, 5'd22, 5'd18, 5'd14, 5'd10, 5'd3};
    group_users[3] = {5'd28, 5'd24, 5'd20, 5'd16, 5'd12, 5'd8, 5'd4, 5'd0};

    // cold start, both pins low from time 0
    power_up_index = 0;
    power_up(2.0 * clk_period_ns + 0.3);

    // a set far from the defaults, to show if the clk side keeps it
    commit_set(FAR_LAMBDA, FAR_SIGMA2, FAR_POWER);
    for (int g = 0; g < GROUPS; g++) score(group_users[g], 8'hF0 + 8'(g), far_result[g]);

    for (int round = 1; round <= 4; round++) begin
      if (round > 1) commit_set(FAR_LAMBDA, FAR_SIGMA2, FAR_POWER);
      power_up_index = round;
      @(posedge pclk);
      #(fall_offsets[round-1]);
      rst_n = 1'b0;
      presetn = 1'b0;
      power_up(real'(release_cycles[round-1]) * clk_period_ns + 0.3);
    end

    // the default values written and committed by hand give the reference
    commit_set(LAMBDA_DEFAULT, SIGMA2_DEFAULT, POWER_DEFAULT);
    for (int g = 0; g < GROUPS; g++) begin
      score(group_users[g], 8'hE0 + 8'(g), default_result[g]);
      $display("group %0d: defaults give %s, the far set %s", g, rate_list(default_result[g]), rate_list(far_result[g]));
      if (default_result[g][TAG_LSB - 1:0] == far_result[g][TAG_LSB - 1:0]) fail($sformatf("group %0d scores the same under both sets", g));
    end

    for (int index = 0; index <= 4; index++) begin
      mismatches = 0;
      foreach (results[n]) begin
        int g;
        g = int'(results[n][TAG_LSB +: 4]);
        if (int'(results[n][TAG_LSB + 4 +: 4]) != index || g >= GROUPS) continue;
        masked = results[n];
        masked[TAG_LSB +: 8] = default_result[g][TAG_LSB +: 8];
        if (masked === default_result[g]) continue;
        if (mismatches == 0) begin
          fail($sformatf("power-up %0d: result at %0.1f ns for group %0d gives %s, the defaults give %s%s", index, result_times[n], g,
                         rate_list(results[n]), rate_list(default_result[g]),
                         results[n][TAG_LSB - 1:0] == far_result[g][TAG_LSB - 1:0] ? " (those of the set before the reset)" : ""));
        end
        mismatches++;
      end
      if (mismatches > 0) $display("power-up %0d: %0d results differ from those of the defaults", index, mismatches);
    end
    for (int round = 0; round <= 4; round++) begin
      if (accepted[round] < 12) fail($sformatf("power-up %0d: only %0d groups taken", round, accepted[round]));
    end
    if (results.size() < 5 * 12) fail($sformatf("%0d results after five power-ups", results.size()));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "high_power": run_high_power();
      "commit_poll": run_commit_poll();
      "short_apb_reset": run_short_apb_reset();
      "status_build_end": run_status_build_end();
      "power_up": run_power_up();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
