// ----------------------------------------------------------------------------
// trk_regs.sv
// Engine-side register map and access sequencer
// ----------------------------------------------------------------------------

module trk_regs
  import trk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Register port crossing
  input  logic                       access_request,
  input  logic                       access_write,
  input  logic [12:0]                access_address,
  input  logic [31:0]                access_write_data,
  output logic                       access_acknowledge,
  output logic                       access_error,
  output logic [31:0]                access_read_data,

  // Run control
  output logic                       start_command,
  input  logic                       busy,
  input  logic                       done_flag,
  input  logic                       error_flag,
  output logic [3:0]                 channel_count,
  output logic [NUM_CHANNELS*10-1:0] g2_delays,

  // Estimator results
  input  logic                       result_valid,
  input  logic [2:0]                 result_channel,
  input  logic [1:0]                 result_block,
  input  logic [5:0]                 result_bin,
  input  logic [31:0]                result_power,
  input  logic [21:0]                result_freq,
  input  logic [15:0]                result_phase,

  // Register file
  output logic [2:0]                 rd3_addr,
  output logic [1:0]                 rd3_word,
  input  logic [31:0]                rd3_data,
  output logic                       wr1_en,
  output logic [2:0]                 wr1_addr,
  output logic [3:0]                 wr1_word_enable,
  output logic [31:0]                wr1_data,

  // Memory window
  output logic [5:0]                 memory_request,
  output logic                       memory_write,
  output logic [8:0]                 memory_address,
  output logic [31:0]                memory_write_data,
  input  logic [5:0][31:0]           memory_read_data
);

  localparam int MEMORY_COUNT = 6;

  logic                               request_sync;
  logic                               access_start;
  logic [6:0]                         access_stage;
  logic                               decode_clock;
  logic                               window_access;
  logic                               control_access;
  logic                               channels_access;
  logic                               state_access;
  logic                               g2_access;
  logic [31:0]                        register_value;
  logic                               value_clock;
  logic                               capture_clock;
  logic                               write;
  logic [12:0]                        address;
  logic [31:0]                        write_data;
  logic                               perform;
  logic                               perform_write;

  logic [2:0]                         channel;
  logic [3:0]                         offset;
  logic [2:0]                         memory_code;
  logic                               global_select;
  logic                               id_select;
  logic                               control_select;
  logic                               status_select;
  logic                               channels_select;
  logic                               params_select;
  logic                               channel_select;
  logic                               state_select;
  logic                               g2_select;
  logic                               result_select;
  logic                               window_select;
  logic                               mapped;
  logic                               read_only;
  logic                               channels_invalid;
  logic                               refused;

  logic [NUM_CHANNELS-1:0]            g2_write;
  logic [NUM_CHANNELS-1:0][9:0]       g2_delay;
  logic [NUM_CHANNELS-1:0][5:0]       peak_bin;
  logic [NUM_CHANNELS-1:0][31:0]      peak_power;
  logic [NUM_CHANNELS-1:0][21:0]      frequency_estimate;
  logic [NUM_CHANNELS-1:0][3:0][15:0] block_phase;

  logic [9:0]                         channel_g2_delay;
  logic [5:0]                         channel_peak_bin;
  logic [31:0]                        channel_peak_power;
  logic [21:0]                        channel_frequency;
  logic [3:0][15:0]                   channel_block_phase;
  logic [31:0]                        register_data;
  logic [31:0]                        read_value;
  logic                               read_clock;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign channel     = address[6:4];
  assign offset      = address[3:0];
  assign memory_code = address[11:9];

  // Global registers
  assign global_select   = address[12:3] == '0;
  assign id_select       = global_select && address[2:0] == 3'd0;
  assign control_select  = global_select && address[2:0] == 3'd1;
  assign status_select   = global_select && address[2:0] == 3'd2;
  assign channels_select = global_select && address[2:0] == 3'd3;
  assign params_select   = global_select && address[2:0] == 3'd4;

  // Channel registers
  assign channel_select = address[12:7] == 6'b000010
                       && int'(channel) < NUM_CHANNELS
                       && offset < 4'd12;
  assign state_select   = channel_select && offset[3:2] == 2'd0;
  assign g2_select      = channel_select && offset == 4'd4;
  assign result_select  = channel_select && offset >= 4'd5;

  // Memory window
  assign window_select = address[12] && int'(memory_code) < MEMORY_COUNT;

  // Refusal
  assign mapped           = id_select
                         || control_select
                         || status_select
                         || channels_select
                         || params_select
                         || channel_select
                         || window_select;
  assign read_only        = id_select || status_select || params_select || result_select;
  assign channels_invalid = write_data[3:0] == 4'd0
                         || int'(write_data[3:0]) > NUM_CHANNELS;
  assign refused          = !mapped
                         || (write && read_only)
                         || (write && busy)
                         || (window_select && busy)
                         || (write && channels_select && channels_invalid);

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // Stage 0 captures the request and decodes it, and stage 1 performs the
  // access. A memory request leaves in stage 2 and its data returns in stage
  // 5, when the read data is captured. No acknowledge is raised for a request
  // that the port has already dropped.
  trk_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_sync)
  );

  assign access_start  = request_sync && !access_acknowledge && access_stage == '0;
  assign perform       = access_stage[1] && !access_error;
  assign perform_write = perform && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage       <= '0;
      access_acknowledge <= 1'b0;
    end else begin
      access_stage <= {access_stage[5:0], access_start};

      if (!request_sync) begin
        access_acknowledge <= 1'b0;
      end else if (access_stage[6]) begin
        access_acknowledge <= 1'b1;
      end
    end
  end

  // The held request is copied into this domain first, so the address decode
  // starts from a clk register and not from the configuration domain.
  trk_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write      <= access_write;
    address    <= access_address;
    write_data <= access_write_data;
  end

  // Decode result
  trk_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (access_stage[0]),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    access_error    <= refused;
    window_access   <= window_select;
    control_access  <= control_select;
    channels_access <= channels_select;
    state_access    <= state_select;
    g2_access       <= g2_select;
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  assign start_command = perform_write && control_access && write_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_count <= 4'(NUM_CHANNELS);
    end else if (perform_write && channels_access) begin
      channel_count <= write_data[3:0];
    end
  end

  // ==========================================================================
  // Register file and memory window
  // ==========================================================================

  assign rd3_addr = channel;
  assign rd3_word = offset[1:0];

  assign wr1_en          = perform_write && state_access;
  assign wr1_addr        = channel;
  assign wr1_word_enable = 4'b0001 << offset[1:0];
  assign wr1_data        = write_data;

  // The window request is registered, so the memory muxes start from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= '0;
    end else begin
      for (int m = 0; m < MEMORY_COUNT; m++) begin
        memory_request[m] <= perform && window_access && memory_code == 3'(m);
      end
    end
  end

  assign memory_write      = write;
  assign memory_address    = address[8:0];
  assign memory_write_data = write_data;

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic        result_write;
    logic        g2_clock;
    logic        result_clock;
    logic [9:0]  delay;
    logic [5:0]  bin;
    logic [31:0] power;
    logic [21:0] frequency;

    // G2 delay
    assign g2_write[c] = perform_write && g2_access && channel == 3'(c);

    trk_clock_gate u_g2_gate (
      .clk         (clk),
      .enable      (g2_write[c]),
      .test_enable (scan_en),
      .gated_clk   (g2_clock)
    );

    always_ff @(posedge g2_clock or negedge rst_n) begin
      if (!rst_n) begin
        delay <= '0;
      end else begin
        delay <= write_data[9:0];
      end
    end

    assign g2_delay[c]           = delay;
    assign g2_delays[10*c +: 10] = delay;

    // Peak, power and frequency of the last block
    assign result_write = result_valid && result_channel == 3'(c);

    trk_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_write),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
      bin       <= result_bin;
      power     <= result_power;
      frequency <= result_freq;
    end

    assign peak_bin[c]           = bin;
    assign peak_power[c]         = power;
    assign frequency_estimate[c] = frequency;

    // Block phases
    for (genvar b = 0; b < 4; b++) begin : g_block
      logic        phase_clock;
      logic [15:0] phase;

      trk_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (result_write && result_block == 2'(b)),
        .test_enable (scan_en),
        .gated_clk   (phase_clock)
      );

      always_ff @(posedge phase_clock) begin
        phase <= result_phase;
      end

      assign block_phase[c][b] = phase;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    channel_g2_delay    = '0;
    channel_peak_bin    = '0;
    channel_peak_power  = '0;
    channel_frequency   = '0;
    channel_block_phase = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel == 3'(c)) begin
        channel_g2_delay    = g2_delay[c];
        channel_peak_bin    = peak_bin[c];
        channel_peak_power  = peak_power[c];
        channel_frequency   = frequency_estimate[c];
        channel_block_phase = block_phase[c];
      end
    end
  end

  always_comb begin
    register_data = '0;
    if (id_select) begin
      register_data = TRK_ID;
    end else if (status_select) begin
      register_data = {29'd0, error_flag, done_flag, busy};
    end else if (channels_select) begin
      register_data = {28'd0, channel_count};
    end else if (params_select) begin
      register_data = 32'(NUM_CHANNELS);
    end else if (channel_select) begin
      case (offset)
        4'd0,
        4'd1,
        4'd2,
        4'd3:    register_data = rd3_data;
        4'd4:    register_data = {22'd0, channel_g2_delay};
        4'd5:    register_data = {26'd0, channel_peak_bin};
        4'd6:    register_data = channel_peak_power;
        4'd7:    register_data = {{10{channel_frequency[21]}}, channel_frequency};
        default: register_data = {16'd0, channel_block_phase[offset[1:0]]};
      endcase
    end
  end

  // Register value, one stage before the memory data returns
  trk_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (access_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    register_value <= register_data;
  end

  // The SDC gives the register read two cycles. The address is loaded only by
  // access_start, so a load while stage 0 or 1 is busy would leave the next
  // value capture less than two cycles after it.
  always_ff @(posedge clk) begin
    assert (!(access_start && (access_stage[0] || access_stage[1])))
      else $error("register read address loaded within two cycles of its capture");
  end

  // Writes and refused accesses return 0
  always_comb begin
    read_value = '0;
    if (!access_error && !write) begin
      read_value = window_access ? memory_read_data[memory_code] : register_value;
    end
  end

  trk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    access_read_data <= read_value;
  end

endmodule
