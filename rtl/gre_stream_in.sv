module gre_stream_in (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic ch_tvalid,
  output logic ch_tready,
  input  logic [127:0] ch_tdata,
  input  logic ch_tlast,
  output logic cs_write,
  output logic cs_select,
  output logic [7:0] cs_address,
  output logic [127:0] cs_data,
  output logic load_done,
  output logic tlast_error,
  input  logic cs_released
);

  localparam logic [8:0] LAST_BEAT = 9'd511;

  logic ready;
  logic full;
  logic full_next;
  logic beat_valid;
  logic beat_last;
  logic [127:0] beat_data;
  logic [8:0] beat_count;
  logic beat_is_final;
  logic next_is_final;
  logic stage_enable;
  logic stage_clk;

  // port registers on the ungated clock
  assign ch_tready = ready;
  assign full_next = !cs_released && (full || (ch_tvalid && ready && ch_tlast && next_is_final));

  // the beat in the port register is counted one cycle later, so look one beat ahead
  assign beat_is_final = beat_count == LAST_BEAT;
  assign next_is_final = beat_valid ? (beat_count == LAST_BEAT - 9'd1) && !beat_last : beat_is_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      full <= full_next;
      beat_valid <= ch_tvalid && ready;
    end
  end

  // ready rises at the last edge of the logic reset, so it is high in the first cycle after it
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= !full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_tvalid && ready) begin
      beat_data <= ch_tdata;
      beat_last <= ch_tlast;
    end
  end

  // ingest stage clock gate
  // reset opens the gate so that the synchronous reset reaches the counter
  assign stage_enable = beat_valid || cs_write || !rst_n;

  gre_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // beat count and channel store write
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      cs_write <= 1'b0;
      load_done <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      cs_write <= beat_valid;
      load_done <= beat_valid && beat_last && beat_is_final;
      tlast_error <= beat_valid && (beat_last != beat_is_final);
      if (beat_valid) begin
        beat_count <= (beat_last || beat_is_final) ? '0 : beat_count + 9'd1;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    cs_data <= beat_data;
    cs_select <= beat_count[3];
    cs_address <= {beat_count[8:4], beat_count[2:0]};
  end

endmodule
