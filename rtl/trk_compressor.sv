// ----------------------------------------------------------------------------
// trk_compressor.sv
// Code and carrier wipe-off, 128-sample compression
// ----------------------------------------------------------------------------

module trk_compressor
  import trk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       beat_valid,
  input  logic [31:0]                beat_data,
  input  logic [2:0]                 beat_channel,
  input  logic [11:0]                beat_index,

  output logic [2:0]                 rd0_addr,
  input  logic [31:0]                rd0_phase,
  input  logic [19:0]                rd0_freq,
  input  logic [11:0]                rd0_code,

  output logic                       wr0_en,
  output logic [2:0]                 wr0_addr,
  output logic [31:0]                wr0_phase,
  output logic [11:0]                wr0_code,

  input  logic [NUM_CHANNELS*10-1:0] g2_delays,

  output logic                       sample_write,
  output logic [1:0]                 sample_block,
  output logic [8:0]                 sample_address,
  output logic [31:0]                sample_data,

  output logic                       block_ready,
  output logic [2:0]                 ready_channel,
  output logic [1:0]                 ready_block,

  output logic                       idle
);

  // ==========================================================================
  // Carrier and code phase loop
  // ==========================================================================

  assign rd0_addr  = beat_channel;
  assign wr0_en    = beat_valid;
  assign wr0_addr  = beat_channel;
  assign wr0_phase = rd0_phase + {{4{rd0_freq[19]}}, rd0_freq, 8'd0};
  assign wr0_code  = rd0_code + 12'd8;

  // ==========================================================================
  // Code generator
  // ==========================================================================

  logic [7:0][9:0] channel_delay;
  logic            code_valid;
  logic [7:0]      code_bits;

  for (genvar c = 0; c < 8; c++) begin : g_delay
    if (c < NUM_CHANNELS) begin : g_present
      assign channel_delay[c] = g2_delays[10*c +: 10];
    end else begin : g_absent
      assign channel_delay[c] = '0;
    end
  end

  trk_code_gen u_code_gen (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (beat_valid),
    .code_phase (rd0_code),
    .g2_delay   (channel_delay[beat_channel]),
    .code_valid (code_valid),
    .code_bits  (code_bits)
  );

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  // The code generator's valid stands for the third stage
  logic read_valid;
  logic step_valid;
  logic wiped_valid;
  logic partial_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      step_valid    <= 1'b0;
      wiped_valid   <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      read_valid    <= beat_valid;
      step_valid    <= read_valid;
      wiped_valid   <= code_valid;
      partial_valid <= wiped_valid;
      sum_valid     <= partial_valid;
    end
  end

  // ==========================================================================
  // Stage 1: channel state
  // ==========================================================================

  logic        read_clk;
  logic [31:0] read_data;
  logic [26:0] read_phase;
  logic [19:0] read_frequency;
  logic        read_first;
  logic        read_last;

  trk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The low five phase bits never carry into the carrier index
  always_ff @(posedge read_clk) begin
    read_data      <= beat_data;
    read_phase     <= rd0_phase[31:5];
    read_frequency <= rd0_freq;
    read_first     <= beat_index[3:0] == 4'd0;
    read_last      <= beat_index[3:0] == 4'd15;
  end

  // ==========================================================================
  // Stage 2: phase base and frequency multiples
  // ==========================================================================

  logic             step_clk;
  logic [22:0]      frequency;
  logic [31:0]      step_data;
  logic [26:0]      step_base;
  logic [3:0][22:0] odd_multiple;
  logic             step_first;
  logic             step_last;

  assign frequency = 23'(signed'(read_frequency));

  trk_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Half a table step, 2^27 in the full phase, rounds to the nearest entry
  always_ff @(posedge step_clk) begin
    step_data       <= read_data;
    step_base       <= read_phase + 27'(1 << 22);
    odd_multiple[0] <= frequency;
    odd_multiple[1] <= frequency + (frequency << 1);
    odd_multiple[2] <= frequency + (frequency << 2);
    odd_multiple[3] <= (frequency << 3) - frequency;
    step_first      <= read_first;
    step_last       <= read_last;
  end

  // ==========================================================================
  // Stage 3: carrier index per sample
  // ==========================================================================

  logic             carrier_clk;
  logic [7:0][22:0] frequency_multiple;
  logic [31:0]      carrier_data;
  logic [7:0][3:0]  carrier_index;
  logic             carrier_first;
  logic             carrier_last;

  assign frequency_multiple[0] = '0;
  assign frequency_multiple[1] = odd_multiple[0];
  assign frequency_multiple[2] = odd_multiple[0] << 1;
  assign frequency_multiple[3] = odd_multiple[1];
  assign frequency_multiple[4] = odd_multiple[0] << 2;
  assign frequency_multiple[5] = odd_multiple[2];
  assign frequency_multiple[6] = odd_multiple[1] << 1;
  assign frequency_multiple[7] = odd_multiple[3];

  trk_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    carrier_data  <= step_data;
    carrier_first <= step_first;
    carrier_last  <= step_last;
  end

  for (genvar k = 0; k < 8; k++) begin : g_carrier
    always_ff @(posedge carrier_clk) begin
      carrier_index[k] <= 4'((step_base + 27'(signed'(frequency_multiple[k]))) >> 23);
    end
  end

  // ==========================================================================
  // Stage 4: wipe-off
  // ==========================================================================

  function automatic logic signed [7:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:    cosine = 8'sd31;
      4'd1:    cosine = 8'sd29;
      4'd2:    cosine = 8'sd22;
      4'd3:    cosine = 8'sd12;
      4'd4:    cosine = 8'sd0;
      4'd5:    cosine = -8'sd12;
      4'd6:    cosine = -8'sd22;
      4'd7:    cosine = -8'sd29;
      4'd8:    cosine = -8'sd31;
      4'd9:    cosine = -8'sd29;
      4'd10:   cosine = -8'sd22;
      4'd11:   cosine = -8'sd12;
      4'd12:   cosine = 8'sd0;
      4'd13:   cosine = 8'sd12;
      4'd14:   cosine = 8'sd22;
      default: cosine = 8'sd29;
    endcase
  endfunction

  function automatic logic signed [7:0] scale(input logic signed [7:0] value, input logic negative, input logic tripled);
    logic signed [7:0] magnitude;

    magnitude = tripled ? value + (value <<< 1) : value;
    scale     = negative ? -magnitude : magnitude;
  endfunction

  logic            wiped_clk;
  logic [7:0][8:0] wiped_i;
  logic [7:0][8:0] wiped_q;
  logic            wiped_first;
  logic            wiped_last;

  trk_clock_gate u_wiped_gate (
    .clk         (clk),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gated_clk   (wiped_clk)
  );

  always_ff @(posedge wiped_clk) begin
    wiped_first <= carrier_first;
    wiped_last  <= carrier_last;
  end

  // The code chip folds into the sample signs. The sine entry is the cosine
  // entry a quarter turn earlier.
  for (genvar k = 0; k < 8; k++) begin : g_wipe
    logic              i_negative;
    logic              i_magnitude;
    logic              q_negative;
    logic              q_magnitude;
    logic signed [7:0] cos_entry;
    logic signed [7:0] sin_entry;

    assign i_negative  = carrier_data[4*k]     ^ code_bits[k];
    assign i_magnitude = carrier_data[4*k + 1];
    assign q_negative  = carrier_data[4*k + 2] ^ code_bits[k];
    assign q_magnitude = carrier_data[4*k + 3];
    assign cos_entry   = cosine(carrier_index[k]);
    assign sin_entry   = cosine(carrier_index[k] - 4'd4);

    always_ff @(posedge wiped_clk) begin
      wiped_i[k] <= 9'(scale(cos_entry, i_negative, i_magnitude)) + 9'(scale(sin_entry, q_negative, q_magnitude));
      wiped_q[k] <= 9'(scale(cos_entry, q_negative, q_magnitude)) + 9'(scale(sin_entry, !i_negative, i_magnitude));
    end
  end

  // ==========================================================================
  // Stage 5: partial sums of four samples
  // ==========================================================================

  logic             partial_clk;
  logic [1:0][10:0] partial_i;
  logic [1:0][10:0] partial_q;
  logic             partial_first;
  logic             partial_last;

  trk_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (wiped_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_first <= wiped_first;
    partial_last  <= wiped_last;
  end

  for (genvar h = 0; h < 2; h++) begin : g_partial
    always_ff @(posedge partial_clk) begin
      partial_i[h] <= 11'(signed'(wiped_i[4*h]))     + 11'(signed'(wiped_i[4*h + 1]))
                    + 11'(signed'(wiped_i[4*h + 2])) + 11'(signed'(wiped_i[4*h + 3]));
      partial_q[h] <= 11'(signed'(wiped_q[4*h]))     + 11'(signed'(wiped_q[4*h + 1]))
                    + 11'(signed'(wiped_q[4*h + 2])) + 11'(signed'(wiped_q[4*h + 3]));
    end
  end

  // ==========================================================================
  // Stage 6: beat sum
  // ==========================================================================

  logic        sum_clk;
  logic [11:0] sum_i;
  logic [11:0] sum_q;
  logic        sum_first;
  logic        sum_last;

  trk_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i     <= 12'(signed'(partial_i[0])) + 12'(signed'(partial_i[1]));
    sum_q     <= 12'(signed'(partial_q[0])) + 12'(signed'(partial_q[1]));
    sum_first <= partial_first;
    sum_last  <= partial_last;
  end

  // ==========================================================================
  // Stage 7: accumulation over 16 beats
  // ==========================================================================

  logic        accumulate_clk;
  logic [15:0] accumulator_i;
  logic [15:0] accumulator_q;

  trk_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= (sum_first ? 16'd0 : accumulator_i) + 16'(signed'(sum_i));
    accumulator_q <= (sum_first ? 16'd0 : accumulator_q) + 16'(signed'(sum_q));
  end

  assign sample_data = {accumulator_q, accumulator_i};

  // ==========================================================================
  // Sample write and block completion
  // ==========================================================================

  logic address_clk;

  trk_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_index[3:0] == 4'd15),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // The address is taken from the last beat of a sample as it enters. The next
  // capture comes at least 16 cycles later, past the write and block_ready.
  always_ff @(posedge address_clk) begin
    sample_address <= {beat_channel, beat_index[9:4]};
    sample_block   <= beat_index[11:10];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write <= 1'b0;
      block_ready  <= 1'b0;
    end else begin
      sample_write <= sum_valid && sum_last;
      block_ready  <= sample_write && sample_address[5:0] == 6'd63;
    end
  end

  assign ready_channel = sample_address[8:6];
  assign ready_block   = sample_block;

  assign idle = !(beat_valid || read_valid || step_valid || code_valid || wiped_valid
               || partial_valid || sum_valid || sample_write || block_ready);

endmodule
