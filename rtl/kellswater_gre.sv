module kellswater_gre
  import gre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic ch_tvalid,
  output logic ch_tready,
  input  logic [127:0] ch_tdata,
  input  logic ch_tlast,
  input  logic req_valid,
  output logic req_ready,
  input  logic [39:0] req_users,
  input  logic [7:0] req_tag,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_n_sync;
  logic rst_n_port;
  logic presetn_sync;
  logic presetn_port;

  gre_reset_sync clk_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_n_sync),
    .port_rst_n(rst_n_port)
  );

  gre_reset_sync pclk_reset (
    .clk(pclk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(presetn_sync),
    .port_rst_n(presetn_port)
  );

  // channel stream and channel store
  logic cs_write;
  logic cs_select;
  logic [7:0] cs_address;
  logic [127:0] cs_data;
  logic load_done;
  logic tlast_error;
  logic cs_released;
  logic [1:0] cs_read;
  logic [1:0][7:0] cs_read_address;
  logic [1:0][127:0] cs_read_data;

  gre_stream_in stream_in (
    .clk(clk),
    .rst_n(rst_n_sync),
    .port_rst_n(rst_n_port),
    .scan_en(scan_en),
    .ch_tvalid(ch_tvalid),
    .ch_tready(ch_tready),
    .ch_tdata(ch_tdata),
    .ch_tlast(ch_tlast),
    .cs_write(cs_write),
    .cs_select(cs_select),
    .cs_address(cs_address),
    .cs_data(cs_data),
    .load_done(load_done),
    .tlast_error(tlast_error),
    .cs_released(cs_released)
  );

  gre_channel_store channel_store (
    .clk(clk),
    .write(cs_write),
    .select(cs_select),
    .write_address(cs_address),
    .write_data(cs_data),
    .read(cs_read),
    .read_address(cs_read_address),
    .read_data(cs_read_data)
  );

  // lanes, shared by the Gram build and the series
  logic build_busy;
  logic [LANES-1:0] build_lane_valid;
  logic [LANES-1:0][31:0] build_lane_row;
  logic [LANES-1:0][31:0] build_lane_col;
  logic [LANES-1:0] build_lane_conj;
  logic [LANES-1:0][1:0] build_lane_op;
  logic [LANES-1:0] build_lane_last;
  logic [LANES-1:0][6:0] build_lane_shift;
  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] build_lane_tag;
  logic [LANES-1:0] series_lane_valid;
  logic [LANES-1:0][31:0] series_lane_row;
  logic [LANES-1:0][31:0] series_lane_col;
  logic [LANES-1:0][1:0] series_lane_op;
  logic [LANES-1:0][39:0] series_lane_preload_i;
  logic [LANES-1:0][39:0] series_lane_preload_q;
  logic [LANES-1:0] series_lane_last;
  logic [LANES-1:0][6:0] series_lane_shift;
  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] series_lane_tag;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0][39:0] lane_out_acc_i;
  logic [LANES-1:0][39:0] lane_out_acc_q;
  logic [LANES-1:0][31:0] lane_out_round;
  logic [LANES-1:0] lane_out_sat;
  logic [LANES-1:0][LANE_TAG_WIDTH-1:0] lane_out_tag;

  // the series never issues while the build holds the lanes, so the build's busy flag selects the commands
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gre_lane lane (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .in_valid(build_busy ? build_lane_valid[l] : series_lane_valid[l]),
      .in_row(build_busy ? build_lane_row[l] : series_lane_row[l]),
      .in_col(build_busy ? build_lane_col[l] : series_lane_col[l]),
      .in_conj(build_busy && build_lane_conj[l]),
      .in_op(build_busy ? build_lane_op[l] : series_lane_op[l]),
      .in_preload_i(series_lane_preload_i[l]),
      .in_preload_q(series_lane_preload_q[l]),
      .in_last(build_busy ? build_lane_last[l] : series_lane_last[l]),
      .in_shift(build_busy ? build_lane_shift[l] : series_lane_shift[l]),
      .in_tag(build_busy ? build_lane_tag[l] : series_lane_tag[l]),
      .out_valid(lane_out_valid[l]),
      .out_acc_i(lane_out_acc_i[l]),
      .out_acc_q(lane_out_acc_q[l]),
      .out_round(lane_out_round[l]),
      .out_sat(lane_out_sat[l]),
      .out_tag(lane_out_tag[l])
    );
  end

  // Gram build and Gram store
  logic build_start;
  logic build_done;
  logic [4:0] pool_exponent;
  logic [1:0] gs_write;
  logic [1:0][7:0] gs_write_address;
  logic [1:0][63:0] gs_write_data;
  logic [1:0] gs_read;
  logic [1:0][7:0] gs_read_address;
  logic [1:0][63:0] gs_read_data;

  gre_gram_build gram_build (
    .clk(clk),
    .rst_n(rst_n_sync),
    .start(build_start),
    .busy(build_busy),
    .done(build_done),
    .cs_released(cs_released),
    .pool_exponent(pool_exponent),
    .cs_read(cs_read),
    .cs_read_address(cs_read_address),
    .cs_read_data(cs_read_data),
    .gs_write(gs_write),
    .gs_write_address(gs_write_address),
    .gs_write_data(gs_write_data),
    .lane_valid(build_lane_valid),
    .lane_row(build_lane_row),
    .lane_col(build_lane_col),
    .lane_conj(build_lane_conj),
    .lane_op(build_lane_op),
    .lane_last(build_lane_last),
    .lane_shift(build_lane_shift),
    .lane_tag(build_lane_tag),
    .lane_out_valid(lane_out_valid),
    .lane_out_acc_i(lane_out_acc_i),
    .lane_out_acc_q(lane_out_acc_q),
    .lane_out_tag(lane_out_tag),
    .lane_out_round(lane_out_round),
    .lane_out_sat(lane_out_sat)
  );

  gre_gram_store gram_store (
    .clk(clk),
    .write(gs_write),
    .write_address(gs_write_address),
    .write_data(gs_write_data),
    .read(gs_read),
    .read_address(gs_read_address),
    .read_data(gs_read_data)
  );

  // parameters across the clock domains
  logic [31:0] committed_lambda;
  logic [31:0] committed_sigma2;
  logic [15:0] committed_power;
  logic commit_request;
  logic commit_busy;
  logic status_update;
  logic [20:0] status;
  logic status_error;
  logic set_valid;
  logic [31:0] set_lambda;
  logic [31:0] set_sigma2;
  logic [15:0] set_power;
  logic pool_valid;
  logic [1:0] pool_count;
  logic build_waiting;
  logic response_taken;
  logic [15:0] groups_delivered;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      groups_delivered <= '0;
    end else if (response_taken) begin
      groups_delivered <= groups_delivered + 16'd1;
    end
  end

  gre_apb_regs apb_regs (
    .pclk(pclk),
    .presetn(presetn_sync),
    .port_presetn(presetn_port),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .committed_lambda(committed_lambda),
    .committed_sigma2(committed_sigma2),
    .committed_power(committed_power),
    .commit_request(commit_request),
    .commit_busy(commit_busy),
    .status_update(status_update),
    .status(status),
    .status_error(status_error)
  );

  gre_param_sync param_sync (
    .pclk(pclk),
    .presetn(presetn_sync),
    .clk(clk),
    .rst_n(rst_n_sync),
    .committed_lambda(committed_lambda),
    .committed_sigma2(committed_sigma2),
    .committed_power(committed_power),
    .commit_request(commit_request),
    .commit_busy(commit_busy),
    .status_update(status_update),
    .status(status),
    .status_error(status_error),
    .set_valid(set_valid),
    .set_lambda(set_lambda),
    .set_sigma2(set_sigma2),
    .set_power(set_power),
    .status_clk({groups_delivered, build_waiting, pool_count, pool_valid}),
    .tlast_error(tlast_error)
  );

  // requests
  logic group_valid;
  logic group_ready;
  logic [39:0] group_users;
  logic [7:0] group_tag;
  logic [32:0] group_lambda;
  logic [31:0] group_sigma2;
  logic [4:0] group_exponent;
  logic [15:0] group_power;
  logic [1:0] group_pool;
  logic result_valid;
  logic [127:0] result_data;

  gre_request request (
    .clk(clk),
    .rst_n(rst_n_sync),
    .port_rst_n(rst_n_port),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_users(req_users),
    .req_tag(req_tag),
    .set_valid(set_valid),
    .set_lambda(set_lambda),
    .set_sigma2(set_sigma2),
    .set_power(set_power),
    .load_done(load_done),
    .build_start(build_start),
    .build_busy(build_busy),
    .build_done(build_done),
    .pool_exponent(pool_exponent),
    .pool_valid(pool_valid),
    .pool_count(pool_count),
    .build_waiting(build_waiting),
    .group_valid(group_valid),
    .group_ready(group_ready),
    .group_users(group_users),
    .group_tag(group_tag),
    .group_lambda(group_lambda),
    .group_sigma2(group_sigma2),
    .group_exponent(group_exponent),
    .group_power(group_power),
    .group_pool(group_pool),
    .result_valid(result_valid),
    .response_taken(response_taken)
  );

  // gather and reciprocal, behind one clock gate
  logic front_clk;
  logic gather_active;
  logic reciprocal_active;
  logic context_take;
  logic [3:0] series_bank_write;
  logic [3:0][5:0] series_bank_write_address;
  logic [3:0] series_bank_write_half;
  logic [3:0][31:0] series_bank_write_data;
  logic [3:0] gather_bank_write;
  logic [3:0][5:0] gather_bank_write_address;
  logic [3:0] gather_bank_write_half;
  logic [3:0][31:0] gather_bank_write_data;
  logic reciprocal_start;
  logic [1:0] diagonal_valid;
  logic [1:0][2:0] diagonal_index;
  logic [1:0][14:0] diagonal_value;
  logic gather_ready;
  logic context_slot;
  logic [3:0] context_bo;
  logic context_dup;
  logic [7:0] context_tag;
  logic [14:0] context_lambda;
  logic [39:0] context_sigma2;
  logic [15:0] context_power;
  logic [1:0] context_pool;
  logic reciprocal_ready;
  logic [7:0][14:0] reciprocal;
  logic [4:0] reciprocal_exponent;
  logic reciprocal_zero;

  gre_clock_gate front_gate (
    .clk(clk),
    .enable(!rst_n_sync || group_valid || gather_active || reciprocal_active || context_take),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  gre_gather gather (
    .clk(front_clk),
    .rst_n(rst_n_sync),
    .group_valid(group_valid),
    .group_ready(group_ready),
    .group_users(group_users),
    .group_tag(group_tag),
    .group_lambda(group_lambda),
    .group_sigma2(group_sigma2),
    .group_exponent(group_exponent),
    .group_power(group_power),
    .group_pool(group_pool),
    .gs_read(gs_read),
    .gs_read_address(gs_read_address),
    .gs_read_data(gs_read_data),
    .bank_busy(series_bank_write),
    .bank_write(gather_bank_write),
    .bank_write_address(gather_bank_write_address),
    .bank_write_half(gather_bank_write_half),
    .bank_write_data(gather_bank_write_data),
    .reciprocal_start(reciprocal_start),
    .diagonal_valid(diagonal_valid),
    .diagonal_index(diagonal_index),
    .diagonal_value(diagonal_value),
    .context_valid(gather_ready),
    .context_take(context_take),
    .context_slot(context_slot),
    .context_bo(context_bo),
    .context_dup(context_dup),
    .context_tag(context_tag),
    .context_lambda(context_lambda),
    .context_sigma2(context_sigma2),
    .context_power(context_power),
    .context_pool(context_pool),
    .active(gather_active)
  );

  gre_reciprocal reciprocal_unit (
    .clk(front_clk),
    .rst_n(rst_n_sync),
    .start(reciprocal_start),
    .diagonal_valid(diagonal_valid),
    .diagonal_index(diagonal_index),
    .diagonal_value(diagonal_value),
    .take(context_take),
    .done(reciprocal_ready),
    .active(reciprocal_active),
    .reciprocal(reciprocal),
    .exponent(reciprocal_exponent),
    .zero(reciprocal_zero)
  );

  // series and working banks
  logic [3:0] bank_read;
  logic [5:0] bank_read_address;
  logic [3:0][63:0] bank_read_data;
  logic group_start;
  logic [14:0] rate_lambda;
  logic [39:0] rate_sigma2;
  logic [15:0] rate_power;
  logic signed [7:0] rate_fz;
  logic [7:0] rate_tag;
  logic [1:0] rate_pool;
  logic [5:0] rate_flags;
  logic [LANES-1:0] z_valid;
  logic [LANES-1:0][31:0] z_entry;
  logic [LANES-1:0][2:0] z_row;
  logic [LANES-1:0][2:0] z_col;
  logic z_overflow;

  gre_series series (
    .clk(clk),
    .rst_n(rst_n_sync),
    .build_busy(build_busy),
    .gather_ready(gather_ready),
    .reciprocal_ready(reciprocal_ready),
    .context_take(context_take),
    .context_slot(context_slot),
    .context_bo(context_bo),
    .context_dup(context_dup),
    .context_tag(context_tag),
    .context_lambda(context_lambda),
    .context_sigma2(context_sigma2),
    .context_power(context_power),
    .context_pool(context_pool),
    .reciprocal(reciprocal),
    .reciprocal_exponent(reciprocal_exponent),
    .reciprocal_zero(reciprocal_zero),
    .bank_read(bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .bank_write(series_bank_write),
    .bank_write_address(series_bank_write_address),
    .bank_write_half(series_bank_write_half),
    .bank_write_data(series_bank_write_data),
    .lane_valid(series_lane_valid),
    .lane_row(series_lane_row),
    .lane_col(series_lane_col),
    .lane_op(series_lane_op),
    .lane_preload_i(series_lane_preload_i),
    .lane_preload_q(series_lane_preload_q),
    .lane_last(series_lane_last),
    .lane_shift(series_lane_shift),
    .lane_tag(series_lane_tag),
    .lane_out_valid(lane_out_valid),
    .lane_out_acc_i(lane_out_acc_i),
    .lane_out_round(lane_out_round),
    .lane_out_sat(lane_out_sat),
    .lane_out_tag(lane_out_tag),
    .group_start(group_start),
    .group_lambda(rate_lambda),
    .group_sigma2(rate_sigma2),
    .group_power(rate_power),
    .group_fz(rate_fz),
    .group_tag(rate_tag),
    .group_pool(rate_pool),
    .group_flags(rate_flags),
    .z_valid(z_valid),
    .z_entry(z_entry),
    .z_row(z_row),
    .z_col(z_col),
    .z_overflow(z_overflow)
  );

  gre_work_banks work_banks (
    .clk(clk),
    .read(bank_read),
    .read_address(bank_read_address),
    .read_data(bank_read_data),
    .series_write(series_bank_write),
    .series_write_address(series_bank_write_address),
    .series_write_half(series_bank_write_half),
    .series_write_data(series_bank_write_data),
    .gather_write(gather_bank_write),
    .gather_write_address(gather_bank_write_address),
    .gather_write_half(gather_bank_write_half),
    .gather_write_data(gather_bank_write_data)
  );

  // rate and response
  gre_rate rate_unit (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .group_start(group_start),
    .group_lambda(rate_lambda),
    .group_sigma2(rate_sigma2),
    .group_power(rate_power),
    .group_fz(rate_fz),
    .group_tag(rate_tag),
    .group_pool(rate_pool),
    .group_flags(rate_flags),
    .z_valid(z_valid),
    .z_entry(z_entry),
    .z_row(z_row),
    .z_col(z_col),
    .z_overflow(z_overflow),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  gre_response response (
    .clk(clk),
    .rst_n(rst_n_sync),
    .port_rst_n(rst_n_port),
    .result_valid(result_valid),
    .result_data(result_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .response_taken(response_taken)
  );

endmodule
