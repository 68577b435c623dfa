module kellswater_gre_tb;

  import gre_pkg::*;

  localparam string CASE_ROOT = "tests/cases";
  localparam int MAX_CASES = 5;
  localparam int MAX_REQUESTS = 72;
  localparam int LAYERS = 8;
  localparam int MAX_ERRORS = 5;
  localparam int SUSTAINED_GROUPS = 64;

  // cycle budget of an uncontended one-parity group at four lanes, held exactly because the timing is deterministic
  localparam int ONE_PARITY_LATENCY = 281;

  // the uncontended groups of mixed parity in the workload case span exactly this range
  localparam int MIXED_LATENCY_FASTEST = 266;
  localparam int MIXED_LATENCY_SLOWEST = 278;

  // a build with no group in flight, from the last beat to req_ready; the data does not change it
  localparam int BUILD_LATENCY = 9236;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.7183;
  localparam real WATCHDOG_NS = 250000.0;

  // inputs change this long after the edge at which outputs are sampled
  localparam int DRIVE_PS = 100;
  localparam real APB_DRIVE_NS = 1.0;

  // ports change only this soon after a rising edge of their own clock
  localparam int PORT_WINDOW_PS = 50;

  // a domain's ports still take transfers at the first three rising edges after its reset pin falls,
  // and its logic is reset from the fourth edge until the third edge after the pin rises.
  localparam int RESET_PORT_EDGES = 3;
  localparam int RESET_END_EDGES = 3;

  // a request offered within this many cycles of a completed load may see either pool
  localparam int SETTLE_CYCLES = 8;

  // the channel store is read until shortly before the pool turns valid
  localparam int BUILD_TAIL_CYCLES = 128;

  function automatic int build_rounds(input int lanes);
    int rounds;
    rounds = (USERS + lanes - 1) / lanes;
    for (int u = 0; u < USERS - 1; u++) begin
      rounds += (USERS - 1 - u + lanes - 1) / lanes;
    end
    return rounds;
  endfunction

  localparam int BUILD_CYCLES_MIN = 64 * build_rounds(LANES);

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "";
  int error_count = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void stop(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    error_count++;
    $finish;
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // clocks
  real clk_period_ns = 1.017;
  int clk_low_ps = 508;
  int clk_high_ps = 509;
  longint last_rise_ps = -1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_low_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) / 2;
    clk_high_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) - clk_low_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0);
      last_rise_ps = now_ps();
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk starts off the clk grid so that the crossings meet many phase relations
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    stop($sformatf("watchdog: cycle %0d, %0d groups in flight, load beat %0d, ch_tready %b req_ready %b rsp_valid %b",
                   cycle, in_flight.size(), load_beat, ch_tready, req_ready, rsp_valid));
  end

  // case files
  string case_name [MAX_CASES];
  logic [127:0] case_channel [MAX_CASES][LOAD_BEATS];
  logic [47:0] case_request [MAX_CASES][MAX_REQUESTS];
  logic [127:0] case_expected [MAX_CASES][MAX_REQUESTS];
  int case_requests [MAX_CASES];
  logic [31:0] case_lambda [MAX_CASES];
  logic [31:0] case_sigma2 [MAX_CASES];
  logic [15:0] case_power [MAX_CASES];

  logic [127:0] file_words [$];

  task automatic read_words(input string path);
    int file;
    int length;
    string line;
    logic [127:0] value;
    file_words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", path));
      return;
    end
    forever begin
      length = $fgets(line, file);
      if (length <= 0) break;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      value = '0;
      if ($sscanf(line, "%h", value) == 1) file_words.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_case(input int slot, input string name);
    string folder;
    int count;
    folder = {CASE_ROOT, "/", name, "/"};
    case_name[slot] = name;

    read_words({folder, "meta.hex"});
    if (file_words.size() < 2) stop($sformatf("%smeta.hex holds %0d values, not 2", folder, file_words.size()));
    count = int'(file_words[0]);
    if (count < 1 || count > MAX_REQUESTS) stop($sformatf("%s has %0d requests, the bench takes 1 to %0d", name, count, MAX_REQUESTS));
    case_requests[slot] = count;

    read_words({folder, "params.hex"});
    if (file_words.size() != 3) stop($sformatf("%sparams.hex holds %0d values, not 3", folder, file_words.size()));
    case_lambda[slot] = file_words[0][31:0];
    case_sigma2[slot] = file_words[1][31:0];
    case_power[slot] = file_words[2][15:0];

    read_words({folder, "channel.hex"});
    if (file_words.size() != LOAD_BEATS) stop($sformatf("%schannel.hex holds %0d beats, not %0d", folder, file_words.size(), LOAD_BEATS));
    for (int beat = 0; beat < LOAD_BEATS; beat++) case_channel[slot][beat] = file_words[beat];

    read_words({folder, "requests.hex"});
    if (file_words.size() != count) stop($sformatf("%srequests.hex holds %0d requests, meta.hex says %0d", folder, file_words.size(), count));
    for (int index = 0; index < count; index++) case_request[slot][index] = file_words[index][47:0];

    read_words({folder, "expected.hex"});
    if (file_words.size() != count) stop($sformatf("%sexpected.hex holds %0d results, meta.hex says %0d", folder, file_words.size(), count));
    for (int index = 0; index < count; index++) begin
      case_expected[slot][index] = file_words[index];
      if (file_words[index][RSP_POOL_LSB +: 2] != 2'd0) stop($sformatf("%sexpected.hex line %0d has a pool count", folder, index + 2));
    end
  endtask

  // bench copy of the parameter registers and of the set in use
  logic [31:0] staging_lambda = LAMBDA_DEFAULT;
  logic [31:0] staging_sigma2 = SIGMA2_DEFAULT;
  logic [15:0] staging_power = POWER_DEFAULT;
  logic [31:0] committed_lambda = LAMBDA_DEFAULT;
  logic [31:0] committed_sigma2 = SIGMA2_DEFAULT;
  logic [15:0] committed_power = POWER_DEFAULT;
  logic [31:0] use_lambda = LAMBDA_DEFAULT;
  logic [31:0] use_sigma2 = SIGMA2_DEFAULT;
  logic [15:0] use_power = POWER_DEFAULT;
  bit use_known = 1'b0;
  bit transfer_pending = 1'b0;

  // results under a set that no case file covers are checked for tag, pool and order only
  bit loose_allowed = 1'b0;
  int loose_count = 0;
  int loose_same = 0;

  bit checks_on = 1'b0;
  int clk_resets = 0;

  // set at the edges at which the bench takes the logic of a domain to be in reset
  bit clk_logic_reset = 1'b1;
  bit pclk_logic_reset = 1'b1;

  // scoreboard
  typedef struct {
    logic [127:0] data;
    int slot;
    int index;
    int rotation;
    longint accept_cycle;
    bit uncontended;
    bit exact;
  } group_t;

  group_t in_flight [$];
  int request_slot = 0;
  int request_index = 0;
  int request_rotation = 0;
  int stream_slot = 0;
  int pool_slot [$];
  int load_beat = 0;
  int tlast_errors = 0;
  longint last_good_beat = -100000;
  longint ch_hold_until = -1;
  longint req_hold_from = -1;
  longint req_hold_until = -1;
  int groups_at_last_beat = 0;
  int accepted_total = 0;
  int taken_total = 0;
  int taken_since_reset = 0;
  bit head_seen = 1'b0;
  longint head_first_cycle = 0;
  bit rsp_waiting = 1'b0;
  logic [127:0] rsp_held = '0;
  longint latency_max = 0;
  longint mixed_latency_min = 1000;
  longint mixed_latency_max = 0;
  int uncontended_parity [2] = '{0, 0};
  bit budget_checked = 1'b0;
  bit build_timed = 1'b0;
  bit build_ready_fell = 1'b0;
  longint take_cycles [$];
  longint last_result_cycle = 0;

  function automatic int pools_loaded();
    return pool_slot.size() - 1;
  endfunction

  function automatic bit same_channel(input int slot_a, input int slot_b);
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      if (case_channel[slot_a][beat] !== case_channel[slot_b][beat]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every sum is exact and every rounding is per entry, so rotating the users of a request rotates its rates
  function automatic logic [39:0] rotate_users(input logic [39:0] users, input int rotation);
    logic [39:0] rotated;
    for (int a = 0; a < GROUP_USERS; a++) rotated[5*a +: 5] = users[5*((a + rotation) % GROUP_USERS) +: 5];
    return rotated;
  endfunction

  function automatic logic [127:0] rotate_rates(input logic [127:0] word, input int rotation);
    logic [127:0] rotated;
    rotated = word;
    for (int k = 0; k < LAYERS; k++) begin
      rotated[RSP_RATE_WIDTH*k +: RSP_RATE_WIDTH] = word[RSP_RATE_WIDTH*((k + rotation) % LAYERS) +: RSP_RATE_WIDTH];
    end
    return rotated;
  endfunction

  // 0 when all eight users are even, 1 when all are odd, -1 otherwise
  function automatic int group_parity(input logic [39:0] users);
    int even;
    even = 0;
    for (int a = 0; a < GROUP_USERS; a++) even += users[5*a] ? 0 : 1;
    if (even == GROUP_USERS) return 0;
    if (even == 0) return 1;
    return -1;
  endfunction

  function automatic string describe(input logic [127:0] expected, input logic [127:0] seen);
    string text;
    text = "";
    for (int k = 0; k < LAYERS; k++) begin
      if (seen[RSP_RATE_WIDTH*k +: RSP_RATE_WIDTH] != expected[RSP_RATE_WIDTH*k +: RSP_RATE_WIDTH]) begin
        text = {text, $sformatf(" rate%0d %03h/%03h", k, seen[RSP_RATE_WIDTH*k +: RSP_RATE_WIDTH], expected[RSP_RATE_WIDTH*k +: RSP_RATE_WIDTH])};
      end
    end
    if (seen[RSP_SUM_LSB +: RSP_SUM_WIDTH] != expected[RSP_SUM_LSB +: RSP_SUM_WIDTH]) begin
      text = {text, $sformatf(" sum %04h/%04h", seen[RSP_SUM_LSB +: RSP_SUM_WIDTH], expected[RSP_SUM_LSB +: RSP_SUM_WIDTH])};
    end
    if (seen[RSP_TAG_LSB +: 8] != expected[RSP_TAG_LSB +: 8]) begin
      text = {text, $sformatf(" tag %02h/%02h", seen[RSP_TAG_LSB +: 8], expected[RSP_TAG_LSB +: 8])};
    end
    if (seen[RSP_POOL_LSB +: 2] != expected[RSP_POOL_LSB +: 2]) begin
      text = {text, $sformatf(" pool %0d/%0d", seen[RSP_POOL_LSB +: 2], expected[RSP_POOL_LSB +: 2])};
    end
    if (seen[127:RSP_FLAG_DUP] != expected[127:RSP_FLAG_DUP]) begin
      text = {text, $sformatf(" flags {OVF,DOM,ZERO,NEG,SAT,DUP} %06b/%06b", seen[RSP_FLAG_OVF:RSP_FLAG_DUP], expected[RSP_FLAG_OVF:RSP_FLAG_DUP])};
      if (seen[127]) text = {text, " bit127 set"};
    end
    return {text, " (seen/expected)"};
  endfunction

  function automatic void accept_request();
    group_t group;
    int pool;
    pool = pools_loaded();
    if (pool == 0) begin
      fail($sformatf("request (tag %02h) accepted with no pool built since rst_n", req_tag));
      return;
    end
    if (cycle < last_good_beat + SETTLE_CYCLES) begin
      stop($sformatf("bench: request accepted %0d cycles after a completed load", cycle - last_good_beat));
    end
    if (pool_slot[pool] != request_slot && !same_channel(pool_slot[pool], request_slot)) begin
      stop($sformatf("bench: request of case %s accepted on the pool of case %s", case_name[request_slot], case_name[pool_slot[pool]]));
    end
    if (!use_known) begin
      stop("bench: request accepted while a parameter transfer was open");
    end
    group.data = rotate_rates(case_expected[request_slot][request_index], request_rotation);
    group.data[RSP_POOL_LSB +: 2] = pool[1:0];
    group.slot = request_slot;
    group.index = request_index;
    group.rotation = request_rotation;
    group.accept_cycle = cycle;
    group.uncontended = in_flight.size() == 0;
    group.exact = use_lambda == case_lambda[request_slot] && use_sigma2 == case_sigma2[request_slot] && use_power == case_power[request_slot];
    if (!group.exact && !loose_allowed) begin
      stop($sformatf("bench: request of case %s accepted under the set %08h %08h %04h", case_name[request_slot], use_lambda, use_sigma2, use_power));
    end
    in_flight.push_back(group);
    accepted_total++;
    build_timed = 1'b0;
    if (in_flight.size() > RESULT_SLOTS) begin
      fail($sformatf("%0d groups accepted and not taken, the result slots hold %0d", in_flight.size(), RESULT_SLOTS));
    end
  endfunction

  function automatic void take_response();
    group_t group;
    string where;
    if (in_flight.size() == 0) begin
      fail($sformatf("response %032h with no group in flight", rsp_data));
      return;
    end
    group = in_flight.pop_front();
    taken_total++;
    taken_since_reset++;
    take_cycles.push_back(cycle);
    last_result_cycle = head_first_cycle;
    if (group.uncontended && head_first_cycle - group.accept_cycle > latency_max) begin
      latency_max = head_first_cycle - group.accept_cycle;
    end
    if (group.uncontended && group_parity(case_request[group.slot][group.index][39:0]) >= 0) begin
      uncontended_parity[group_parity(case_request[group.slot][group.index][39:0])]++;
    end
    where = $sformatf("result of %s request %0d%s (tag %02h, pool %0d)", case_name[group.slot], group.index,
                      group.rotation == 0 ? "" : $sformatf(" rotated by %0d", group.rotation),
                      group.data[RSP_TAG_LSB +: 8], group.data[RSP_POOL_LSB +: 2]);
    if (budget_checked && group.uncontended && group_parity(case_request[group.slot][group.index][39:0]) < 0) begin
      if (head_first_cycle - group.accept_cycle < mixed_latency_min) mixed_latency_min = head_first_cycle - group.accept_cycle;
      if (head_first_cycle - group.accept_cycle > mixed_latency_max) mixed_latency_max = head_first_cycle - group.accept_cycle;
    end
    if (budget_checked && group.uncontended && group_parity(case_request[group.slot][group.index][39:0]) >= 0
        && head_first_cycle - group.accept_cycle != ONE_PARITY_LATENCY) begin
      fail($sformatf("%s: %0d cycles from request to result with all users of one parity, the cycle budget is %0d",
                     where, head_first_cycle - group.accept_cycle, ONE_PARITY_LATENCY));
    end
    if (group.exact) begin
      if (rsp_data !== group.data) begin
        for (int later = 0; later < in_flight.size(); later++) begin
          if (rsp_data === in_flight[later].data) begin
            fail({where, ": out of request order, it carries the result of a later request"});
            return;
          end
        end
        fail($sformatf("%s: seen %032h expected %032h:%s", where, rsp_data, group.data, describe(group.data, rsp_data)));
      end
    end else begin
      loose_count++;
      if (rsp_data[127] !== 1'b0 || rsp_data[RSP_TAG_LSB +: 8] !== group.data[RSP_TAG_LSB +: 8]
          || rsp_data[RSP_POOL_LSB +: 2] !== group.data[RSP_POOL_LSB +: 2]) begin
        fail($sformatf("%s: seen %032h, wrong tag, pool or bit 127:%s", where, rsp_data, describe(group.data, rsp_data)));
      end
      if (rsp_data === group.data) loose_same++;
    end
  endfunction

  function automatic void stream_beat();
    if (load_beat == LOAD_BEATS - 1 && ch_tlast) begin
      pool_slot.push_back(stream_slot);
      load_beat = 0;
      last_good_beat = cycle;
      ch_hold_until = cycle + BUILD_CYCLES_MIN - BUILD_TAIL_CYCLES;
      req_hold_from = cycle + SETTLE_CYCLES;
      req_hold_until = cycle + BUILD_CYCLES_MIN;
      groups_at_last_beat = in_flight.size();
      build_timed = in_flight.size() == 0;
      build_ready_fell = 1'b0;
    end else if (load_beat == LOAD_BEATS - 1 || ch_tlast) begin
      load_beat = 0;
      tlast_errors++;
    end else begin
      load_beat++;
    end
  endfunction

  // clk domain monitor
  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown({ch_tready, req_ready, rsp_valid})) begin
        fail($sformatf("unknown on ch_tready %b req_ready %b rsp_valid %b", ch_tready, req_ready, rsp_valid));
      end
      if (rsp_valid && $isunknown(rsp_data)) fail($sformatf("unknown bits in rsp_data %032h", rsp_data));
      if (clk_logic_reset && ((ch_tvalid && ch_tready) || (req_valid && req_ready) || (rsp_valid && rsp_ready))) begin
        fail($sformatf("a transfer completes while the clk logic is in reset: ch_tvalid/ready %b%b req_valid/ready %b%b rsp_valid/ready %b%b",
                       ch_tvalid, ch_tready, req_valid, req_ready, rsp_valid, rsp_ready));
      end else if (clk_logic_reset && (ch_tready || req_ready || rsp_valid)) begin
        fail($sformatf("ch_tready %b req_ready %b rsp_valid %b while the clk logic is in reset", ch_tready, req_ready, rsp_valid));
      end

      if (ch_tready && cycle > last_good_beat && cycle <= ch_hold_until) begin
        fail($sformatf("ch_tready high %0d cycles after the last beat of a load, the build of %0d cycles still reads the channel store",
                       cycle - last_good_beat, BUILD_CYCLES_MIN));
        ch_hold_until = -1;
      end
      if (req_ready && cycle >= req_hold_from && cycle < req_hold_until) begin
        fail($sformatf("req_ready high %0d cycles after a completed load, before its build of %0d cycles can end",
                       cycle - last_good_beat, BUILD_CYCLES_MIN));
        req_hold_until = -1;
      end

      // req_ready may stay up for a few cycles after the last beat, so the build ends at its next rise
      if (build_timed && !req_ready) build_ready_fell = 1'b1;
      if (build_timed && build_ready_fell && req_ready) begin
        if (cycle - last_good_beat != BUILD_LATENCY) begin
          fail($sformatf("req_ready rose %0d cycles after the last beat of a load with no group in flight, the build takes %0d",
                         cycle - last_good_beat, BUILD_LATENCY));
        end
        build_timed = 1'b0;
      end

      if (ch_tvalid && ch_tready) stream_beat();
      if (req_valid && req_ready) accept_request();

      if (rsp_waiting && !rsp_valid) fail("rsp_valid fell before rsp_ready took the result");
      if (rsp_waiting && rsp_valid && rsp_data !== rsp_held) begin
        fail($sformatf("rsp_data changed from %032h to %032h while waiting for rsp_ready", rsp_held, rsp_data));
      end
      if (rsp_valid && !head_seen) begin
        head_seen = 1'b1;
        head_first_cycle = cycle;
      end
      if (rsp_valid && rsp_ready) begin
        take_response();
        head_seen = 1'b0;
      end
      rsp_waiting = rsp_valid && !rsp_ready;
      rsp_held = rsp_data;
    end
  end

  // port changes away from the clock edges
  realtime clk_edge_ns = 0.0;
  realtime pclk_edge_ns = 0.0;

  always @(posedge clk) clk_edge_ns = $realtime;
  always @(posedge pclk) pclk_edge_ns = $realtime;

  function automatic void port_moved(input string name, input realtime edge_ns);
    realtime late_ps;
    late_ps = ($realtime - edge_ns) * 1000.0;
    if (checks_on && late_ps > PORT_WINDOW_PS) begin
      fail($sformatf("%s changed %0.0f ps after the last rising edge of its clock", name, late_ps));
    end
  endfunction

  always @(ch_tready) port_moved("ch_tready", clk_edge_ns);
  always @(req_ready) port_moved("req_ready", clk_edge_ns);
  always @(rsp_valid) port_moved("rsp_valid", clk_edge_ns);
  always @(pready) port_moved("pready", pclk_edge_ns);

  // rst_n drops every group in flight and the pool, and the transfers of the edges before it
  always @(negedge rst_n) begin
    repeat (RESET_PORT_EDGES) @(posedge clk);
    #(0.05);
    clk_logic_reset = 1'b1;
    clk_resets++;
    if (checks_on) begin
      in_flight.delete();
      pool_slot.delete();
      pool_slot.push_back(-1);
      load_beat = 0;
      last_good_beat = -100000;
      ch_hold_until = -1;
      req_hold_until = -1;
      build_timed = 1'b0;
      head_seen = 1'b0;
      rsp_waiting = 1'b0;
      taken_since_reset = 0;
      use_lambda = committed_lambda;
      use_sigma2 = committed_sigma2;
      use_power = committed_power;
    end
  end

  // test_mode ends each reset at once
  always @(posedge rst_n) begin
    if (!test_mode) begin
      repeat (RESET_END_EDGES) @(posedge clk);
      #(0.05);
    end
    clk_logic_reset = 1'b0;
  end

  // presetn returns both register copies to the defaults and commits them when it ends.
  // an access that ends at one of the edges before the reset updates the bench copy a little after that edge.
  always @(negedge presetn) begin
    repeat (RESET_PORT_EDGES) @(posedge pclk);
    #(APB_DRIVE_NS + 1.0);
    pclk_logic_reset = 1'b1;
    if (checks_on) begin
      staging_lambda = LAMBDA_DEFAULT;
      staging_sigma2 = SIGMA2_DEFAULT;
      staging_power = POWER_DEFAULT;
      committed_lambda = LAMBDA_DEFAULT;
      committed_sigma2 = SIGMA2_DEFAULT;
      committed_power = POWER_DEFAULT;
      if (transfer_pending) use_known = 1'b0;
    end
  end

  always @(posedge presetn) begin
    if (checks_on) begin
      use_known = 1'b0;
      transfer_pending = 1'b1;
    end
    if (!test_mode) begin
      repeat (RESET_END_EDGES) @(posedge pclk);
      #(APB_DRIVE_NS + 1.0);
    end
    pclk_logic_reset = 1'b0;
  end

  // pclk domain monitor
  always @(posedge pclk) begin
    if (checks_on) begin
      if ($isunknown({pready, pslverr})) fail($sformatf("unknown on pready %b pslverr %b", pready, pslverr));
      if (pclk_logic_reset && psel && penable && pready) begin
        fail("an APB transfer completes while the pclk logic is in reset");
      end else if (pclk_logic_reset && pready) begin
        fail("pready high while the pclk logic is in reset");
      end
      if (psel && penable && pready && !pwrite && $isunknown(prdata)) begin
        fail($sformatf("unknown bits in prdata %08h reading 0x%03h", prdata, paddr));
      end
    end
  end

  // result back-pressure, in percent of cycles with rsp_ready high
  int rsp_ready_percent = 100;

  // a single take at this cycle, whatever the percentage
  longint rsp_take_cycle = -1;

  always @(posedge clk) begin
    rsp_ready <= ($urandom % 100) < rsp_ready_percent || cycle + 1 == rsp_take_cycle;
  end

  // apb master
  bit apb_busy = 1'b0;

  // at_once starts the setup phase now rather than after the next edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted, input bit at_once = 1'b0);
    int waits;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (apb_busy) stop("bench: two APB transfers at once");
    apb_busy = 1'b1;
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
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > 16) stop($sformatf("pready stayed low for 16 cycles at 0x%03h", address));
    end
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (aborted) stop($sformatf("APB write to 0x%03h cut by presetn", address));
    if (error != expect_error) fail($sformatf("APB write of %08h to 0x%03h: pslverr %b, expected %b", data, address, error, expect_error));
    if (error) return;
    case (address & 12'hFFC)
      REG_LAMBDA: staging_lambda = data;
      REG_SIGMA2: staging_sigma2 = data;
      REG_POWER: staging_power = data[15:0];
      REG_COMMIT: begin
        committed_lambda = staging_lambda;
        committed_sigma2 = staging_sigma2;
        committed_power = staging_power;
        use_known = 1'b0;
        transfer_pending = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (aborted) stop($sformatf("APB read of 0x%03h cut by presetn", address));
    if (error != expect_error) fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_committed(input string what);
    apb_expect(REG_LAMBDA_C, committed_lambda, what);
    apb_expect(REG_SIGMA2_C, committed_sigma2, what);
    apb_expect(REG_POWER_C, {16'h0, committed_power}, what);
  endtask

  task automatic expect_staging(input string what);
    apb_expect(REG_LAMBDA, staging_lambda, what);
    apb_expect(REG_SIGMA2, staging_sigma2, what);
    apb_expect(REG_POWER, {16'h0, staging_power}, what);
  endtask

  // waits for the committed set to reach the clk domain
  task automatic wait_transfer();
    logic [31:0] data;
    int polls;
    polls = 0;
    repeat (8) @(posedge pclk);
    forever begin
      apb_read(REG_COMMIT, data);
      if (data[0] == 1'b0) break;
      polls++;
      if (polls > 100) stop("COMMIT[0] stayed set for 100 reads, the parameter transfer does not end");
    end
    use_lambda = committed_lambda;
    use_sigma2 = committed_sigma2;
    use_power = committed_power;
    transfer_pending = 1'b0;
    use_known = 1'b1;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls_max, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == value) break;
      polls++;
      if (polls > polls_max) stop($sformatf("%s: STATUS reads %08h after %0d reads", what, data, polls));
    end
  endtask

  task automatic wait_pool(input int count);
    wait_status(32'h7, {29'h0, 2'(count), 1'b1}, 2000, $sformatf("waiting for pool %0d", count));
  endtask

  task automatic commit_case(input int slot);
    apb_write(REG_LAMBDA, case_lambda[slot]);
    apb_write(REG_SIGMA2, case_sigma2[slot]);
    apb_write(REG_POWER, {16'h0, case_power[slot]});
    apb_write(REG_COMMIT, 32'h1);
    wait_transfer();
  endtask

  // inputs change a little after the edge, because a process that an edge resumes may write before the design samples that edge
  task automatic drive_point();
    if (now_ps() == last_rise_ps + DRIVE_PS) return;
    if (now_ps() != last_rise_ps) @(posedge clk);
    #(DRIVE_PS / 1000.0);
  endtask

  // channel stream driver
  bit hold_requests = 1'b0;

  // with no pool yet, a waiting request can only be taken after the build
  task automatic quiet_requests();
    if (pools_loaded() == 0) return;
    hold_requests = 1'b1;
    @(posedge clk);
    while (req_valid) @(posedge clk);
  endtask

  // beats first to last - 1 of a case, tlast on beat tlast_beat (-1 for none)
  task automatic stream_beats(input int slot, input int first, input int last, input int tlast_beat, input int gap_percent,
                              output bit aborted);
    int resets;
    int word;
    bit held;
    resets = clk_resets;
    aborted = 1'b0;
    held = 1'b0;
    for (int beat = first; beat < last; beat++) begin
      word = beat % LOAD_BEATS;
      if (gap_percent > 0 && beat != first && ($urandom % 100) < gap_percent) begin
        drive_point();
        ch_tvalid = 1'b0;
        repeat (1 + $urandom % 3) @(posedge clk);
      end

      // no request may be offered around a pool change
      if (beat == tlast_beat && word == LOAD_BEATS - 1) begin
        drive_point();
        ch_tvalid = 1'b0;
        quiet_requests();
        held = 1'b1;
      end

      drive_point();
      ch_tvalid = 1'b1;
      ch_tdata = case_channel[slot][word];
      ch_tlast = beat == tlast_beat;
      stream_slot = slot;
      do begin
        @(posedge clk);
        if (clk_resets != resets) begin
          aborted = 1'b1;
          hold_requests = 1'b0;
          return;
        end
      end while (!ch_tready);
    end
    drive_point();
    ch_tvalid = 1'b0;
    ch_tlast = 1'b0;
    if (held) begin
      fork
        begin
          repeat (SETTLE_CYCLES) @(posedge clk);
          hold_requests = 1'b0;
        end
      join_none
    end
  endtask

  task automatic load_pool(input int slot, input int gap_percent);
    bit aborted;
    stream_beats(slot, 0, LOAD_BEATS, LOAD_BEATS - 1, gap_percent, aborted);
    if (aborted) stop($sformatf("load of %s cut by rst_n", case_name[slot]));
  endtask

  // request driver
  task automatic send_requests(input int slot, input int first, input int count, input int gap_percent, input bit one_at_a_time,
                               output bit aborted, input int rotation = 0);
    int resets;
    int index;
    int waits;
    resets = clk_resets;
    aborted = 1'b0;
    for (int n = 0; n < count; n++) begin
      index = (first + n) % case_requests[slot];
      drive_point();
      req_valid = 1'b0;
      if (gap_percent > 0 && ($urandom % 100) < gap_percent) repeat (1 + $urandom % 8) @(posedge clk);
      while (hold_requests || !use_known) @(posedge clk);

      drive_point();
      req_valid = 1'b1;
      req_users = rotate_users(case_request[slot][index][39:0], rotation);
      req_tag = case_request[slot][index][47:40];
      request_slot = slot;
      request_index = index;
      request_rotation = rotation;
      do begin
        @(posedge clk);
        if (clk_resets != resets) begin
          aborted = 1'b1;
          return;
        end
      end while (!req_ready);

      if (one_at_a_time) begin
        drive_point();
        req_valid = 1'b0;
        waits = 0;
        do begin
          @(posedge clk);
          waits++;
          if (waits > 2000) stop($sformatf("no result %0d cycles after request %0d of %s", waits, index, case_name[slot]));
        end while (in_flight.size() != 0);
      end
    end
    drive_point();
    req_valid = 1'b0;
  endtask

  task automatic send(input int slot, input int first, input int count, input int gap_percent = 0, input int rotation = 0);
    bit aborted;
    send_requests(slot, first, count, gap_percent, 1'b0, aborted, rotation);
    if (aborted) stop("requests cut by rst_n");
  endtask

  task automatic drain();
    int waits;
    waits = 0;
    while (in_flight.size() != 0) begin
      @(posedge clk);
      waits++;
      if (waits > 40000) stop($sformatf("%0d groups still in flight after %0d cycles", in_flight.size(), waits));
    end
  endtask

  task automatic expect_groups(input int count);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_GROUPS, data);
      if (data[15:0] == 16'(count)) break;
      polls++;
      if (polls > 100) begin
        fail($sformatf("GROUPS reads %0d, %0d results were taken since rst_n", data[15:0], count));
        break;
      end
    end
  endtask

  task automatic expect_tlast_error(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_ERROR, data);
      if (data[0]) break;
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: ERROR[0] not set", what));
        return;
      end
    end
    apb_write(REG_ERROR, 32'h0);
    apb_expect(REG_ERROR, 32'h1, {what, ": ERROR[0] after writing 0"});
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'h0, {what, ": ERROR[0] after writing 1"});
  endtask

  // off-edge times for resets
  task automatic clk_reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.31);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(2.9);
    presetn = 1'b1;
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    presetn = 1'b0;
    rsp_ready_percent = 100;
    pool_slot.delete();
    pool_slot.push_back(-1);
    repeat (16) @(posedge clk);
    repeat (3) @(posedge pclk);

    // both domains have now been clocked in reset
    checks_on = 1'b1;
    #(2.9);
    presetn = 1'b1;
    repeat (7) @(posedge clk);
    #(0.31);
    rst_n = 1'b1;
    wait_transfer();
    wait_status(32'h10, 32'h10, 100, "set after reset");
  endtask

  task automatic open_loose_window();
    loose_allowed = 1'b1;
    loose_count = 0;
    loose_same = 0;
  endtask

  // results under an unverified set must at least differ from the set they replaced
  task automatic loose_window_end(input string what);
    drain();
    loose_allowed = 1'b0;
    if (loose_count == 0) fail({what, ": no result was checked"});
    if (loose_same == loose_count) begin
      fail($sformatf("%s: all %0d results equal those of the previous set, which is still in use", what, loose_count));
    end
  endtask

  // runs
  task automatic run_workload();
    int count;
    longint build_cycles;
    longint group_cycles;
    logic [31:0] status;
    int lanes;
    bit aborted;

    read_case(0, "workload");
    count = case_requests[0];
    start_run();
    commit_case(0);
    load_pool(0, 0);

    repeat (SETTLE_CYCLES) @(posedge clk);
    do @(posedge clk); while (!req_ready);
    build_cycles = cycle - last_good_beat;
    wait_pool(1);

    budget_checked = 1'b1;
    send_requests(0, 0, count, 0, 1'b1, aborted);
    if (aborted) stop("requests cut by rst_n");
    drain();
    budget_checked = 1'b0;

    // latency_cycles must cover the longest gather, that of a group whose users are all even or all odd
    if (uncontended_parity[0] == 0 || uncontended_parity[1] == 0) begin
      fail($sformatf("%0d all-even and %0d all-odd groups were timed uncontended, latency_cycles needs both",
                     uncontended_parity[0], uncontended_parity[1]));
    end

    // the groups of one parity are left out of the sustained stream
    take_cycles.delete();
    send(0, 0, SUSTAINED_GROUPS);
    drain();
    group_cycles = (take_cycles[SUSTAINED_GROUPS-1] - take_cycles[0] + SUSTAINED_GROUPS - 2) / (SUSTAINED_GROUPS - 1);

    apb_read(REG_STATUS, status);
    lanes = int'(status[15:8]);
    expect_groups(count + SUSTAINED_GROUPS);

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE group_cycles %0d", group_cycles);
    $display("FIGURE build_cycles %0d", build_cycles);
    if (lanes != LANES) fail($sformatf("STATUS[15:8] reads %0d lanes, the design has %0d", lanes, LANES));
    if (group_cycles * lanes > 800) fail($sformatf("%0d cycles a group at %0d lanes, the limit is 800/lanes", group_cycles, lanes));
    if (latency_max > 300) fail($sformatf("uncontended latency of %0d cycles, the limit is 300", latency_max));
    if (mixed_latency_min != MIXED_LATENCY_FASTEST || mixed_latency_max != MIXED_LATENCY_SLOWEST) begin
      fail($sformatf("uncontended groups of mixed parity took %0d to %0d cycles, the cycle budget gives %0d to %0d",
                     mixed_latency_min, mixed_latency_max, MIXED_LATENCY_FASTEST, MIXED_LATENCY_SLOWEST));
    end
  endtask

  task automatic run_reset_clk();
    bit stream_cut;
    bit requests_cut;
    bit aborted;
    logic [31:0] decoy_lambda;
    logic [31:0] decoy_sigma2;
    logic [15:0] decoy_power;

    read_case(0, "typical");
    read_case(1, "second");
    start_run();
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);
    send(0, 0, 4);
    drain();

    // staging differs from the committed set across the reset
    decoy_lambda = case_lambda[0] ^ 32'h0000_5A5A;
    decoy_sigma2 = case_sigma2[0] ^ 32'h0003_0000;
    decoy_power = 16'h0180;
    apb_write(REG_LAMBDA, decoy_lambda);
    apb_write(REG_SIGMA2, decoy_sigma2);
    apb_write(REG_POWER, {16'h0, decoy_power});

    fork
      begin
        stream_beats(1, 0, LOAD_BEATS, LOAD_BEATS - 1, 0, stream_cut);
        if (!stream_cut) stop("the load of second ended before rst_n was asserted");
        load_pool(0, 0);
      end
      begin
        send_requests(0, 4, 40, 0, 1'b0, requests_cut);
        if (!requests_cut) stop("the requests ended before rst_n was asserted");
        send_requests(0, 0, 16, 0, 1'b0, aborted, 2);
        if (aborted) stop("requests cut by rst_n a second time");
      end
      begin
        while (!(in_flight.size() >= 2 && load_beat >= 16)) @(posedge clk);

        // assert rst_n 200 ps before an edge at which a beat and a request are both taken
        forever begin
          @(posedge clk);
          #(clk_period_ns - 0.25);
          if (ch_tvalid && ch_tready && req_valid && req_ready) break;
          if (load_beat > LOAD_BEATS - 32) stop("no cycle with both transfers offered and ready during the load");
        end
        #(0.05);
        $display("rst_n asserted at %0.3f ns with beat %0d and %0d groups in flight", $realtime, load_beat, in_flight.size());
        clk_reset_pulse(6);

        // the pool is gone and the registers stay
        wait_status(32'h7, 32'h0, 200, "pool after rst_n");
        expect_groups(0);
        expect_staging("staging after rst_n");
        expect_committed("committed set after rst_n");
      end
    join
    drain();
    if (taken_since_reset != 16) fail($sformatf("%0d results after rst_n, 16 requests were sent", taken_since_reset));
    wait_pool(1);
    expect_groups(16);
  endtask

  task automatic run_reset_apb();
    bit aborted;
    bit cut;
    logic [31:0] unused;
    logic [31:0] data;
    bit error;

    read_case(0, "typical");
    read_case(1, "ties");
    start_run();
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);

    // presetn during the access phase of a COMMIT write, with groups in flight and a load running
    fork
      begin
        send(0, 0, 4);
      end
      begin
        stream_beats(0, 0, LOAD_BEATS, LOAD_BEATS - 1, 5, aborted);
        if (aborted) stop("load cut by rst_n");
      end
      begin
        while (!(in_flight.size() >= 4 && load_beat >= 16)) @(posedge clk);
        apb_write(REG_LAMBDA, case_lambda[0] + 32'h0010_0000);
        fork
          apb_transfer(1'b1, REG_COMMIT, 32'h1, unused, error, cut);
          begin
            do @(posedge pclk); while (!(psel && !penable));
            #(PCLK_PERIOD_NS - 0.2);
            $display("presetn asserted at %0.3f ns in the access phase of a COMMIT write", $realtime);
            presetn = 1'b0;
          end
        join

        // the write ends at the first edge after presetn falls, so it commits before the reset acts
        if (cut || error) fail($sformatf("the COMMIT write ending 200 ps after presetn fell was cut (%b) or failed (%b)", cut, error));
        committed_lambda = staging_lambda;
        committed_sigma2 = staging_sigma2;
        committed_power = staging_power;
        use_known = 1'b0;
        transfer_pending = 1'b1;
        repeat (3) @(posedge pclk);
        #(2.9);
        presetn = 1'b1;

        // a read in the first cycle after presetn
        apb_transfer(1'b0, REG_LAMBDA, 32'h0, data, error, cut, 1'b1);
        if (cut || error || data !== LAMBDA_DEFAULT) begin
          fail($sformatf("LAMBDA read in the first cycle after presetn: %08h, pslverr %b", data, error));
        end
      end
    join

    expect_staging("staging after presetn");
    expect_committed("committed set after presetn");
    wait_transfer();
    wait_status(32'h10, 32'h10, 100, "set after presetn");
    drain();

    // the defaults are in use, and no case file holds results for them
    open_loose_window();
    send(0, 4, 8);
    loose_window_end("groups after presetn");

    commit_case(0);
    send(0, 12, 8, 0, 1);
    drain();

    // presetn while a committed set is crossing to the clk domain
    send(0, 20, 4);
    apb_write(REG_LAMBDA, case_lambda[0] + 32'h0020_0000);
    apb_write(REG_COMMIT, 32'h1);
    @(posedge pclk);
    #(4.1);
    $display("presetn asserted at %0.3f ns during a parameter transfer", $realtime);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #(2.9);
    presetn = 1'b1;

    // a write in the first cycle after presetn
    apb_transfer(1'b1, REG_SIGMA2, 32'h0012_3456, data, error, cut, 1'b1);
    if (cut || error) fail($sformatf("SIGMA2 write in the first cycle after presetn: pslverr %b", error));
    staging_sigma2 = 32'h0012_3456;
    apb_expect(REG_SIGMA2, 32'h0012_3456, "SIGMA2 written in the first cycle after presetn");
    apb_expect(REG_LAMBDA, LAMBDA_DEFAULT, "LAMBDA after the second presetn");
    apb_expect(REG_POWER, {16'h0, POWER_DEFAULT}, "POWER after the second presetn");
    expect_committed("committed set after the second presetn");
    wait_transfer();
    drain();

    open_loose_window();
    send(0, 24, 8);
    loose_window_end("groups after the second presetn");

    commit_case(0);
    send(0, 32, 16, 0, 7);
    send(1, 0, case_requests[1]);
    drain();
    expect_groups(taken_since_reset);
  endtask

  task automatic run_reset_order();
    bit aborted;

    read_case(0, "typical");
    start_run();
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);

    fork
      begin
        send(0, 0, 4);
      end
      begin
        stream_beats(0, 0, LOAD_BEATS, LOAD_BEATS - 1, 0, aborted);
        if (!aborted) stop("the load ended before rst_n was asserted");
        load_pool(0, 5);
      end
      begin
        while (!(in_flight.size() >= 4 && load_beat >= 16)) @(posedge clk);
        @(posedge pclk);
        #(PCLK_PERIOD_NS - 0.6);
        $display("presetn pulse at %0.3f ns with %0d groups in flight", $realtime, in_flight.size());
        apb_reset_pulse(2);

        // rst_n while the defaults are crossing
        @(posedge pclk);
        @(posedge clk);
        #(clk_period_ns - 0.6);
        $display("rst_n pulse at %0.3f ns", $realtime);
        clk_reset_pulse(5);
      end
    join

    expect_staging("staging after presetn and rst_n");
    expect_committed("committed set after presetn and rst_n");
    wait_transfer();
    wait_pool(1);

    open_loose_window();
    send(0, 4, 12);
    loose_window_end("groups after presetn and rst_n");

    commit_case(0);
    send(0, 16, 16, 0, 3);
    drain();
    expect_groups(taken_since_reset);
  endtask

  task automatic run_reload();
    bit aborted;

    read_case(0, "typical");
    read_case(1, "second");
    start_run();
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);
    send(0, 0, 4);

    // reload the same pool while groups run
    fork
      begin
        stream_beats(0, 0, LOAD_BEATS - 1, -1, 10, aborted);
      end
      begin
        send(0, 4, 6, 20);
      end
    join

    // its last beat with a group in flight, then the next load at once
    send(0, 10, 1);
    stream_beats(0, LOAD_BEATS - 1, LOAD_BEATS, LOAD_BEATS - 1, 0, aborted);
    if (groups_at_last_beat == 0) stop("bench: no group in flight at the last beat of the reload");
    $display("reload complete at cycle %0d with %0d groups in flight", last_good_beat, groups_at_last_beat);
    fork
      stream_beats(1, 0, LOAD_BEATS - 1, -1, 10, aborted);
      send(0, 11, 12, 20, 6);
    join
    stream_beats(1, LOAD_BEATS - 1, LOAD_BEATS, LOAD_BEATS - 1, 0, aborted);
    drain();

    commit_case(1);
    send(1, 0, case_requests[1], 10);
    drain();
    wait_pool(3);
    expect_groups(taken_since_reset);
  endtask

  task automatic run_stream_errors();
    bit aborted;

    read_case(0, "typical");
    read_case(1, "second");
    start_run();
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);
    apb_expect(REG_ERROR, 32'h0, "ERROR before any misplaced ch_tlast");

    // early ch_tlast
    fork
      stream_beats(1, 0, 101, 100, 0, aborted);
      send(0, 0, 6);
    join
    expect_tlast_error("ch_tlast on beat 100");
    send(0, 6, 2, 0, 1);

    // missing ch_tlast
    fork
      stream_beats(1, 0, LOAD_BEATS, -1, 5, aborted);
      send(0, 8, 6, 0, 4);
    join
    expect_tlast_error("no ch_tlast on beat 511");
    send(0, 14, 2);

    // late ch_tlast, which is also ch_tlast on the first beat of the next load
    fork
      stream_beats(1, 0, LOAD_BEATS + 1, LOAD_BEATS, 0, aborted);
      send(0, 16, 6, 0, 7);
    join
    expect_tlast_error("ch_tlast on beat 512");
    send(0, 22, 4);
    drain();
    if (tlast_errors != 4) stop($sformatf("bench: %0d misplaced ch_tlast counted, 4 were sent", tlast_errors));

    // the pool stayed valid, and a good load still follows
    wait_status(32'hF, 32'h3, 10, "pool after the bad loads");
    load_pool(1, 0);
    commit_case(1);
    send(1, 0, case_requests[1]);
    drain();
    wait_pool(2);
    expect_groups(taken_since_reset);
  endtask

  task automatic run_degenerate();
    read_case(0, "degenerate");
    read_case(1, "large_lambda");
    read_case(2, "orthogonal");
    read_case(3, "lambda_zero");
    read_case(4, "noise_zero");
    start_run();
    rsp_ready_percent = 80;
    commit_case(0);
    load_pool(0, 5);
    send(0, 0, case_requests[0], 10);
    send(0, 0, case_requests[0], 10, 3);

    // the same pool under a lambda that drives the noise term negative
    commit_case(1);
    send(1, 0, case_requests[1], 10);
    send(1, 0, case_requests[1], 10, 6);
    drain();

    for (int slot = 2; slot < 5; slot++) begin
      commit_case(slot);
      load_pool(slot, 5);
      send(slot, 0, case_requests[slot], 10);
      send(slot, 0, case_requests[slot], 10, 3);
      drain();
    end
    wait_pool(4);
    expect_groups(taken_since_reset);
  endtask

  task automatic run_order();
    read_case(0, "order");
    read_case(1, "low_snr");
    read_case(2, "very_low_snr");
    start_run();
    commit_case(0);
    load_pool(0, 0);
    rsp_ready_percent = 70;
    send(0, 0, case_requests[0], 15);
    send(0, 0, case_requests[0], 15, 5);
    drain();

    // lambda above the largest diagonal, so that the groups are shifted
    commit_case(1);
    load_pool(1, 0);
    send(1, 0, case_requests[1], 10);
    commit_case(2);
    send(2, 0, case_requests[2], 10, 3);
    drain();
    wait_pool(2);
    expect_groups(taken_since_reset);
  endtask

  task automatic run_backpressure();
    int count;
    int taken;
    longint first_accept;
    longint arrival;

    read_case(0, "workload");
    count = case_requests[0];
    start_run();
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);

    rsp_ready_percent = 0;
    fork
      send(0, 0, count, 0, 4);
      begin
        repeat (3000) @(posedge clk);
        if (in_flight.size() != RESULT_SLOTS) fail($sformatf("%0d groups accepted while rsp_ready was low, expected %0d", in_flight.size(), RESULT_SLOTS));
        if (!req_valid || req_ready || !rsp_valid) fail($sformatf("with the result slots full: req_valid %b req_ready %b rsp_valid %b", req_valid, req_ready, rsp_valid));
        rsp_ready_percent = 35;
        while (accepted_total < count / 2) @(posedge clk);
        rsp_ready_percent = 0;
        taken = taken_total;
        repeat (2500) @(posedge clk);
        if (taken_total != taken) fail("a result was taken while rsp_ready was low");
        if (in_flight.size() != RESULT_SLOTS) fail($sformatf("%0d groups accepted while rsp_ready was low, expected %0d", in_flight.size(), RESULT_SLOTS));
        rsp_ready_percent = 100;
      end
    join
    drain();
    if (taken_total != count) fail($sformatf("%0d results for %0d requests", taken_total, count));
    expect_groups(count);

    // head taken in the cycle after the fourth result joins the queue behind three others.
    // four back-to-back groups are timed first with rsp_ready high, and are then sent again
    // with rsp_ready low but for one cycle, the one in which the fourth result arrives.
    send(0, 0, RESULT_SLOTS);
    first_accept = in_flight[0].accept_cycle;
    drain();
    arrival = last_result_cycle - first_accept;

    rsp_ready_percent = 0;
    send(0, 0, RESULT_SLOTS);
    first_accept = in_flight[0].accept_cycle;
    rsp_take_cycle = first_accept + arrival;
    taken = taken_total;
    while (cycle <= rsp_take_cycle + 1) @(posedge clk);
    if (taken_total != taken + 1) fail($sformatf("%0d results taken at the single take of cycle %0d, expected 1", taken_total - taken, rsp_take_cycle));
    if (in_flight.size() != RESULT_SLOTS - 1) fail($sformatf("%0d results waiting after the single take, expected %0d", in_flight.size(), RESULT_SLOTS - 1));
    rsp_take_cycle = -1;
    rsp_ready_percent = 100;
    drain();
    expect_groups(count + 2 * RESULT_SLOTS);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit cut;
    int waits;

    read_case(0, "degenerate");
    read_case(1, "large_lambda");
    start_run();

    // reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    expect_staging("staging reset value");
    expect_committed("committed reset value");
    apb_expect(REG_COMMIT, 32'h0, "COMMIT after the defaults arrived");
    apb_expect(REG_ERROR, 32'h0, "ERROR reset value");
    apb_expect(REG_GROUPS, 32'h0, "GROUPS reset value");
    apb_read(REG_STATUS, status);
    if (status !== {16'h0, 8'(LANES), 8'h10}) fail($sformatf("STATUS reads %08h after reset, expected %08h", status, {16'h0, 8'(LANES), 8'h10}));

    // read-write registers
    apb_write(REG_LAMBDA, 32'hA5A5_5A5A);
    apb_write(REG_SIGMA2, 32'h5A5A_A5A5);
    apb_write(REG_POWER, 32'hFFFF_1234);
    expect_staging("staging after writes");
    apb_expect(REG_POWER, 32'h0000_1234, "POWER upper half");
    apb_expect(REG_LAMBDA | 12'h002, 32'hA5A5_5A5A, "LAMBDA with paddr[1:0] set");
    expect_committed("committed set before COMMIT");

    // read-only and unmapped addresses
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_write(REG_LAMBDA_C, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_SIGMA2_C, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_POWER_C, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_GROUPS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    expect_committed("committed set after read-only writes");
    apb_expect(REG_GROUPS, 32'h0, "GROUPS after a write");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h02C : i == 1 ? 12'h040 : i == 2 ? 12'h800 : 12'hFFC;
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
      apb_read(address, data, 1'b1);
      if (data !== 32'h0) fail($sformatf("unmapped 0x%03h reads %08h, expected 0", address, data));
    end
    expect_staging("staging after unmapped writes");

    // every address one bit away from a register is unmapped, unless it is another register
    for (int register_index = 0; register_index <= REG_GROUPS / 4; register_index++) begin
      for (int b = 2; b < 12; b++) begin
        logic [11:0] address;
        address = 12'(4 * register_index) ^ (12'h1 << b);
        if (address <= REG_GROUPS) continue;
        apb_read(address, data, 1'b1);
        if (data !== 32'h0) fail($sformatf("unmapped 0x%03h reads %08h, expected 0", address, data));
        apb_write(address, 32'hFFFF_FFFF, 1'b1);
      end
    end
    apb_expect(REG_ID, ID_VALUE, "ID after writes to unmapped addresses");
    expect_staging("staging after writes to unmapped addresses");
    expect_committed("committed set after writes to unmapped addresses");
    apb_expect(REG_COMMIT, 32'h0, "COMMIT after writes to unmapped addresses");
    apb_write(REG_ERROR, 32'hFFFF_FFFF);
    apb_expect(REG_ERROR, 32'h0, "ERROR after writing ones");

    // COMMIT copies staging
    apb_write(REG_COMMIT, 32'h0);
    wait_transfer();
    expect_committed("committed set after COMMIT");
    expect_staging("staging after COMMIT");

    // groups keep the set of their acceptance across a COMMIT
    commit_case(0);
    load_pool(0, 0);
    wait_pool(1);
    apb_write(REG_LAMBDA, case_lambda[1]);
    apb_write(REG_SIGMA2, case_sigma2[1]);
    apb_write(REG_POWER, {16'h0, case_power[1]});
    send(0, 0, 4);
    apb_write(REG_COMMIT, 32'h1);
    if (in_flight.size() != 4) fail($sformatf("%0d groups in flight at COMMIT, expected 4", in_flight.size()));
    wait_transfer();
    send(1, 0, case_requests[1]);
    apb_write(REG_LAMBDA, case_lambda[0]);
    apb_write(REG_SIGMA2, case_sigma2[0]);
    apb_write(REG_POWER, {16'h0, case_power[0]});
    apb_write(REG_COMMIT, 32'h1);
    if (in_flight.size() == 0) fail("no group in flight at the second COMMIT");
    wait_transfer();
    send(0, 4, 10, 0, 2);
    drain();

    apb_read(REG_STATUS, status);
    if (status !== {16'h0, 8'(LANES), 8'h13}) fail($sformatf("STATUS reads %08h with pool 1, expected %08h", status, {16'h0, 8'(LANES), 8'h13}));
    expect_groups(18);

    // STATUS and GROUPS keep their reset values while rst_n holds the clk side
    @(posedge clk);
    #(0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(2.9);
    presetn = 1'b1;
    for (int i = 0; i < 3; i++) begin
      apb_expect(REG_STATUS, {16'h0, 8'(LANES), 8'h00}, "STATUS after presetn with rst_n held");
      apb_expect(REG_GROUPS, 32'h0, "GROUPS after presetn with rst_n held");
    end

    // test_mode takes both reset pins straight to the logic, so each domain leaves reset at once
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    test_mode = 1'b1;
    #(2.9);
    presetn = 1'b1;
    rst_n = 1'b1;
    apb_transfer(1'b0, REG_ID, 32'h0, data, error, cut, 1'b1);
    if (cut || error || data !== ID_VALUE) fail($sformatf("ID read in test_mode at the end of presetn: %08h, pslverr %b", data, error));
    waits = 0;
    while (!ch_tready) begin
      @(posedge clk);
      waits++;
      if (waits > 8) begin
        fail("ch_tready still low 8 cycles after rst_n ended in test_mode");
        break;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_order": run_reset_order();
      "reload": run_reload();
      "stream_errors": run_stream_errors();
      "degenerate": run_degenerate();
      "order": run_order();
      "backpressure": run_backpressure();
      "apb": run_apb();
      default: stop($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
