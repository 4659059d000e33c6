// ----------------------------------------------------------------------------
// trk_asserts_tb.sv
// Random-start and planted-violation bench of the RTL assertions
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trk_asserts_tb;

  // ==========================================================================
  // Bench timing and run layout
  // ==========================================================================

  localparam real CLK_HIGH_NS       = 4.251;
  localparam real CLK_LOW_NS        = 4.252;
  localparam real CFG_HALF_NS       = 10.0;
  localparam real DRIVE_NS          = 1.0;
  localparam real ENGINE_RESET_NS   = 200.0;
  localparam real CFG_RESET_NS      = 100.0;
  localparam int  PORT_WAIT_CYCLES  = 10;
  localparam int  ACK_LIMIT         = 64;
  localparam int  RUN_CHANNELS      = 2;
  localparam int  BEATS_PER_CHANNEL = 4096;
  localparam int  SETTLE_CYCLES     = 2000;
  localparam real WATCHDOG_NS       = 400_000.0;

  localparam logic [12:0] ID_ADDRESS       = 13'h000;
  localparam logic [12:0] CONTROL_ADDRESS  = 13'h001;
  localparam logic [12:0] STATUS_ADDRESS   = 13'h002;
  localparam logic [12:0] CHANNELS_ADDRESS = 13'h003;
  localparam logic [12:0] WINDOW_ADDRESS   = 13'h1000;
  localparam logic [31:0] ID_VALUE         = 32'h5A54524B;
  localparam logic [31:0] STATUS_DONE      = 32'h2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        cfg_clk       = 1'b0;
  logic        cfg_rst_n     = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic        done;
  logic        cfg_req       = 1'b0;
  logic        cfg_we        = 1'b0;
  logic [12:0] cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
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
  // Clocks, watchdog and verdict
  // ==========================================================================

  // Both clocks run from time 0, while every flop still holds its random
  // start. The half periods differ by 1 ps to give 8.503 ns.
  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  string test_name = "random_start";
  int    failures  = 0;

  function automatic void fail(input string message);
    failures++;
    $display("ASSERTS FAIL %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("ASSERTS PASS %s", test_name);
    end else begin
      $display("ASSERTS FAIL %0d errors in %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

  // Gating fault of the bad case, as if the checks did not wait for a reset
  initial begin
    if ($test$plusargs("ungated")) begin
      force dut.checks_enabled             = 1'b1;
      force dut.u_control.checks_enabled   = 1'b1;
      force dut.u_fft.checks_enabled       = 1'b1;
      force dut.u_estimator.checks_enabled = 1'b1;
      force dut.u_stitcher.checks_enabled  = 1'b1;
      force dut.u_regs.checks_enabled      = 1'b1;
    end
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================

  task automatic cfg_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;

    @(posedge cfg_clk);
    #(DRIVE_NS);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;

    cycles = 0;
    while (!cfg_ack && cycles < ACK_LIMIT) begin
      @(posedge cfg_clk);
      #(DRIVE_NS);
      cycles++;
    end
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for address 0x%04h", address));
    end
    read_data = cfg_rdata;
    error     = cfg_err;
    cfg_req   = 1'b0;

    cycles = 0;
    while (cfg_ack && cycles < ACK_LIMIT) begin
      @(posedge cfg_clk);
      #(DRIVE_NS);
      cycles++;
    end
  endtask

  task automatic expect_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    cfg_access(write, address, data, read_data, error);
    if (error) begin
      fail($sformatf("access to 0x%04h refused", address));
    end else if ((read_data & mask) != expected) begin
      fail($sformatf("address 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, read_data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Power-up and resets
  // ==========================================================================

  // Both resets are applied after a few cycles of running clocks, so the
  // synchronizers pass the high level first and the flops run from their
  // random start until the reset acts.
  task automatic power_up();
    int pre_reset_cycles;
    pre_reset_cycles = 4 + int'($urandom_range(12));
    $display("ASSERTS reset after %0d clk cycles", pre_reset_cycles);
    repeat (pre_reset_cycles) @(posedge clk);
    #(DRIVE_NS);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      #(CFG_RESET_NS) cfg_rst_n = 1'b1;
      #(ENGINE_RESET_NS) rst_n = 1'b1;
    join
    repeat (PORT_WAIT_CYCLES) @(posedge cfg_clk);
    expect_access(1'b0, ID_ADDRESS, '0, '1, ID_VALUE);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // A beat is counted at the edge that takes it, from the s_axis_tready level
  // seen one cycle earlier.
  task automatic stream_run(input int channels);
    int   beat;
    int   total;
    logic ready;

    total = channels * BEATS_PER_CHANNEL;
    beat  = 0;
    ready = 1'b0;
    @(posedge clk);
    #(DRIVE_NS);
    while (beat < total) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = $urandom();
      s_axis_tlast  = beat % BEATS_PER_CHANNEL == BEATS_PER_CHANNEL - 1;
      ready         = s_axis_tready;
      @(posedge clk);
      #(DRIVE_NS);
      if (ready) begin
        beat++;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic run_workload();
    logic [31:0] read_data;
    logic        error;

    expect_access(1'b1, CHANNELS_ADDRESS, 32'(RUN_CHANNELS), '0, '0);
    expect_access(1'b1, CONTROL_ADDRESS, 32'h1, '0, '0);

    // Status reads and refused window reads while the run is busy
    fork
      stream_run(RUN_CHANNELS);
      repeat (20) begin
        cfg_access(1'b0, STATUS_ADDRESS, '0, read_data, error);
        cfg_access(1'b0, WINDOW_ADDRESS + 13'(int'($urandom_range(3071))), '0, read_data, error);
      end
    join

    fork
      begin
        wait (done);
      end
      begin
        repeat (20000) @(posedge clk);
        fail("done never rose");
      end
    join_any
    disable fork;

    expect_access(1'b0, STATUS_ADDRESS, '0, 32'h7, STATUS_DONE);

    // Window accesses once the engine is idle
    for (int memory = 0; memory < 6; memory++) begin
      expect_access(1'b1, WINDOW_ADDRESS + 13'(memory * 512), 32'h1234_5678 + 32'(memory), '0, '0);
      expect_access(1'b0, WINDOW_ADDRESS + 13'(memory * 512), '0, '1, 32'h1234_5678 + 32'(memory));
    end
  endtask

  // ==========================================================================
  // Planted violations
  // ==========================================================================

  // The memory requests in trk are the units' own output variables, so they
  // are forced to constants. A unit input is forced to its driver ORed with
  // planted instead, because Verilator keeps a released input at the forced
  // value until its driver is next assigned, which would stretch the violation
  // over one more edge.
  logic planted = 1'b0;

  task automatic force_violation(input string name);
    case (name)
      "sample_memory_0": begin
        force dut.sample_write      = 1'b1;
        force dut.sample_block      = 2'd0;
        force dut.sample_read       = 1'b1;
        force dut.sample_read_block = 2'd0;
      end
      "sample_memory_1": begin
        force dut.window_request = 6'b000010;
        force dut.sample_write   = 1'b1;
        force dut.sample_block   = 2'd1;
      end
      "sample_memory_2": begin
        force dut.window_request    = 6'b000100;
        force dut.sample_read       = 1'b1;
        force dut.sample_read_block = 2'd2;
      end
      "sample_memory_3": begin
        force dut.sample_write      = 1'b1;
        force dut.sample_block      = 2'd3;
        force dut.sample_read       = 1'b1;
        force dut.sample_read_block = 2'd3;
      end
      "spectrum_memory_a": begin
        force dut.spectrum_a_request = 1'b1;
        force dut.window_request     = 6'b010000;
      end
      "spectrum_memory_b": begin
        force dut.spectrum_b_request = 1'b1;
        force dut.estimator_request  = 1'b1;
      end
      "spectrum_memory_b_window": begin
        force dut.estimator_request = 1'b1;
        force dut.window_request    = 6'b100000;
      end
      "block_ready": begin
        force dut.u_control.block_ready = dut.block_ready || planted;
      end
      "control_fft_start_busy": begin
        force dut.u_control.fft_busy = dut.fft_busy || planted;
      end
      "fft_start", "fft_start_busy": begin
        force dut.u_fft.start = dut.fft_start || planted;
      end
      "fft_sum_difference": begin
        force dut.u_fft.sum_valid        = dut.u_fft.u_butterfly.sum_valid || planted;
        force dut.u_fft.difference_valid = dut.u_fft.u_butterfly.difference_valid || planted;
      end
      "estimator_start_busy": begin
        force dut.u_estimator.start = dut.estimator_start || planted;
      end
      "stitcher_start_busy": begin
        force dut.u_stitcher.start = dut.stitcher_start || planted;
      end
      "register_access_start_busy": begin
        force dut.u_regs.access_start = planted || (dut.u_regs.request_sync && !dut.u_regs.access_acknowledge
                                                    && dut.u_regs.access_stage == '0);
      end
      default: begin
        fail($sformatf("no planted violation %s", name));
      end
    endcase
  endtask

  task automatic release_violation();
    release dut.sample_write;
    release dut.sample_block;
    release dut.sample_read;
    release dut.sample_read_block;
    release dut.window_request;
    release dut.spectrum_a_request;
    release dut.spectrum_b_request;
    release dut.estimator_request;
    release dut.u_control.block_ready;
    release dut.u_control.fft_busy;
    release dut.u_fft.start;
    release dut.u_fft.sum_valid;
    release dut.u_fft.difference_valid;
    release dut.u_estimator.start;
    release dut.u_stitcher.start;
    release dut.u_regs.access_start;
  endtask

  // Forced from a falling edge of clk over the given number of rising edges
  task automatic plant(input string name, input int edges);
    @(negedge clk);
    force_violation(name);
    planted = 1'b1;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    planted = 1'b0;
    release_violation();
  endtask

  // A start or a block raised over two edges is legal at the first, which
  // makes the unit busy, and a violation at the second.
  task automatic run_planted();
    $display("ASSERTS planting %s", test_name);
    case (test_name)
      "estimator_start_busy", "stitcher_start_busy", "register_access_start_busy": begin
        plant(test_name, 2);
      end

      // A queued block while the back end is busy, then a second one
      "block_queue_overflow": begin
        plant("block_ready", 1);
        plant("block_ready", 1);
        plant("block_ready", 1);
      end

      // The queued block is dispatched at the next edge, which raises fft_start
      "control_fft_start_busy": begin
        plant("block_ready", 1);
        plant(test_name, 1);
      end

      // A start in the last cycle of the last pass leaves nothing in flight
      // that a restart could corrupt, so only the start is wrong
      "fft_start_busy": begin
        plant("fft_start", 1);
        do begin
          @(negedge clk);
        end while (!(dut.u_fft.running && dut.u_fft.pass == 3'd5 && dut.u_fft.cycle == 7'd71));
        force_violation(test_name);
        planted = 1'b1;
        @(negedge clk);
        planted = 1'b0;
        release_violation();
      end

      "fft_sum_difference": begin
        plant("fft_start", 1);
        repeat (8) @(posedge clk);
        plant(test_name, 1);
      end

      default: begin
        plant(test_name, 1);
      end
    endcase
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_up();
    if (test_name == "random_start") begin
      run_workload();
    end else begin
      run_planted();
    end
    finish_run();
  end

endmodule
