module gre_gather (
  input  logic clk,
  input  logic rst_n,
  input  logic group_valid,
  output logic group_ready,
  input  logic [39:0] group_users,
  input  logic [7:0] group_tag,
  input  logic [32:0] group_lambda,
  input  logic [31:0] group_sigma2,
  input  logic [4:0] group_exponent,
  input  logic [15:0] group_power,
  input  logic [1:0] group_pool,
  output logic [1:0] gs_read,
  output logic [1:0][7:0] gs_read_address,
  input  logic [1:0][63:0] gs_read_data,
  input  logic [3:0] bank_busy,
  output logic [3:0] bank_write,
  output logic [3:0][5:0] bank_write_address,
  output logic [3:0] bank_write_half,
  output logic [3:0][31:0] bank_write_data,
  output logic reciprocal_start,
  output logic [1:0] diagonal_valid,
  output logic [1:0][2:0] diagonal_index,
  output logic [1:0][14:0] diagonal_value,
  output logic context_valid,
  input  logic context_take,
  output logic context_slot,
  output logic [3:0] context_bo,
  output logic context_dup,
  output logic [7:0] context_tag,
  output logic [14:0] context_lambda,
  output logic [39:0] context_sigma2,
  output logic [15:0] context_power,
  output logic [1:0] context_pool,
  output logic active
);

  localparam int PAIRS = 18;

  // read order: the diagonal first, then pairs whose four bank writes fall in four different banks,
  // then the two pairs of (i, i + 4) entries, which write one bank twice each
  function automatic logic [11:0] pair_entries(input logic [4:0] pair);
    case (pair)
      5'd0: pair_entries = {3'd0, 3'd0, 3'd1, 3'd1};
      5'd1: pair_entries = {3'd2, 3'd2, 3'd3, 3'd3};
      5'd2: pair_entries = {3'd4, 3'd4, 3'd5, 3'd5};
      5'd3: pair_entries = {3'd6, 3'd6, 3'd7, 3'd7};
      5'd4: pair_entries = {3'd0, 3'd1, 3'd2, 3'd3};
      5'd5: pair_entries = {3'd0, 3'd5, 3'd2, 3'd7};
      5'd6: pair_entries = {3'd1, 3'd4, 3'd3, 3'd6};
      5'd7: pair_entries = {3'd4, 3'd5, 3'd6, 3'd7};
      5'd8: pair_entries = {3'd0, 3'd2, 3'd1, 3'd3};
      5'd9: pair_entries = {3'd0, 3'd6, 3'd1, 3'd7};
      5'd10: pair_entries = {3'd2, 3'd4, 3'd3, 3'd5};
      5'd11: pair_entries = {3'd4, 3'd6, 3'd5, 3'd7};
      5'd12: pair_entries = {3'd0, 3'd3, 3'd1, 3'd2};
      5'd13: pair_entries = {3'd0, 3'd7, 3'd1, 3'd6};
      5'd14: pair_entries = {3'd3, 3'd4, 3'd2, 3'd5};
      5'd15: pair_entries = {3'd4, 3'd7, 3'd5, 3'd6};
      5'd16: pair_entries = {3'd0, 3'd4, 3'd1, 3'd5};
      default: pair_entries = {3'd2, 3'd6, 3'd3, 3'd7};
    endcase
  endfunction

  // group registers
  logic loaded;
  logic finished;
  logic [7:0][4:0] users;
  logic [4:0] pair;
  logic second_half;
  logic [15:0] magnitude;
  logic [32:0] lambda_pool;
  logic [31:0] sigma2_raw;
  logic [4:0] exponent;

  assign group_ready = !loaded;
  assign reciprocal_start = group_valid && !loaded;

  always_ff @(posedge clk) begin
    if (group_valid && !loaded) begin
      users <= group_users;
      context_tag <= group_tag;
      lambda_pool <= group_lambda;
      sigma2_raw <= group_sigma2;
      exponent <= group_exponent;
      context_power <= group_power;
      context_pool <= group_pool;
    end
  end

  // entries of the current pair
  logic [1:0][2:0] entry_row;
  logic [1:0][2:0] entry_col;
  logic [1:0] entry_sram;
  logic [1:0][7:0] entry_address;
  logic [1:0] entry_half;
  logic [1:0] entry_swap;
  logic [1:0] entry_dup;

  always_comb begin
    logic [11:0] positions;
    logic [4:0] user_row;
    logic [4:0] user_col;
    logic [4:0] low_user;
    logic [4:0] high_user;
    positions = pair_entries(pair);
    for (int e = 0; e < 2; e++) begin
      entry_row[e] = positions[11 - 6*e -: 3];
      entry_col[e] = positions[8 - 6*e -: 3];
      user_row = users[entry_row[e]];
      user_col = users[entry_col[e]];
      low_user = user_row < user_col ? user_row : user_col;
      high_user = user_row < user_col ? user_col : user_row;
      entry_sram[e] = low_user[0];
      entry_address[e] = {low_user[4:1], high_user[4:1]};
      entry_half[e] = high_user[0];
      entry_swap[e] = user_row > user_col;
      entry_dup[e] = user_row == user_col && entry_row[e] != entry_col[e];
    end
  end

  // write candidates A_ij and A_ji
  logic [3:0] candidate_valid;
  logic [3:0][1:0] candidate_bank;
  logic [3:0][2:0] candidate_row;
  logic [3:0] candidate_half;
  logic [3:0][31:0] candidate_data;
  logic [3:0] candidate_granted;
  logic candidates_clear;

  always_comb begin
    logic [3:0] bank_taken;
    bank_taken = bank_busy;
    for (int k = 0; k < 4; k++) begin
      candidate_granted[k] = candidate_valid[k] && !bank_taken[candidate_bank[k]];
      if (candidate_valid[k]) begin
        bank_taken[candidate_bank[k]] = 1'b1;
      end
    end
  end

  assign candidates_clear = (candidate_valid & ~candidate_granted) == '0;

  always_comb begin
    bank_write = '0;
    bank_write_address = '0;
    bank_write_half = '0;
    bank_write_data = '0;
    for (int k = 3; k >= 0; k--) begin
      if (candidate_granted[k]) begin
        bank_write[candidate_bank[k]] = 1'b1;
        bank_write_address[candidate_bank[k]] = {context_slot ? 3'd3 : 3'd0, candidate_row[k]};
        bank_write_half[candidate_bank[k]] = candidate_half[k];
        bank_write_data[candidate_bank[k]] = candidate_data[k];
      end
    end
  end

  // read issue
  // the Gram store holds its read data until the next read, so a read waits while the data in hand cannot move on
  logic pending;
  logic [1:0] pending_entry;
  logic [1:0][2:0] pending_row;
  logic [1:0][2:0] pending_col;
  logic [1:0] pending_sram;
  logic [1:0] pending_half;
  logic [1:0] pending_swap;
  logic [1:0] pending_dup;
  logic pending_move;
  logic issue;
  logic [1:0] issue_entry;
  logic reading;

  // raw entries, registered straight from the Gram store
  logic [1:0] raw_entry;
  logic [1:0][2:0] raw_row;
  logic [1:0][2:0] raw_col;
  logic [1:0] raw_swap;
  logic [1:0] raw_dup;
  logic raw_diagonal;
  logic [1:0][15:0] raw_real;
  logic [1:0][15:0] raw_imag;
  logic raw_move;
  logic scaled;

  // the diagonal pairs come first and only feed the group shift, while the other entries wait for it
  assign reading = loaded && pair != 5'(PAIRS);
  assign raw_move = raw_entry != '0 && (raw_diagonal || (scaled && candidates_clear));
  assign pending_move = pending && (raw_entry == '0 || raw_move);
  assign issue = reading && (!pending || pending_move);

  always_comb begin
    if (second_half) begin
      issue_entry = 2'b10;
    end else if (entry_sram[0] != entry_sram[1]) begin
      issue_entry = 2'b11;
    end else begin
      issue_entry = 2'b01;
    end
  end

  always_comb begin
    gs_read = '0;
    gs_read_address = '0;
    for (int e = 0; e < 2; e++) begin
      if (issue && issue_entry[e]) begin
        gs_read[entry_sram[e]] = 1'b1;
        gs_read_address[entry_sram[e]] = entry_address[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_entry <= issue_entry;
      pending_row <= entry_row;
      pending_col <= entry_col;
      pending_sram <= entry_sram;
      pending_half <= entry_half;
      pending_swap <= entry_swap;
      pending_dup <= entry_dup;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_move) begin
      raw_row <= pending_row;
      raw_col <= pending_col;
      raw_swap <= pending_swap;
      raw_dup <= pending_dup;
      raw_diagonal <= pending_row[0] == pending_col[0];
      for (int e = 0; e < 2; e++) begin
        logic [63:0] sram_word;
        logic [31:0] word;
        sram_word = pending_sram[e] ? gs_read_data[1] : gs_read_data[0];
        word = pending_half[e] ? sram_word[63:32] : sram_word[31:0];
        raw_real[e] <= word[15:0];
        raw_imag[e] <= word[31:16];
      end
    end
  end

  // diagonals and their maximum
  logic [7:0][14:0] diagonal_raw;
  logic [14:0] diagonal_largest;
  logic [3:0] diagonal_count;
  logic [14:0] largest_next;
  logic [1:0][14:0] raw_value;

  assign raw_value = {raw_real[1][14:0], raw_real[0][14:0]};

  always_comb begin
    largest_next = diagonal_largest;
    for (int e = 0; e < 2; e++) begin
      if (raw_entry[e] && raw_value[e] > largest_next) begin
        largest_next = raw_value[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_move && raw_diagonal) begin
      for (int e = 0; e < 2; e++) begin
        if (raw_entry[e]) begin
          diagonal_raw[raw_row[e]] <= raw_value[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && !loaded) begin
      diagonal_largest <= '0;
      diagonal_count <= '0;
    end else if (raw_move && raw_diagonal) begin
      diagonal_largest <= largest_next;
      diagonal_count <= diagonal_count + 4'(raw_entry[0]) + 4'(raw_entry[1]);
    end
  end

  // group shift t, the smallest with R(S, t) <= 32767 for S = largest diagonal + lambda.
  // R(S, t) <= 32767 holds exactly when S >> (t - 1) < 65535, or S < 32768 for t = 0.
  logic [4:0] scale_step;
  logic [33:0] largest_sum;
  logic [4:0] shift;
  logic [4:0] shift_found;

  always_comb begin
    shift_found = 5'd19;
    for (int t = 19; t > 0; t--) begin
      if ((largest_sum >> (t - 1)) < 34'd65535) begin
        shift_found = 5'(t);
      end
    end
    if (largest_sum < 34'd32768) begin
      shift_found = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (group_valid && !loaded)) begin
      scale_step <= '0;
      scaled <= 1'b0;
    end else begin
      scale_step <= {scale_step[3:0], diagonal_count == 4'd8 && scale_step == '0 && !scaled};
      if (scale_step[2]) begin
        scaled <= 1'b1;
      end
    end
  end

  // rounding offsets for R(x, t) and R(-x, t) on 16-bit entries, which are 0 for every t from 16 up
  logic [15:0] round_half;
  logic [15:0] round_half_below;
  logic [16:0] round_half_above;
  logic [4:0] round_shift;
  logic round_exact;
  logic [33:0] lambda_half;
  logic signed [6:0] sigma2_shift;
  logic [32:0] sigma2_half;
  logic [39:0] sigma2_shifted;

  assign sigma2_shifted = (sigma2_shift > 7'sd0) ? 40'(sigma2_half >> sigma2_shift) : 40'(sigma2_half) << (-sigma2_shift);

  always_ff @(posedge clk) begin
    if (scale_step[0]) begin
      largest_sum <= 34'(diagonal_largest) + 34'(lambda_pool);
    end
    if (scale_step[1]) begin
      shift <= shift_found;
    end
    if (scale_step[2]) begin
      round_exact <= shift == 5'd0;
      round_shift <= shift > 5'd16 ? 5'd16 : shift;
      round_half <= shift == 5'd0 ? 16'd0 : 16'(17'd1 << (shift > 5'd16 ? 5'd15 : shift - 5'd1));
      round_half_below <= shift == 5'd0 ? 16'd0 : 16'((17'd1 << (shift > 5'd16 ? 5'd15 : shift - 5'd1)) - 17'd1);
      round_half_above <= shift == 5'd0 ? 17'd1 : (17'd1 << (shift > 5'd16 ? 5'd15 : shift - 5'd1)) + 17'd1;
      lambda_half <= 34'(lambda_pool) + (shift == 5'd0 ? 34'd0 : 34'd1 << (shift - 5'd1));
      sigma2_shift <= 7'(exponent) + 7'(shift) - 7'sd8;
    end
    if (scale_step[3]) begin
      context_lambda <= 15'(lambda_half >> shift);
      sigma2_half <= (sigma2_shift > 7'sd0) ? 33'(sigma2_raw) + (33'd1 << (sigma2_shift - 7'sd1)) : 33'(sigma2_raw);
    end
    if (scale_step[4]) begin
      context_sigma2 <= sigma2_shifted;
    end
  end

  // regularized diagonals a_i = R(Gm_uu + lambda, t), two a cycle to the reciprocal unit.
  // they never saturate, because each is at most R(S, t).
  logic [2:0] diagonal_step;
  logic [1:0] diagonal_pair;
  logic diagonal_summed;
  logic [1:0][2:0] summed_index;
  logic [1:0][33:0] diagonal_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || (group_valid && !loaded)) begin
      diagonal_step <= '0;
      diagonal_summed <= 1'b0;
    end else begin
      if (scale_step[2]) begin
        diagonal_step <= 3'd4;
      end else if (diagonal_step != '0) begin
        diagonal_step <= diagonal_step - 3'd1;
      end
      diagonal_summed <= diagonal_step != '0;
    end
  end

  assign diagonal_pair = 2'(3'd4 - diagonal_step);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      diagonal_sum[e] <= 34'(diagonal_raw[{diagonal_pair, 1'(e)}]) + lambda_half;
      summed_index[e] <= {diagonal_pair, 1'(e)};
      diagonal_index[e] <= summed_index[e];
      diagonal_value[e] <= 15'(diagonal_sum[e] >> shift);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_valid <= '0;
    end else begin
      diagonal_valid <= {2{diagonal_summed}};
    end
  end

  // off-diagonal entries of A, rounded by t, and their conjugates
  function automatic logic [15:0] round_entry(input logic [15:0] x, input logic [15:0] half_below,
                                               input logic [15:0] half, input logic exact, input logic [4:0] k);
    logic [16:0] total;
    total = {x[15], x} + {1'b0, (x[15] && !exact) ? half_below : half};
    round_entry = 16'($signed(total) >>> k);
  endfunction

  // -x is formed as ~x + 1, and the 1 merges with the offset, so that each rounding is one adder
  function automatic logic [15:0] round_negated(input logic [15:0] x, input logic [15:0] half,
                                                 input logic [16:0] half_above, input logic exact, input logic [4:0] k);
    logic [16:0] total;
    logic carry;
    carry = exact || x[15] || x == '0;
    total = {~x[15], ~x} + (carry ? half_above : {1'b0, half});
    round_negated = 16'($signed(total) >>> k);
  endfunction

  logic [3:0] load_valid;
  logic [3:0][1:0] load_bank;
  logic [3:0][2:0] load_row;
  logic [3:0] load_half;
  logic [3:0][31:0] load_data;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [15:0] real_part;
    logic [15:0] imag_part;
    logic [15:0] imag_negated;
    logic [31:0] upper;
    logic [31:0] lower;

    assign real_part = round_entry(raw_real[e], round_half_below, round_half, round_exact, round_shift);
    assign imag_part = round_entry(raw_imag[e], round_half_below, round_half, round_exact, round_shift);
    assign imag_negated = round_negated(raw_imag[e], round_half, round_half_above, round_exact, round_shift);

    always_comb begin
      if (raw_dup[e]) begin
        upper = {16'd0, real_part};
        lower = upper;
      end else if (raw_swap[e]) begin
        upper = {imag_negated, real_part};
        lower = {imag_part, real_part};
      end else begin
        upper = {imag_part, real_part};
        lower = {imag_negated, real_part};
      end
    end

    assign load_valid[2*e] = raw_entry[e];
    assign load_bank[2*e] = raw_col[e][1:0];
    assign load_row[2*e] = raw_row[e];
    assign load_half[2*e] = raw_col[e][2];
    assign load_data[2*e] = upper;
    assign load_valid[2*e+1] = raw_entry[e];
    assign load_bank[2*e+1] = raw_row[e][1:0];
    assign load_row[2*e+1] = raw_col[e];
    assign load_half[2*e+1] = raw_row[e][2];
    assign load_data[2*e+1] = lower;
  end

  always_ff @(posedge clk) begin
    if (raw_move && !raw_diagonal) begin
      candidate_bank <= load_bank;
      candidate_row <= load_row;
      candidate_half <= load_half;
      candidate_data <= load_data;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      finished <= 1'b0;
      pending <= 1'b0;
      raw_entry <= '0;
      candidate_valid <= '0;
      context_slot <= 1'b0;
      pair <= '0;
      second_half <= 1'b0;
    end else begin
      if (raw_move && !raw_diagonal) begin
        candidate_valid <= load_valid;
      end else begin
        candidate_valid <= candidate_valid & ~candidate_granted;
      end

      if (pending_move) begin
        raw_entry <= pending_entry;
      end else if (raw_move) begin
        raw_entry <= '0;
      end

      if (issue) begin
        pending <= 1'b1;
      end else if (pending_move) begin
        pending <= 1'b0;
      end

      if (issue) begin
        if (issue_entry[1]) begin
          pair <= pair + 5'd1;
          second_half <= 1'b0;
        end else begin
          second_half <= 1'b1;
        end
      end

      if (group_valid && !loaded) begin
        loaded <= 1'b1;
        pair <= '0;
        second_half <= 1'b0;
      end

      if (loaded && !reading && !pending && raw_entry == '0 && candidate_valid == '0) begin
        finished <= 1'b1;
      end

      if (context_take) begin
        loaded <= 1'b0;
        finished <= 1'b0;
        context_slot <= !context_slot;
      end
    end
  end

  // flags and the largest off-diagonal component, taken from the rounded entries
  logic [1:0][15:0] candidate_magnitude;

  for (genvar e = 0; e < 2; e++) begin : g_magnitude
    logic [15:0] real_part;
    logic [15:0] imag_part;

    assign real_part = candidate_data[2*e][15:0];
    assign imag_part = candidate_data[2*e][31:16];
    assign candidate_magnitude[e] = (real_part[15] ? -real_part : real_part) | (imag_part[15] ? -imag_part : imag_part);
  end

  always_ff @(posedge clk) begin
    if (group_valid && !loaded) begin
      magnitude <= '0;
      context_dup <= 1'b0;
    end else begin
      magnitude <= magnitude | (candidate_valid[0] ? candidate_magnitude[0] : '0) | (candidate_valid[2] ? candidate_magnitude[1] : '0);
      if (raw_move && !raw_diagonal) begin
        context_dup <= context_dup | |(raw_entry & raw_dup);
      end
    end
  end

  logic [3:0] magnitude_bits;

  always_comb begin
    magnitude_bits = '0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude[b]) begin
        magnitude_bits = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    context_bo <= magnitude_bits;
  end

  assign context_valid = finished;
  assign active = (loaded && !finished) || group_valid;

endmodule
