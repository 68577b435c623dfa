module gre_reciprocal (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] diagonal_valid,
  input  logic [1:0][2:0] diagonal_index,
  input  logic [1:0][14:0] diagonal_value,
  input  logic take,
  output logic done,
  output logic active,
  output logic [7:0][14:0] reciprocal,
  output logic [4:0] exponent,
  output logic zero
);

  localparam int STAGES = 8;

  // quotient bit step of the restoring divider
  // the remainder stays below twice the divisor, so the two top bits of the difference are zero exactly when it fits
  function automatic logic [15:0] divide_step(input logic [15:0] remainder, input logic [14:0] divisor);
    logic [1:0] over;
    logic [14:0] difference;
    {over, difference} = {1'b0, remainder} - {2'b0, divisor};
    if (over != 2'b00) begin
      divide_step = {1'b0, remainder[14:0]};
    end else begin
      divide_step = {1'b1, difference};
    end
  endfunction

  // diagonal collection and running minimum
  logic [7:0][14:0] diagonal;
  logic [14:0] minimum;
  logic [3:0] received;
  logic [14:0] minimum_next;
  logic [3:0] received_next;

  always_comb begin
    minimum_next = minimum;
    received_next = received;
    for (int k = 0; k < 2; k++) begin
      if (diagonal_valid[k]) begin
        received_next = received_next + 4'd1;
        if (diagonal_value[k] < minimum_next) begin
          minimum_next = diagonal_value[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (diagonal_valid[k]) begin
        diagonal[diagonal_index[k]] <= diagonal_value[k];
      end
    end
  end

  // leading one of the minimum
  logic [14:0] leading_one;
  logic [3:0] leading_position;

  always_comb begin
    leading_one = 15'd1;
    leading_position = 4'd0;
    for (int b = 1; b < 15; b++) begin
      if (minimum[b]) begin
        leading_one = 15'd1 << b;
        leading_position = 4'(b);
      end
    end
  end

  // normalize and feed the divider
  logic normalized;
  logic feeding;
  logic [2:0] feed_index;
  logic [3:0] written;
  logic [14:0] first_remainder;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      minimum <= '1;
      received <= '0;
      normalized <= 1'b0;
      feeding <= 1'b0;
      feed_index <= '0;
    end else begin
      minimum <= minimum_next;
      received <= received_next;
      if (received == 4'd8 && !normalized) begin
        normalized <= 1'b1;
        feeding <= 1'b1;
        first_remainder <= leading_one;
        exponent <= 5'(leading_position) + 5'd14;
        zero <= minimum == '0;
      end
      if (feeding) begin
        feed_index <= feed_index + 3'd1;
        if (feed_index == 3'd7) begin
          feeding <= 1'b0;
        end
      end
    end
  end

  // divider pipeline, two quotient bits a stage
  // the first stage starts from 2^p without doubling, because 2^(p+15) / a needs at most 16 quotient bits
  // packed, so that synthesis keeps them as registers with the RTL's names rather than inferring a
  // memory whose merged words renamed them (sign-off rtl comparison of run route-1)
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][14:0] stage_remainder;
  logic [STAGES-1:0][14:0] stage_divisor;
  logic [STAGES-1:0][15:0] stage_divisor_triple;
  logic [STAGES-1:0][15:0] stage_quotient;
  logic [STAGES-1:0][2:0] stage_index;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [1:0] quotient_bits;
    logic [14:0] remainder_out;
    logic [14:0] divisor_in;
    logic [15:0] divisor_triple_in;
    logic [15:0] quotient_in;
    logic [2:0] index_in;

    if (s == 0) begin : g_first
      logic [15:0] first_step;
      logic [15:0] second_step;

      assign divisor_in = diagonal[feed_index];
      assign divisor_triple_in = {1'b0, divisor_in} + {divisor_in, 1'b0};
      assign quotient_in = '0;
      assign index_in = feed_index;
      assign first_step = divide_step({1'b0, first_remainder}, divisor_in);
      assign second_step = divide_step({first_step[14:0], 1'b0}, divisor_in);
      assign quotient_bits = {first_step[15], second_step[15]};
      assign remainder_out = second_step[14:0];
    end else begin : g_next
      // both outcomes of the first step are tried at once, with 2r - d, 4r - d and 4r - 3d side by side.
      // each difference is used only when it lies within +-d, so 16 bits hold it with its sign.
      // this differs from two chained steps only for a zero divisor, whose result is replaced anyway.
      logic [15:0] doubled;
      logic [15:0] once;
      logic [15:0] twice;
      logic [15:0] twice_after;

      assign divisor_in = stage_divisor[s-1];
      assign divisor_triple_in = stage_divisor_triple[s-1];
      assign quotient_in = stage_quotient[s-1];
      assign index_in = stage_index[s-1];
      assign doubled = {stage_remainder[s-1], 1'b0};
      assign once = doubled - {1'b0, divisor_in};
      assign twice = {doubled[14:0], 1'b0} - {1'b0, divisor_in};
      assign twice_after = {doubled[14:0], 1'b0} - divisor_triple_in;

      always_comb begin
        quotient_bits[1] = !once[15];
        if (!once[15]) begin
          quotient_bits[0] = !twice_after[15];
          remainder_out = !twice_after[15] ? twice_after[14:0] : 15'({once, 1'b0});
        end else begin
          quotient_bits[0] = !twice[15];
          remainder_out = !twice[15] ? twice[14:0] : 15'({doubled, 1'b0});
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_remainder[s] <= remainder_out;
      stage_divisor[s] <= divisor_in;
      stage_divisor_triple[s] <= divisor_triple_in;
      stage_quotient[s] <= quotient_in | (16'(quotient_bits) << (14 - 2 * s));
      stage_index[s] <= index_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], feeding};
    end
  end

  // round half up, and 16384 for a zero diagonal
  logic [14:0] quotient_rounded;

  assign quotient_rounded = 15'(({1'b0, stage_quotient[STAGES-1]} + 17'd1) >> 1);

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      if (stage_divisor[STAGES-1] == '0) begin
        reciprocal[stage_index[STAGES-1]] <= 15'd16384;
      end else begin
        reciprocal[stage_index[STAGES-1]] <= quotient_rounded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      written <= '0;
      done <= 1'b0;
    end else if (take) begin
      done <= 1'b0;
    end else begin
      if (stage_valid[STAGES-1]) begin
        written <= written + 4'd1;
      end
      if (stage_valid[STAGES-1] && written == 4'd7) begin
        done <= 1'b1;
      end
    end
  end

  assign active = (received != 4'd0 && written != 4'd8) || |diagonal_valid;

endmodule
