// ----------------------------------------------------------------------------
// trk_xprop_tb.sv
// Four-state power-up and reset bench of trk
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trk_xprop_tb;

  // ==========================================================================
  // Bench timing
  // ==========================================================================

  localparam real POWER_UP_NS     = 50.0;
  localparam real CLK_HALF_NS     = 4.25;
  localparam real CFG_HALF_NS     = 10.0;
  localparam real ENGINE_RESET_NS = 200.0;
  localparam real CFG_RESET_NS    = 100.0;
  localparam int  RESET_CYCLES    = 3;
  localparam int  RUN_CYCLES      = 500;
  localparam int  MIN_CLK_EDGES   = 1000;
  localparam int  MIN_CFG_EDGES   = 400;
  localparam int  REPORT_LIMIT    = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Every input floats until the SoC drives it. The data inputs are never
  // driven, so they stay X for the whole run.
  logic        clk           = 1'bx;
  logic        rst_n         = 1'bx;
  logic        cfg_clk       = 1'bx;
  logic        cfg_rst_n     = 1'bx;
  logic [31:0] s_axis_tdata  = 'x;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tlast  = 1'bx;
  logic        s_axis_tready;
  logic        done;
  logic        cfg_req       = 1'bx;
  logic        cfg_we        = 1'bx;
  logic [12:0] cfg_addr      = 'x;
  logic [31:0] cfg_wdata     = 'x;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        test_mode     = 1'bx;
  logic        scan_en       = 1'bx;
  logic [7:0]  scan_in       = 'x;
  logic [7:0]  scan_out;

  trk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .done          (done),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(POWER_UP_NS);
    clk = 1'b0;
    forever begin
      #(CLK_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    #(POWER_UP_NS);
    cfg_clk = 1'b0;
    forever begin
      #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Power-up and resets
  // ==========================================================================

  // Injected faults
`ifdef XPROP_FAULT_CFG_RESET
  initial begin
    force dut.cfg_domain_rst_n = 1'b1;
  end
`endif

  logic engine_checked = 1'b0;
  logic cfg_checked    = 1'b0;

  initial begin
    #(POWER_UP_NS);
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    s_axis_tvalid = 1'b0;
    cfg_req       = 1'b0;
    cfg_rst_n     = 1'b0;
`ifdef XPROP_FAULT_NO_RESET
    rst_n         = 1'b1;
`else
    rst_n         = 1'b0;
`endif

    fork
      begin
        #(CFG_RESET_NS) cfg_rst_n = 1'b1;
      end
      begin
        #(ENGINE_RESET_NS) rst_n = 1'b1;
      end
    join
  end

  // Each domain is judged from the third edge of its clock after the reset
  // is asserted, since assertion passes through two synchronizer flops.
  initial begin
    $timeformat(-12, 0, "", 0);
    #(POWER_UP_NS);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        engine_checked = 1'b1;
        $display("XPROP clk checks start at %0t ps", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        cfg_checked = 1'b1;
      end
    join
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int engine_checks  = 0;
  int cfg_checks     = 0;
  int unknown_values = 0;

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_values++;
      if (unknown_values <= REPORT_LIMIT) begin
        $display("XPROP ERROR %0t ps: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(posedge clk or negedge clk) begin
    if (engine_checked) begin
      engine_checks++;
      check_known("s_axis_tready", {7'd0, s_axis_tready});
      check_known("done", {7'd0, done});
      check_known("scan_out", scan_out);
    end
  end

  always @(posedge cfg_clk or negedge cfg_clk) begin
    if (cfg_checked) begin
      cfg_checks++;
      check_known("cfg_ack", {7'd0, cfg_ack});
      check_known("cfg_err", {7'd0, cfg_err});
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(POWER_UP_NS + ENGINE_RESET_NS);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("checked %0d clk edges and %0d cfg_clk edges, %0d unknown values",
             engine_checks, cfg_checks, unknown_values);
    if (unknown_values != 0) begin
      $display("XPROP FAIL");
    end else if (engine_checks < MIN_CLK_EDGES || cfg_checks < MIN_CFG_EDGES) begin
      $display("XPROP ERROR too few edges checked");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
