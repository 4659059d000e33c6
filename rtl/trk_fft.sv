// ----------------------------------------------------------------------------
// trk_fft.sv
// Memory-based 64-point radix-2 FFT
// ----------------------------------------------------------------------------

module trk_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  start_channel,
  input  logic [1:0]  start_block,
  output logic        busy,
  output logic        done,
  output logic        sample_read,
  output logic [1:0]  sample_read_block,
  output logic [8:0]  sample_read_address,
  input  logic [31:0] sample_read_data,
  output logic        spectrum_a_request,
  output logic        spectrum_a_write,
  output logic [8:0]  spectrum_a_address,
  output logic [31:0] spectrum_a_write_data,
  input  logic [31:0] spectrum_a_read_data,
  output logic        spectrum_b_request,
  output logic        spectrum_b_write,
  output logic [8:0]  spectrum_b_address,
  output logic [31:0] spectrum_b_write_data,
  input  logic [31:0] spectrum_b_read_data
);

  // --------------------------------------------------------------------------
  // Pass sequencing
  // --------------------------------------------------------------------------

  // A pass reads 32 pairs in cycles 0 to 63. The last difference is written in
  // cycle 71, and the next pass reads from cycle 72, which keeps every macro
  // to one access per cycle.
  localparam logic [6:0] LAST_CYCLE = 7'd71;
  localparam logic [2:0] LAST_PASS  = 3'd5;

  logic       running;
  logic [2:0] pass;
  logic [6:0] cycle;
  logic [2:0] channel;
  logic [1:0] block;
  logic       pass_end;

  assign pass_end = running && cycle == LAST_CYCLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= '0;
      cycle <= '0;
      channel <= '0;
      block <= '0;
      done <= 1'b0;
    end else begin
      // Done rises with the last write
      done <= running && pass == LAST_PASS && cycle == LAST_CYCLE - 7'd1;

      if (start) begin
        running <= 1'b1;
        pass <= '0;
        cycle <= '0;
        channel <= start_channel;
        block <= start_block;
      end else if (pass_end) begin
        running <= pass != LAST_PASS;
        pass <= pass + 3'd1;
        cycle <= '0;
      end else if (running) begin
        cycle <= cycle + 7'd1;
      end

      assert (!(start && running))
        else $error("FFT started while busy");
    end
  end

  assign busy = running;

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // Operand a in even cycles
  logic       read_active;
  logic [4:0] read_pair;
  logic [5:0] read_index;

  assign read_active = running && !cycle[6];
  assign read_pair = cycle[5:1];
  assign read_index = pair_index(pass, read_pair, cycle[0]);

  // Three-cycle read latency
  logic [2:0] operand_pipe;
  logic       operand_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_pipe <= '0;
    end else begin
      operand_pipe <= {operand_pipe[1:0], read_active && !cycle[0]};
    end
  end

  assign operand_valid = operand_pipe[2];

  logic [31:0] operand_data;

  always_comb begin
    if (pass == 3'd0) begin
      operand_data = sample_read_data;
    end else if (pass[0]) begin
      operand_data = spectrum_a_read_data;
    end else begin
      operand_data = spectrum_b_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // Twiddle with operand b
  logic [4:0] twiddle_pair;
  logic [4:0] twiddle_index;

  assign twiddle_pair = cycle[5:1] - 5'd2;
  assign twiddle_index = twiddle_exponent(pass, twiddle_pair);

  logic        sum_valid;
  logic        difference_valid;
  logic [31:0] result_data;

  trk_butterfly u_butterfly (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .operand_valid    (operand_valid),
    .operand_data     (operand_data),
    .twiddle_index    (twiddle_index),
    .sum_valid        (sum_valid),
    .difference_valid (difference_valid),
    .result_data      (result_data)
  );

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  // The sum of pair k is written in cycle 2k + 6 and the difference in 2k + 9
  logic       write_active;
  logic [4:0] write_pair;
  logic [5:0] write_index;

  assign write_active = sum_valid || difference_valid;
  assign write_pair = cycle[5:1] - (difference_valid ? 5'd4 : 5'd3);
  assign write_index = pair_index(pass, write_pair, difference_valid);

  always_ff @(posedge clk) begin
    if (running) begin
      assert (!(sum_valid && difference_valid))
        else $error("FFT sum and difference written in one cycle");
    end
  end

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  // Pass 0 reads the sample memory and writes A, then odd passes read A and
  // write B, and even passes read B and write A
  assign sample_read = read_active && pass == 3'd0;
  assign sample_read_block = block;
  assign sample_read_address = {channel, read_index};

  assign spectrum_a_request = pass[0] ? read_active : write_active;
  assign spectrum_a_write = write_active && !pass[0];
  assign spectrum_a_address = {channel, pass[0] ? read_index : write_index};
  assign spectrum_a_write_data = result_data;

  assign spectrum_b_request = pass[0] ? write_active : read_active && pass != 3'd0;
  assign spectrum_b_write = write_active && pass[0];
  assign spectrum_b_address = {channel, pass[0] ? write_index : read_index};
  assign spectrum_b_write_data = result_data;

  // --------------------------------------------------------------------------
  // Operand index
  // --------------------------------------------------------------------------

  // Bit 5 - p of the index is clear for operand a and set for operand b
  function automatic logic [5:0] pair_index(input logic [2:0] pass_number, input logic [4:0] pair,
                                            input logic second);
    case (pass_number)
      3'd0:    return {second, pair};
      3'd1:    return {pair[4], second, pair[3:0]};
      3'd2:    return {pair[4:3], second, pair[2:0]};
      3'd3:    return {pair[4:2], second, pair[1:0]};
      3'd4:    return {pair[4:1], second, pair[0]};
      default: return {pair, second};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Twiddle exponent (i mod h) << p
  // --------------------------------------------------------------------------

  function automatic logic [4:0] twiddle_exponent(input logic [2:0] pass_number, input logic [4:0] pair);
    case (pass_number)
      3'd0:    return pair;
      3'd1:    return {pair[3:0], 1'b0};
      3'd2:    return {pair[2:0], 2'b0};
      3'd3:    return {pair[1:0], 3'b0};
      3'd4:    return {pair[0], 4'b0};
      default: return '0;
    endcase
  endfunction

endmodule
