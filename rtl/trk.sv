// ----------------------------------------------------------------------------
// trk.sv
// Top level of the snapshot tracking engine
// ----------------------------------------------------------------------------

module trk
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        done,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SPECTRUM_A = 4;
  localparam int SPECTRUM_B = 5;

  // Clocks and resets
  // The engine reset is also the data input of the engine-reset flag synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic                        engine_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                        cfg_domain_clk;
  logic                        cfg_domain_rst_n;

  // Run control
  logic                        start_command;
  logic                        run_start;
  logic                        busy;
  logic                        error_flag;
  logic [3:0]                  channel_count;
  logic [NUM_CHANNELS*10-1:0]  g2_delays;

  // Stream input
  logic                        beat_valid;
  logic [31:0]                 beat_data;
  logic [2:0]                  beat_channel;
  logic [11:0]                 beat_index;
  logic                        stream_error;
  logic                        stream_active;

  // Compressor
  logic                        sample_write;
  logic [1:0]                  sample_block;
  logic [8:0]                  sample_address;
  logic [31:0]                 sample_data;
  logic                        block_ready;
  logic [2:0]                  ready_channel;
  logic [1:0]                  ready_block;
  logic                        compressor_idle;

  // Register file
  logic [2:0]                  rd0_addr;
  logic [31:0]                 rd0_phase;
  logic [19:0]                 rd0_freq;
  logic [11:0]                 rd0_code;
  logic [2:0]                  rd1_addr;
  logic [15:0]                 rd1_block_phase;
  logic [23:0]                 rd1_sum_i;
  logic [23:0]                 rd1_sum_q;
  logic [2:0]                  rd2_addr;
  logic [19:0]                 rd2_freq;
  logic [2:0]                  rd3_addr;
  logic [1:0]                  rd3_word;
  logic [31:0]                 rd3_data;
  logic                        wr0_en;
  logic [2:0]                  wr0_addr;
  logic [31:0]                 wr0_phase;
  logic [11:0]                 wr0_code;
  logic                        wr1_en;
  logic [2:0]                  wr1_addr;
  logic [3:0]                  wr1_word_enable;
  logic [127:0]                wr1_data;

  // FFT
  logic                        fft_start;
  logic [2:0]                  fft_channel;
  logic [1:0]                  fft_block;
  logic                        fft_busy;
  logic                        fft_done;
  logic                        sample_read;
  logic [1:0]                  sample_read_block;
  logic [8:0]                  sample_read_address;
  logic [31:0]                 sample_read_data;
  logic                        spectrum_a_request;
  logic                        spectrum_a_write;
  logic [8:0]                  spectrum_a_address;
  logic [31:0]                 spectrum_a_write_data;
  logic                        spectrum_b_request;
  logic                        spectrum_b_write;
  logic [8:0]                  spectrum_b_address;
  logic [31:0]                 spectrum_b_write_data;

  // Estimator
  logic                        estimator_start;
  logic [2:0]                  estimator_channel;
  logic [1:0]                  estimator_block;
  logic                        estimator_done;
  logic                        estimator_request;
  logic [8:0]                  estimator_address;
  logic [2:0]                  result_channel;
  logic [1:0]                  result_block;
  logic [5:0]                  result_bin;
  logic [31:0]                 result_power;
  logic [15:0]                 result_i;
  logic [15:0]                 result_q;
  logic [15:0]                 result_offset;
  logic [15:0]                 result_phase;
  logic [21:0]                 result_freq;

  // Stitcher
  logic                        stitcher_start;
  logic                        stitcher_done;
  logic                        stitcher_write_enable;
  logic [2:0]                  stitcher_write_address;
  logic [15:0]                 stitcher_write_block_phase;
  logic [23:0]                 stitcher_write_sum_i;
  logic [23:0]                 stitcher_write_sum_q;

  // Register port
  logic                        access_request;
  logic                        access_write;
  logic [12:0]                 access_address;
  logic [31:0]                 access_write_data;
  logic                        access_acknowledge;
  logic                        access_error;
  logic [31:0]                 access_read_data;
  logic                        port_wr1_en;
  logic [2:0]                  port_wr1_addr;
  logic [3:0]                  port_wr1_word_enable;
  logic [31:0]                 port_wr1_data;

  // Memories
  logic [5:0]                  window_request;
  logic                        window_write;
  logic [8:0]                  window_address;
  logic [31:0]                 window_write_data;
  logic [3:0]                  sample_write_request;
  logic [3:0]                  sample_read_request;
  logic [5:0]                  memory_request;
  logic [5:0]                  memory_write;
  logic [5:0][8:0]             memory_address;
  logic [5:0][31:0]            memory_write_data;
  logic [5:0][31:0]            memory_read_data;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  trk_reset_sync u_engine_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (engine_rst_n)
  );

  trk_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (cfg_domain_clk)
  );

  trk_reset_sync u_cfg_reset_sync (
    .clk       (cfg_domain_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_domain_rst_n)
  );

  // ==========================================================================
  // Stream input and compressor
  // ==========================================================================

  trk_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .run_start     (run_start),
    .channel_count (channel_count),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_channel  (beat_channel),
    .beat_index    (beat_index),
    .stream_error  (stream_error),
    .stream_active (stream_active)
  );

  trk_compressor u_compressor (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_channel   (beat_channel),
    .beat_index     (beat_index),
    .rd0_addr       (rd0_addr),
    .rd0_phase      (rd0_phase),
    .rd0_freq       (rd0_freq),
    .rd0_code       (rd0_code),
    .wr0_en         (wr0_en),
    .wr0_addr       (wr0_addr),
    .wr0_phase      (wr0_phase),
    .wr0_code       (wr0_code),
    .g2_delays      (g2_delays),
    .sample_write   (sample_write),
    .sample_block   (sample_block),
    .sample_address (sample_address),
    .sample_data    (sample_data),
    .block_ready    (block_ready),
    .ready_channel  (ready_channel),
    .ready_block    (ready_block),
    .idle           (compressor_idle)
  );

  // ==========================================================================
  // Channel-state register file
  // ==========================================================================

  // Write port 1 belongs to the stitcher during a run and to the register
  // port otherwise. The stitcher writes words 2 and 3 only.
  assign wr1_en           = busy ? stitcher_write_enable : port_wr1_en;
  assign wr1_addr         = busy ? stitcher_write_address : port_wr1_addr;
  assign wr1_word_enable  = busy ? 4'b1100 : port_wr1_word_enable;
  assign wr1_data[63:0]   = {2{port_wr1_data}};
  assign wr1_data[127:64] = busy ? {stitcher_write_sum_q, stitcher_write_sum_i, stitcher_write_block_phase}
                                 : {2{port_wr1_data}};

  trk_chan_regfile u_chan_regfile (
    .clk             (clk),
    .scan_en         (scan_en),
    .rd0_addr        (rd0_addr),
    .rd0_phase       (rd0_phase),
    .rd0_freq        (rd0_freq),
    .rd0_code        (rd0_code),
    .rd1_addr        (rd1_addr),
    .rd1_block_phase (rd1_block_phase),
    .rd1_sum_i       (rd1_sum_i),
    .rd1_sum_q       (rd1_sum_q),
    .rd2_addr        (rd2_addr),
    .rd2_freq        (rd2_freq),
    .rd3_addr        (rd3_addr),
    .rd3_word        (rd3_word),
    .rd3_data        (rd3_data),
    .wr0_en          (wr0_en),
    .wr0_addr        (wr0_addr),
    .wr0_phase       (wr0_phase),
    .wr0_code        (wr0_code),
    .wr1_en          (wr1_en),
    .wr1_addr        (wr1_addr),
    .wr1_word_enable (wr1_word_enable),
    .wr1_data        (wr1_data)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  trk_fft u_fft (
    .clk                   (clk),
    .rst_n                 (engine_rst_n),
    .scan_en               (scan_en),
    .start                 (fft_start),
    .start_channel         (fft_channel),
    .start_block           (fft_block),
    .busy                  (fft_busy),
    .done                  (fft_done),
    .sample_read           (sample_read),
    .sample_read_block     (sample_read_block),
    .sample_read_address   (sample_read_address),
    .sample_read_data      (sample_read_data),
    .spectrum_a_request    (spectrum_a_request),
    .spectrum_a_write      (spectrum_a_write),
    .spectrum_a_address    (spectrum_a_address),
    .spectrum_a_write_data (spectrum_a_write_data),
    .spectrum_a_read_data  (memory_read_data[SPECTRUM_A]),
    .spectrum_b_request    (spectrum_b_request),
    .spectrum_b_write      (spectrum_b_write),
    .spectrum_b_address    (spectrum_b_address),
    .spectrum_b_write_data (spectrum_b_write_data),
    .spectrum_b_read_data  (memory_read_data[SPECTRUM_B])
  );

  trk_estimator u_estimator (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .scan_en            (scan_en),
    .start              (estimator_start),
    .start_channel      (estimator_channel),
    .start_block        (estimator_block),
    /* verilator lint_off PINCONNECTEMPTY */
    // The sequencer follows the done pulses, so busy is not needed
    .busy               (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done               (estimator_done),
    .spectrum_request   (estimator_request),
    .spectrum_address   (estimator_address),
    .spectrum_read_data (memory_read_data[SPECTRUM_B]),
    .rd2_addr           (rd2_addr),
    .rd2_freq           (rd2_freq),
    .result_channel     (result_channel),
    .result_block       (result_block),
    .result_bin         (result_bin),
    .result_power       (result_power),
    .result_i           (result_i),
    .result_q           (result_q),
    .result_offset      (result_offset),
    .result_phase       (result_phase),
    .result_freq        (result_freq)
  );

  trk_stitcher u_stitcher (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .scan_en           (scan_en),
    .start             (stitcher_start),
    .channel           (estimator_channel),
    .block             (estimator_block),
    .peak_i            (result_i),
    .peak_q            (result_q),
    .offset            (result_offset),
    /* verilator lint_off PINCONNECTEMPTY */
    // The sequencer follows the done pulses, so busy is not needed
    .busy              (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done              (stitcher_done),
    .rd1_addr          (rd1_addr),
    .rd1_block_phase   (rd1_block_phase),
    .rd1_sum_i         (rd1_sum_i),
    .rd1_sum_q         (rd1_sum_q),
    .write_enable      (stitcher_write_enable),
    .write_address     (stitcher_write_address),
    .write_block_phase (stitcher_write_block_phase),
    .write_sum_i       (stitcher_write_sum_i),
    .write_sum_q       (stitcher_write_sum_q)
  );

  // ==========================================================================
  // Control and registers
  // ==========================================================================

  trk_control u_control (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .start_command     (start_command),
    .run_start         (run_start),
    .stream_active     (stream_active),
    .stream_error      (stream_error),
    .block_ready       (block_ready),
    .ready_channel     (ready_channel),
    .ready_block       (ready_block),
    .compressor_idle   (compressor_idle),
    .fft_start         (fft_start),
    .fft_channel       (fft_channel),
    .fft_block         (fft_block),
    .fft_busy          (fft_busy),
    .fft_done          (fft_done),
    .estimator_start   (estimator_start),
    .estimator_channel (estimator_channel),
    .estimator_block   (estimator_block),
    .estimator_done    (estimator_done),
    .stitcher_start    (stitcher_start),
    .stitcher_done     (stitcher_done),
    .busy              (busy),
    .done_flag         (done),
    .error_flag        (error_flag)
  );

  trk_regs u_regs (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .start_command      (start_command),
    .busy               (busy),
    .done_flag          (done),
    .error_flag         (error_flag),
    .channel_count      (channel_count),
    .g2_delays          (g2_delays),
    .result_valid       (estimator_done),
    .result_channel     (result_channel),
    .result_block       (result_block),
    .result_bin         (result_bin),
    .result_power       (result_power),
    .result_freq        (result_freq),
    .result_phase       (result_phase),
    .rd3_addr           (rd3_addr),
    .rd3_word           (rd3_word),
    .rd3_data           (rd3_data),
    .wr1_en             (port_wr1_en),
    .wr1_addr           (port_wr1_addr),
    .wr1_word_enable    (port_wr1_word_enable),
    .wr1_data           (port_wr1_data),
    .memory_request     (window_request),
    .memory_write       (window_write),
    .memory_address     (window_address),
    .memory_write_data  (window_write_data),
    .memory_read_data   (memory_read_data)
  );

  trk_cfg_port u_cfg_port (
    .clk                (cfg_domain_clk),
    .rst_n              (cfg_domain_rst_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_err            (cfg_err),
    .cfg_rdata          (cfg_rdata),
    .engine_rst_n       (engine_rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  always_comb begin
    // Sample memories
    for (int b = 0; b < 4; b++) begin
      sample_write_request[b] = sample_write && sample_block == 2'(b);
      sample_read_request[b]  = sample_read && sample_read_block == 2'(b);
      memory_request[b]       = sample_write_request[b] || sample_read_request[b] || window_request[b];
      memory_write[b]         = sample_write_request[b] || (window_request[b] && window_write);
      memory_address[b]       = window_request[b] ? window_address
                              : sample_write_request[b] ? sample_address
                              : sample_read_address;
      memory_write_data[b]    = window_request[b] ? window_write_data : sample_data;
    end

    // Spectrum memories
    memory_request[SPECTRUM_A]    = spectrum_a_request || window_request[SPECTRUM_A];
    memory_write[SPECTRUM_A]      = window_request[SPECTRUM_A] ? window_write : spectrum_a_write;
    memory_address[SPECTRUM_A]    = window_request[SPECTRUM_A] ? window_address : spectrum_a_address;
    memory_write_data[SPECTRUM_A] = window_request[SPECTRUM_A] ? window_write_data : spectrum_a_write_data;

    memory_request[SPECTRUM_B]    = spectrum_b_request || estimator_request || window_request[SPECTRUM_B];
    memory_write[SPECTRUM_B]      = window_request[SPECTRUM_B] ? window_write
                                  : spectrum_b_request && spectrum_b_write;
    memory_address[SPECTRUM_B]    = window_request[SPECTRUM_B] ? window_address
                                  : estimator_request ? estimator_address
                                  : spectrum_b_address;
    memory_write_data[SPECTRUM_B] = window_request[SPECTRUM_B] ? window_write_data : spectrum_b_write_data;
  end

  // One user per memory and cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      assert (!(sample_write_request[b] && sample_read_request[b])
           && !(window_request[b] && (sample_write_request[b] || sample_read_request[b])))
        else $error("sample memory %0d requested by two users", b);
    end
    assert (!(spectrum_a_request && window_request[SPECTRUM_A]))
      else $error("spectrum memory A requested by two users");
    assert (!(spectrum_b_request && estimator_request)
         && !(window_request[SPECTRUM_B] && (spectrum_b_request || estimator_request)))
      else $error("spectrum memory B requested by two users");
  end

  assign sample_read_data = memory_read_data[sample_read_block];

  trk_sram_512x32 u_sample_mem_0 (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .request    (memory_request[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (memory_read_data[0])
  );

  trk_sram_512x32 u_sample_mem_1 (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .request    (memory_request[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (memory_read_data[1])
  );

  trk_sram_512x32 u_sample_mem_2 (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .request    (memory_request[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data[2]),
    .read_data  (memory_read_data[2])
  );

  trk_sram_512x32 u_sample_mem_3 (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .request    (memory_request[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (memory_write_data[3]),
    .read_data  (memory_read_data[3])
  );

  trk_sram_512x32 u_spectrum_mem_a (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .request    (memory_request[SPECTRUM_A]),
    .write      (memory_write[SPECTRUM_A]),
    .address    (memory_address[SPECTRUM_A]),
    .write_data (memory_write_data[SPECTRUM_A]),
    .read_data  (memory_read_data[SPECTRUM_A])
  );

  trk_sram_512x32 u_spectrum_mem_b (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .request    (memory_request[SPECTRUM_B]),
    .write      (memory_write[SPECTRUM_B]),
    .address    (memory_address[SPECTRUM_B]),
    .write_data (memory_write_data[SPECTRUM_B]),
    .read_data  (memory_read_data[SPECTRUM_B])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = scan_in & {8{test_mode}};

endmodule
