// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through the eight chains of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN    = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Resets held inactive, functional inputs idle
  trk dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (1'b0),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .done          (),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (13'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_err       (),
    .cfg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int                lengths [CHAINS];
  int                longest;
  int                pattern_length;
  logic [CHAINS-1:0] pattern [];
  int                compared [CHAINS];
  int                mismatches [CHAINS];

  function automatic logic expected_bit(int chain, int index);
    if (index >= pattern_length) begin
      return 1'b0;
    end
    return pattern[index][chain];
  endfunction

  initial begin
    // Expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // A walking one through the chains, then random bits, longer than any chain
    pattern_length = longest + MARGIN;
    pattern        = new[pattern_length];
    for (int index = 0; index < pattern_length; index++) begin
      if (index < 2 * CHAINS) begin
        pattern[index] = CHAINS'(1) << (index % CHAINS);
      end else begin
        pattern[index] = CHAINS'($urandom);
      end
    end

    // Shift

    // After rising edge k the last flop of a chain of length L holds the bit
    // that was applied before edge k + 1 - L
    for (int edge_index = 0; edge_index < pattern_length + longest; edge_index++) begin
      scan_in = (edge_index < pattern_length) ? pattern[edge_index] : '0;
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_index + 1 - lengths[chain];
        if (index < 0) begin
          continue;
        end
        compared[chain]++;
        if (scan_out[chain] !== expected_bit(chain, index)) begin
          if (mismatches[chain] == 0) begin
            $display("scan_shift_tb: chain %0d shows %b after edge %0d, expected bit %0d of the pattern (%b)",
                     chain, scan_out[chain], edge_index, index, expected_bit(chain, index));
          end
          mismatches[chain]++;
        end
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d, %0d bits compared, %0d mismatches",
               chain, lengths[chain], compared[chain], mismatches[chain]);
    end
    if (mismatches.sum() != 0) begin
      $fatal(1, "scan_shift_tb: FAIL");
    end
    $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
