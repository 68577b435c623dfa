module gre_series
  import gre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic build_busy,
  input  logic gather_ready,
  input  logic reciprocal_ready,
  output logic context_take,
  input  logic context_slot,
  input  logic [3:0] context_bo,
  input  logic context_dup,
  input  logic [7:0] context_tag,
  input  logic [14:0] context_lambda,
  input  logic [39:0] context_sigma2,
  input  logic [15:0] context_power,
  input  logic [1:0] context_pool,
  input  logic [7:0][14:0] reciprocal,
  input  logic [4:0] reciprocal_exponent,
  input  logic reciprocal_zero,
  output logic [3:0] bank_read,
  output logic [5:0] bank_read_address,
  input  logic [3:0][63:0] bank_read_data,
  output logic [3:0] bank_write,
  output logic [3:0][5:0] bank_write_address,
  output logic [3:0] bank_write_half,
  output logic [3:0][31:0] bank_write_data,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][31:0] lane_row,
  output logic [LANES-1:0][31:0] lane_col,
  output logic [LANES-1:0][1:0] lane_op,
  output logic [LANES-1:0][39:0] lane_preload_i,
  output logic [LANES-1:0][39:0] lane_preload_q,
  output logic [LANES-1:0] lane_last,
  output logic [LANES-1:0][6:0] lane_shift,
  output logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_tag,
  input  logic [LANES-1:0] lane_out_valid,
  input  logic [LANES-1:0][39:0] lane_out_acc_i,
  input  logic [LANES-1:0][31:0] lane_out_round,
  input  logic [LANES-1:0] lane_out_sat,
  input  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_out_tag,
  output logic group_start,
  output logic [14:0] group_lambda,
  output logic [39:0] group_sigma2,
  output logic [15:0] group_power,
  output logic signed [7:0] group_fz,
  output logic [7:0] group_tag,
  output logic [1:0] group_pool,
  output logic [5:0] group_flags,
  output logic [LANES-1:0] z_valid,
  output logic [LANES-1:0][31:0] z_entry,
  output logic [LANES-1:0][2:0] z_row,
  output logic [LANES-1:0][2:0] z_col,
  output logic z_overflow
);

  // lane l computes columns l, l + LANES and so on
  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam int PASS_WIDTH = PASSES > 2 ? 2 : 1;
  localparam logic [PASS_WIDTH-1:0] LAST_PASS = PASS_WIDTH'(PASSES - 1);

  // every result is in its bank before the next step reads it, so the gaps serve only the group constants.
  // lane 0 squares xm in the last gap slot before the first W fetch, and kW is then ready when the first
  // W product with last issues. xm is final three cycles after the last X result.
  localparam logic [3:0] GAP_X_TO_W = 4'd9;

  // the group start carries DOM and must come before the first Z entry
  localparam logic [3:0] GAP_W_TO_Z = 4'd2;

  // step codes, also carried in the lane tag
  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_X = 2'd1;
  localparam logic [1:0] STEP_W = 2'd2;
  localparam logic [1:0] STEP_Z = 2'd3;

  localparam logic [6:0] SHIFT_Z = 7'd14;

  // group context, taken from the gather and the reciprocal unit
  logic slot;
  logic [7:0][14:0] inverse;
  logic [4:0] exponent_d;
  logic signed [6:0] shift_x;
  logic [4:0] exponent_x;
  logic [6:0] shift_w;
  logic [39:0] identity;
  logic [14:0] largest;
  logic flag_dup;
  logic flag_zero;
  logic overflow;
  logic [7:0] tag;
  logic [14:0] lambda;
  logic [39:0] sigma2;
  logic [15:0] power;
  logic [1:0] pool;
  logic [1:0] step;

  logic signed [6:0] shift_x_next;
  logic signed [6:0] bo_minus_one;
  logic signed [6:0] exponent_d_minus_18;

  assign context_take = step == STEP_IDLE && gather_ready && reciprocal_ready && !build_busy;

  // kX = max(bo - 1, fD - 18), fX = fD - kX
  assign bo_minus_one = 7'(context_bo) - 7'sd1;
  assign exponent_d_minus_18 = 7'(reciprocal_exponent) - 7'sd18;
  assign shift_x_next = bo_minus_one > exponent_d_minus_18 ? bo_minus_one : exponent_d_minus_18;

  always_ff @(posedge clk) begin
    if (context_take) begin
      slot <= context_slot;
      inverse <= reciprocal;
      exponent_d <= reciprocal_exponent;
      shift_x <= shift_x_next;
      flag_dup <= context_dup;
      flag_zero <= reciprocal_zero;
      tag <= context_tag;
      lambda <= context_lambda;
      sigma2 <= context_sigma2;
      power <= context_power;
      pool <= context_pool;
    end
  end

  // fX, identity and DOM threshold
  logic [39:0] dominance_threshold;

  always_ff @(posedge clk) begin
    exponent_x <= 5'(7'(exponent_d) - shift_x);
    identity <= 40'd1 << {exponent_x, 1'b0};
    dominance_threshold <= 40'd3 << {exponent_x, 1'b0};
  end

  // read sequence
  logic [2:0] row;
  logic [PASS_WIDTH-1:0] pass;
  logic [2:0] product;
  logic fetch;
  logic [3:0] gap;
  logic [2:0] slot_base;
  logic reading;

  assign slot_base = slot ? 3'd3 : 3'd0;
  assign reading = step != STEP_IDLE && gap == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      row <= '0;
      pass <= '0;
      product <= '0;
      fetch <= 1'b0;
      gap <= '0;
    end else if (gap != '0) begin
      gap <= gap - 4'd1;
    end else begin
      case (step)
        STEP_X, STEP_Z: begin
          if (pass == LAST_PASS) begin
            pass <= '0;
            row <= row + 3'd1;
            if (row == 3'd7) begin
              step <= step == STEP_X ? STEP_W : STEP_IDLE;
              fetch <= 1'b1;
              gap <= step == STEP_X ? GAP_X_TO_W : 4'd0;
            end
          end else begin
            pass <= pass + 1'b1;
          end
        end
        STEP_W: begin
          if (fetch) begin
            fetch <= 1'b0;
          end else if (product != 3'd7) begin
            product <= product + 3'd1;
          end else begin
            product <= '0;
            if (pass != LAST_PASS) begin
              pass <= pass + 1'b1;
            end else begin
              pass <= '0;
              row <= row + 3'd1;
              fetch <= 1'b1;
              if (row == 3'd7) begin
                step <= STEP_Z;
                fetch <= 1'b0;
                gap <= GAP_W_TO_Z;
              end
            end
          end
        end
        default: begin
          if (context_take) begin
            step <= STEP_X;
            row <= '0;
            pass <= '0;
            product <= '0;
            fetch <= 1'b0;
          end
        end
      endcase
    end
  end

  // bank reads, one word address for all four banks
  always_comb begin
    bank_read = reading ? 4'b1111 : 4'b0000;
    case (step)
      STEP_X: bank_read_address = {slot_base, row};
      STEP_W: bank_read_address = {slot_base + 3'd1, fetch ? row : product};
      default: bank_read_address = {slot_base + 3'd2, row};
    endcase
  end

  // issue stage, with the bank data
  logic issue_valid;
  logic [1:0] issue_step;
  logic issue_fetch;
  logic [2:0] issue_row;
  logic [PASS_WIDTH-1:0] issue_pass;
  logic [2:0] issue_product;
  logic issue_slot;
  logic issue_square;
  logic [15:0] issue_inverse_negated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_square <= 1'b0;
    end else begin
      issue_valid <= reading;
      issue_square <= step == STEP_W && gap == 4'd1;
    end
    issue_step <= step;
    issue_fetch <= step == STEP_W && fetch;
    issue_row <= row;
    issue_pass <= pass;
    issue_product <= product;
    issue_slot <= slot;
    issue_inverse_negated <= -{1'b0, inverse[row]};
  end

  // row register
  logic [7:0][31:0] row_entry;

  for (genvar c = 0; c < 8; c++) begin : g_row_entry
    always_ff @(posedge clk) begin
      if (issue_valid && issue_fetch) begin
        row_entry[c] <= bank_read_data[c % 4][32 * (c / 4) +: 32];
      end
    end
  end

  // lane commands
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] column;
    logic [31:0] column_entry;
    logic [31:0] row_own;
    logic [39:0] shifted_i;
    logic [39:0] shifted_q;
    logic diagonal;

    // every lane shifts its preload by its own copy of fX, to keep the shifters off one heavily loaded register
    (* keep *) logic [4:0] lane_exponent;

    always_ff @(posedge clk) begin
      lane_exponent <= exponent_x;
    end

    if (LANES == 4) begin : g_fixed
      assign column = {1'b0, issue_pass[0], 2'(l)};
      assign column_entry = issue_pass[0] ? bank_read_data[l][63:32] : bank_read_data[l][31:0];
    end else begin : g_dealt
      logic [63:0] word;
      assign column = 4'(issue_pass * LANES + l);
      assign word = bank_read_data[column[1:0]];
      assign column_entry = column[2] ? word[63:32] : word[31:0];
    end

    assign diagonal = issue_row == column[2:0];
    assign row_own = row_entry[column[2:0]];
    assign shifted_i = 40'($signed(row_own[15:0])) << lane_exponent;
    assign shifted_q = 40'($signed(row_own[31:16])) << lane_exponent;

    always_comb begin
      lane_valid[l] = issue_valid && !issue_fetch && !column[3];
      lane_row[l] = row_entry[issue_product];
      lane_col[l] = column_entry;
      lane_op[l] = LANE_CLEAR;
      lane_last[l] = 1'b1;
      lane_shift[l] = SHIFT_Z;
      lane_tag[l] = LANE_TAG_WIDTH'({issue_step, issue_slot, issue_row, column[2:0]});
      lane_preload_i[l] = diagonal ? identity : shifted_i;
      lane_preload_q[l] = diagonal ? '0 : shifted_q;
      case (issue_step)
        STEP_X: begin
          lane_row[l] = diagonal ? '0 : {16'd0, issue_inverse_negated};
          lane_shift[l] = shift_x;
        end
        STEP_W: begin
          lane_op[l] = issue_product == 3'd0 ? LANE_PRELOAD : LANE_ACC;
          lane_last[l] = issue_product == 3'd7;
          lane_shift[l] = shift_w;
        end
        default: begin
          lane_row[l] = {17'd0, inverse[column[2:0]]};
        end
      endcase

      // xm squared on lane 0, tagged with the idle step
      if (l == 0 && issue_square) begin
        lane_valid[l] = 1'b1;
        lane_row[l] = {17'd0, largest};
        lane_col[l] = {17'd0, largest};
        lane_op[l] = LANE_CLEAR;
        lane_last[l] = 1'b1;
        lane_tag[l] = '0;
      end
    end
  end

  // lane results
  logic [LANES-1:0] result_x;
  logic [LANES-1:0] result_w;
  logic [LANES-1:0] result_z;
  logic [LANES-1:0][2:0] result_row;
  logic [LANES-1:0][2:0] result_col;
  logic [LANES-1:0][5:0] result_address;
  logic [LANES-1:0] result_last_w;

  // a local copy of the lane ownership keeps the build's busy net out of the result decode
  logic lanes_owned;

  always_ff @(posedge clk) begin
    lanes_owned <= !build_busy;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_result
    logic [1:0] result_step;
    logic result_slot;

    assign result_step = lane_out_tag[l][8:7];
    assign result_slot = lane_out_tag[l][6];
    assign result_row[l] = lane_out_tag[l][5:3];
    assign result_col[l] = lane_out_tag[l][2:0];
    assign result_x[l] = lane_out_valid[l] && lanes_owned && result_step == STEP_X;
    assign result_w[l] = lane_out_valid[l] && lanes_owned && result_step == STEP_W;
    assign result_z[l] = lane_out_valid[l] && lanes_owned && result_step == STEP_Z;
    assign result_last_w[l] = result_row[l] == 3'd7 && result_col[l] == 3'd7;
    assign result_address[l] = {(result_slot ? 3'd3 : 3'd0) + (result_x[l] ? 3'd1 : 3'd2), result_row[l]};
  end

  if (LANES == 4) begin : g_write_fixed
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign bank_write[b] = result_x[b] || result_w[b];
      assign bank_write_address[b] = result_address[b];
      assign bank_write_half[b] = result_col[b][2];
      assign bank_write_data[b] = lane_out_round[b];
    end
  end else begin : g_write_dealt
    always_comb begin
      bank_write = '0;
      bank_write_address = '0;
      bank_write_half = '0;
      bank_write_data = '0;
      for (int l = 0; l < LANES; l++) begin
        if (result_x[l] || result_w[l]) begin
          bank_write[result_col[l][1:0]] = 1'b1;
          bank_write_address[result_col[l][1:0]] = result_address[l];
          bank_write_half[result_col[l][1:0]] = result_col[l][2];
          bank_write_data[result_col[l][1:0]] = lane_out_round[l];
        end
      end
    end
  end

  assign z_valid = result_z;
  assign z_entry = lane_out_round;
  assign z_row = result_row;
  assign z_col = result_col;

  // xm and kW
  logic [LANES-1:0][1:0][14:0] result_magnitude;
  logic [1:0][14:0] pair_largest;
  logic [1:0][14:0] pair_largest_next;
  logic [14:0] largest_next;
  logic [29:0] largest_square;
  logic [37:0] bound_base;
  logic [37:0] w_bound;
  logic [5:0] w_bound_bits;

  // component magnitudes, registered before any comparison
  for (genvar l = 0; l < LANES; l++) begin : g_magnitude
    logic [14:0] real_magnitude;
    logic [14:0] imag_magnitude;

    // a stored component is never -32768, so its magnitude fits in 15 bits
    assign real_magnitude = lane_out_round[l][15] ? -lane_out_round[l][14:0] : lane_out_round[l][14:0];
    assign imag_magnitude = lane_out_round[l][31] ? -lane_out_round[l][30:16] : lane_out_round[l][30:16];

    always_ff @(posedge clk) begin
      if (context_take) begin
        result_magnitude[l] <= '0;
      end else if (result_x[l]) begin
        result_magnitude[l] <= {imag_magnitude, real_magnitude};
      end
    end
  end

  // maximum over each pair of lanes
  logic [29:0] candidates [4];
  logic [14:0] level_one [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidates[k] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      candidates[l] = result_magnitude[l];
    end
    for (int k = 0; k < 4; k++) begin
      level_one[k] = candidates[k][14:0] > candidates[k][29:15] ? candidates[k][14:0] : candidates[k][29:15];
    end
    for (int p = 0; p < 2; p++) begin
      pair_largest_next[p] = level_one[2*p] > level_one[2*p+1] ? level_one[2*p] : level_one[2*p+1];
    end
  end

  always_ff @(posedge clk) begin
    if (context_take) begin
      pair_largest <= '0;
    end else begin
      pair_largest <= pair_largest_next;
    end
  end

  // running maximum
  always_comb begin
    largest_next = pair_largest[0] > pair_largest[1] ? pair_largest[0] : pair_largest[1];
    if (largest > largest_next) begin
      largest_next = largest;
    end
  end

  always_comb begin
    w_bound_bits = '0;
    for (int b = 0; b < 38; b++) begin
      if (w_bound[b]) begin
        w_bound_bits = 6'(b + 1);
      end
    end
  end

  // the square is registered at the lane output, and the terms without it are summed while it is on its way
  logic square_result;
  logic square_taken;

  assign square_result = lane_out_valid[0] && lanes_owned && lane_out_tag[0][8:7] == STEP_IDLE;

  always_ff @(posedge clk) begin
    if (context_take) begin
      largest <= '0;
    end else begin
      largest <= largest_next;
    end
    bound_base <= identity[37:0] + (38'(largest) << exponent_x);
    square_taken <= square_result;
    if (square_result) begin
      largest_square <= lane_out_acc_i[0][29:0];
    end
    if (square_taken) begin
      w_bound <= bound_base + (38'(largest_square) << 4) - (38'(largest_square) << 1);
    end
    shift_w <= w_bound_bits > 6'd15 ? 7'(w_bound_bits - 6'd15) : 7'd0;
  end

  // DOM from the diagonal W accumulators
  logic dominance_seen;
  logic [LANES-1:0] dominance_now;
  logic [LANES-1:0] dominance_hit;

  for (genvar l = 0; l < LANES; l++) begin : g_dominance
    assign dominance_now[l] = result_w[l] && result_row[l] == result_col[l] && !lane_out_acc_i[l][39]
                            && {lane_out_acc_i[l], 1'b0} >= {1'b0, dominance_threshold};
  end

  // group flags, complete two cycles after the last W result (row 7, column 7)
  // the threshold compare has a cycle of its own, because the accumulators come from the far lanes
  logic last_w_result;
  logic last_w_seen;

  assign last_w_result = |(result_w & result_last_w);

  always_ff @(posedge clk) begin
    dominance_hit <= dominance_now;
    if (context_take) begin
      overflow <= 1'b0;
      dominance_seen <= 1'b0;
    end else begin
      overflow <= overflow || |((result_x | result_w) & lane_out_sat);
      dominance_seen <= dominance_seen || |dominance_hit;
    end
  end

  assign z_overflow = |(result_z & lane_out_sat);

  // the rate unit latches its context on the group start, which follows the last W result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_w_seen <= 1'b0;
      group_start <= 1'b0;
    end else begin
      last_w_seen <= last_w_result;
      group_start <= last_w_seen;
    end
  end

  assign group_lambda = lambda;
  assign group_sigma2 = sigma2;
  assign group_power = power;
  assign group_fz = 8'(8'(exponent_x) + 8'(exponent_x) - 8'(shift_w) + 8'(exponent_d) - 8'd14);
  assign group_tag = tag;
  assign group_pool = pool;
  assign group_flags = {overflow, dominance_seen, flag_zero, 1'b0, 1'b0, flag_dup};

endmodule
