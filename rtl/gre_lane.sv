module gre_lane
  import gre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [31:0] in_row,
  input  logic [31:0] in_col,
  input  logic in_conj,
  input  logic [1:0] in_op,
  input  logic [39:0] in_preload_i,
  input  logic [39:0] in_preload_q,
  input  logic in_last,
  input  logic [6:0] in_shift,
  input  logic [LANE_TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic [39:0] out_acc_i,
  output logic [39:0] out_acc_q,
  output logic [31:0] out_round,
  output logic out_sat,
  output logic [LANE_TAG_WIDTH-1:0] out_tag
);

  // shifts beyond these limits give the same rounded result
  localparam int MIN_SHIFT = -16;
  localparam int MAX_SHIFT = 41;

  logic lane_clk;
  logic clock_enable;
  logic operand_valid;
  logic partial_valid;
  logic combine_valid;
  logic sum_valid;
  logic window_valid;

  // clock gate, held open through reset so the valid bits clear
  assign clock_enable = in_valid | operand_valid | partial_valid | combine_valid | sum_valid | window_valid | out_valid | ~rst_n;

  gre_clock_gate lane_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // operand registers
  // every lane keeps its own copy of the row operand, so that no register drives sixteen multipliers.
  // both operands have a second register for the cross products, which halves the load on each bit.
  (* keep *) logic [31:0] row_operand;
  (* keep *) logic [31:0] row_operand_cross;
  (* keep *) logic [31:0] col_operand;
  (* keep *) logic [31:0] col_operand_cross;
  logic operand_conj;
  logic operand_keep;
  logic operand_preload;
  logic operand_last;
  logic [6:0] operand_shift;
  logic [LANE_TAG_WIDTH-1:0] operand_tag;
  logic [39:0] preload_i;
  logic [39:0] preload_q;

  always_ff @(posedge lane_clk) begin
    row_operand <= in_row;
    row_operand_cross <= in_row;
    col_operand <= in_col;
    col_operand_cross <= in_col;
    operand_conj <= in_conj;
    operand_keep <= in_op == LANE_ACC;
    operand_preload <= in_op == LANE_PRELOAD;
    operand_last <= in_last;
    operand_shift <= in_shift;
    operand_tag <= in_tag;
  end

  // the preload is held until the accumulate uses it, so preloads must be at least three cycles apart
  always_ff @(posedge lane_clk) begin
    if (in_valid && in_op == LANE_PRELOAD) begin
      preload_i <= in_preload_i;
      preload_q <= in_preload_q;
    end
  end

  // partial products by column byte
  // index 0 is real x real, 1 imag x imag, 2 real x imag, 3 imag x real
  logic signed [15:0] factor_row [4];
  logic [15:0] factor_col [4];
  logic signed [23:0] partial_low [4];
  logic signed [23:0] partial_high [4];
  // the flags that fan out across a whole 33- or 40-bit sum are registered once for I and once for Q
  (* keep *) logic partial_conj_i;
  (* keep *) logic partial_conj_q;
  logic partial_keep;
  logic partial_preload;
  logic partial_last;
  logic [6:0] partial_shift;
  logic [LANE_TAG_WIDTH-1:0] partial_tag;

  assign factor_row[0] = row_operand[15:0];
  assign factor_col[0] = col_operand[15:0];
  assign factor_row[1] = row_operand[31:16];
  assign factor_col[1] = col_operand[31:16];
  assign factor_row[2] = row_operand_cross[15:0];
  assign factor_col[2] = col_operand_cross[31:16];
  assign factor_row[3] = row_operand_cross[31:16];
  assign factor_col[3] = col_operand_cross[15:0];

  for (genvar k = 0; k < 4; k++) begin : g_partial
    logic signed [8:0] byte_low;
    logic signed [7:0] byte_high;
    logic signed [23:0] product_low;
    logic signed [23:0] product_high;

    assign byte_low = {1'b0, factor_col[k][7:0]};
    assign byte_high = factor_col[k][15:8];
    assign product_low = factor_row[k] * byte_low;
    assign product_high = factor_row[k] * byte_high;

    always_ff @(posedge lane_clk) begin
      partial_low[k] <= product_low;
      partial_high[k] <= product_high;
    end
  end

  always_ff @(posedge lane_clk) begin
    partial_conj_i <= operand_conj;
    partial_conj_q <= operand_conj;
    partial_keep <= operand_keep;
    partial_preload <= operand_preload;
    partial_last <= operand_last;
    partial_shift <= operand_shift;
    partial_tag <= operand_tag;
  end

  // complex combine
  // conjugation negates the two products of the row imaginary part, which are inverted here,
  // and the constant adds back their two ones
  logic [32:0] term_low [4];
  logic [32:0] term_high [4];
  logic [32:0] flip_real;
  logic [32:0] flip_imag;
  logic [32:0] correction_i;
  logic [32:0] correction_q;
  logic [32:0] combined_i;
  logic [32:0] combined_q;
  (* keep *) logic combine_keep_i;
  (* keep *) logic combine_keep_q;
  (* keep *) logic combine_preload_i;
  (* keep *) logic combine_preload_q;
  logic combine_last;
  logic [6:0] combine_shift;
  logic [LANE_TAG_WIDTH-1:0] combine_tag;

  for (genvar k = 0; k < 4; k++) begin : g_term
    assign term_low[k] = {{9{partial_low[k][23]}}, partial_low[k]};
    assign term_high[k] = {partial_high[k][23], partial_high[k], 8'd0};
  end

  assign flip_real = {33{~partial_conj_i}};
  assign flip_imag = {33{partial_conj_q}};
  assign correction_i = {31'd0, ~partial_conj_i, 1'b0};
  assign correction_q = {31'd0, partial_conj_q, 1'b0};

  always_ff @(posedge lane_clk) begin
    combined_i <= term_low[0] + term_high[0] + (term_low[1] ^ flip_real) + (term_high[1] ^ flip_real) + correction_i;
    combined_q <= term_low[2] + term_high[2] + (term_low[3] ^ flip_imag) + (term_high[3] ^ flip_imag) + correction_q;
    combine_keep_i <= partial_keep;
    combine_keep_q <= partial_keep;
    combine_preload_i <= partial_preload;
    combine_preload_q <= partial_preload;
    combine_last <= partial_last;
    combine_shift <= partial_shift;
    combine_tag <= partial_tag;
  end

  // accumulate, one cycle, no exception may reach it
  logic [39:0] acc_i;
  logic [39:0] acc_q;
  logic [39:0] base_i;
  logic [39:0] base_q;
  logic [LANE_TAG_WIDTH-1:0] sum_tag;

  assign base_i = ({40{combine_keep_i}} & acc_i) | ({40{combine_preload_i}} & preload_i);
  assign base_q = ({40{combine_keep_q}} & acc_q) | ({40{combine_preload_q}} & preload_q);

  always_ff @(posedge lane_clk) begin
    if (combine_valid) begin
      acc_i <= base_i + {{7{combined_i[32]}}, combined_i};
      acc_q <= base_q + {{7{combined_q[32]}}, combined_q};
    end
  end

  // rounding shift, offset to 0..57
  logic signed [6:0] clamped_shift;
  logic [5:0] window_shift;

  always_comb begin
    if ($signed(combine_shift) < 7'(MIN_SHIFT)) begin
      clamped_shift = 7'(MIN_SHIFT);
    end else if ($signed(combine_shift) > 7'(MAX_SHIFT)) begin
      clamped_shift = 7'(MAX_SHIFT);
    end else begin
      clamped_shift = combine_shift;
    end
  end

  always_ff @(posedge lane_clk) begin
    window_shift <= 6'(clamped_shift - 7'(MIN_SHIFT));
    sum_tag <= combine_tag;
  end

  // rounding window, the low 18 bits of floor(acc 2^(1 - k)) with range and sticky bits
  // bits below k - 1 decide a negative tie, and bits from k + 16 up must all equal the sign
  logic [39:0] sticky_mask;
  logic [39:0] range_mask;
  logic [17:0] scaled_i;
  logic [17:0] scaled_q;
  logic [17:0] window_i;
  logic [17:0] window_q;
  logic window_big_i;
  logic window_big_q;
  logic window_sticky_i;
  logic window_sticky_q;
  logic window_neg_i;
  logic window_neg_q;
  logic [39:0] window_acc_i;
  logic [39:0] window_acc_q;
  logic [LANE_TAG_WIDTH-1:0] window_tag;

  always_comb begin
    for (int b = 0; b < 40; b++) begin
      sticky_mask[b] = window_shift > 6'(b - MIN_SHIFT + 1);
      range_mask[b] = window_shift <= 6'(b);
    end
  end

  assign scaled_i = 18'($signed({acc_i, 17'd0}) >>> window_shift);
  assign scaled_q = 18'($signed({acc_q, 17'd0}) >>> window_shift);

  always_ff @(posedge lane_clk) begin
    window_i <= scaled_i;
    window_q <= scaled_q;
    window_big_i <= |((acc_i ^ {40{acc_i[39]}}) & range_mask);
    window_big_q <= |((acc_q ^ {40{acc_q[39]}}) & range_mask);
    window_sticky_i <= |(acc_i & sticky_mask);
    window_sticky_q <= |(acc_q & sticky_mask);
    window_neg_i <= acc_i[39];
    window_neg_q <= acc_q[39];
    window_acc_i <= acc_i;
    window_acc_q <= acc_q;
    window_tag <= sum_tag;
  end

  // round half away from zero and saturate to +-32767
  function automatic logic [16:0] round_window(
    input logic [17:0] window,
    input logic big,
    input logic sticky,
    input logic negative
  );
    logic signed [17:0] halved;
    logic saturate;
    halved = 18'(($signed({window[17], window}) + $signed({18'd0, negative ? sticky : 1'b1})) >>> 1);
    saturate = big | (halved > 18'sd32767) | (halved < -18'sd32767);
    if (!saturate) begin
      round_window = {1'b0, halved[15:0]};
    end else if (negative) begin
      round_window = {1'b1, 16'sh8001};
    end else begin
      round_window = {1'b1, 16'sh7FFF};
    end
  endfunction

  logic [16:0] rounded_i;
  logic [16:0] rounded_q;

  assign rounded_i = round_window(window_i, window_big_i, window_sticky_i, window_neg_i);
  assign rounded_q = round_window(window_q, window_big_q, window_sticky_q, window_neg_q);

  always_ff @(posedge lane_clk) begin
    out_acc_i <= window_acc_i;
    out_acc_q <= window_acc_q;
    out_round <= {rounded_q[15:0], rounded_i[15:0]};
    out_sat <= rounded_i[16] | rounded_q[16];
    out_tag <= window_tag;
  end

  // valid pipeline
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      combine_valid <= 1'b0;
      sum_valid <= 1'b0;
      window_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      combine_valid <= partial_valid;
      sum_valid <= combine_valid && combine_last;
      window_valid <= sum_valid;
      out_valid <= window_valid;
    end
  end

endmodule
