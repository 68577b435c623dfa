module gre_gather (
  input  logic clk,
  input  logic rst_n,
  input  logic group_valid,
  output logic group_ready,
  input  logic [39:0] group_users,
  input  logic [7:0] group_tag,
  input  logic [14:0] group_lambda,
  input  logic [23:0] group_sigma2,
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
  output logic context_overflow,
  output logic [7:0] context_tag,
  output logic [14:0] context_lambda,
  output logic [23:0] context_sigma2,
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

  assign group_ready = !loaded;
  assign reciprocal_start = group_valid && !loaded;

  always_ff @(posedge clk) begin
    if (group_valid && !loaded) begin
      users <= group_users;
      context_tag <= group_tag;
      context_lambda <= group_lambda;
      context_sigma2 <= group_sigma2;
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
  logic accept;
  logic issue;
  logic [1:0] issue_entry;
  logic reading;

  assign reading = loaded && pair != 5'(PAIRS);
  assign accept = candidates_clear;
  assign issue = reading && (!pending || accept);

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

  // entries of A from the Gram words
  logic [3:0] load_valid;
  logic [3:0][1:0] load_bank;
  logic [3:0][2:0] load_row;
  logic [3:0] load_half;
  logic [3:0][31:0] load_data;
  logic [1:0] load_diagonal;
  logic [1:0][14:0] load_value;
  logic [1:0] load_saturated;
  logic [1:0][15:0] load_magnitude;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [63:0] sram_word;
    logic [31:0] word;
    logic [15:0] real_part;
    logic [15:0] imag_part;
    logic [15:0] imag_negated;
    logic [15:0] real_magnitude;
    logic [15:0] imag_magnitude;
    logic [16:0] sum;
    logic diagonal;
    logic [31:0] upper;
    logic [31:0] lower;

    assign sram_word = pending_sram[e] ? gs_read_data[1] : gs_read_data[0];
    assign word = pending_half[e] ? sram_word[63:32] : sram_word[31:0];
    assign real_part = word[15:0];
    assign imag_part = word[31:16];
    assign imag_negated = -imag_part;
    assign real_magnitude = real_part[15] ? -real_part : real_part;
    assign imag_magnitude = imag_part[15] ? imag_negated : imag_part;
    assign sum = {1'b0, real_part} + {2'b0, context_lambda};
    assign diagonal = pending_row[e] == pending_col[e];

    assign load_diagonal[e] = pending_entry[e] && diagonal;
    assign load_saturated[e] = load_diagonal[e] && sum > 17'd32767;
    assign load_value[e] = sum > 17'd32767 ? 15'd32767 : sum[14:0];

    always_comb begin
      load_magnitude[e] = '0;
      if (diagonal) begin
        upper = {16'd0, 1'b0, load_value[e]};
        lower = upper;
      end else if (pending_dup[e]) begin
        upper = {16'd0, real_part};
        lower = upper;
        load_magnitude[e] = real_magnitude;
      end else if (pending_swap[e]) begin
        upper = {imag_negated, real_part};
        lower = {imag_part, real_part};
        load_magnitude[e] = real_magnitude | imag_magnitude;
      end else begin
        upper = {imag_part, real_part};
        lower = {imag_negated, real_part};
        load_magnitude[e] = real_magnitude | imag_magnitude;
      end
    end

    assign load_valid[2*e] = pending_entry[e];
    assign load_bank[2*e] = pending_col[e][1:0];
    assign load_row[2*e] = pending_row[e];
    assign load_half[2*e] = pending_col[e][2];
    assign load_data[2*e] = upper;
    assign load_valid[2*e+1] = pending_entry[e] && !diagonal;
    assign load_bank[2*e+1] = pending_row[e][1:0];
    assign load_row[2*e+1] = pending_col[e];
    assign load_half[2*e+1] = pending_row[e][2];
    assign load_data[2*e+1] = lower;
  end

  always_ff @(posedge clk) begin
    if (pending && accept) begin
      candidate_bank <= load_bank;
      candidate_row <= load_row;
      candidate_half <= load_half;
      candidate_data <= load_data;
    end
    for (int e = 0; e < 2; e++) begin
      diagonal_index[e] <= pending_row[e];
      diagonal_value[e] <= load_value[e];
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      finished <= 1'b0;
      pending <= 1'b0;
      candidate_valid <= '0;
      diagonal_valid <= '0;
      context_slot <= 1'b0;
      pair <= '0;
      second_half <= 1'b0;
    end else begin
      diagonal_valid <= (pending && accept) ? load_diagonal : 2'b00;

      if (pending && accept) begin
        candidate_valid <= load_valid;
      end else begin
        candidate_valid <= candidate_valid & ~candidate_granted;
      end

      if (issue) begin
        pending <= 1'b1;
      end else if (accept) begin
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

      if (loaded && !reading && !pending && candidate_valid == '0) begin
        finished <= 1'b1;
      end

      if (context_take) begin
        loaded <= 1'b0;
        finished <= 1'b0;
        context_slot <= !context_slot;
      end
    end
  end

  // flags and the largest off-diagonal component
  always_ff @(posedge clk) begin
    if (group_valid && !loaded) begin
      magnitude <= '0;
      context_dup <= 1'b0;
      context_overflow <= 1'b0;
    end else if (pending && accept) begin
      magnitude <= magnitude | (pending_entry[0] ? load_magnitude[0] : '0) | (pending_entry[1] ? load_magnitude[1] : '0);
      context_dup <= context_dup | |(pending_entry & pending_dup);
      context_overflow <= context_overflow | |load_saturated;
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
