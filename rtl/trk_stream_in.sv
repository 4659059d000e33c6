// ----------------------------------------------------------------------------
// trk_stream_in.sv
// Replay stream slave with beat and channel counts
// ----------------------------------------------------------------------------

module trk_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        run_start,
  input  logic [3:0]  channel_count,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [2:0]  beat_channel,
  output logic [11:0] beat_index,
  output logic        stream_error,
  output logic        stream_active
);

  logic [11:0] next_index;
  logic [2:0]  next_channel;
  logic        accept;
  logic        expect_last;
  logic        last_channel;
  logic        tlast_error;
  logic        run_end;

  // Handshake and tlast check
  assign accept       = s_axis_tvalid && s_axis_tready;
  assign expect_last  = &next_index;
  assign last_channel = {1'b0, next_channel} == channel_count - 4'd1;
  assign tlast_error  = s_axis_tlast != expect_last;
  assign run_end      = accept && (tlast_error || (expect_last && last_channel));

  // ==========================================================================
  // Ready
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (run_start) begin
      s_axis_tready <= 1'b1;
    end else if (run_end) begin
      s_axis_tready <= 1'b0;
    end
  end

  assign stream_active = run_start || s_axis_tready;

  // ==========================================================================
  // Beat and channel counts
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index   <= '0;
      next_channel <= '0;
    end else if (run_start) begin
      next_index   <= '0;
      next_channel <= '0;
    end else begin
      next_index   <= next_index + 12'(accept);
      next_channel <= next_channel + 3'(accept && expect_last);
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      beat_valid   <= accept && !tlast_error;
      stream_error <= accept && tlast_error;
    end
  end

  // Loaded every cycle, since beat_valid qualifies them
  always_ff @(posedge clk) begin
    beat_data    <= s_axis_tdata;
    beat_index   <= next_index;
    beat_channel <= next_channel;
  end

endmodule
