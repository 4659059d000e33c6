// ----------------------------------------------------------------------------
// trk_control.sv
// Run and block sequencing of the engine
// ----------------------------------------------------------------------------

module trk_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start_command,
  output logic       run_start,
  input  logic       stream_active,
  input  logic       stream_error,

  input  logic       block_ready,
  input  logic [2:0] ready_channel,
  input  logic [1:0] ready_block,
  input  logic       compressor_idle,

  output logic       fft_start,
  output logic [2:0] fft_channel,
  output logic [1:0] fft_block,
  input  logic       fft_busy,
  input  logic       fft_done,

  output logic       estimator_start,
  output logic [2:0] estimator_channel,
  output logic [1:0] estimator_block,
  input  logic       estimator_done,

  output logic       stitcher_start,
  input  logic       stitcher_done,

  output logic       busy,
  output logic       done_flag,
  output logic       error_flag
);

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_FFT,
    STAGE_ESTIMATOR,
    STAGE_STITCHER
  } stage_t;

  stage_t     stage;
  logic       queue_valid;
  logic [2:0] queue_channel;
  logic [1:0] queue_block;
  logic [2:0] active_channel;
  logic [1:0] active_block;
  logic       dispatch;
  logic       run_end;

  // ==========================================================================
  // Block queue
  // ==========================================================================

  assign dispatch = queue_valid && stage == STAGE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid   <= 1'b0;
      queue_channel <= '0;
      queue_block   <= '0;
    end else begin
      if (block_ready) begin
        queue_valid   <= 1'b1;
        queue_channel <= ready_channel;
        queue_block   <= ready_block;
      end else if (dispatch) begin
        queue_valid <= 1'b0;
      end

      assert (!(block_ready && queue_valid && !dispatch))
        else $error("block queue overflow");
    end
  end

  // ==========================================================================
  // FFT, estimator and stitcher
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage           <= STAGE_IDLE;
      fft_start       <= 1'b0;
      estimator_start <= 1'b0;
      stitcher_start  <= 1'b0;
      active_channel  <= '0;
      active_block    <= '0;
    end else begin
      fft_start       <= 1'b0;
      estimator_start <= 1'b0;
      stitcher_start  <= 1'b0;

      case (stage)
        STAGE_IDLE: begin
          if (dispatch) begin
            stage          <= STAGE_FFT;
            fft_start      <= 1'b1;
            active_channel <= queue_channel;
            active_block   <= queue_block;
          end
        end
        STAGE_FFT: begin
          if (fft_done) begin
            stage           <= STAGE_ESTIMATOR;
            estimator_start <= 1'b1;
          end
        end
        STAGE_ESTIMATOR: begin
          if (estimator_done) begin
            stage          <= STAGE_STITCHER;
            stitcher_start <= 1'b1;
          end
        end
        default: begin
          if (stitcher_done) begin
            stage <= STAGE_IDLE;
          end
        end
      endcase

      assert (!(fft_start && fft_busy))
        else $error("FFT started while busy");
    end
  end

  assign fft_channel       = active_channel;
  assign fft_block         = active_block;
  assign estimator_channel = active_channel;
  assign estimator_block   = active_block;

  // ==========================================================================
  // Run state
  // ==========================================================================

  // stream_active is already high in the cycle of run_start, so a run cannot
  // end before its stream has started.
  assign run_end = busy
                && !stream_active
                && compressor_idle
                && !queue_valid
                && stage == STAGE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start  <= 1'b0;
      busy       <= 1'b0;
      done_flag  <= 1'b0;
      error_flag <= 1'b0;
    end else begin
      run_start <= start_command;

      if (start_command) begin
        busy      <= 1'b1;
        done_flag <= 1'b0;
      end else if (run_end) begin
        busy      <= 1'b0;
        done_flag <= 1'b1;
      end

      if (start_command) begin
        error_flag <= 1'b0;
      end else if (stream_error) begin
        error_flag <= 1'b1;
      end
    end
  end

endmodule
