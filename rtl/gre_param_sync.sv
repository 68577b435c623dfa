module gre_param_sync (
  input  logic pclk,
  input  logic presetn,
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] committed_lambda,
  input  logic [31:0] committed_sigma2,
  input  logic [15:0] committed_power,
  input  logic commit_request,
  output logic commit_busy,
  output logic status_update,
  output logic [20:0] status,
  output logic status_error,
  output logic set_valid,
  output logic [31:0] set_lambda,
  output logic [31:0] set_sigma2,
  output logic [15:0] set_power,
  input  logic [19:0] status_clk,
  input  logic tlast_error
);

  // parameter set, pclk side
  // the held set has no reset, so it stays stable through a pclk reset while the
  // clk side may still be capturing it
  logic param_request;
  logic param_acknowledge;
  logic param_request_clk;
  logic param_acknowledge_pclk;
  logic want;
  logic want_pclk;
  logic commit_pending;
  logic param_idle;
  logic param_start;
  logic [31:0] held_lambda;
  logic [31:0] held_sigma2;
  logic [15:0] held_power;

  // the acknowledge synchronizer resets to busy, so a transfer never starts before the
  // real clk-side acknowledge has been seen
  gre_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_param_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(param_acknowledge),
    .sync_out(param_acknowledge_pclk)
  );

  gre_sync u_want_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(want),
    .sync_out(want_pclk)
  );

  assign param_idle = !param_request && !param_acknowledge_pclk;
  assign param_start = param_idle && (commit_pending || commit_request || want_pclk);
  assign commit_busy = commit_request || commit_pending || param_request || param_acknowledge_pclk;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      param_request <= 1'b0;
      commit_pending <= 1'b0;
    end else if (param_start) begin
      param_request <= 1'b1;
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_pending || commit_request;
      if (param_request && param_acknowledge_pclk) begin
        param_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (param_start && presetn) begin
      held_lambda <= committed_lambda;
      held_sigma2 <= committed_sigma2;
      held_power <= committed_power;
    end
  end

  // pclk side out of reset
  logic pclk_running;
  logic pclk_running_clk;
  logic param_take;

  always_ff @(posedge pclk) begin
    pclk_running <= presetn;
  end

  // parameter set, clk side
  // after its own reset the clk side asks for the committed set and has none until it arrives.
  // it also drops its set and asks again whenever it sees the pclk side in reset, and takes no set
  // meanwhile, because before its first reset the pclk side can answer from its power-up state.
  gre_sync u_param_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(param_request),
    .sync_out(param_request_clk)
  );

  gre_sync u_pclk_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(pclk_running),
    .sync_out(pclk_running_clk)
  );

  assign param_take = pclk_running_clk && param_request_clk && !param_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_acknowledge <= 1'b0;
      set_valid <= 1'b0;
      want <= 1'b1;
    end else begin
      if (!pclk_running_clk) begin
        set_valid <= 1'b0;
        want <= 1'b1;
      end
      if (param_take) begin
        param_acknowledge <= 1'b1;
        set_valid <= 1'b1;
        want <= 1'b0;
      end else if (!param_request_clk && param_acknowledge) begin
        param_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && param_take) begin
      set_lambda <= held_lambda;
      set_sigma2 <= held_sigma2;
      set_power <= held_power;
    end
  end

  // status snapshot, clk side
  // groups (status_clk[19:4]) counts responses taken at the port since the clk reset and is
  // kept in kellswater_gre, beside gre_response
  logic status_request;
  logic status_acknowledge;
  logic status_request_pclk;
  logic status_acknowledge_clk;
  logic error_pending;
  logic [21:0] held_status;

  gre_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_status_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(status_acknowledge),
    .sync_out(status_acknowledge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      error_pending <= 1'b0;
    end else if (!status_request && !status_acknowledge_clk) begin
      status_request <= 1'b1;
      error_pending <= 1'b0;
    end else begin
      error_pending <= error_pending || tlast_error;
      if (status_request && status_acknowledge_clk) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !status_request && !status_acknowledge_clk) begin
      held_status <= {error_pending || tlast_error, status_clk[19:4], set_valid, status_clk[3:0]};
    end
  end

  // status snapshot, pclk side
  gre_sync u_status_request_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(status_request),
    .sync_out(status_request_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status_acknowledge <= 1'b0;
      status_update <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_update <= status_request_pclk && !status_acknowledge;
      status_error <= status_request_pclk && !status_acknowledge && held_status[21];
      if (status_request_pclk != status_acknowledge) begin
        status_acknowledge <= status_request_pclk;
      end
    end
  end

  // read only while status_update is high, when the clk side holds it stable
  assign status = held_status[20:0];

endmodule
