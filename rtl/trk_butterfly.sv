// ----------------------------------------------------------------------------
// trk_butterfly.sv
// Radix-2 butterfly with time-shared twiddle multiply
// ----------------------------------------------------------------------------

module trk_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [31:0] operand_data,
  input  logic [4:0]  twiddle_index,
  output logic        sum_valid,
  output logic        difference_valid,
  output logic [31:0] result_data
);

  // --------------------------------------------------------------------------
  // Pipeline timing
  // --------------------------------------------------------------------------

  // Operand a arrives with operand_valid and operand b one cycle later.
  // stage_valid[n] is high n cycles after operand a.
  logic [6:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], operand_valid};
    end
  end

  // Imaginary part in stage 3
  logic imaginary;

  assign imaginary = stage_valid[3];

  // --------------------------------------------------------------------------
  // Twiddle table
  // --------------------------------------------------------------------------

  logic signed [15:0] table_real;
  logic signed [15:0] table_imag;

  always_comb begin
    case (twiddle_index)
      5'd0:    {table_real, table_imag} = {16'sd32767,  16'sd0};
      5'd1:    {table_real, table_imag} = {16'sd32609,  -16'sd3212};
      5'd2:    {table_real, table_imag} = {16'sd32137,  -16'sd6393};
      5'd3:    {table_real, table_imag} = {16'sd31356,  -16'sd9512};
      5'd4:    {table_real, table_imag} = {16'sd30273,  -16'sd12539};
      5'd5:    {table_real, table_imag} = {16'sd28898,  -16'sd15446};
      5'd6:    {table_real, table_imag} = {16'sd27245,  -16'sd18204};
      5'd7:    {table_real, table_imag} = {16'sd25329,  -16'sd20787};
      5'd8:    {table_real, table_imag} = {16'sd23170,  -16'sd23170};
      5'd9:    {table_real, table_imag} = {16'sd20787,  -16'sd25329};
      5'd10:   {table_real, table_imag} = {16'sd18204,  -16'sd27245};
      5'd11:   {table_real, table_imag} = {16'sd15446,  -16'sd28898};
      5'd12:   {table_real, table_imag} = {16'sd12539,  -16'sd30273};
      5'd13:   {table_real, table_imag} = {16'sd9512,   -16'sd31356};
      5'd14:   {table_real, table_imag} = {16'sd6393,   -16'sd32137};
      5'd15:   {table_real, table_imag} = {16'sd3212,   -16'sd32609};
      5'd16:   {table_real, table_imag} = {16'sd0,      -16'sd32767};
      5'd17:   {table_real, table_imag} = {-16'sd3212,  -16'sd32609};
      5'd18:   {table_real, table_imag} = {-16'sd6393,  -16'sd32137};
      5'd19:   {table_real, table_imag} = {-16'sd9512,  -16'sd31356};
      5'd20:   {table_real, table_imag} = {-16'sd12539, -16'sd30273};
      5'd21:   {table_real, table_imag} = {-16'sd15446, -16'sd28898};
      5'd22:   {table_real, table_imag} = {-16'sd18204, -16'sd27245};
      5'd23:   {table_real, table_imag} = {-16'sd20787, -16'sd25329};
      5'd24:   {table_real, table_imag} = {-16'sd23170, -16'sd23170};
      5'd25:   {table_real, table_imag} = {-16'sd25329, -16'sd20787};
      5'd26:   {table_real, table_imag} = {-16'sd27245, -16'sd18204};
      5'd27:   {table_real, table_imag} = {-16'sd28898, -16'sd15446};
      5'd28:   {table_real, table_imag} = {-16'sd30273, -16'sd12539};
      5'd29:   {table_real, table_imag} = {-16'sd31356, -16'sd9512};
      5'd30:   {table_real, table_imag} = {-16'sd32137, -16'sd6393};
      default: {table_real, table_imag} = {-16'sd32609, -16'sd3212};
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 0: operand a
  // --------------------------------------------------------------------------

  logic        operand_clk;
  logic [31:0] operand_a;

  trk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_data;
  end

  // --------------------------------------------------------------------------
  // Stage 1: sum, difference and twiddle
  // --------------------------------------------------------------------------

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  assign a_real = operand_a[15:0];
  assign a_imag = operand_a[31:16];
  assign b_real = operand_data[15:0];
  assign b_imag = operand_data[31:16];

  // rne(a + b, 1) in one adder. The rounding carry c goes below the LSB of both
  // operands, so {a, c} + {b, c} = 2 (a + b + c). The result always fits 16 bits
  // and needs no saturation.
  logic        sum_round_real;
  logic        sum_round_imag;
  logic [15:0] sum_real;
  logic [15:0] sum_imag;

  assign sum_round_real = (a_real[0] ^ b_real[0]) & (a_real[1] ^ b_real[1]);
  assign sum_round_imag = (a_imag[0] ^ b_imag[0]) & (a_imag[1] ^ b_imag[1]);
  assign sum_real = 16'(({a_real[15], a_real, sum_round_real} + {b_real[15], b_real, sum_round_real}) >> 2);
  assign sum_imag = 16'(({a_imag[15], a_imag, sum_round_imag} + {b_imag[15], b_imag, sum_round_imag}) >> 2);

  logic               pair_clk;
  logic [31:0]        sum;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  trk_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    sum <= {sum_imag, sum_real};
    difference_real <= 17'(a_real) - 17'(b_real);
    difference_imag <= 17'(a_imag) - 17'(b_imag);
    twiddle_real <= table_real;
    twiddle_imag <= table_imag;
  end

  // --------------------------------------------------------------------------
  // Stage 2 and 3: Booth products in carry-save form
  // --------------------------------------------------------------------------

  // Product R is x Wr and product I is y Wi. The real part takes x = dr, y = di
  // and subtracts I; the imaginary part takes x = di, y = dr and adds I.
  localparam int DIGITS = 8;
  localparam int WIDTH  = 33;
  localparam int ROWS   = 2 * DIGITS + 2;
  localparam int LEVELS = 6;

  // Each row's sign bit is inverted, so the rows need no sign extension. The
  // constant, minus 2^17 4^j for row j of both products, restores the sum and
  // sits in the free top bits of row 0.
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = -(WIDTH'(2 * (4 ** DIGITS - 1) / 3) << 17);

  logic signed [16:0] multiplicand_real;
  logic signed [16:0] multiplicand_imag;

  assign multiplicand_real = imaginary ? difference_imag : difference_real;
  assign multiplicand_imag = imaginary ? difference_real : difference_imag;

  logic [WIDTH-1:0] partial_rows [ROWS];

  always_comb begin
    logic [16:0]       recode_real;
    logic [16:0]       recode_imag;
    logic [2:0]        digit;
    logic              negate;
    logic [17:0]       magnitude;
    logic [17:0]       partial;
    logic [DIGITS-1:0] negate_real;
    logic [DIGITS-1:0] negate_imag;

    recode_real = {twiddle_real, 1'b0};
    recode_imag = {twiddle_imag, 1'b0};

    for (int r = 0; r < ROWS; r++) begin
      partial_rows[r] = '0;
    end

    for (int j = 0; j < DIGITS; j++) begin
      // Product R
      digit = recode_real[2*j +: 3];
      negate = digit[2];
      magnitude = booth_select(digit, multiplicand_real);
      partial = magnitude ^ {18{negate}};
      negate_real[j] = negate;
      partial_rows[j][2*j +: 18] = {~partial[17], partial[16:0]};

      // Product I, negated for the real part by flipping every digit
      digit = recode_imag[2*j +: 3];
      negate = digit[2] ^ !imaginary;
      magnitude = booth_select(digit, multiplicand_imag);
      partial = magnitude ^ {18{negate}};
      negate_imag[j] = negate;
      partial_rows[DIGITS + j][2*j +: 18] = {~partial[17], partial[16:0]};
    end

    // Negation carries into the next row
    for (int j = 1; j < DIGITS; j++) begin
      partial_rows[j][2*j-2] = negate_real[j-1];
      partial_rows[DIGITS + j][2*j-2] = negate_imag[j-1];
    end

    // Last negation carries
    partial_rows[2*DIGITS][2*DIGITS-2] = negate_real[DIGITS-1];
    partial_rows[2*DIGITS+1][2*DIGITS-2] = negate_imag[DIGITS-1];
    partial_rows[0][WIDTH-1:18] = SIGN_CORRECTION[WIDTH-1:18];
  end

  // Wallace tree, 18 rows to 2 in six levels of 3:2 compressors
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  always_comb begin
    int count;
    int groups;

    for (int r = 0; r < ROWS; r++) begin
      tree[0][r] = partial_rows[r];
    end

    count = ROWS;

    for (int level = 1; level <= LEVELS; level++) begin
      groups = count / 3;

      for (int r = 0; r < ROWS; r++) begin
        tree[level][r] = '0;
      end

      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          tree[level][2*g] = tree[level-1][3*g] ^ tree[level-1][3*g+1] ^ tree[level-1][3*g+2];
          tree[level][2*g+1] = ((tree[level-1][3*g] & tree[level-1][3*g+1])
                              | (tree[level-1][3*g] & tree[level-1][3*g+2])
                              | (tree[level-1][3*g+1] & tree[level-1][3*g+2])) << 1;
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        if (r >= 3 * groups && r < count) begin
          tree[level][r - groups] = tree[level-1][r];
        end
      end

      count = count - groups;
    end
  end

  logic             product_clk;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  trk_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= tree[LEVELS][0];
    product_carry <= tree[LEVELS][1];
  end

  // --------------------------------------------------------------------------
  // Stage 3 and 4: carry-propagate add and rounding increment
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] product;
  logic             round_up;

  assign product = product_sum + product_carry;
  assign round_up = product[15] & (product[16] | (|product[14:0]));

  logic        scaled_clk;
  logic [16:0] scaled;
  logic        scaled_round;

  trk_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (stage_valid[3] | stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled <= product[WIDTH-1:16];
    scaled_round <= round_up;
  end

  // --------------------------------------------------------------------------
  // Stage 4 and 5: rounding and saturation
  // --------------------------------------------------------------------------

  logic [16:0] rounded;
  logic [15:0] saturated;

  assign rounded = scaled + 17'(scaled_round);
  assign saturated = (rounded[16] == rounded[15]) ? rounded[15:0] : {rounded[16], {15{~rounded[16]}}};

  logic        real_clk;
  logic        imag_clk;
  logic [15:0] result_real;
  logic [15:0] result_imag;

  trk_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  trk_clock_gate u_imag_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  always_ff @(posedge real_clk) begin
    result_real <= saturated;
  end

  always_ff @(posedge imag_clk) begin
    result_imag <= saturated;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // The sum is held one cycle longer than needed, so that sums and differences
  // leave on alternate cycles and the writes of successive butterflies never meet.
  assign sum_valid = stage_valid[3];
  assign difference_valid = stage_valid[6];
  assign result_data = difference_valid ? {result_imag, result_real} : sum;

  // --------------------------------------------------------------------------
  // Booth radix-4 selection, digit {b2j+1, b2j, b2j-1}
  // --------------------------------------------------------------------------

  function automatic logic [17:0] booth_select(input logic [2:0] digit, input logic signed [16:0] value);
    logic one;
    logic two;

    one = digit[1] ^ digit[0];
    two = (digit == 3'b011) | (digit == 3'b100);

    if (one) begin
      return {value[16], value};
    end else if (two) begin
      return {value, 1'b0};
    end else begin
      return '0;
    end
  endfunction

endmodule
