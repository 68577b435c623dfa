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
  localparam int INDEX_WIDTH = QUEUE_DEPTH > 1 ? $clog2(QUEUE_DEPTH) : 1;

  logic head_valid;
  logic taken;
  logic head_free;
  logic advance;
  logic direct;
  logic push;
  logic [COUNT_WIDTH-1:0] queued;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [QUEUE_DEPTH-1:0][127:0] queue;

  // the output register is the head of the queue
  assign rsp_valid = head_valid;
  assign taken = head_valid && rsp_ready;
  assign head_free = !head_valid || taken;
  assign advance = head_free && queued != '0;
  assign direct = head_free && queued == '0 && result_valid;
  assign push = result_valid && !direct;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return index == INDEX_WIDTH'(QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // response_taken follows the transfer by one cycle, so rsp_ready stays inside this module
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      read_index <= '0;
      write_index <= '0;
      response_taken <= 1'b0;
    end else begin
      queued <= queued - COUNT_WIDTH'(advance) + COUNT_WIDTH'(push);
      if (advance) begin
        read_index <= next_index(read_index);
      end
      if (push) begin
        write_index <= next_index(write_index);
      end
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

  // The head's next value is chosen without rsp_ready, which then only enables the load: the head loads the
  // oldest entry on advance and the arriving result on direct, and the two exclude each other by the count.
  logic head_load;
  logic [127:0] head_next;
  assign head_load = head_free && (queued != '0 || result_valid);
  assign head_next = queued != '0 ? queue[read_index] : result_data;

  always_ff @(posedge clk) begin
    if (head_load) begin
      rsp_data <= head_next;
    end
  end

  // The queue is a ring: an entry is written once and stays in place until the head takes it, so rsp_ready
  // reaches the head and the two indices and none of the entries. An entry is written whenever a result
  // arrives, also when the result goes straight to the head: the queue is then empty and the entry unused.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    always_ff @(posedge clk) begin
      if (result_valid && write_index == INDEX_WIDTH'(index)) begin
        queue[index] <= result_data;
      end
    end
  end

endmodule
