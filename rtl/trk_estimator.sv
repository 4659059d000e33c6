// ----------------------------------------------------------------------------
// trk_estimator.sv
// Peak search, offset, phase and frequency of a block
// ----------------------------------------------------------------------------

module trk_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  start_channel,
  input  logic [1:0]  start_block,
  output logic        busy,
  output logic        done,

  output logic        spectrum_request,
  output logic [8:0]  spectrum_address,
  input  logic [31:0] spectrum_read_data,

  output logic [2:0]  rd2_addr,
  input  logic [19:0] rd2_freq,

  output logic [2:0]  result_channel,
  output logic [1:0]  result_block,
  output logic [5:0]  result_bin,
  output logic [31:0] result_power,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic [15:0] result_offset,
  output logic [15:0] result_phase,
  output logic [21:0] result_freq
);

  localparam int BINS          = 64;
  localparam int READ_LATENCY  = 3;
  localparam int SQUARE_STAGES = 4;
  localparam int QUOTIENT_BITS = 16;

  // Schedule, in steps after start
  localparam int STEP_COMPARE   = READ_LATENCY + SQUARE_STAGES;       // bin 0 squared
  localparam int STEP_READ_PEAK = STEP_COMPARE + BINS + 1;            // peak bin settled
  localparam int STEP_PEAK      = STEP_READ_PEAK + READ_LATENCY;      // M on the bus
  localparam int STEP_SQUARE_A  = STEP_PEAK + 1 + SQUARE_STAGES;      // |a|^2 ready
  localparam int STEP_NUMERATOR = STEP_SQUARE_A + 2;                  // num, two cycles
  localparam int STEP_SQUARE_D  = STEP_SQUARE_A + 3;                  // |D|^2 ready
  localparam int STEP_DIVIDE    = STEP_NUMERATOR + 4;                 // after |num|
  localparam int STEP_OFFSET    = STEP_DIVIDE + 2 * QUOTIENT_BITS;

  logic               running;
  logic [6:0]         step;
  logic               peak_step;
  logic               phase_step;
  logic               difference_step;
  logic               sum_step;
  logic               denominator_step;
  logic               numerator_step;
  logic               magnitude_step;
  logic               dividing;
  logic               high_half;
  logic               offset_step;
  logic               frequency_step;

  logic [5:0]         read_bin;
  logic [5:0]         read_word;
  logic signed [15:0] bus_i;
  logic signed [15:0] bus_q;
  logic signed [16:0] peak_minus_i;
  logic signed [16:0] peak_minus_q;

  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;
  logic [18:0]        square_high;
  logic [17:0]        square_middle;
  logic [16:0]        square_low;
  logic [34:0]        sum_of_squares;

  logic               peak_pending;
  logic [31:0]        best_power;
  logic               greater;

  logic [34:0]        work;
  logic [34:0]        denominator;
  logic               negative;
  logic [35:0]        minuend;
  logic [35:0]        subtrahend;
  logic               low_borrow;
  logic [17:0]        low_difference;
  logic [17:0]        high_difference;
  logic [15:0]        quotient_clamped;
  logic [15:0]        offset_value;

  logic               cordic_valid;
  logic [15:0]        cordic_phase;

  logic               operand_clk;
  logic               work_clk;
  logic               peak_clk;
  logic               middle_clk;
  logic               denominator_clk;
  logic               offset_clk;
  logic               frequency_clk;
  logic               phase_clk;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      step             <= '0;
      peak_step        <= 1'b0;
      phase_step       <= 1'b0;
      difference_step  <= 1'b0;
      sum_step         <= 1'b0;
      denominator_step <= 1'b0;
      numerator_step   <= 1'b0;
      magnitude_step   <= 1'b0;
      dividing         <= 1'b0;
      high_half        <= 1'b0;
      offset_step      <= 1'b0;
      frequency_step   <= 1'b0;
      done             <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        running <= !frequency_step;
        step    <= step + 7'd1;
      end

      peak_step        <= running && step == 7'(STEP_PEAK - 1);
      phase_step       <= peak_step;
      difference_step  <= running && step >= 7'(STEP_PEAK) && step <= 7'(STEP_PEAK + 2);
      sum_step         <= running && step == 7'(STEP_PEAK + 3);
      denominator_step <= running && (step == 7'(STEP_SQUARE_A - 1) || step == 7'(STEP_SQUARE_D - 1));
      numerator_step   <= running && step >= 7'(STEP_NUMERATOR - 1) && step <= 7'(STEP_NUMERATOR);
      magnitude_step   <= running && step >= 7'(STEP_NUMERATOR + 1) && step <= 7'(STEP_NUMERATOR + 2);
      dividing         <= running && step >= 7'(STEP_DIVIDE - 1) && step < 7'(STEP_OFFSET - 1);
      high_half        <= (numerator_step || magnitude_step || dividing) && !high_half;
      offset_step      <= running && step == 7'(STEP_OFFSET - 1);
      frequency_step   <= offset_step;
      done             <= frequency_step;

      assert (!(start && running))
        else $error("estimator started while busy");
    end
  end

  assign busy = running;

  // Block identity
  always_ff @(posedge clk) begin
    if (start) begin
      result_channel <= start_channel;
      result_block   <= start_block;
    end
  end

  assign rd2_addr = result_channel;

  // ==========================================================================
  // Spectrum reads
  // ==========================================================================

  // Bins 0 to 63 in order, then M, L, R, L and R around the peak
  always_comb begin
    case (step)
      7'(STEP_READ_PEAK):     read_bin = result_bin;
      7'(STEP_READ_PEAK + 1): read_bin = result_bin - 6'd1;
      7'(STEP_READ_PEAK + 2): read_bin = result_bin + 6'd1;
      7'(STEP_READ_PEAK + 3): read_bin = result_bin - 6'd1;
      7'(STEP_READ_PEAK + 4): read_bin = result_bin + 6'd1;
      default:                read_bin = step[5:0];
    endcase
  end

  assign spectrum_request = running
                            && (step < 7'(BINS) || (step >= 7'(STEP_READ_PEAK) && step <= 7'(STEP_READ_PEAK + 4)));
  assign read_word        = {<<{read_bin}};
  assign spectrum_address = {result_channel, read_word};

  assign bus_i = spectrum_read_data[15:0];
  assign bus_q = spectrum_read_data[31:16];

  assign peak_minus_i = signed'(result_i) - bus_i;
  assign peak_minus_q = signed'(result_q) - bus_q;

  // ==========================================================================
  // Sum of squares
  // ==========================================================================

  // The stages square every bin, then a = M - L, b = M - R, a again and
  // D = a + b, with L and R read twice so that D needs no register of its
  // own. Since N = b - a, num = |b|^2 - |a|^2 and den = |D|^2.
  trk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (difference_step) begin
      operand_i <= 18'(peak_minus_i);
      operand_q <= 18'(peak_minus_q);
    end else if (sum_step) begin
      operand_i <= operand_i + 18'(peak_minus_i);
      operand_q <= operand_q + 18'(peak_minus_q);
    end else begin
      operand_i <= 18'(bus_i);
      operand_q <= 18'(bus_q);
    end
  end

  always_ff @(posedge clk) begin
    magnitude_i <= operand_i[17] ? 17'(-operand_i) : operand_i[16:0];
    magnitude_q <= operand_q[17] ? 17'(-operand_q) : operand_q[16:0];
  end

  // Folded square, one partial product per pair
  function automatic logic [17:0] square(input logic [8:0] value);
    logic [17:0] result;
    result = '0;
    for (int i = 0; i < 9; i++) begin
      result = result + (18'(value[i]) << (2 * i));
      for (int j = i + 1; j < 9; j++) begin
        result = result + (18'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return result;
  endfunction

  // high^2 * 2^16 + high * low * 2^9 + low^2
  always_ff @(posedge clk) begin
    square_high   <= 19'(square(magnitude_i[16:8])) + 19'(square(magnitude_q[16:8]));
    square_middle <= 18'(magnitude_i[16:8] * magnitude_i[7:0]) + 18'(magnitude_q[16:8] * magnitude_q[7:0]);
    square_low    <= 17'(square({1'b0, magnitude_i[7:0]})) + 17'(square({1'b0, magnitude_q[7:0]}));
  end

  // Sum of the byte products
  always_ff @(posedge clk) begin
    sum_of_squares <= {square_high, 16'b0} + 35'({square_middle, 9'b0}) + 35'(square_low);
  end

  // ==========================================================================
  // Peak search
  // ==========================================================================

  // A new peak is written one cycle after its compare, so the next compare
  // looks at the pending candidate still held in the work register.
  assign best_power = peak_pending ? work[31:0] : result_power;
  assign greater    = sum_of_squares[31:0] > best_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_pending <= 1'b0;
    end else begin
      peak_pending <= running && step >= 7'(STEP_COMPARE) && step < 7'(STEP_COMPARE + BINS)
                      && (step == 7'(STEP_COMPARE) || greater);
    end
  end

  trk_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_pending),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    result_power <= work[31:0];
    result_bin   <= step[5:0] - 6'(STEP_COMPARE + 1);
  end

  trk_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (peak_step),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  // Peak bin M
  always_ff @(posedge middle_clk) begin
    result_i <= bus_i;
    result_q <= bus_q;
  end

  // ==========================================================================
  // Offset
  // ==========================================================================

  trk_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (denominator_step),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    denominator <= sum_of_squares;
  end

  // One subtractor forms num = |b|^2 - |a|^2 from work and den, then |num|,
  // then the restoring quotient bits from 2 * work - den. Each subtraction
  // takes two cycles, the low half in the first and the high half in the
  // second, so that no cycle holds more than an 18-bit borrow chain. Every
  // difference lies within +/-2^35, so bit 17 of the high half is its sign.
  always_comb begin
    minuend    = {work, 1'b0};
    subtrahend = {1'b0, denominator};
    if (numerator_step) begin
      minuend = {1'b0, work};
    end else if (magnitude_step) begin
      minuend    = negative ? '0 : {work[34], work};
      subtrahend = negative ? {work[34], work} : '0;
    end
  end

  // Low half
  always_ff @(posedge clk) begin
    {low_borrow, low_difference} <= {1'b0, minuend[17:0]} - {1'b0, subtrahend[17:0]};
  end

  // High half
  assign high_difference = minuend[35:18] - subtrahend[35:18] - 18'(low_borrow);

  // Sign of num
  always_ff @(posedge clk) begin
    if (numerator_step && high_half) begin
      negative <= high_difference[17];
    end
  end

  trk_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (!(numerator_step || magnitude_step || dividing) || high_half),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // Candidate power, then remainder
  always_ff @(posedge work_clk) begin
    if (dividing && high_difference[17]) begin
      work <= {work[33:0], 1'b0};
    end else if (numerator_step || magnitude_step || dividing) begin
      work <= {high_difference[16:0], low_difference};
    end else begin
      work <= sum_of_squares;
    end
  end

  // Clamp and sign
  assign quotient_clamped = result_offset[15] ? 16'h7FFF : result_offset;

  always_comb begin
    if (denominator == '0) begin
      offset_value = '0;
    end else if (negative) begin
      offset_value = -quotient_clamped;
    end else begin
      offset_value = quotient_clamped;
    end
  end

  trk_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((dividing && high_half) || offset_step),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // Quotient bits, then the offset
  always_ff @(posedge offset_clk) begin
    if (offset_step) begin
      result_offset <= offset_value;
    end else begin
      result_offset <= {result_offset[14:0], !high_difference[17]};
    end
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  trk_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (phase_step),
    .in_x      (result_i),
    .in_y      (result_q),
    .out_valid (cordic_valid),
    .out_phase (cordic_phase)
  );

  trk_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (cordic_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    result_phase <= cordic_phase;
  end

  // ==========================================================================
  // Frequency
  // ==========================================================================

  trk_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (frequency_step),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  // F + ks * 2^14 + (off >>> 2)
  always_ff @(posedge frequency_clk) begin
    result_freq <= 22'(signed'(rd2_freq))
                   + {{2{result_bin[5]}}, result_bin, 14'b0}
                   + 22'(signed'(result_offset) >>> 2);
  end

endmodule
