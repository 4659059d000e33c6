// ----------------------------------------------------------------------------
// trk_tb_memory.sv
// Sample memory reads counted at the macro pins
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package trk_tb_memory_pkg;

  localparam int SAMPLE_MEMORIES = 4;
  localparam int MEMORY_WORDS    = 512;

  int reads [SAMPLE_MEMORIES][MEMORY_WORDS];
  int probes = 0;

endpackage

// ============================================================================
// Probe in every macro
// ============================================================================

// The memory is found from the instance path, because the flattened design
// of the mutant runs keeps the macro instance names but not the wrappers.
module trk_tb_memory_probe (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [8:0] address
);

  int memory = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 11 < path.len(); i++)
      if (path.substr(i, i + 10) == "sample_mem_" && path.getc(i + 11) inside {["0" : "3"]})
        memory = int'(path.getc(i + 11) - "0");
    if (memory >= 0)
      trk_tb_memory_pkg::probes++;
  end

  always @(posedge clock)
    if (memory >= 0 && enable && read && !write)
      trk_tb_memory_pkg::reads[memory][address]++;

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist trk_tb_memory_probe memory_probe (
  .clock   (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR)
);

// ============================================================================
// Check of each run
// ============================================================================

// A run lasts from its first accepted beat to the rise of done. Pass 0 of the
// FFT of block b of channel c reads words c x 64 to c x 64 + 63 of sample
// memory b, and the register port reaches no memory while the engine is busy,
// so every word of the run's regions is read exactly once and no other word
// is read.
module trk_tb_memory_check (
  input logic clk,
  input logic rst_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic done
);

  import trk_tb_memory_pkg::*;

  localparam int BEATS_PER_CHANNEL = 4096;
  localparam int REGION_WORDS      = 64;

  logic run_open      = 1'b0;
  logic done_previous = 1'b0;
  int   beats         = 0;
  int   runs          = 0;
  logic failed        = 1'b0;

  function automatic void report(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %0.3f ns memory check: %s", $realtime, message);
    $finish;
  endfunction

  function automatic void clear_reads();
    foreach (reads[memory, word])
      reads[memory][word] = 0;
  endfunction

  function automatic void check_run();
    int channels;
    int expected;
    int total;
    int wrong;
    string first;

    channels = beats / BEATS_PER_CHANNEL;
    if (probes != SAMPLE_MEMORIES) begin
      report($sformatf("%0d probes found their sample memory, expected %0d", probes, SAMPLE_MEMORIES));
      return;
    end
    if (channels == 0 || beats % BEATS_PER_CHANNEL != 0) begin
      report($sformatf("a run of %0d beats is not a whole number of channels", beats));
      return;
    end

    total = 0;
    wrong = 0;
    foreach (reads[memory, word]) begin
      expected = (word / REGION_WORDS < channels) ? 1 : 0;
      total += reads[memory][word];
      if (reads[memory][word] != expected) begin
        if (wrong == 0)
          first = $sformatf("sample memory %0d word %0d read %0d times, expected %0d", memory, word,
                            reads[memory][word], expected);
        wrong++;
      end
    end
    if (wrong > 0) begin
      report($sformatf("%s (%0d words wrong in a run of %0d channels)", first, wrong, channels));
      return;
    end

    runs++;
    $display("memory check: %0d sample memory reads in a run of %0d channels", total, channels);
  endfunction

  // Inputs are sampled at the falling edge, after the bench has driven them
  // and before the rising edge that takes the beat.
  always @(negedge clk) begin
    if (!rst_n) begin
      run_open = 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (!run_open) begin
          clear_reads();
          beats    = 0;
          run_open = 1'b1;
        end
        beats++;
      end
      if (done && !done_previous && run_open) begin
        check_run();
        run_open = 1'b0;
      end
    end
    done_previous = done;
  end

  final
    if (runs == 0 && !failed)
      $display("BENCH FAIL memory check: no run was checked");

endmodule

bind trk_tb trk_tb_memory_check memory_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .done          (done)
);
