// ----------------------------------------------------------------------------
// trk_tb_monitor.sv
// Protocol monitors on the trk ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trk_tb_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata,
  input  logic        s_axis_tready,
  input  logic        done,
  input  logic        test_mode,
  input  logic [7:0]  scan_out,
  input  logic        armed,
  input  logic        start_pending,
  output int          failures
);

  realtime clk_rise_time          = -1.0;
  realtime cfg_rise_time          = -1.0;
  realtime engine_reset_fall_time = -1.0;
  realtime cfg_reset_fall_time    = -1.0;
  int      engine_reset_edges     = 0;
  int      cfg_reset_edges        = 0;
  logic    done_previous          = 1'b0;

  initial failures = 0;

  // The configuration domain runs on clk while test_mode is high.
  logic port_clock;

  assign port_clock = test_mode ? clk : cfg_clk;

  function automatic void report(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns monitor: %s", $realtime, message);
    if (failures >= 10) begin
      $display("BENCH FAIL %0d monitor errors", failures);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------------

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge port_clock)
    cfg_rise_time = $realtime;

  // --------------------------------------------------------------------------
  // Outputs change only at their clock edges
  // --------------------------------------------------------------------------

  always @(s_axis_tready)
    if (armed && $realtime != clk_rise_time)
      report($sformatf("s_axis_tready changed %0.3f ns after a clk rising edge", $realtime - clk_rise_time));

  always @(done)
    if (armed && $realtime != clk_rise_time)
      report($sformatf("done changed %0.3f ns after a clk rising edge", $realtime - clk_rise_time));

  always @(cfg_ack)
    if (armed && $realtime != cfg_rise_time)
      report($sformatf("cfg_ack changed %0.3f ns after a port clock rising edge", $realtime - cfg_rise_time));

  // --------------------------------------------------------------------------
  // Register port handshake
  // --------------------------------------------------------------------------

  // The host drops cfg_req together with cfg_rst_n, so an acknowledge that
  // rises inside the port's own reset delay is not a protocol error.
  always @(posedge cfg_ack)
    if (armed && cfg_rst_n && !cfg_req)
      report("cfg_ack rose while cfg_req was low");

  refused_data_zero : assert property (@(negedge port_clock) disable iff (!armed)
                                       cfg_ack && cfg_err |-> cfg_rdata == '0)
    else report($sformatf("cfg_rdata 0x%08h with cfg_err", cfg_rdata));

  // --------------------------------------------------------------------------
  // Stream and done
  // --------------------------------------------------------------------------

  ready_idle_when_done : assert property (@(negedge clk) disable iff (!armed)
                                          !(done && s_axis_tready))
    else report("s_axis_tready high while done is high");

  always @(negedge clk) begin
    if (armed && done_previous && !done && !start_pending && rst_n)
      report("done fell without a START write or an engine reset");
    done_previous = done;
  end

  // --------------------------------------------------------------------------
  // Reset reach
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    engine_reset_fall_time = $realtime;
    engine_reset_edges     = 0;
  end

  always @(posedge clk)
    if (!rst_n && $realtime > engine_reset_fall_time)
      engine_reset_edges++;

  always @(negedge clk)
    if (armed && !rst_n && engine_reset_edges >= 2 && (s_axis_tready || done))
      report("s_axis_tready or done high two clk cycles into the engine reset");

  always @(negedge cfg_rst_n) begin
    cfg_reset_fall_time = $realtime;
    cfg_reset_edges     = 0;
  end

  always @(posedge port_clock)
    if (!cfg_rst_n && $realtime > cfg_reset_fall_time)
      cfg_reset_edges++;

  always @(negedge port_clock)
    if (armed && !cfg_rst_n && cfg_reset_edges >= 2 && cfg_ack)
      report("cfg_ack high two cfg_clk cycles into the register port reset");

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  scan_quiet : assert property (@(negedge clk) disable iff (!armed)
                                !test_mode |-> scan_out == '0)
    else report($sformatf("scan_out 0x%02h while test_mode is 0", scan_out));

endmodule
