// ----------------------------------------------------------------------------
// trk_cordic.sv
// Pipelined vectoring CORDIC for the peak phase
// ----------------------------------------------------------------------------

module trk_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  output logic        out_valid,
  output logic [15:0] out_phase
);

  localparam int ITERATIONS = 16;
  localparam int X_WIDTH    = 21;
  localparam int X_LAST     = 13;
  localparam int Y_LAST     = 14;

  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // Widths of y before iterations 0 to 14. With the four guard bits x stays
  // within 0 to 1,220,999 and |y| shrinks as the vector turns onto the x axis.
  // The widths hold the largest values over all 2^32 inputs, so the narrow
  // registers carry exactly the values of 22-bit arithmetic. Iteration 14
  // needs only the sign of y, and iteration 15 adds an angle of zero, so x
  // ends at iteration 13 and y at 14.
  localparam int Y_WIDTH [Y_LAST + 1] = '{21, 21, 21, 20, 18, 18, 17, 16, 15, 14, 13, 12, 11, 10, 9};

  function automatic int y_position(input int iteration);
    int position;
    position = 0;
    for (int k = 0; k < iteration; k++) begin
      position += Y_WIDTH[k];
    end
    return position;
  endfunction

  localparam int Y_BITS = y_position(Y_LAST);

  logic [ITERATIONS:0]  valid;
  logic [X_WIDTH-1:0]   x [X_LAST + 1];
  logic [Y_BITS-1:0]    y;
  logic                 y_last_negative;
  logic [Y_LAST:0]      y_negative;

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[ITERATIONS-1:0], in_valid};
    end
  end

  assign out_valid = valid[ITERATIONS];

  // ==========================================================================
  // Quadrant step
  // ==========================================================================

  logic signed [20:0] x_input;
  logic signed [20:0] y_input;

  // Four guard bits
  assign x_input = {in_x[15], in_x, 4'b0};
  assign y_input = {in_y[15], in_y, 4'b0};

  always_ff @(posedge clk) begin
    if (in_x[15]) begin
      x[0]               <= X_WIDTH'(-x_input);
      y[0 +: Y_WIDTH[0]] <= -y_input;
    end else begin
      x[0]               <= X_WIDTH'(x_input);
      y[0 +: Y_WIDTH[0]] <= y_input;
    end
  end

  // ==========================================================================
  // Iterations
  // ==========================================================================

  // Sign of y per iteration
  for (genvar n = 0; n < Y_LAST; n++) begin : g_sign
    assign y_negative[n] = y[y_position(n) + Y_WIDTH[n] - 1];
  end

  assign y_negative[Y_LAST] = y_last_negative;

  // x grows by y >>> n
  for (genvar n = 0; n < X_LAST; n++) begin : g_x
    logic signed [Y_WIDTH[n]-1:0] y_now;
    logic        [X_WIDTH-1:0]    y_shifted;

    assign y_now = y[y_position(n) +: Y_WIDTH[n]];
    assign y_shifted = X_WIDTH'(y_now >>> n);

    always_ff @(posedge clk) begin
      if (y_negative[n]) begin
        x[n + 1] <= x[n] - y_shifted;
      end else begin
        x[n + 1] <= x[n] + y_shifted;
      end
    end
  end

  // y turns towards zero by x >> n, in the width of the next iteration
  for (genvar n = 0; n < Y_LAST; n++) begin : g_y
    localparam int WIDTH = Y_WIDTH[n + 1];

    logic signed [WIDTH-1:0] y_now;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_next;

    assign y_now = y[y_position(n) +: WIDTH];
    assign x_shifted = WIDTH'(x[n] >> n);

    always_comb begin
      if (y_negative[n]) begin
        y_next = y_now + x_shifted;
      end else begin
        y_next = y_now - x_shifted;
      end
    end

    if (n + 1 < Y_LAST) begin : g_value
      always_ff @(posedge clk) begin
        y[y_position(n + 1) +: WIDTH] <= y_next;
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        y_last_negative <= y_next[WIDTH-1];
      end
    end
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  // The angles are added once, in the last stage, where iteration 15 would
  // add its angle of zero. Until then each stage carries one direction bit
  // per iteration done. With every angle first subtracted, the phase is twice
  // the sum of the angles taken, minus their total of 18,182, plus the half
  // turn of the quadrant step.
  localparam logic [15:0] PHASE_BASE = 16'(65536 - 18182);

  logic [Y_LAST:0] clockwise [1:ITERATIONS-1];
  logic            half_turn [ITERATIONS];
  logic [15:0]     angle_sum;

  // Quadrant step half turn
  always_ff @(posedge clk) begin
    half_turn[0] <= in_x[15];
  end

  // Direction bits, one more per stage
  for (genvar n = 0; n < ITERATIONS - 1; n++) begin : g_direction
    always_ff @(posedge clk) begin
      half_turn[n + 1] <= half_turn[n];
    end

    if (n == 0) begin : g_first
      always_ff @(posedge clk) begin
        clockwise[1] <= (Y_LAST + 1)'(!y_negative[0]);
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        clockwise[n + 1]    <= clockwise[n];
        clockwise[n + 1][n] <= !y_negative[n];
      end
    end
  end

  // Sum of the angles taken
  always_comb begin
    angle_sum = PHASE_BASE;
    for (int k = 0; k <= Y_LAST; k++) begin
      if (clockwise[ITERATIONS-1][k]) begin
        angle_sum = angle_sum + {ANGLE[k][14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_phase <= {angle_sum[15] ^ half_turn[ITERATIONS-1], angle_sum[14:0]};
  end

endmodule
