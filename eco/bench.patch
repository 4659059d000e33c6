--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -33,13 +33,14 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [12:0] ID_ADDRESS       = 13'h000;
-  localparam logic [12:0] CONTROL_ADDRESS  = 13'h001;
-  localparam logic [12:0] STATUS_ADDRESS   = 13'h002;
-  localparam logic [12:0] CHANNELS_ADDRESS = 13'h003;
-  localparam logic [12:0] PARAMS_ADDRESS   = 13'h004;
-  localparam int          CHANNEL_BASE     = 'h100;
-  localparam int          WINDOW_BASE      = 'h1000;
+  localparam logic [12:0] ID_ADDRESS             = 13'h000;
+  localparam logic [12:0] CONTROL_ADDRESS        = 13'h001;
+  localparam logic [12:0] STATUS_ADDRESS         = 13'h002;
+  localparam logic [12:0] CHANNELS_ADDRESS       = 13'h003;
+  localparam logic [12:0] PARAMS_ADDRESS         = 13'h004;
+  localparam logic [12:0] ERROR_POSITION_ADDRESS = 13'h005;
+  localparam int          CHANNEL_BASE           = 'h100;
+  localparam int          WINDOW_BASE            = 'h1000;
 
   // channel register offsets
   localparam int G2_DELAY     = 4;
@@ -371,12 +372,13 @@
       return $sformatf("channel %0d offset %0d", address[7:4], offset);
     end
     case (address)
-      ID_ADDRESS:       return "ID";
-      CONTROL_ADDRESS:  return "CONTROL";
-      STATUS_ADDRESS:   return "STATUS";
-      CHANNELS_ADDRESS: return "CHANNELS";
-      PARAMS_ADDRESS:   return "PARAMS";
-      default:          return $sformatf("address 0x%04h", address);
+      ID_ADDRESS:             return "ID";
+      CONTROL_ADDRESS:        return "CONTROL";
+      STATUS_ADDRESS:         return "STATUS";
+      CHANNELS_ADDRESS:       return "CHANNELS";
+      PARAMS_ADDRESS:         return "PARAMS";
+      ERROR_POSITION_ADDRESS: return "ERROR_POSITION";
+      default:                return $sformatf("address 0x%04h", address);
     endcase
   endfunction
 
@@ -766,6 +768,7 @@
   logic   replay_abort              = 1'b0;
   logic   replay_hold               = 1'b0;
   logic   replay_bad_taken          = 1'b0;
+  real    replay_bad_time           = -1.0;
   longint replay_first_ready_cycle  = -1;
   longint replay_first_accept_cycle = -1;
   longint replay_last_accept_cycle  = -1;
@@ -783,6 +786,7 @@
     replay_running            = 1'b1;
     replay_abort              = 1'b0;
     replay_bad_taken          = 1'b0;
+    replay_bad_time           = -1.0;
     replay_first_ready_cycle  = -1;
     replay_first_accept_cycle = -1;
     replay_last_accept_cycle  = -1;
@@ -819,6 +823,7 @@
           replay_last_accept_cycle = clk_cycle;
           if (index == replay_bad_beat) begin
             replay_bad_taken = 1'b1;
+            replay_bad_time  = $realtime - STREAM_DRIVE_NS;
             run_open         = 1'b0;
             if (s_axis_tready)
               fail("s_axis_tready high in the cycle after the stream error");
@@ -953,6 +958,7 @@
 
   task automatic check_run(input int channels);
     expect_read(STATUS_ADDRESS, STATUS_DONE);
+    expect_read(ERROR_POSITION_ADDRESS, '0);
     for (int channel = 0; channel < channels; channel++)
       expect_channel_complete(channel);
     check_channels();
@@ -987,12 +993,118 @@
 
   task automatic check_reset_values();
     expect_read(STATUS_ADDRESS, '0);
+    expect_read(ERROR_POSITION_ADDRESS, '0);
     expect_read(CHANNELS_ADDRESS, 32'(num_channels));
     for (int channel = 0; channel < num_channels; channel++)
       expect_read(channel_address(channel, G2_DELAY), '0);
   endtask
 
   // ==========================================================================
+  // Error position
+  // ==========================================================================
+
+  function automatic logic [31:0] error_position(input int bad_beat);
+    return {17'b0, 3'(bad_beat / BEATS_PER_CHANNEL), 12'(bad_beat % BEATS_PER_CHANNEL)};
+  endfunction
+
+  function automatic string position_text(input logic [31:0] value);
+    return $sformatf("0x%08h (channel %0d beat %0d)", value, value[14:12], value[11:0]);
+  endfunction
+
+  // ERROR_POSITION and STATUS are read in turn until done. A read acknowledged
+  // before the bad beat's handshake must show no error. One requested a clk
+  // cycle after that handshake, or after a read that showed the error, must
+  // show it.
+  task automatic watch_error_position(input int bad_beat, input int limit_cycles, output int quiet_reads,
+                                      output int error_reads);
+    access_result result;
+    logic [31:0]  position;
+    logic [31:0]  status;
+    logic [12:0]  address;
+    realtime      request_time;
+    longint       last_cycle;
+    logic         before_error;
+    logic         after_error;
+    logic         error_seen;
+    int           reads;
+
+    position    = (bad_beat < 0) ? '0 : error_position(bad_beat);
+    last_cycle  = clk_cycle + limit_cycles;
+    error_seen  = 1'b0;
+    quiet_reads = 0;
+    error_reads = 0;
+    reads       = 0;
+    while (!done && clk_cycle < last_cycle) begin
+      address      = (reads % 2 == 0) ? ERROR_POSITION_ADDRESS : STATUS_ADDRESS;
+      request_time = $realtime;
+      cfg_access(1'b0, address, random_word(), result);
+      reads++;
+      if (result.aborted || result.error) begin
+        fail($sformatf("read of %s refused during the run", register_name(address)));
+        continue;
+      end
+
+      before_error = replay_bad_time < 0.0 || host_ack_time < replay_bad_time;
+      after_error  = error_seen || (replay_bad_time >= 0.0 && request_time > replay_bad_time + clk_period_ns);
+
+      if (address == ERROR_POSITION_ADDRESS) begin
+        if (result.data != '0 && result.data != position)
+          fail($sformatf("ERROR_POSITION reads 0x%08h during the run, expected 0 or %s", result.data,
+                         position_text(position)));
+        else if (before_error && result.data != '0)
+          fail($sformatf("ERROR_POSITION reads %s before the bad beat was taken", position_text(result.data)));
+        else if (after_error && result.data != position)
+          fail($sformatf("ERROR_POSITION reads 0x%08h after the stream error, expected %s", result.data,
+                         position_text(position)));
+        if (result.data != '0)
+          error_seen = 1'b1;
+        if (!result.done_at_ack && before_error)
+          quiet_reads++;
+        if (!result.done_at_ack && bad_beat >= 0 && (after_error || result.data != '0))
+          error_reads++;
+      end
+      else begin
+        status = result.data;
+        if (status != STATUS_BUSY && status != (STATUS_BUSY | STATUS_ERROR)
+            && !(result.done_at_ack && (status == STATUS_DONE || status == (STATUS_DONE | STATUS_ERROR))))
+          fail($sformatf("STATUS reads 0x%08h during the run", status));
+        else if (bad_beat < 0 && (status & STATUS_ERROR) != 0)
+          fail("STATUS shows STREAM_ERROR in a run without a stream error");
+        else if (before_error && (status & STATUS_ERROR) != 0)
+          fail("STATUS shows STREAM_ERROR before the bad beat was taken");
+        else if (after_error && (status & STATUS_ERROR) == 0)
+          fail($sformatf("STATUS reads 0x%08h after ERROR_POSITION showed the stream error", status));
+        if ((status & STATUS_ERROR) != 0)
+          error_seen = 1'b1;
+      end
+    end
+  endtask
+
+  // The channels up to the error are forgotten, because run_with_error checks
+  // what a stream error leaves in them.
+  task automatic run_error_position(input int channels, input int bad_beat, input int gap_mode,
+                                    output int quiet_reads, output int error_reads);
+    int limit_cycles;
+
+    $display("stream error on beat %0d of channel %0d, %0d channels, ERROR_POSITION %s",
+             bad_beat % BEATS_PER_CHANNEL, bad_beat / BEATS_PER_CHANNEL, channels,
+             position_text(error_position(bad_beat)));
+    limit_cycles = (bad_beat + 1) * (gap_mode == GAPS_NONE ? 1 : 4) + 20000;
+    write_channels(channels);
+    launch_run(channels, gap_mode, bad_beat);
+    watch_error_position(bad_beat, limit_cycles, quiet_reads, error_reads);
+    wait_done(limit_cycles);
+    if (!replay_bad_taken)
+      fail("the beat with the wrong tlast was never taken");
+
+    check_idle_outputs(1'b1);
+    expect_read(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
+    expect_read(ERROR_POSITION_ADDRESS, error_position(bad_beat));
+    for (int channel = 0; channel <= bad_beat / BEATS_PER_CHANNEL; channel++)
+      forget_channel(channel);
+  endtask
+
+  // ==========================================================================
   // Test: workload
   // ==========================================================================
 
@@ -1070,22 +1182,72 @@
   endtask
 
   task automatic run_with_error(input int channels, input int bad_beat);
+    int quiet_reads;
+    int error_reads;
+
     $display("stream error on beat %0d of channel %0d", bad_beat % BEATS_PER_CHANNEL, bad_beat / BEATS_PER_CHANNEL);
     for (int channel = 0; channel < channels; channel++)
       capture_results(channel);
 
     launch_run(channels, GAPS_NONE, bad_beat);
+    watch_error_position(bad_beat, channels * BEATS_PER_CHANNEL + 20000, quiet_reads, error_reads);
     wait_done(channels * BEATS_PER_CHANNEL + 20000);
     if (!replay_bad_taken)
       fail("the beat with the wrong tlast was never taken");
 
     check_idle_outputs(1'b1);
     expect_read(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
+    expect_read(ERROR_POSITION_ADDRESS, error_position(bad_beat));
     expect_stream_error(bad_beat);
     check_channels();
     check_memories();
   endtask
 
+  // Each class of error position, in runs of several channel counts. With
+  // seed 1 the error in the middle of channel 1 leaves the engine busy for a
+  // block's processing after the error, and reads must fall on both sides.
+  task automatic check_error_positions();
+    int quiet_reads;
+    int error_reads;
+    int channels;
+    int channel;
+
+    if (seed == 1) begin
+      run_error_position(num_channels, 0, GAPS_NONE, quiet_reads, error_reads);
+
+      channels = (num_channels < 3) ? num_channels : 3;
+      run_error_position(channels, BEATS_PER_CHANNEL - 2, GAPS_NONE, quiet_reads, error_reads);
+
+      run_error_position(num_channels, BEATS_PER_CHANNEL + 3125, GAPS_RANDOM, quiet_reads, error_reads);
+      $display("%0d ERROR_POSITION reads before the error and %0d after it while busy", quiet_reads, error_reads);
+      if (quiet_reads == 0 || error_reads == 0)
+        fail("ERROR_POSITION was not read on both sides of the stream error while busy");
+
+      channels = (num_channels < 4) ? num_channels : 4;
+      run_error_position(channels, (channels - 1) * BEATS_PER_CHANNEL - 1, GAPS_NONE, quiet_reads, error_reads);
+
+      run_error_position(num_channels, num_channels * BEATS_PER_CHANNEL - 1, GAPS_NONE, quiet_reads,
+                         error_reads);
+    end
+    else begin
+      channels = 1 + random_below(num_channels);
+      run_error_position(channels, 0, GAPS_RANDOM, quiet_reads, error_reads);
+
+      channels = 2 + random_below(num_channels < 3 ? 1 : 2);
+      channel  = random_below(channels - 1);
+      run_error_position(channels, channel * BEATS_PER_CHANNEL + BEATS_PER_CHANNEL - 1, GAPS_NONE, quiet_reads,
+                         error_reads);
+
+      channels = 1 + random_below(2);
+      channel  = random_below(channels);
+      run_error_position(channels, channel * BEATS_PER_CHANNEL + random_below(BEATS_PER_CHANNEL - 1), GAPS_RANDOM,
+                         quiet_reads, error_reads);
+
+      channels = 1 + random_below(num_channels < 3 ? num_channels : 3);
+      run_error_position(channels, channels * BEATS_PER_CHANNEL - 1, GAPS_NONE, quiet_reads, error_reads);
+    end
+  endtask
+
   task automatic test_tlast();
     int early_beat;
     int late_channel;
@@ -1103,6 +1265,8 @@
     setup_channels(2, 1'b0);
     run_snapshot(2, GAPS_NONE);
     check_run(2);
+
+    check_error_positions();
   endtask
 
   // ==========================================================================
@@ -1147,6 +1311,7 @@
     expect_read(ID_ADDRESS, ID_VALUE);
     expect_read(PARAMS_ADDRESS, 32'(num_channels));
     expect_read(STATUS_ADDRESS, '0);
+    expect_read(ERROR_POSITION_ADDRESS, '0);
     write_state(1, 0, random_word());
     write_memory(4, word, random_word());
     check_channel(1);
@@ -1182,6 +1347,54 @@
     apply_engine_reset();
   endtask
 
+  // Only START and the engine reset may change ERROR_POSITION.
+  task automatic check_position_hold();
+    logic [31:0] position;
+    int          bad_beat;
+    int          quiet_reads;
+    int          error_reads;
+
+    bad_beat = (seed == 1) ? 'h2A5 : 1 + random_below(BEATS_PER_CHANNEL - 1);
+    position = error_position(bad_beat);
+    run_error_position(1, bad_beat, GAPS_NONE, quiet_reads, error_reads);
+
+    // accesses other than START
+    expect_refused(1'b1, ERROR_POSITION_ADDRESS, '0);
+    expect_refused(1'b1, ERROR_POSITION_ADDRESS, ~position);
+    expect_read(ERROR_POSITION_ADDRESS, position);
+    reg_write(CONTROL_ADDRESS, '0);
+    reg_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
+    write_channels(2);
+    write_g2(0, random_word());
+    write_state(0, 0, random_word());
+    write_memory(0, random_below(MEMORY_WORDS), random_word());
+    expect_refused(1'b1, STATUS_ADDRESS, '0);
+    expect_refused(1'b0, 13'h006, '0);
+    expect_read(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
+    expect_read(ERROR_POSITION_ADDRESS, position);
+    check_idle_outputs(1'b1);
+
+    // register port reset
+    @(posedge cfg_clk);
+    #(CFG_DRIVE_NS);
+    cfg_rst_n = 1'b0;
+    #(CFG_RESET_NS);
+    cfg_rst_n = 1'b1;
+    expect_read(ERROR_POSITION_ADDRESS, position);
+    expect_read(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
+
+    // engine reset
+    @(posedge clk);
+    #(random_below(1000) * clk_period_ns / 1000.0);
+    rst_n = 1'b0;
+    #(ENGINE_RESET_NS);
+    rst_n = 1'b1;
+    apply_engine_reset();
+    wait_reset_window();
+    check_idle_outputs(1'b0);
+    check_reset_values();
+  endtask
+
   task automatic test_regs();
     logic [12:0] unmapped [$];
     int          words [16];
@@ -1196,9 +1409,12 @@
     expect_refused(1'b1, ID_ADDRESS, ~ID_VALUE);
     expect_refused(1'b1, STATUS_ADDRESS, 32'h7);
     expect_refused(1'b1, PARAMS_ADDRESS, 32'h1);
+    expect_refused(1'b1, ERROR_POSITION_ADDRESS, 32'h7FFF);
+    expect_refused(1'b1, ERROR_POSITION_ADDRESS, 32'hFFFF_FFFF);
     expect_read(ID_ADDRESS, ID_VALUE);
     expect_read(PARAMS_ADDRESS, 32'(num_channels));
     expect_read(STATUS_ADDRESS, '0);
+    expect_read(ERROR_POSITION_ADDRESS, '0);
 
     // CONTROL without START
     reg_write(CONTROL_ADDRESS, '0);
@@ -1246,8 +1462,9 @@
     check_memories();
 
     // unmapped addresses
-    unmapped = '{13'h005, 13'h006, 13'h00F, 13'h080, 13'h0FF, 13'h200, 13'h7FF, 13'h800, 13'hFFF,
-                 13'h1C00, 13'h1C01, 13'h1DFF, 13'h1E00, 13'h1FFF};
+    unmapped = '{13'h006, 13'h007, 13'h00D, 13'h00F, 13'h015, 13'h025, 13'h045, 13'h080, 13'h085, 13'h0FF,
+                 13'h200, 13'h7FF, 13'h800, 13'h805, 13'hFFF, 13'h1C00, 13'h1C01, 13'h1C05, 13'h1DFF, 13'h1E00,
+                 13'h1FFF};
     for (int channel = 0; channel < num_channels; channel++)
       for (int offset = 12; offset < 16; offset++)
         unmapped.push_back(channel_address(channel, offset));
@@ -1266,6 +1483,7 @@
     // nothing moved
     expect_read(ID_ADDRESS, ID_VALUE);
     expect_read(STATUS_ADDRESS, '0);
+    expect_read(ERROR_POSITION_ADDRESS, '0);
     check_channels();
     check_memories();
 
@@ -1296,6 +1514,8 @@
     setup_channels(1, 1'b1);
     run_snapshot(1, GAPS_NONE);
     check_run(1);
+
+    check_position_hold();
   endtask
 
   // ==========================================================================
@@ -1310,7 +1530,8 @@
     host_access(write, address, data, CHECK_BUSY, '0, result);
   endtask
 
-  localparam logic [12:0] GLOBAL_ADDRESSES [4] = '{ID_ADDRESS, STATUS_ADDRESS, CHANNELS_ADDRESS, PARAMS_ADDRESS};
+  localparam logic [12:0] GLOBAL_ADDRESSES [5] = '{ID_ADDRESS, STATUS_ADDRESS, CHANNELS_ADDRESS, PARAMS_ADDRESS,
+                                                   ERROR_POSITION_ADDRESS};
 
   task automatic busy_register_read(input logic [12:0] address);
     access_result result;
@@ -1332,10 +1553,43 @@
       STATUS_ADDRESS:
         if (result.data != STATUS_BUSY && !(result.done_at_ack && result.data == STATUS_DONE))
           fail($sformatf("STATUS reads 0x%08h while busy", result.data));
+      ERROR_POSITION_ADDRESS:
+        if (result.data != '0)
+          fail($sformatf("ERROR_POSITION reads 0x%08h while busy with no stream error", result.data));
       default: ;
     endcase
   endtask
 
+  // The error on beat 0 of channel 1 leaves the engine busy with the last
+  // block of channel 0, so reads fall on both sides of the error while busy.
+  // The next run holds its stream back to read ERROR_POSITION after START.
+  task automatic busy_error_position();
+    int quiet_reads;
+    int error_reads;
+
+    run_error_position(num_channels, BEATS_PER_CHANNEL, GAPS_NONE, quiet_reads, error_reads);
+    $display("%0d ERROR_POSITION reads before the error and %0d after it while busy", quiet_reads, error_reads);
+    if (quiet_reads == 0 || error_reads == 0)
+      fail("ERROR_POSITION was not read on both sides of the stream error while busy");
+    expect_refused(1'b1, ERROR_POSITION_ADDRESS, '0);
+    expect_read(ERROR_POSITION_ADDRESS, error_position(BEATS_PER_CHANNEL));
+
+    // START clears it
+    write_channels(1);
+    replay_hold = 1'b1;
+    launch_run(1, GAPS_NONE, -1);
+    busy_register_read(ERROR_POSITION_ADDRESS);
+    busy_access(1'b1, ERROR_POSITION_ADDRESS, 32'h1FFF);
+    replay_hold = 1'b0;
+    watch_error_position(-1, BEATS_PER_CHANNEL + 20000, quiet_reads, error_reads);
+    wait_done(BEATS_PER_CHANNEL + 20000);
+    if (replay_accepted != BEATS_PER_CHANNEL)
+      fail($sformatf("%0d of %0d beats accepted", replay_accepted, BEATS_PER_CHANNEL));
+    expect_read(STATUS_ADDRESS, STATUS_DONE);
+    expect_read(ERROR_POSITION_ADDRESS, '0);
+    forget_channel(0);
+  endtask
+
   task automatic test_busy();
     int     outside;
     int     window_reads;
@@ -1359,6 +1613,7 @@
     busy_access(1'b1, STATUS_ADDRESS, 32'h0);
     busy_access(1'b1, CHANNELS_ADDRESS, 32'h1);
     busy_access(1'b1, PARAMS_ADDRESS, 32'h1);
+    busy_access(1'b1, ERROR_POSITION_ADDRESS, random_word());
     for (int channel = 0; channel < 2; channel++)
       for (int offset = 0; offset < 12; offset++)
         busy_access(1'b1, channel_address(channel, offset), random_word());
@@ -1390,6 +1645,8 @@
     if (replay_accepted != 2 * BEATS_PER_CHANNEL)
       fail($sformatf("%0d of %0d beats accepted", replay_accepted, 2 * BEATS_PER_CHANNEL));
     check_run(2);
+
+    busy_error_position();
   endtask
 
   // ==========================================================================
@@ -1414,6 +1671,87 @@
   // Test: reset_engine
   // ==========================================================================
 
+  // The error falls after block 2 of the channel, whose processing keeps the
+  // engine busy while ERROR_POSITION is read and the reset falls.
+  task automatic reset_after_error();
+    access_result result;
+    logic [31:0]  position;
+    int           bad_beat;
+
+    bad_beat = 3125;
+    position = error_position(bad_beat);
+    $display("engine reset while busy after a stream error at %s", position_text(position));
+    write_channels(1);
+    launch_run(1, GAPS_NONE, bad_beat);
+    result = '0;
+    while (!done && result.data != position) begin
+      cfg_access(1'b0, ERROR_POSITION_ADDRESS, random_word(), result);
+      if (result.aborted || result.error)
+        fail("read of ERROR_POSITION refused during the run");
+    end
+    if (result.data != position || result.done_at_ack || done)
+      fail($sformatf("ERROR_POSITION did not read %s before done", position_text(position)));
+
+    engine_reset_at_phase(random_below(1000) / 1000.0);
+    forget_channel(0);
+    #(ENGINE_RESET_NS);
+    rst_n = 1'b1;
+    apply_engine_reset();
+    wait (!replay_running);
+    wait_reset_window();
+    check_idle_outputs(1'b0);
+    check_reset_values();
+  endtask
+
+  // The engine reset falls from 2.5 clk cycles before the handshake of the bad
+  // beat to 2 cycles after it, so that one of these resets meets the capture
+  // of the error whatever the delay of the reset synchronizer. The stream runs
+  // without gaps, so the bad beat is taken four cycles after the handshake
+  // that brings the accepted count to bad_beat - 3. The source offers beats
+  // until that handshake, since the reset takes effect on the stream late.
+  task automatic reset_at_error_capture();
+    real   phases [11];
+    real   handshake_time;
+    real   fraction;
+    int    bad_beat;
+    int    edges;
+    string outcome;
+
+    phases = '{-2.5, -1.5, -1.0, -0.5, 0.0, 0.5, 0.98, 1.0, 1.02, 1.5, 2.0};
+    foreach (phases[i]) begin
+      bad_beat = (seed == 1) ? 40 + 97 * i : 4 + random_below(BEATS_PER_CHANNEL - 4);
+      write_channels(1);
+      launch_run(1, GAPS_NONE, bad_beat);
+      wait (replay_accepted >= bad_beat - 3 || !replay_running);
+      handshake_time = $realtime - STREAM_DRIVE_NS + 4.0 * clk_period_ns;
+      edges          = int'($floor(4.0 + phases[i]));
+      fraction       = 4.0 + phases[i] - edges;
+      repeat (edges) @(posedge clk);
+      if (fraction > 0.0)
+        #(fraction * clk_period_ns);
+      rst_n = 1'b0;
+      if ($realtime < handshake_time + 2.0 * STREAM_DRIVE_NS)
+        #(handshake_time + 2.0 * STREAM_DRIVE_NS - $realtime);
+      replay_abort = 1'b1;
+      forget_channel(0);
+
+      if (phases[i] > 0.0 && (!replay_bad_taken || replay_bad_time < handshake_time - 0.01
+                              || replay_bad_time > handshake_time + 0.01))
+        fail($sformatf("beat %0d was not taken %0.2f clk cycles before the engine reset", bad_beat, phases[i]));
+
+      #(ENGINE_RESET_NS);
+      outcome = replay_bad_taken ? "took place" : "did not take place";
+      $display("engine reset %0.2f clk cycles from the handshake of beat %0d of channel 0, which %s", phases[i],
+               bad_beat, outcome);
+      rst_n = 1'b1;
+      apply_engine_reset();
+      wait (!replay_running);
+      wait_reset_window();
+      check_idle_outputs(1'b0);
+      check_reset_values();
+    end
+  endtask
+
   task automatic test_reset_engine();
     access_result result;
     logic [31:0]  old_value;
@@ -1449,6 +1787,7 @@
     refused_in_reset(1'b1, channel_address(outside, 0), ~expected_state[outside][0]);
     refused_in_reset(1'b1, window_address(5, 511), ~expected_memory[5 * MEMORY_WORDS + 511]);
     refused_in_reset(1'b0, window_address(0, 256), '0);
+    refused_in_reset(1'b0, ERROR_POSITION_ADDRESS, '0);
     refused_in_reset(1'b1, CONTROL_ADDRESS, 32'h1);
     if ($realtime - reset_time < ENGINE_RESET_NS)
       #(ENGINE_RESET_NS - ($realtime - reset_time));
@@ -1571,6 +1910,9 @@
     check_channels();
     check_memories();
 
+    reset_after_error();
+    reset_at_error_capture();
+
     // clean run
     setup_channels(2, 1'b1);
     run_snapshot(2, GAPS_NONE);
