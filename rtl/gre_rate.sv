module gre_rate
  import gre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic group_start,
  input  logic [14:0] group_lambda,
  input  logic [39:0] group_sigma2,
  input  logic [15:0] group_power,
  input  logic signed [7:0] group_fz,
  input  logic [7:0] group_tag,
  input  logic [1:0] group_pool,
  input  logic [5:0] group_flags,
  input  logic [LANES-1:0] z_valid,
  input  logic [LANES-1:0][31:0] z_entry,
  input  logic [LANES-1:0][2:0] z_row,
  input  logic [LANES-1:0][2:0] z_col,
  input  logic z_overflow,
  output logic result_valid,
  output logic [127:0] result_data
);

  localparam int STAGES = 17;

  function automatic logic [16:0] log_table(input logic [6:0] index);
    case (index)
      7'd0: return 17'd0;
      7'd1: return 17'd1466;
      7'd2: return 17'd2909;
      7'd3: return 17'd4331;
      7'd4: return 17'd5732;
      7'd5: return 17'd7112;
      7'd6: return 17'd8473;
      7'd7: return 17'd9814;
      7'd8: return 17'd11136;
      7'd9: return 17'd12440;
      7'd10: return 17'd13727;
      7'd11: return 17'd14996;
      7'd12: return 17'd16248;
      7'd13: return 17'd17484;
      7'd14: return 17'd18704;
      7'd15: return 17'd19909;
      7'd16: return 17'd21098;
      7'd17: return 17'd22272;
      7'd18: return 17'd23433;
      7'd19: return 17'd24579;
      7'd20: return 17'd25711;
      7'd21: return 17'd26830;
      7'd22: return 17'd27936;
      7'd23: return 17'd29029;
      7'd24: return 17'd30109;
      7'd25: return 17'd31178;
      7'd26: return 17'd32234;
      7'd27: return 17'd33279;
      7'd28: return 17'd34312;
      7'd29: return 17'd35334;
      7'd30: return 17'd36346;
      7'd31: return 17'd37346;
      7'd32: return 17'd38336;
      7'd33: return 17'd39316;
      7'd34: return 17'd40286;
      7'd35: return 17'd41246;
      7'd36: return 17'd42196;
      7'd37: return 17'd43137;
      7'd38: return 17'd44068;
      7'd39: return 17'd44990;
      7'd40: return 17'd45904;
      7'd41: return 17'd46809;
      7'd42: return 17'd47705;
      7'd43: return 17'd48593;
      7'd44: return 17'd49472;
      7'd45: return 17'd50344;
      7'd46: return 17'd51207;
      7'd47: return 17'd52063;
      7'd48: return 17'd52911;
      7'd49: return 17'd53751;
      7'd50: return 17'd54584;
      7'd51: return 17'd55410;
      7'd52: return 17'd56229;
      7'd53: return 17'd57040;
      7'd54: return 17'd57845;
      7'd55: return 17'd58643;
      7'd56: return 17'd59434;
      7'd57: return 17'd60219;
      7'd58: return 17'd60997;
      7'd59: return 17'd61769;
      7'd60: return 17'd62534;
      7'd61: return 17'd63294;
      7'd62: return 17'd64047;
      7'd63: return 17'd64794;
      default: return 17'd65536;
    endcase
  endfunction

  // Rows of the folded square of a 16-bit signed value, 64 bits a row. The
  // magnitude is the ones' complement plus the sign bit, so one more row adds
  // sign * (2 * complement + 1). Row i is packed with row i + 8 because their
  // bits never overlap.
  function automatic logic [575:0] square_rows(input logic [15:0] value);
    logic [14:0] complement;
    logic [575:0] rows;
    complement = value[14:0] ^ {15{value[15]}};
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[64 * (i % 8) + 2 * i] = complement[i];
      for (int j = i + 1; j < 15; j++) begin
        rows[64 * (i % 8) + i + j + 1] = complement[i] & complement[j];
      end
    end
    rows[512 +: 16] = {complement & {15{value[15]}}, value[15]};
    return rows;
  endfunction

  function automatic logic [895:0] alpha_square_rows(input logic [26:0] value);
    logic [895:0] rows;
    rows = '0;
    for (int i = 0; i < 27; i++) begin
      rows[64 * (i % 14) + 2 * i] = value[i];
      for (int j = i + 1; j < 27; j++) begin
        rows[64 * (i % 14) + i + j + 1] = value[i] & value[j];
      end
    end
    return rows;
  endfunction

  // carry-save reduction
  // The first count rows of 64 bits are reduced by 3:2 compressors until no
  // more than target remain, packed from bit 0. With a target of two the sum
  // is in bits 63:0 and the carry in bits 127:64. The result is exact modulo
  // 2^64.
  function automatic logic [1535:0] reduce(input logic [1535:0] rows, input int count, input int target);
    logic [1535:0] level;
    logic [1535:0] next;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    int remaining;
    int groups;
    level = rows;
    remaining = count;
    for (int step = 0; step < 8; step++) begin
      if (remaining > target) begin
        groups = remaining / 3;
        next = '0;
        for (int group = 0; group < 8; group++) begin
          if (group < groups) begin
            first = level[192 * group +: 64];
            second = level[192 * group + 64 +: 64];
            third = level[192 * group + 128 +: 64];
            next[128 * group +: 64] = first ^ second ^ third;
            next[128 * group + 64 +: 64] = {(first[62:0] & second[62:0]) | (first[62:0] & third[62:0]) | (second[62:0] & third[62:0]), 1'b0};
          end
        end
        for (int extra = 0; extra < 2; extra++) begin
          if (extra < remaining - 3 * groups) begin
            next[64 * (2 * groups + extra) +: 64] = level[64 * (3 * groups + extra) +: 64];
          end
        end
        remaining = remaining - groups;
        level = next;
      end
    end
    return level;
  endfunction

  function automatic logic [127:0] compress(input logic [1535:0] rows, input int count);
    return 128'(reduce(rows, count, 2));
  endfunction

  function automatic logic [127:0] multiply_rows(input logic [15:0] left, input logic [39:0] right, input logic [63:0] constant);
    logic [1535:0] rows;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      rows[64 * i +: 64] = left[i] ? {24'b0, right} << i : '0;
    end
    rows[1024 +: 64] = constant;
    return compress(rows, 17);
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [31:0] found1;
    logic [31:0][0:0] zeros1;
    logic [15:0] found2;
    logic [15:0][1:0] zeros2;
    logic [7:0] found3;
    logic [7:0][2:0] zeros3;
    logic [3:0] found4;
    logic [3:0][3:0] zeros4;
    logic found5;
    logic [1:0][4:0] zeros5;
    for (int n = 0; n < 32; n++) begin
      found1[n] = value[2 * n + 1] | value[2 * n];
      zeros1[n] = ~value[2 * n + 1];
    end
    for (int n = 0; n < 16; n++) begin
      found2[n] = found1[2 * n + 1] | found1[2 * n];
      zeros2[n] = found1[2 * n + 1] ? {1'b0, zeros1[2 * n + 1]} : {1'b1, zeros1[2 * n]};
    end
    for (int n = 0; n < 8; n++) begin
      found3[n] = found2[2 * n + 1] | found2[2 * n];
      zeros3[n] = found2[2 * n + 1] ? {1'b0, zeros2[2 * n + 1]} : {1'b1, zeros2[2 * n]};
    end
    for (int n = 0; n < 4; n++) begin
      found4[n] = found3[2 * n + 1] | found3[2 * n];
      zeros4[n] = found3[2 * n + 1] ? {1'b0, zeros3[2 * n + 1]} : {1'b1, zeros3[2 * n]};
    end
    for (int n = 0; n < 2; n++) begin
      zeros5[n] = found4[2 * n + 1] ? {1'b0, zeros4[2 * n + 1]} : {1'b1, zeros4[2 * n]};
    end
    found5 = found4[3] | found4[2];
    return found5 ? {1'b0, zeros5[1]} : {1'b1, zeros5[0]};
  endfunction

  // clock gate
  logic gated_clk;
  logic busy;
  logic start;
  logic clock_enable;

  // Entries are taken only between group_start and the result. Nothing is in
  // flight while busy is low, and the gate may close.
  assign clock_enable = ~rst_n | busy | group_start | start;

  gre_clock_gate gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // boundary registers
  logic [LANES-1:0] entry_valid;
  logic [LANES-1:0][31:0] entry_value;
  logic [LANES-1:0][2:0] entry_row;
  logic [LANES-1:0][2:0] entry_column;
  logic entry_overflow;

  always_ff @(posedge gated_clk) begin
    entry_value <= z_entry;
    entry_row <= z_row;
    entry_column <= z_col;
    entry_overflow <= z_overflow;
    if (!rst_n) begin
      start <= 1'b0;
      entry_valid <= '0;
    end else begin
      start <= group_start;
      entry_valid <= z_valid;
    end
  end

  // group parameters
  logic signed [7:0] fz;
  logic [14:0] lambda;
  logic [39:0] sigma2;
  logic [15:0] power;
  logic [7:0] tag;
  logic [1:0] pool;
  logic [5:0] flags_in;
  logic signed [7:0] fz_limited;
  logic [5:0] shift_column;
  logic [6:0] edge_column;
  logic [27:0] round_column;
  logic [5:0] shift_noise;
  logic [5:0] edge_noise;
  logic [11:0] round_noise;
  logic [5:0] edge_leak;
  logic [5:0] edge_alpha;
  logic [3:0] round_lambda;

  always_ff @(posedge gated_clk) begin
    if (group_start) begin
      lambda <= group_lambda;
      sigma2 <= group_sigma2;
      power <= group_power;
      fz <= group_fz;
      tag <= group_tag;
      pool <= group_pool;
      flags_in <= group_flags;
    end
  end

  // Clamp fz to -19..28, the range the series produces, because the
  // shifters cover no more.
  always_comb begin
    fz_limited = fz;
    if (fz < -8'sd19) begin
      fz_limited = -8'sd19;
    end
    if (fz > 8'sd28) begin
      fz_limited = 8'sd28;
    end
  end

  // A product p rounded at k is (p + 2^(k-1)) >> k for k > 0, so the half
  // is added as one more row of the multiplier. The shifters move the window
  // by k + 35 for q, v and n, and by k + 43 for alpha and l, where k = fz,
  // fz - 16 or fz - 24.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      shift_column <= 6'(fz_limited + 8'sd35);
      edge_column <= 7'(fz_limited + 8'sd40);
      round_column <= (fz_limited > 8'sd0) ? 28'(28'd1 << (fz_limited - 8'sd1)) : '0;
      shift_noise <= 6'(fz_limited + 8'sd19);
      edge_noise <= 6'(fz_limited + 8'sd24);
      round_noise <= (fz_limited > 8'sd16) ? 12'(12'd1 << (fz_limited - 8'sd17)) : '0;
      edge_leak <= (fz_limited < -8'sd16) ? 6'd0 : 6'(fz_limited + 8'sd16);
      edge_alpha <= (fz_limited < -8'sd3) ? 6'd0 : 6'(fz_limited + 8'sd3);
      round_lambda <= (fz_limited > 8'sd24) ? 4'(4'd1 << (fz_limited - 8'sd25)) : '0;
    end
  end

  // entry squares
  // The eighteen rows of I^2 + Q^2 are reduced to four in the first stage and
  // to two in the second. Only the low 32 bits are kept, because the sum is
  // below 2^32 and carry-save addition is exact modulo 2^32.
  logic [LANES-1:0] partial_valid;
  logic [LANES-1:0][2:0] partial_column;
  logic [LANES-1:0][3:0][31:0] partial_rows;
  logic [LANES-1:0] square_valid;
  logic [LANES-1:0][2:0] square_column;
  logic [LANES-1:0][31:0] square_sum;
  logic [LANES-1:0][31:0] square_carry;
  logic [LANES-1:0][15:0] entry_real;
  logic [LANES-1:0] entry_diagonal;

  for (genvar lane = 0; lane < LANES; lane++) begin : squares
    logic [1535:0] rows;
    logic [1535:0] partial;
    logic [1535:0] remaining;
    logic [127:0] reduced;

    assign entry_real[lane] = entry_value[lane][15:0];
    assign entry_diagonal[lane] = entry_valid[lane] && entry_row[lane] == entry_column[lane];

    always_comb begin
      rows = '0;
      rows[575:0] = square_rows(entry_value[lane][15:0]);
      rows[1151:576] = square_rows(entry_value[lane][31:16]);
      partial = reduce(rows, 18, 4);
    end

    always_comb begin
      remaining = '0;
      for (int row = 0; row < 4; row++) begin
        remaining[64 * row +: 32] = partial_rows[lane][row];
      end
      reduced = compress(remaining, 4);
    end

    always_ff @(posedge gated_clk) begin
      partial_column[lane] <= entry_column[lane];
      for (int row = 0; row < 4; row++) begin
        partial_rows[lane][row] <= partial[64 * row +: 32];
      end
      square_column[lane] <= partial_column[lane];
      square_sum[lane] <= reduced[31:0];
      square_carry[lane] <= reduced[95:64];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      partial_valid <= '0;
      square_valid <= '0;
    end else begin
      partial_valid <= entry_valid & {LANES{busy | start}};
      square_valid <= partial_valid;
    end
  end

  // lane sums
  logic [8 * LANES - 1:0] column_select;
  logic [LANES-1:0][31:0] lane_power;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_power[lane] <= square_sum[lane] + square_carry[lane];
    end
    for (int column = 0; column < 8; column++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        column_select[LANES * column + lane] <= rst_n && square_valid[lane] && square_column[lane] == 3'(column);
      end
    end
  end

  // column addends
  // Each lane sum is steered to its column a stage ahead of the accumulate,
  // so the accumulate stage holds the 35-bit add alone.
  logic [7:0][31:0] column_addend;

  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < 8; column++) begin
      logic [31:0] addend;
      addend = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        addend = addend | (lane_power[lane] & {32{column_select[LANES * column + lane]}});
      end
      column_addend[column] <= addend;
    end
  end

  // diagonal terms, counts and column power
  logic [7:0][15:0] diagonal_real;
  logic [7:0][3:0] column_count;
  logic [7:0] column_done;
  logic [7:0][34:0] column_power;

  for (genvar column = 0; column < 8; column++) begin : columns
    logic real_hit;
    logic [15:0] real_value;
    logic count_hit;

    always_comb begin
      real_hit = 1'b0;
      real_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_diagonal[lane] && entry_column[lane] == 3'(column)) begin
          real_hit = 1'b1;
          real_value = entry_real[lane];
        end
      end
    end

    assign count_hit = |column_select[LANES * column +: LANES];
    assign column_done[column] = column_count[column][3];

    always_ff @(posedge gated_clk) begin
      if (real_hit) begin
        diagonal_real[column] <= real_value;
      end
      if (!rst_n || start) begin
        column_count[column] <= '0;
      end else begin
        column_count[column] <= column_count[column] + {3'b0, count_hit};
      end
      if (start) begin
        column_power[column] <= '0;
      end else begin
        column_power[column] <= column_power[column] + {3'b0, column_addend[column]};
      end
    end
  end

  // layer issue
  // Layers enter the pipeline a multiple of three cycles apart, because
  // every shared multiplier serves each layer at fixed stage offsets.
  logic [7:0] column_issued;
  logic [7:0] column_ready;
  logic [2:0] ready_first;
  logic issue;
  logic issue_started;
  logic [1:0] issue_phase;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][2:0] stage_layer;

  assign column_ready = column_done & ~column_issued;

  always_comb begin
    ready_first = '0;
    for (int column = 7; column >= 0; column--) begin
      if (column_ready[column]) begin
        ready_first = 3'(column);
      end
    end
  end

  assign issue = (|column_ready) && issue_phase == 2'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      column_issued <= '0;
      issue_started <= 1'b0;
      issue_phase <= 2'd0;
    end else if (issue) begin
      column_issued[ready_first] <= 1'b1;
      issue_started <= 1'b1;
      issue_phase <= 2'd1;
    end else if (issue_started) begin
      issue_phase <= (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_layer <= {stage_layer[STAGES-2:0], ready_first};
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  // fetch
  logic [34:0] fetch_power;
  logic [34:0] fetch_leakage_power;
  logic fetch_real_negative;
  logic [15:0] fetch_real_magnitude;
  logic [15:0] fetch_real;
  logic [34:0] real_square_sum;
  logic [34:0] real_square_carry;
  logic held_real_negative;
  logic [15:0] held_real_magnitude;
  logic [127:0] real_square;

  assign fetch_real = diagonal_real[stage_layer[0]];

  always_comb begin
    logic [1535:0] rows;
    rows = '0;
    rows[575:0] = square_rows(fetch_real);
    real_square = compress(rows, 9);
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[0]) begin
      fetch_power <= column_power[stage_layer[0]];
      real_square_sum <= real_square[34:0];
      real_square_carry <= real_square[98:64];
      fetch_real_negative <= fetch_real[15];
      fetch_real_magnitude <= fetch_real[15] ? -fetch_real : fetch_real;
    end
    if (stage_valid[1]) begin
      fetch_leakage_power <= fetch_power - real_square_sum - real_square_carry;
    end
    if (stage_valid[2]) begin
      held_real_negative <= fetch_real_negative;
      held_real_magnitude <= fetch_real_magnitude;
    end
  end

  // multiplier a for v, q, n
  logic [15:0] left_a;
  logic [39:0] right_a;
  logic [63:0] constant_a;
  logic [127:0] rows_a;
  logic [54:0] sum_a;
  logic [54:0] carry_a;
  logic [54:0] product_a;
  logic [40:0] window_a;
  logic overflow_a;
  logic [39:0] result_a;
  logic [14:0] noise_difference;

  always_comb begin
    left_a = {1'b0, lambda};
    right_a = sigma2;
    constant_a = {36'b0, round_column};
    if (stage_valid[6]) begin
      left_a = {1'b0, noise_difference};
      constant_a = {52'b0, round_noise};
    end
    if (stage_valid[1]) begin
      right_a = {5'b0, fetch_power};
    end
    if (stage_valid[2]) begin
      right_a = {5'b0, fetch_leakage_power};
    end
    rows_a = multiply_rows(left_a, right_a, constant_a);
  end

  always_ff @(posedge gated_clk) begin
    sum_a <= rows_a[54:0];
    carry_a <= rows_a[118:64];
    product_a <= sum_a + carry_a;
  end

  always_comb begin
    logic [5:0] shift;
    logic [6:0] edge_position;
    logic [89:0] extended;
    shift = stage_valid[8] ? shift_noise : shift_column;
    edge_position = stage_valid[8] ? {1'b0, edge_noise} : edge_column;
    extended = {product_a, 35'b0};
    window_a = 41'(extended >> shift);
    overflow_a = |(product_a & ({55{1'b1}} << edge_position));
  end

  always_ff @(posedge gated_clk) begin
    result_a <= (overflow_a || window_a[40]) ? {40{1'b1}} : window_a[39:0];
  end

  // noise difference
  logic layer_negative;

  always_comb begin
    layer_negative = held_real_negative || result_a[39:16] != '0 || result_a[15:0] > held_real_magnitude;
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      noise_difference <= layer_negative ? 15'd0 : 15'(held_real_magnitude - result_a[15:0]);
    end
  end

  // multiplier b for alpha, l
  logic [39:0] right_b;
  logic [127:0] rows_b;
  logic [54:0] sum_b;
  logic [54:0] carry_b;
  logic [54:0] product_b;
  logic [40:0] window_b;
  logic overflow_alpha;
  logic overflow_leak;
  logic [39:0] result_b;

  always_comb begin
    right_b = stage_valid[5] ? result_a : {24'b0, fetch_real_magnitude};
    rows_b = multiply_rows({1'b0, lambda}, right_b, {60'b0, round_lambda});
  end

  always_ff @(posedge gated_clk) begin
    sum_b <= rows_b[54:0];
    carry_b <= rows_b[118:64];
    product_b <= sum_b + carry_b;
  end

  always_comb begin
    logic [97:0] extended;
    extended = {product_b, 43'b0};
    window_b = 41'(extended >> shift_noise);
    overflow_leak = |(product_b & ({55{1'b1}} << edge_leak));
    overflow_alpha = |(product_b & ({55{1'b1}} << edge_alpha));
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      result_b <= (overflow_alpha || window_b[27]) ? {13'b0, {27{1'b1}}} : {13'b0, window_b[26:0]};
    end else begin
      result_b <= (overflow_leak || window_b[40]) ? {40{1'b1}} : window_b[39:0];
    end
  end

  // signal term
  // u^2 = 2^48 - 2^25 alpha + alpha^2, and alpha is squared instead of u
  // because it is one bit narrower. s stays below 2^31, which leaves its
  // clamp at 2^32 - 1 unused.
  logic [53:0] alpha_square_sum;
  logic [53:0] alpha_square_carry;
  logic [127:0] alpha_square;
  logic alpha_negative;
  logic [26:0] alpha_magnitude;
  logic [56:0] signal_linear;
  logic [30:0] signal;

  always_comb begin
    logic [1535:0] rows;
    rows = '0;
    rows[895:0] = alpha_square_rows(result_b[26:0]);
    alpha_square = compress(rows, 14);
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4]) begin
      alpha_square_sum <= alpha_square[53:0];
      alpha_square_carry <= alpha_square[117:64];
      alpha_magnitude <= result_b[26:0];
      alpha_negative <= held_real_negative;
    end
  end

  assign signal_linear = {5'b0, alpha_magnitude, 25'b0} ^ {57{~alpha_negative}};

  always_ff @(posedge gated_clk) begin
    if (stage_valid[5]) begin
      signal <= 31'(57'({3'b0, alpha_square_sum} + {3'b0, alpha_square_carry} + signal_linear + 57'(~alpha_negative) + 57'h1_0000_0080_0000) >> 24);
    end
  end

  // multiplier c for P s, P l
  // The rounding half of R(P l, 8) enters as a row and n joins the final
  // add, so the product register holds 2^8 De before its shift.
  logic [39:0] right_c;
  logic [127:0] rows_c;
  logic [56:0] sum_c;
  logic [56:0] carry_c;
  logic [56:0] noise_c;
  logic [56:0] product_c;
  logic [56:0] signal_power;
  logic [49:0] numerator;

  always_comb begin
    right_c = stage_valid[8] ? result_b : {9'b0, signal};
    rows_c = multiply_rows(power, right_c, stage_valid[8] ? 64'd128 : 64'd0);
  end

  assign noise_c = stage_valid[9] ? {9'b0, result_a, 8'b0} : '0;

  always_ff @(posedge gated_clk) begin
    sum_c <= rows_c[56:0];
    carry_c <= rows_c[120:64];
    product_c <= sum_c + carry_c + noise_c;
    if (stage_valid[8]) begin
      signal_power <= product_c;
    end
    if (stage_valid[10]) begin
      numerator <= 50'(({1'b0, product_c} + {1'b0, signal_power}) >> 8);
    end
  end

  // logarithm
  logic [43:0] log_input;
  logic [43:0] log_value;
  logic [5:0] log_zeros;
  logic log_empty;
  logic [15:0] log_normalized;
  logic [5:0] log_index;
  logic [9:0] log_fraction;
  logic [5:0] log_exponent;
  logic index_empty;
  logic [63:0][10:0] log_steps;
  logic [15:0] table_base;
  logic [10:0] table_step;
  logic [9:0] table_fraction;
  logic [5:0] table_exponent;
  logic table_empty;
  logic [127:0] interpolation;
  logic [33:0] interpolation_sum;
  logic [33:0] interpolation_carry;
  logic interpolation_empty;
  logic [33:0] log_offset;
  logic [23:0] log_result;
  logic log_result_empty;

  always_comb begin
    if (stage_valid[10]) begin
      log_input = (product_c[56:52] != '0) ? {44{1'b1}} : product_c[51:8];
    end else begin
      log_input = (numerator[49:44] != '0) ? {44{1'b1}} : numerator[43:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    log_value <= log_input;
    log_zeros <= leading_zeros({log_input, 20'hf_ffff});
    log_empty <= log_input == '0;
  end

  assign log_normalized = 16'((log_value << log_zeros) >> 27);

  always_ff @(posedge gated_clk) begin
    log_index <= log_normalized[15:10];
    log_fraction <= log_normalized[9:0];
    log_exponent <= 6'd43 - log_zeros;
    index_empty <= log_empty;
  end

  for (genvar i = 0; i < 64; i++) begin : steps
    assign log_steps[i] = 11'(log_table(7'(i + 1)) - log_table(7'(i)));
  end

  always_ff @(posedge gated_clk) begin
    table_base <= 16'(log_table({1'b0, log_index}));
    table_step <= log_steps[log_index];
    table_fraction <= log_fraction;
    table_exponent <= log_exponent;
    table_empty <= index_empty;
  end

  always_comb begin
    logic [1535:0] rows;
    rows = '0;
    for (int i = 0; i < 10; i++) begin
      rows[64 * i +: 64] = table_fraction[i] ? {53'b0, table_step} << i : '0;
    end
    rows[640 +: 64] = {32'b0, table_exponent, table_base, 10'b0};
    rows[704 +: 64] = 64'd512;
    interpolation = compress(rows, 12);
  end

  always_ff @(posedge gated_clk) begin
    interpolation_sum <= interpolation[33:0];
    interpolation_carry <= interpolation[97:64];
    interpolation_empty <= table_empty;
  end

  // The numerator's logarithm arrives one cycle after the denominator's, so
  // 128 - LOG(De) is added to it before the interpolation is rounded. The
  // offset is a multiple of 2^10 and passes through the shift exactly.
  assign log_offset = stage_valid[15] ? {24'd128 - log_result, 10'b0} : '0;

  always_ff @(posedge gated_clk) begin
    log_result <= 24'(34'(interpolation_sum + interpolation_carry + log_offset) >> 10);
    log_result_empty <= interpolation_empty;
  end

  // rate and sum
  logic log_previous_empty;
  logic rate_saturated;
  logic [11:0] rate;
  logic [7:0][11:0] rates;
  logic [14:0] rate_sum;
  logic saturated_seen;
  logic negative_seen;
  logic overflow_seen;
  logic [3:0] layers_done;

  always_ff @(posedge gated_clk) begin
    log_previous_empty <= log_result_empty;
  end

  always_comb begin
    rate_saturated = 1'b0;
    if (log_result_empty) begin
      rate = '0;
    end else if (log_previous_empty) begin
      rate = 12'd4095;
      rate_saturated = 1'b1;
    end else if (log_result[23]) begin
      rate = '0;
    end else if (log_result[22:20] != '0) begin
      rate = 12'd4095;
      rate_saturated = 1'b1;
    end else begin
      rate = log_result[19:8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      rates <= '0;
      rate_sum <= '0;
      saturated_seen <= 1'b0;
      negative_seen <= 1'b0;
      overflow_seen <= entry_overflow;
    end else begin
      if (stage_valid[16]) begin
        rates[stage_layer[16]] <= rate;
        rate_sum <= rate_sum + {3'b0, rate};
      end
      if (stage_valid[16] && rate_saturated) begin
        saturated_seen <= 1'b1;
      end
      if (stage_valid[4] && layer_negative) begin
        negative_seen <= 1'b1;
      end
      if (entry_overflow && busy) begin
        overflow_seen <= 1'b1;
      end
    end
  end

  // completion
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
      layers_done <= '0;
    end else begin
      result_valid <= stage_valid[16] && layers_done == 4'd7;
      if (start) begin
        busy <= 1'b1;
        layers_done <= '0;
      end else begin
        if (result_valid) begin
          busy <= 1'b0;
        end
        layers_done <= layers_done + {3'b0, stage_valid[16]};
      end
    end
  end

  // result word
  always_comb begin
    result_data = '0;
    for (int layer = 0; layer < 8; layer++) begin
      result_data[RSP_RATE_WIDTH * layer +: RSP_RATE_WIDTH] = rates[layer];
    end
    result_data[RSP_SUM_LSB +: RSP_SUM_WIDTH] = rate_sum;
    result_data[RSP_TAG_LSB +: 8] = tag;
    result_data[RSP_POOL_LSB +: 2] = pool;
    result_data[RSP_FLAG_DUP] = flags_in[0];
    result_data[RSP_FLAG_SAT] = flags_in[1] | saturated_seen;
    result_data[RSP_FLAG_NEG] = flags_in[2] | negative_seen;
    result_data[RSP_FLAG_ZERO] = flags_in[3];
    result_data[RSP_FLAG_DOM] = flags_in[4];
    result_data[RSP_FLAG_OVF] = flags_in[5] | overflow_seen;
  end

endmodule
