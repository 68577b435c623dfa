module gre_response (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic result_valid,
  input  logic [127:0] result_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data,
  output logic response_taken
);

  localparam int QUEUE_DEPTH = gre_pkg::RESULT_SLOTS - 1;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic head_valid;
  logic taken;
  logic head_free;
  logic advance;
  logic direct;
  logic push;
  logic [COUNT_WIDTH-1:0] queued;
  logic [COUNT_WIDTH-1:0] push_index;
  logic [QUEUE_DEPTH-1:0][127:0] queue;

  // the output register is the head of the queue
  assign rsp_valid = head_valid;
  assign taken = head_valid && rsp_ready;
  assign head_free = !head_valid || taken;
  assign advance = head_free && queued != '0;
  assign direct = head_free && queued == '0 && result_valid;
  assign push = result_valid && !direct;
  assign push_index = queued - COUNT_WIDTH'(advance);

  // response_taken follows the transfer by one cycle, so rsp_ready stays inside this module
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      response_taken <= 1'b0;
    end else begin
      queued <= queued - COUNT_WIDTH'(advance) + COUNT_WIDTH'(push);
      response_taken <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= advance || direct || !head_free;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rsp_data <= queue[0];
    end else if (direct) begin
      rsp_data <= result_data;
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic [127:0] behind;

    if (index < QUEUE_DEPTH - 1) begin : g_middle
      assign behind = queue[index + 1];
    end else begin : g_tail
      assign behind = queue[index];
    end

    always_ff @(posedge clk) begin
      if (push && push_index == COUNT_WIDTH'(index)) begin
        queue[index] <= result_data;
      end else if (advance) begin
        queue[index] <= behind;
      end
    end
  end

endmodule
