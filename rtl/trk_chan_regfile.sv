// ----------------------------------------------------------------------------
// trk_chan_regfile.sv
// Channel-state register file, four reads and two writes
// ----------------------------------------------------------------------------

module trk_chan_regfile
  import trk_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  input  logic [2:0]   rd0_addr,
  output logic [31:0]  rd0_phase,
  output logic [19:0]  rd0_freq,
  output logic [11:0]  rd0_code,

  input  logic [2:0]   rd1_addr,
  output logic [15:0]  rd1_block_phase,
  output logic [23:0]  rd1_sum_i,
  output logic [23:0]  rd1_sum_q,

  input  logic [2:0]   rd2_addr,
  output logic [19:0]  rd2_freq,

  input  logic [2:0]   rd3_addr,
  input  logic [1:0]   rd3_word,
  output logic [31:0]  rd3_data,

  input  logic         wr0_en,
  input  logic [2:0]   wr0_addr,
  input  logic [31:0]  wr0_phase,
  input  logic [11:0]  wr0_code,

  input  logic         wr1_en,
  input  logic [2:0]   wr1_addr,
  input  logic [3:0]   wr1_word_enable,
  input  logic [127:0] wr1_data
);

  logic [7:0][127:0] rows;

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar r = 0; r < 8; r++) begin : g_row
    if (r < NUM_CHANNELS) begin : g_present
      logic        hit0;
      logic        hit1;
      logic        phase_clk;
      logic        frequency_clk;
      logic        code_clk;
      logic        word2_clk;
      logic        word3_clk;
      logic [31:0] phase;
      logic [19:0] frequency;
      logic [11:0] code_phase;
      logic [31:0] word2;
      logic [31:0] word3;

      assign hit0 = wr0_en && wr0_addr == 3'(r);
      assign hit1 = wr1_en && wr1_addr == 3'(r);

      // Word 1 is split over two gates. Write 0 loads only the code phase, and
      // the frequency bits then hold without a recirculating mux.
      trk_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (hit0 || (hit1 && wr1_word_enable[0])),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
      );

      trk_clock_gate u_frequency_gate (
        .clk         (clk),
        .enable      (hit1 && wr1_word_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (frequency_clk)
      );

      trk_clock_gate u_code_gate (
        .clk         (clk),
        .enable      (hit0 || (hit1 && wr1_word_enable[1])),
        .test_enable (scan_en),
        .gated_clk   (code_clk)
      );

      trk_clock_gate u_word2_gate (
        .clk         (clk),
        .enable      (hit1 && wr1_word_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (word2_clk)
      );

      trk_clock_gate u_word3_gate (
        .clk         (clk),
        .enable      (hit1 && wr1_word_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (word3_clk)
      );

      // Write 0 wins on shared bits
      always_ff @(posedge phase_clk) begin
        phase <= hit0 ? wr0_phase : wr1_data[31:0];
      end

      always_ff @(posedge frequency_clk) begin
        frequency <= wr1_data[51:32];
      end

      always_ff @(posedge code_clk) begin
        code_phase <= hit0 ? wr0_code : wr1_data[63:52];
      end

      always_ff @(posedge word2_clk) begin
        word2 <= wr1_data[95:64];
      end

      always_ff @(posedge word3_clk) begin
        word3 <= wr1_data[127:96];
      end

      assign rows[r] = {word3, word2, code_phase, frequency, phase};
    end else begin : g_absent
      assign rows[r] = '0;
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign rd0_phase       = rows[rd0_addr][31:0];
  assign rd0_freq        = rows[rd0_addr][51:32];
  assign rd0_code        = rows[rd0_addr][63:52];

  assign rd1_block_phase = rows[rd1_addr][79:64];
  assign rd1_sum_i       = rows[rd1_addr][103:80];
  assign rd1_sum_q       = rows[rd1_addr][127:104];

  assign rd2_freq        = rows[rd2_addr][51:32];

  assign rd3_data        = rows[rd3_addr][32*rd3_word +: 32];

endmodule
