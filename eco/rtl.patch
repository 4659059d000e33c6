--- a/rtl/trk.sv
+++ b/rtl/trk.sv
@@ -400,6 +400,9 @@
     .busy               (busy),
     .done_flag          (done),
     .error_flag         (error_flag),
+    .stream_error       (stream_error),
+    .beat_index         (beat_index),
+    .beat_channel       (beat_channel),
     .channel_count      (channel_count),
     .g2_delays          (g2_delays),
     .result_valid       (estimator_done),
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -24,6 +24,11 @@
   input  logic                       busy,
   input  logic                       done_flag,
   input  logic                       error_flag,
+
+  // Stream error position
+  input  logic                       stream_error,
+  input  logic [11:0]                beat_index,
+  input  logic [2:0]                 beat_channel,
   output logic [3:0]                 channel_count,
   output logic [NUM_CHANNELS*10-1:0] g2_delays,
 
@@ -82,6 +87,7 @@
   logic                               status_select;
   logic                               channels_select;
   logic                               params_select;
+  logic                               position_select;
   logic                               channel_select;
   logic                               state_select;
   logic                               g2_select;
@@ -92,6 +98,10 @@
   logic                               channels_invalid;
   logic                               refused;
 
+  logic                               position_load;
+  logic                               position_clock;
+  logic [14:0]                        error_position;
+
   logic [NUM_CHANNELS-1:0]            g2_write;
   logic [NUM_CHANNELS-1:0][9:0]       g2_delay;
   logic [NUM_CHANNELS-1:0][5:0]       peak_bin;
@@ -123,6 +133,7 @@
   assign status_select   = global_select && address[2:0] == 3'd2;
   assign channels_select = global_select && address[2:0] == 3'd3;
   assign params_select   = global_select && address[2:0] == 3'd4;
+  assign position_select = global_select && address[2:0] == 3'd5;
 
   // Channel registers
   assign channel_select = address[12:7] == 6'b000010
@@ -141,9 +152,14 @@
                          || status_select
                          || channels_select
                          || params_select
+                         || position_select
                          || channel_select
                          || window_select;
-  assign read_only        = id_select || status_select || params_select || result_select;
+  assign read_only        = id_select
+                         || status_select
+                         || params_select
+                         || position_select
+                         || result_select;
   assign channels_invalid = write_data[3:0] == 4'd0
                          || int'(write_data[3:0]) > NUM_CHANNELS;
   assign refused          = !mapped
@@ -233,6 +249,30 @@
   end
 
   // ==========================================================================
+  // Stream error position
+  // ==========================================================================
+
+  // Written at the edge that sets STREAM_ERROR, and cleared by START
+  assign position_load = start_command || stream_error;
+
+  trk_clock_gate u_position_gate (
+    .clk         (clk),
+    .enable      (position_load),
+    .test_enable (scan_en),
+    .gated_clk   (position_clock)
+  );
+
+  always_ff @(posedge position_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      error_position <= '0;
+    end else if (start_command) begin
+      error_position <= '0;
+    end else begin
+      error_position <= {beat_channel, beat_index};
+    end
+  end
+
+  // ==========================================================================
   // Register file and memory window
   // ==========================================================================
 
@@ -364,6 +404,8 @@
       register_data = {28'd0, channel_count};
     end else if (params_select) begin
       register_data = 32'(NUM_CHANNELS);
+    end else if (position_select) begin
+      register_data = {17'd0, error_position};
     end else if (channel_select) begin
       case (offset)
         4'd0,
