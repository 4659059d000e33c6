// ----------------------------------------------------------------------------
// trk_code_gen.sv
// C/A code chips for the eight samples of a beat
// ----------------------------------------------------------------------------

module trk_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [11:0] code_phase,
  input  logic [9:0]  g2_delay,
  output logic        code_valid,
  output logic [7:0]  code_bits
);

  // Cycles from valid to code_valid
  localparam int LATENCY = 3;

  localparam int          CHIPS   = 1023;
  localparam logic [10:1] G1_TAPS = 10'b10_0000_0100;
  localparam logic [10:1] G2_TAPS = 10'b11_1010_0110;

  // ==========================================================================
  // Chip tables
  // ==========================================================================

  // Bit c of a table holds chip (c + offset) mod 1023 of the sequence, so the
  // three tables of one sequence give the 3-chip word that starts at chip c.
  // Entry 1023 is never addressed.
  function automatic logic [1023:0] chip_table(input logic [10:1] taps, input int offset);
    logic [10:1]   stages;
    logic [1022:0] chips;

    stages = '1;
    for (int n = 0; n < CHIPS; n++) begin
      chips[n] = stages[10];
      stages   = {stages[9:1], ^(stages & taps)};
    end

    chip_table = '0;
    for (int c = 0; c < CHIPS; c++) begin
      chip_table[c] = chips[(c + offset) % CHIPS];
    end
  endfunction

  localparam logic [1023:0] G1_TABLE [3] = '{
    chip_table(G1_TAPS, 0),
    chip_table(G1_TAPS, 1),
    chip_table(G1_TAPS, 2)
  };

  localparam logic [1023:0] G2_TABLE [3] = '{
    chip_table(G2_TAPS, 0),
    chip_table(G2_TAPS, 1),
    chip_table(G2_TAPS, 2)
  };

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], valid};
    end
  end

  assign code_valid = valid_pipe[LATENCY-1];

  // ==========================================================================
  // Stage 1: first chip and fraction
  // ==========================================================================

  logic [21:0] scaled_phase;
  logic [9:0]  first_chip;
  logic [11:0] chip_fraction;
  logic [9:0]  delay;

  // 1023 times the code phase
  assign scaled_phase = {code_phase, 10'd0} - {10'd0, code_phase};

  always_ff @(posedge clk) begin
    first_chip    <= scaled_phase[21:12];
    chip_fraction <= scaled_phase[11:0];
    delay         <= g2_delay;
  end

  // ==========================================================================
  // Stage 2: table addresses and chip offsets
  // ==========================================================================

  logic [10:0]     delayed_chip;
  logic [9:0]      g1_address;
  logic [9:0]      g2_address;
  logic [7:0][1:0] chip_offset;

  // A delay of 1023 lands on the negative branch and wraps back to the same chip
  assign delayed_chip = {1'b0, first_chip} - {1'b0, delay};

  // The table addresses take a reset only to keep synthesis from merging them
  // into a ROM read port. That merge moves the register behind the tables and
  // puts the address arithmetic and the lookup into one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_address <= '0;
      g2_address <= '0;
    end else begin
      g1_address <= first_chip;
      g2_address <= delayed_chip[10] ? 10'(delayed_chip + 11'd1023) : delayed_chip[9:0];
    end
  end

  // Chips between sample k and the first chip
  for (genvar k = 0; k < 8; k++) begin : g_offset
    always_ff @(posedge clk) begin
      chip_offset[k] <= 2'((32'(chip_fraction) + 1023 * k) >> 12);
    end
  end

  // ==========================================================================
  // Stage 3: table lookup and chip select
  // ==========================================================================

  logic [2:0] code_word;

  for (genvar n = 0; n < 3; n++) begin : g_word
    assign code_word[n] = G1_TABLE[n][g1_address] ^ G2_TABLE[n][g2_address];
  end

  for (genvar k = 0; k < 8; k++) begin : g_chip
    always_ff @(posedge clk) begin
      code_bits[k] <= code_word[chip_offset[k]];
    end
  end

endmodule
