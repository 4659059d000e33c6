// ----------------------------------------------------------------------------
// trk_stitcher.sv
// Peak rotation and coherent block sums
// ----------------------------------------------------------------------------

module trk_stitcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  // Held by the sequencer until done
  input  logic [2:0]  channel,
  input  logic [1:0]  block,
  input  logic [15:0] peak_i,
  input  logic [15:0] peak_q,
  input  logic [15:0] offset,
  output logic        busy,
  output logic        done,

  output logic [2:0]  rd1_addr,
  input  logic [15:0] rd1_block_phase,
  input  logic [23:0] rd1_sum_i,
  input  logic [23:0] rd1_sum_q,

  output logic        write_enable,
  output logic [2:0]  write_address,
  output logic [15:0] write_block_phase,
  output logic [23:0] write_sum_i,
  output logic [23:0] write_sum_q
);

  localparam int ITERATIONS = 16;

  localparam logic [17:0] ANGLE [ITERATIONS] = '{
    18'd8192, 18'd4836, 18'd2555, 18'd1297, 18'd651, 18'd326, 18'd163, 18'd81,
    18'd41,   18'd20,   18'd10,   18'd5,    18'd3,   18'd1,   18'd1,   18'd0
  };

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_THETA,
    STATE_QUADRANT,
    STATE_ROTATE,
    STATE_ACCUMULATE
  } state_t;

  state_t             state;
  logic [3:0]         iteration;

  logic [15:0]        block_phase;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic [15:0]        kernel_negated;
  logic               flip;
  logic signed [16:0] start_i;
  logic signed [16:0] start_q;

  logic signed [27:0] x;
  logic signed [27:0] y;
  logic signed [17:0] z;
  logic signed [27:0] x_addend;
  logic signed [27:0] y_addend;
  logic               x_subtract;
  logic               y_subtract;
  logic signed [27:0] x_sum;
  logic signed [27:0] y_sum;

  logic               vector_clk;
  logic               angle_clk;
  logic               row_clk;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      iteration <= '0;
      done      <= 1'b0;
    end else begin
      done <= state == STATE_ACCUMULATE;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_THETA;
          end
        end
        STATE_THETA: begin
          state <= STATE_QUADRANT;
        end
        STATE_QUADRANT: begin
          state     <= STATE_ROTATE;
          iteration <= '0;
        end
        STATE_ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'(ITERATIONS - 1)) begin
            state <= STATE_ACCUMULATE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      assert (!(start && state != STATE_IDLE))
        else $error("stitcher started while busy");
    end
  end

  assign busy = state != STATE_IDLE;

  // ==========================================================================
  // Channel state
  // ==========================================================================

  // The row is captured at start, so the wide read mux and the adders lie in
  // different cycles. Only the stitcher writes these fields while busy.
  assign rd1_addr = channel;

  trk_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Block 0 starts the sums and the block phase from zero
  always_ff @(posedge row_clk) begin
    if (block == 2'd0) begin
      block_phase <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
    end else begin
      block_phase <= rd1_block_phase;
      sum_i       <= rd1_sum_i;
      sum_q       <= rd1_sum_q;
    end
  end

  // -((off * 63) >>> 7) equals (127 - 63 off) >>> 7, which leaves theta one
  // subtraction of bp away.
  assign kernel_negated = 16'((23'sd127 - 23'(signed'(offset)) * 23'sd63) >>> 7);

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // A theta with bits 15 and 14 different lies outside [-16384, 16383]. The
  // peak then starts negated and theta moves by half a turn.
  assign flip    = z[15] ^ z[14];
  assign start_i = flip ? -17'(signed'(peak_i)) : 17'(signed'(peak_i));
  assign start_q = flip ? -17'(signed'(peak_q)) : 17'(signed'(peak_q));

  // Shared adders, rotation or sums
  always_comb begin
    x_addend   = y >>> iteration;
    y_addend   = x >>> iteration;
    x_subtract = !z[17];
    y_subtract = z[17];
    if (state == STATE_ACCUMULATE) begin
      x_addend   = 28'(sum_i);
      y_addend   = 28'(sum_q);
      x_subtract = 1'b0;
      y_subtract = 1'b0;
    end
  end

  // Kogge-Stone sum with carry in. A plain + is mapped to a ripple chain,
  // which does not fit the cycle behind the barrel shifter.
  function automatic logic [27:0] prefix_add(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] carry_generate;
    logic [27:0] carry_propagate;
    logic [27:0] next_generate;
    logic [27:0] next_propagate;

    carry_generate     = a & b;
    carry_propagate    = a ^ b;
    carry_generate[0]  = carry_generate[0] | (carry_propagate[0] & carry_in);

    for (int span = 1; span < 28; span *= 2) begin
      next_generate  = carry_generate;
      next_propagate = carry_propagate;
      for (int i = span; i < 28; i++) begin
        next_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
      carry_generate  = next_generate;
      carry_propagate = next_propagate;
    end

    return a ^ b ^ {carry_generate[26:0], carry_in};
  endfunction

  assign x_sum = prefix_add(x, x_addend ^ {28{x_subtract}}, x_subtract);
  assign y_sum = prefix_add(y, y_addend ^ {28{y_subtract}}, y_subtract);

  // In range when bits 27 to 23 agree
  function automatic logic signed [27:0] saturate24(input logic signed [27:0] value);
    if (value[27:23] == '0 || value[27:23] == '1) begin
      return value;
    end else if (value[27]) begin
      return -28'sd8388608;
    end else begin
      return 28'sd8388607;
    end
  endfunction

  trk_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (state == STATE_QUADRANT || state == STATE_ROTATE || state == STATE_ACCUMULATE),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // Peak, rotation, sums
  always_ff @(posedge vector_clk) begin
    case (state)
      STATE_QUADRANT: begin
        x <= {20'(start_i), 8'b0};
        y <= {20'(start_q), 8'b0};
      end
      STATE_ROTATE: begin
        x <= x_sum;
        y <= y_sum;
      end
      default: begin
        x <= saturate24(x_sum);
        y <= saturate24(y_sum);
      end
    endcase
  end

  trk_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  // Theta, angle left, new block phase
  always_ff @(posedge angle_clk) begin
    case (state)
      STATE_IDLE: begin
        z <= 18'(kernel_negated);
      end
      STATE_THETA: begin
        z <= 18'(z[15:0] - block_phase);
      end
      STATE_QUADRANT: begin
        z <= 18'(signed'({z[15] ^ flip, z[14:0]}));
      end
      STATE_ROTATE: begin
        z <= z[17] ? z + ANGLE[iteration] : z - ANGLE[iteration];
      end
      default: begin
        z <= 18'(block_phase + offset);
      end
    endcase
  end

  // ==========================================================================
  // Write back
  // ==========================================================================

  assign write_enable      = done;
  assign write_address     = channel;
  assign write_block_phase = z[15:0];
  assign write_sum_i       = x[23:0];
  assign write_sum_q       = y[23:0];

endmodule
