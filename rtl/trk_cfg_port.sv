// ----------------------------------------------------------------------------
// trk_cfg_port.sv
// Register port handshake in the configuration domain
// ----------------------------------------------------------------------------

module trk_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host side
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // Engine side
  input  logic        engine_rst_n,
  output logic        access_request,
  output logic        access_write,
  output logic [12:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic settled;
  logic engine_running;
  logic acknowledge_sync;
  logic idle;
  logic raise;
  logic refuse;
  logic complete;
  logic answer;
  logic hold_clock;
  logic answer_clock;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The engine and acknowledge synchronizers read 0 for two cycles after the
  // reset ends. Requests wait for settled, so that they are neither refused
  // nor raised on these stale values.
  trk_sync u_settle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (settled)
  );

  trk_sync u_engine_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engine_rst_n),
    .q     (engine_running)
  );

  trk_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // cfg_ack stays high until the engine has also dropped its acknowledge, so
  // a new request is raised at the first edge that samples it. A reset then
  // cannot cut a request that the host has already presented.
  assign idle     = !access_request && !cfg_ack;
  assign raise    = idle && settled && cfg_req && engine_running && !acknowledge_sync;
  assign refuse   = !engine_running && (access_request || (idle && settled && cfg_req));
  assign complete = access_request && engine_running && acknowledge_sync;
  assign answer   = refuse || complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      cfg_ack        <= 1'b0;
      cfg_err        <= 1'b0;
    end else begin
      if (raise) begin
        access_request <= 1'b1;
      end else if (answer) begin
        access_request <= 1'b0;
      end

      if (answer) begin
        cfg_ack <= 1'b1;
        cfg_err <= refuse || access_error;
      end else if (!cfg_req && !acknowledge_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Held access and answer registers
  // ==========================================================================

  trk_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    access_write      <= cfg_we;
    access_address    <= cfg_addr;
    access_write_data <= cfg_wdata;
  end

  trk_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    cfg_rdata <= refuse ? '0 : access_read_data;
  end

endmodule
