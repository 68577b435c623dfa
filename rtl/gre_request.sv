module gre_request (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [39:0] req_users,
  input  logic [7:0] req_tag,
  input  logic set_valid,
  input  logic [31:0] set_lambda,
  input  logic [31:0] set_sigma2,
  input  logic [15:0] set_power,
  input  logic load_done,
  output logic build_start,
  input  logic build_busy,
  input  logic build_done,
  input  logic [4:0] pool_exponent,
  output logic pool_valid,
  output logic [1:0] pool_count,
  output logic build_waiting,
  output logic group_valid,
  input  logic group_ready,
  output logic [39:0] group_users,
  output logic [7:0] group_tag,
  output logic [32:0] group_lambda,
  output logic [31:0] group_sigma2,
  output logic [4:0] group_exponent,
  output logic [15:0] group_power,
  output logic [1:0] group_pool,
  input  logic result_valid,
  input  logic response_taken
);

  localparam int SLOT_WIDTH = $clog2(gre_pkg::RESULT_SLOTS + 1);
  localparam logic [SLOT_WIDTH-1:0] SLOTS = SLOT_WIDTH'(gre_pkg::RESULT_SLOTS);

  logic ready;
  logic accept;
  logic held_valid;
  logic held_valid_next;
  logic move;
  logic load_pending;
  logic pool_valid_next;
  logic waiting_next;
  logic [SLOT_WIDTH-1:0] slots_used;
  logic [SLOT_WIDTH-1:0] slots_used_next;
  logic [SLOT_WIDTH-1:0] in_flight;
  logic start_now;

  assign req_ready = ready;
  assign accept = req_valid && ready;
  assign move = held_valid && (!group_valid || group_ready);
  assign held_valid_next = accept || (held_valid && !move);

  // pool and build state
  assign start_now = load_pending && !build_start && !build_busy && in_flight == '0;
  assign pool_valid_next = pool_valid || build_done;
  assign waiting_next = load_pending || load_done || build_start || build_busy;
  assign build_waiting = load_pending || build_start || build_busy || build_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      build_start <= 1'b0;
      pool_valid <= 1'b0;
      pool_count <= '0;
    end else begin
      build_start <= start_now;
      pool_valid <= pool_valid_next;
      if (load_done) begin
        load_pending <= 1'b1;
      end else if (start_now) begin
        load_pending <= 1'b0;
      end
      if (build_done) begin
        pool_count <= pool_count + 2'd1;
      end
    end
  end

  // credits
  // a slot is held from acceptance until the result leaves at the port, so the
  // response queue can always take the result
  // both outcomes are computed ahead and req_valid only selects between them, because it arrives late.
  // the selects are written as and-or terms so that synthesis does not fold req_valid into the adders.
  // an accept always fills the input register, which keeps ready low for the next cycle.
  logic [SLOT_WIDTH-1:0] slots_kept;
  logic [SLOT_WIDTH-1:0] slots_added;
  logic [SLOT_WIDTH-1:0] flight_kept;
  logic [SLOT_WIDTH-1:0] flight_added;
  logic ready_kept;

  assign slots_kept = slots_used - SLOT_WIDTH'(response_taken);
  assign slots_added = ready ? slots_kept + SLOT_WIDTH'(1) : slots_kept;
  assign flight_kept = in_flight - SLOT_WIDTH'(result_valid);
  assign flight_added = ready ? flight_kept + SLOT_WIDTH'(1) : flight_kept;
  assign ready_kept = set_valid && pool_valid_next && !waiting_next && slots_kept < SLOTS && !(held_valid && !move);
  assign slots_used_next = ({SLOT_WIDTH{req_valid}} & slots_added) | ({SLOT_WIDTH{!req_valid}} & slots_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      in_flight <= '0;
    end else begin
      slots_used <= slots_used_next;
      in_flight <= ({SLOT_WIDTH{req_valid}} & flight_added) | ({SLOT_WIDTH{!req_valid}} & flight_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_kept && !(req_valid && ready);
    end
  end

  // input register
  // the rounding offset of lambda is added here so that the next stage only shifts.
  // sigma2 goes on unscaled, because its shift also needs the group shift that the gather finds.
  logic [31:0] lambda_half;
  logic [39:0] held_users;
  logic [7:0] held_tag;
  logic [32:0] held_lambda;
  logic [31:0] held_sigma2;
  logic [15:0] held_power;
  logic [1:0] held_pool;

  always_comb begin
    lambda_half = '0;
    if (pool_exponent != 5'd0) begin
      lambda_half[pool_exponent - 5'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  // the input register loads whenever ready is high, because the held entry is empty then.
  // this keeps req_valid off the enables of the whole register.
  always_ff @(posedge clk) begin
    if (ready) begin
      held_users <= req_users;
      held_tag <= req_tag;
      held_lambda <= {1'b0, set_lambda} + {1'b0, lambda_half};
      held_sigma2 <= set_sigma2;
      held_power <= set_power;
      held_pool <= pool_count;
    end
  end

  // group register
  logic [32:0] lambda_shifted;

  assign lambda_shifted = held_lambda >> pool_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (move) begin
      group_valid <= 1'b1;
    end else if (group_ready) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      group_users <= held_users;
      group_tag <= held_tag;
      group_lambda <= lambda_shifted;
      group_sigma2 <= held_sigma2;
      group_exponent <= pool_exponent;
      group_power <= held_power;
      group_pool <= held_pool;
    end
  end

endmodule
