// ----------------------------------------------------------------------------
// trk_sram_512x32.sv
// Single-port 512 x 32 SRAM with registered pins
// ----------------------------------------------------------------------------

module trk_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable  <= 1'b0;
      read_enable   <= 1'b0;
    end else begin
      memory_enable <= request;
      write_enable  <= request && write;
      read_enable   <= request && !write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address    <= address;
    macro_write_data <= write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Loaded every cycle, since the wrapper has no scan enable for a clock gate.
  // The macro holds A_DOUT between reads, so read_data still changes only in
  // the cycle after a read.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
