module gre_apb_regs (
  input  logic pclk,
  input  logic presetn,
  input  logic port_presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic [31:0] committed_lambda,
  output logic [31:0] committed_sigma2,
  output logic [15:0] committed_power,
  output logic commit_request,
  input  logic commit_busy,
  input  logic status_update,
  input  logic [20:0] status,
  input  logic status_error
);

  import gre_pkg::*;

  logic write_access;
  logic [11:0] address;
  logic mapped;
  logic writable;
  logic [31:0] read_value;
  logic [31:0] reset_value;
  logic [31:0] staged_lambda;
  logic [31:0] staged_sigma2;
  logic [15:0] staged_power;
  logic [20:0] snapshot;
  logic [31:0] status_value;
  logic [31:0] groups_value;
  logic tlast_error;
  logic first_commit;

  // no wait states
  // pready rises at the last edge of the logic reset, so it is high in the first cycle after it
  always_ff @(posedge pclk) begin
    pready <= port_presetn;
  end

  // decode
  assign address = {paddr[11:2], 2'b00};

  assign status_value = {16'd0, 8'(LANES), 3'd0, snapshot[4:0]};
  assign groups_value = {16'd0, snapshot[20:5]};

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (address)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_LAMBDA: begin
        read_value = staged_lambda;
        writable = 1'b1;
      end
      REG_SIGMA2: begin
        read_value = staged_sigma2;
        writable = 1'b1;
      end
      REG_POWER: begin
        read_value = {16'd0, staged_power};
        writable = 1'b1;
      end
      REG_COMMIT: begin
        read_value = {31'd0, commit_busy};
        writable = 1'b1;
      end
      REG_LAMBDA_C: begin
        read_value = committed_lambda;
      end
      REG_SIGMA2_C: begin
        read_value = committed_sigma2;
      end
      REG_POWER_C: begin
        read_value = {16'd0, committed_power};
      end
      REG_STATUS: begin
        read_value = status_value;
      end
      REG_ERROR: begin
        read_value = {31'd0, tlast_error};
        writable = 1'b1;
      end
      REG_GROUPS: begin
        read_value = groups_value;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // registers after the logic reset
  always_comb begin
    reset_value = '0;
    case (address)
      REG_ID: reset_value = ID_VALUE;
      REG_LAMBDA, REG_LAMBDA_C: reset_value = LAMBDA_DEFAULT;
      REG_SIGMA2, REG_SIGMA2_C: reset_value = SIGMA2_DEFAULT;
      REG_POWER, REG_POWER_C: reset_value = {16'd0, POWER_DEFAULT};
      REG_COMMIT: reset_value = 32'd1;
      REG_STATUS: reset_value = {16'd0, 8'(LANES), 8'd0};
      default: reset_value = '0;
    endcase
  end

  // read data and error are registered in every cycle of a transfer, so an access that waits
  // through the end of presetn with pready low still completes with the right data. at an edge
  // of the logic reset the registers still show their old values, so the values after the reset
  // are taken instead.
  always_ff @(posedge pclk) begin
    prdata <= (psel && !pwrite && mapped) ? (presetn ? read_value : reset_value) : 32'd0;
    pslverr <= psel && (pwrite ? !writable : !mapped);
  end

  assign write_access = psel && penable && pwrite && writable;

  // parameter registers
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      staged_lambda <= LAMBDA_DEFAULT;
      staged_sigma2 <= SIGMA2_DEFAULT;
      staged_power <= POWER_DEFAULT;
      committed_lambda <= LAMBDA_DEFAULT;
      committed_sigma2 <= SIGMA2_DEFAULT;
      committed_power <= POWER_DEFAULT;
      commit_request <= 1'b0;
      first_commit <= 1'b1;
    end else begin
      commit_request <= first_commit;
      first_commit <= 1'b0;
      if (write_access && address == REG_LAMBDA) begin
        staged_lambda <= pwdata;
      end
      if (write_access && address == REG_SIGMA2) begin
        staged_sigma2 <= pwdata;
      end
      if (write_access && address == REG_POWER) begin
        staged_power <= pwdata[15:0];
      end
      if (write_access && address == REG_COMMIT) begin
        committed_lambda <= staged_lambda;
        committed_sigma2 <= staged_sigma2;
        committed_power <= staged_power;
        commit_request <= 1'b1;
      end
    end
  end

  // status snapshot and sticky error
  // an error event wins over a clearing write in the same cycle
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      snapshot <= '0;
      tlast_error <= 1'b0;
    end else begin
      if (status_update) begin
        snapshot <= status;
      end
      if (status_error) begin
        tlast_error <= 1'b1;
      end else if (write_access && address == REG_ERROR && pwdata[0]) begin
        tlast_error <= 1'b0;
      end
    end
  end

endmodule
