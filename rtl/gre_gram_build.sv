module gre_gram_build #(
  parameter int LANES = gre_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic cs_released,
  output logic [4:0] pool_exponent,
  output logic [1:0] cs_read,
  output logic [1:0][7:0] cs_read_address,
  input  logic [1:0][127:0] cs_read_data,
  output logic [1:0] gs_write,
  output logic [1:0][7:0] gs_write_address,
  output logic [1:0][63:0] gs_write_data,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][31:0] lane_row,
  output logic [LANES-1:0][31:0] lane_col,
  output logic [LANES-1:0] lane_conj,
  output logic [LANES-1:0][1:0] lane_op,
  output logic [LANES-1:0] lane_last,
  output logic [LANES-1:0][6:0] lane_shift,
  output logic [LANES-1:0][gre_pkg::LANE_TAG_WIDTH-1:0] lane_tag,
  input  logic [LANES-1:0] lane_out_valid,
  input  logic [LANES-1:0][39:0] lane_out_acc_i,
  input  logic [LANES-1:0][39:0] lane_out_acc_q,
  input  logic [LANES-1:0][gre_pkg::LANE_TAG_WIDTH-1:0] lane_out_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][31:0] lane_out_round,
  input  logic [LANES-1:0] lane_out_sat
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int FIRST_HALF = LANES / 2;
  localparam int TOKEN_DELAY = 5;
  localparam logic [5:0] LAST_USER = 6'd31;
  localparam logic [5:0] LAST_STEP = 6'd63;

  typedef struct packed {
    logic [LANES-1:0] active;
    logic diagonal;
    logic first;
    logic last;
    logic [4:0] row;
    logic [5:0] base;
  } token_t;

  // round sequencer
  // a round is 64 products a lane, lane l working on user or column base + l
  logic running;
  logic diagonal;
  logic [4:0] row;
  logic [5:0] base;
  logic [5:0] step;
  logic last_round_of_row;
  logic finishing;

  assign last_round_of_row = base + 6'(LANES) > LAST_USER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      busy <= 1'b0;
      cs_released <= 1'b0;
      done <= 1'b0;
    end else begin
      cs_released <= 1'b0;
      done <= finishing;
      if (start && !busy) begin
        running <= 1'b1;
        busy <= 1'b1;
      end
      if (finishing) begin
        busy <= 1'b0;
      end
      if (running && step == LAST_STEP && last_round_of_row && !diagonal && row == 5'd30) begin
        running <= 1'b0;
        cs_released <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !busy)) begin
      diagonal <= 1'b1;
      row <= '0;
      base <= '0;
      step <= '0;
    end else if (running) begin
      step <= step + 6'd1;
      if (step == LAST_STEP) begin
        if (!last_round_of_row) begin
          base <= base + 6'(LANES);
        end else if (diagonal) begin
          diagonal <= 1'b0;
          row <= '0;
          base <= 6'd1;
        end else begin
          row <= row + 5'd1;
          base <= {1'b0, row} + 6'd2;
        end
      end
    end
  end

  // channel store reads
  // each 4-cycle period fetches one antenna group, the row word in slot 0 and a column word for
  // each lane of the half in slots 1 and 2. The second half of the lanes runs 32 antennas ahead,
  // so the two halves always read different macros
  logic [1:0] slot;
  logic [3:0] period;
  logic [1:0] half_read;
  logic [1:0][4:0] half_user;
  logic [1:0] load_row;
  logic [LANES-1:0] load_col;
  logic [1:0] load_row_1;
  logic [1:0] load_row_2;
  logic [LANES-1:0] load_col_1;
  logic [LANES-1:0] load_col_2;
  logic swap_1;
  logic swap_2;

  assign slot = step[1:0];
  assign period = step[5:2];

  for (genvar half = 0; half < 2; half++) begin : g_read
    localparam int FIRST_LANE = (half == 0) ? 0 : FIRST_HALF;
    localparam int HALF_LANES = (half == 0) ? FIRST_HALF : LANES - FIRST_HALF;
    logic [5:0] column_user;
    logic column_slot;

    assign column_user = base + 6'(FIRST_LANE) + {4'd0, slot} - 6'd1;
    assign column_slot = slot != 2'd0 && 32'(slot) <= HALF_LANES;
    assign half_read[half] = running && ((slot == 2'd0) ? !diagonal : column_slot && column_user <= LAST_USER);
    assign half_user[half] = (slot == 2'd0) ? row : column_user[4:0];
    assign load_row[half] = running && slot == 2'd0 && !diagonal;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_read <= '0;
      load_row_1 <= '0;
      load_row_2 <= '0;
      load_col_1 <= '0;
      load_col_2 <= '0;
    end else begin
      cs_read[0] <= period[3] ? half_read[1] : half_read[0];
      cs_read[1] <= period[3] ? half_read[0] : half_read[1];
      load_row_1 <= load_row;
      load_row_2 <= load_row_1;
      load_col_1 <= load_col;
      load_col_2 <= load_col_1;
    end
  end

  always_ff @(posedge clk) begin
    cs_read_address[0] <= {period[3] ? half_user[1] : half_user[0], period[2:0]};
    cs_read_address[1] <= {period[3] ? half_user[0] : half_user[1], period[2:0]};
    swap_1 <= period[3];
    swap_2 <= swap_1;
  end

  // lane commands
  // the token reaches the first lane of a half four cycles after its read slot and the
  // second lane one cycle later, which matches the row word delays
  logic [LANES-1:0] lane_active;
  token_t token;
  token_t [TOKEN_DELAY-1:0] token_delay;

  assign token.active = lane_active;
  assign token.diagonal = diagonal;
  assign token.first = step == 6'd0;
  assign token.last = step == LAST_STEP;
  assign token.row = row;
  assign token.base = base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_delay <= '0;
    end else begin
      token_delay <= {token_delay[TOKEN_DELAY-2:0], token};
    end
  end

  // row words
  // a word is loaded when its last antenna has just been used and then shifts one antenna a cycle
  logic [1:0][127:0] row_word;
  logic [1:0][31:0] row_delay_1;
  logic [1:0][31:0] row_delay_2;

  for (genvar half = 0; half < 2; half++) begin : g_row
    always_ff @(posedge clk) begin
      if (busy) begin
        if (load_row_2[half]) begin
          row_word[half] <= cs_read_data[half ^ int'(swap_2)];
        end else begin
          row_word[half] <= {32'd0, row_word[half][127:32]};
        end
        row_delay_1[half] <= row_word[half][31:0];
        row_delay_2[half] <= row_delay_1[half];
      end
    end
  end

  // column words, commands and results of each lane
  logic [LANES-1:0][127:0] col_word;
  logic [LANES-1:0] result_held;
  logic [LANES-1:0][9:0] result_tag;
  logic [LANES-1:0][39:0] result_i;
  logic [LANES-1:0][39:0] result_q;
  logic [LANES-1:0] result_take;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HALF = (lane < FIRST_HALF) ? 0 : 1;
    localparam int INDEX = (lane < FIRST_HALF) ? lane : lane - FIRST_HALF;
    token_t lane_token;
    logic [4:0] user;

    assign lane_active[lane] = running && base + 6'(lane) <= LAST_USER;
    assign load_col[lane] = lane_active[lane] && slot == 2'(INDEX + 1);

    always_ff @(posedge clk) begin
      if (busy) begin
        if (load_col_2[lane]) begin
          col_word[lane] <= cs_read_data[HALF ^ int'(swap_2)];
        end else begin
          col_word[lane] <= {32'd0, col_word[lane][127:32]};
        end
      end
    end

    assign lane_token = token_delay[3 + INDEX];
    assign user = lane_token.base[4:0] + 5'(lane);
    assign lane_valid[lane] = lane_token.active[lane];
    assign lane_col[lane] = col_word[lane][31:0];
    assign lane_row[lane] = lane_token.diagonal ? col_word[lane][31:0] : (INDEX == 0) ? row_delay_1[HALF] : row_delay_2[HALF];
    assign lane_conj[lane] = 1'b1;
    assign lane_op[lane] = lane_token.first ? gre_pkg::LANE_CLEAR : gre_pkg::LANE_ACC;
    assign lane_last[lane] = lane_token.last;
    assign lane_shift[lane] = '0;
    assign lane_tag[lane] = gre_pkg::LANE_TAG_WIDTH'({lane_token.diagonal ? user : lane_token.row, user});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_held[lane] <= 1'b0;
      end else if (lane_out_valid[lane] && busy) begin
        result_held[lane] <= 1'b1;
      end else if (result_take[lane]) begin
        result_held[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_out_valid[lane]) begin
        result_tag[lane] <= lane_out_tag[lane][9:0];
        result_i[lane] <= lane_out_acc_i[lane];
        result_q[lane] <= lane_out_acc_q[lane];
      end
    end
  end

  // result order
  // results of one round arrive within two cycles and the next round's 64 cycles later, so
  // taking the lowest held lane first gives column order. Off-diagonal entries wait for the
  // diagonal pass, which sets the exponent they are rounded with
  logic pick_valid;
  logic [9:0] pick_tag;
  logic [39:0] pick_i;
  logic [39:0] pick_q;
  logic pick_diagonal;
  logic pass_active;
  logic pass_done;
  logic [4:0] pass_user;
  logic take;

  assign result_take = take ? result_held & (~result_held + LANES'(1)) : '0;

  always_comb begin
    pick_valid = 1'b0;
    pick_tag = '0;
    pick_i = '0;
    pick_q = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (result_held[lane]) begin
        pick_valid = 1'b1;
        pick_tag = result_tag[lane];
        pick_i = result_i[lane];
        pick_q = result_q[lane];
      end
    end
  end

  assign pick_diagonal = pick_tag[9:5] == pick_tag[4:0];
  assign take = pick_valid && !pass_active && (pick_diagonal || pass_done);

  // diagonal store
  // a diagonal is kept as its 15 leading bits and their position. The pool exponent is at least
  // one more than that position, so the dropped bits never reach the rounding
  logic [31:0][4:0] diagonal_position;
  logic [31:0][14:0] diagonal_leading;
  logic [37:0] diagonal_or;
  logic [5:0] diagonal_length;
  logic exponent_due;

  // rounding shift and offsets of the next entry
  // ties round away from zero, so a negative value adds one less than the half step
  logic [4:0] entry_shift;
  logic [23:0] entry_half;
  logic [23:0] entry_below_half;

  assign entry_shift = pass_active ? pool_exponent - diagonal_position[0] : pool_exponent;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      entry_half[bit_index] = entry_shift == 5'(bit_index + 1);
      entry_below_half[bit_index] = entry_shift > 5'(bit_index + 1);
    end
  end

  // entry pipeline
  logic stage1_valid;
  logic stage1_diagonal;
  logic stage1_pass;
  logic [4:0] stage1_row;
  logic [4:0] stage1_column;
  logic [39:0] stage1_i;
  logic [39:0] stage1_q;
  logic [4:0] stage1_shift;
  logic [23:0] stage1_half;
  logic [23:0] stage1_below_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pass_active || take;
    end
  end

  always_ff @(posedge clk) begin
    stage1_shift <= entry_shift;
    stage1_half <= entry_half;
    stage1_below_half <= entry_below_half;
    if (pass_active) begin
      stage1_diagonal <= 1'b0;
      stage1_pass <= 1'b1;
      stage1_row <= pass_user;
      stage1_column <= pass_user;
      stage1_i <= {25'd0, diagonal_leading[0]};
      stage1_q <= '0;
    end else begin
      stage1_diagonal <= pick_diagonal;
      stage1_pass <= 1'b0;
      stage1_row <= pick_tag[9:5];
      stage1_column <= pick_tag[4:0];
      stage1_i <= pick_i;
      stage1_q <= pick_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      diagonal_or <= '0;
    end else if (stage1_valid && stage1_diagonal) begin
      diagonal_or <= diagonal_or | stage1_i[37:0];
    end
  end

  always_comb begin
    diagonal_length = '0;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (diagonal_or[bit_index]) begin
        diagonal_length = 6'(bit_index + 1);
      end
    end
  end

  // a diagonal goes through the shifter unrounded to find its leading bits
  logic [5:0] leading_length;
  logic [4:0] leading_position;

  always_comb begin
    leading_length = '0;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (stage1_i[bit_index]) begin
        leading_length = 6'(bit_index + 1);
      end
    end
  end

  assign leading_position = (leading_length > 6'd15) ? 5'(leading_length - 6'd15) : 5'd0;

  logic stage2_valid;
  logic stage2_diagonal;
  logic stage2_pass;
  logic [4:0] stage2_row;
  logic [4:0] stage2_column;
  logic [4:0] stage2_shift;
  logic signed [40:0] stage2_i;
  logic signed [40:0] stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_diagonal <= stage1_diagonal;
    stage2_pass <= stage1_pass;
    stage2_row <= stage1_row;
    stage2_column <= stage1_column;
    stage2_shift <= stage1_diagonal ? leading_position : stage1_shift;
    stage2_i <= {stage1_i[39], stage1_i} + {17'd0, stage1_diagonal ? 24'd0 : stage1_i[39] ? stage1_below_half : stage1_half};
    stage2_q <= {stage1_q[39], stage1_q} + {17'd0, stage1_q[39] ? stage1_below_half : stage1_half};
  end

  logic stage3_valid;
  logic stage3_diagonal;
  logic stage3_pass;
  logic [4:0] stage3_row;
  logic [4:0] stage3_column;
  logic [4:0] stage3_shift;
  logic [15:0] stage3_i;
  logic [15:0] stage3_q;

  function automatic logic [15:0] saturate(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      return 16'sd32767;
    end
    if (value < -41'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_diagonal <= stage2_diagonal;
    stage3_pass <= stage2_pass;
    stage3_row <= stage2_row;
    stage3_column <= stage2_column;
    stage3_shift <= stage2_shift;
    stage3_i <= saturate(stage2_i >>> stage2_shift);
    stage3_q <= saturate(stage2_q >>> stage2_shift);
  end

  // diagonal pass
  // the diagonals enter in user order and leave in the same order once the exponent is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_done <= 1'b0;
      exponent_due <= 1'b0;
      pool_exponent <= '0;
    end else begin
      exponent_due <= stage3_valid && stage3_diagonal && stage3_row == 5'd31;
      if (start && !busy) begin
        pass_done <= 1'b0;
      end
      if (exponent_due) begin
        pool_exponent <= (diagonal_length > 6'd14) ? 5'(diagonal_length - 6'd14) : 5'd0;
        pass_active <= 1'b1;
      end
      if (pass_active && pass_user == 5'd31) begin
        pass_active <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exponent_due) begin
      pass_user <= '0;
    end else if (pass_active) begin
      pass_user <= pass_user + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((stage3_valid && stage3_diagonal) || pass_active) begin
      diagonal_position <= {stage3_shift, diagonal_position[31:1]};
      diagonal_leading <= {stage3_i[14:0], diagonal_leading[31:1]};
    end
  end

  // gram store words
  // an odd diagonal fills a word beside a zero, and an even one waits in a queue for entry (u, u + 1)
  logic [15:0][14:0] diagonal_rounded;
  logic [31:0] low_entry;
  logic [31:0] entry;
  logic entry_valid;
  logic pairs_diagonal;
  logic word_ready;
  logic [63:0] word;
  logic [7:0] word_address;
  logic word_select;

  assign entry = {stage3_q, stage3_i};
  assign entry_valid = stage3_valid && !stage3_diagonal && !stage3_pass;
  assign pairs_diagonal = !stage3_row[0] && stage3_column == stage3_row + 5'd1;

  assign word_ready = (stage3_valid && stage3_pass && stage3_row[0]) || (entry_valid && stage3_column[0]);
  assign word_select = stage3_row[0];
  assign word_address = {stage3_row[4:1], stage3_column[4:1]};
  assign word[63:32] = entry;
  assign word[31:0] = stage3_pass ? 32'd0 : pairs_diagonal ? {17'd0, diagonal_rounded[0]} : low_entry;

  assign finishing = entry_valid && stage3_row == 5'd30 && stage3_column == 5'd31;

  always_ff @(posedge clk) begin
    if (entry_valid && !stage3_column[0]) begin
      low_entry <= entry;
    end
    if ((stage3_valid && stage3_pass && !stage3_row[0]) || (entry_valid && pairs_diagonal)) begin
      diagonal_rounded <= {stage3_i[14:0], diagonal_rounded[15:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gs_write <= '0;
    end else begin
      gs_write[0] <= word_ready && !word_select;
      gs_write[1] <= word_ready && word_select;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      gs_write_address[0] <= word_address;
      gs_write_address[1] <= word_address;
      gs_write_data[0] <= word;
      gs_write_data[1] <= word;
    end
  end

endmodule
