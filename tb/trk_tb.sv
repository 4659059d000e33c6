// ----------------------------------------------------------------------------
// trk_tb.sv
// Self-checking top-level testbench of trk
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trk_tb;

  // ==========================================================================
  // Case layout
  // ==========================================================================

  localparam int CASE_CHANNELS     = 8;
  localparam int BLOCKS            = 4;
  localparam int BEATS_PER_BLOCK   = 1024;
  localparam int BEATS_PER_CHANNEL = 4096;
  localparam int STREAM_BEATS      = CASE_CHANNELS * BEATS_PER_CHANNEL;
  localparam int MEMORIES          = 6;
  localparam int MEMORY_WORDS      = 512;
  localparam int REGION_WORDS      = 64;

  // flat case image
  localparam int STREAM_BASE = 0;
  localparam int SETUP_BASE  = STREAM_BASE + STREAM_BEATS;
  localparam int STATE_BASE  = SETUP_BASE + CASE_CHANNELS * 5;
  localparam int RESULT_BASE = STATE_BASE + CASE_CHANNELS * BLOCKS * 4;
  localparam int MEMORY_BASE = RESULT_BASE + CASE_CHANNELS * BLOCKS * 4;
  localparam int R4_BASE     = MEMORY_BASE + MEMORIES * MEMORY_WORDS;
  localparam int CASE_WORDS  = R4_BASE + 2;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [12:0] ID_ADDRESS       = 13'h000;
  localparam logic [12:0] CONTROL_ADDRESS  = 13'h001;
  localparam logic [12:0] STATUS_ADDRESS   = 13'h002;
  localparam logic [12:0] CHANNELS_ADDRESS = 13'h003;
  localparam logic [12:0] PARAMS_ADDRESS   = 13'h004;
  localparam int          CHANNEL_BASE     = 'h100;
  localparam int          WINDOW_BASE      = 'h1000;

  // channel register offsets
  localparam int G2_DELAY     = 4;
  localparam int PEAK_BIN     = 5;
  localparam int FREQ_EST     = 7;
  localparam int BLOCK_PHASE0 = 8;
  localparam int RESULTS      = 7;

  localparam logic [31:0] ID_VALUE     = 32'h5A54524B;
  localparam logic [31:0] STATUS_BUSY  = 32'h1;
  localparam logic [31:0] STATUS_DONE  = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;

  // ==========================================================================
  // Bench timing
  // ==========================================================================

  localparam real CFG_PERIOD_NS   = 20.0;
  localparam real STREAM_DRIVE_NS = 1.0;
  localparam real CFG_DRIVE_NS    = 3.0;
  localparam int  ACK_LIMIT       = 64;
  localparam real ENGINE_RESET_NS = 200.0;
  localparam real CFG_RESET_NS    = 100.0;
  localparam real SHIFT_PERIOD_NS = 40.0;

  localparam int GAPS_NONE   = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_STALLS = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        cfg_clk       = 1'b0;
  logic        cfg_rst_n     = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic        done;
  logic        cfg_req       = 1'b0;
  logic        cfg_we        = 1'b0;
  logic [12:0] cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h5A;
  logic [7:0]  scan_out;

  trk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .done          (done),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic monitor_armed    = 1'b0;
  logic start_pending    = 1'b0;
  int   monitor_failures;

  trk_tb_monitor monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .s_axis_tready (s_axis_tready),
    .done          (done),
    .test_mode     (test_mode),
    .scan_out      (scan_out),
    .armed         (monitor_armed),
    .start_pending (start_pending),
    .failures      (monitor_failures)
  );

  // ==========================================================================
  // Run settings, random numbers and failures
  // ==========================================================================

  string       test_name     = "workload";
  int          seed          = 1;
  real         clk_period_ns = 8.503;
  real         cfg_phase_ns  = 3.7;
  logic        configured    = 1'b0;
  int          num_channels  = 0;
  int          failures      = 0;
  logic [31:0] random_state  = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;
    word = random_word();
    return word[16];
  endfunction

  task automatic finish_run();
    int total;
    total = failures + monitor_failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    $finish;
  endtask

  // A run stops at its tenth failure, so that a broken design fails quickly.
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (failures + monitor_failures >= 10) begin
      $display("BENCH FAIL %0d errors in test %s", failures + monitor_failures, test_name);
      $finish;
    end
  endfunction

  function automatic string direction(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  // ==========================================================================
  // Clocks and free-running drivers
  // ==========================================================================

  // Edges are placed at absolute times so that the 1 ps rounding of each half
  // period does not accumulate into a drift of the clk period.
  initial begin : clk_generator
    realtime next_edge;
    wait (configured);
    next_edge = clk_period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk       = ~clk;
      next_edge = next_edge + clk_period_ns / 2.0;
    end
  end

  // A held cfg_clk stops low after its next falling edge.
  logic cfg_clock_held = 1'b0;

  initial begin : cfg_clk_generator
    realtime next_edge;
    wait (configured);
    next_edge = cfg_phase_ns;
    forever begin
      #(next_edge - $realtime);
      if (cfg_clk || !cfg_clock_held)
        cfg_clk = ~cfg_clk;
      next_edge = next_edge + CFG_PERIOD_NS / 2.0;
    end
  end

  // register port clock
  logic port_clock;

  assign port_clock = test_mode ? clk : cfg_clk;

  longint clk_cycle       = 0;
  longint done_rise_cycle = -1;
  logic   done_seen       = 1'b0;
  logic   run_started     = 1'b0;
  logic   run_open        = 1'b0;
  event   window_sampled;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // run window seen from the host
  // Waits for done resume on window_sampled rather than on the clk edge,
  // because a wait woken by the same edge could read done_rise_cycle first.
  always @(posedge clk) begin
    #(STREAM_DRIVE_NS);
    if (done && !done_seen) begin
      done_rise_cycle = clk_cycle;
      if (monitor_armed && !run_started)
        fail("done rose with no run started");
      run_started = 1'b0;
    end
    done_seen = done;
    if (monitor_armed && rst_n && !run_open && s_axis_tready)
      fail("s_axis_tready high while no beat is expected");
    -> window_sampled;
  end

  always @(negedge rst_n) begin
    run_started = 1'b0;
    run_open    = 1'b0;
  end

  // scan inputs
  always @(posedge clk) begin
    #(STREAM_DRIVE_NS);
    scan_in = {scan_in[6:0], scan_in[7] ^ scan_in[5] ^ scan_in[4] ^ scan_in[3]};
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_data   [CASE_WORDS];
  logic [31:0] load_buffer [STREAM_BEATS + 1];

  // Each file is read twice into buffers of opposite fill, so a word that was
  // not in the file keeps the fill both times whatever its value would be.
  task automatic load_case_file(input string name, input int base, input int words);
    string path;
    logic  last_loaded;
    logic  extra_loaded;
    logic [31:0] fill;

    path         = {"tests/cases/", name};
    last_loaded  = 1'b0;
    extra_loaded = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      fill = (pass == 0) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      for (int i = 0; i <= STREAM_BEATS; i++)
        load_buffer[i] = fill;
      $readmemh(path, load_buffer);
      if (load_buffer[words - 1] != fill)
        last_loaded = 1'b1;
      if (load_buffer[words] != fill)
        extra_loaded = 1'b1;
    end

    if (!last_loaded || extra_loaded) begin
      fail($sformatf("%s does not hold exactly %0d words", path, words));
      finish_run();
    end

    for (int i = 0; i < words; i++)
      case_data[base + i] = load_buffer[i];
  endtask

  // The snapshot set carries the R4 figures, the random set does not.
  task automatic load_cases(input string case_set);
    load_case_file({case_set, "_stream.hex"},        STREAM_BASE,                    STREAM_BEATS);
    load_case_file({case_set, "_setup.hex"},         SETUP_BASE,                     CASE_CHANNELS * 5);
    load_case_file({case_set, "_state_block.hex"},   STATE_BASE,                     CASE_CHANNELS * BLOCKS * 4);
    load_case_file({case_set, "_results_block.hex"}, RESULT_BASE,                    CASE_CHANNELS * BLOCKS * 4);
    load_case_file({case_set, "_samples.hex"},       MEMORY_BASE,                    4 * MEMORY_WORDS);
    load_case_file({case_set, "_spectrum_a.hex"},    MEMORY_BASE + 4 * MEMORY_WORDS, MEMORY_WORDS);
    load_case_file({case_set, "_spectrum_b.hex"},    MEMORY_BASE + 5 * MEMORY_WORDS, MEMORY_WORDS);
    if (case_set == "snapshot")
      load_case_file("snapshot_r4.hex", R4_BASE, 2);
  endtask

  // Channel c of a run replays case channel c + case_base.
  int case_base = 0;

  function automatic logic [31:0] case_setup(input int channel, input int word);
    return case_data[SETUP_BASE + (channel + case_base) * 5 + word];
  endfunction

  function automatic logic [31:0] case_state(input int channel, input int block, input int word);
    return case_data[STATE_BASE + ((channel + case_base) * BLOCKS + block) * 4 + word];
  endfunction

  function automatic logic [31:0] case_result(input int channel, input int block, input int field);
    return case_data[RESULT_BASE + ((channel + case_base) * BLOCKS + block) * 4 + field];
  endfunction

  function automatic logic [31:0] case_memory(input int memory, input int word);
    return case_data[MEMORY_BASE + memory * MEMORY_WORDS + word];
  endfunction

  // ==========================================================================
  // Addresses and names
  // ==========================================================================

  function automatic logic [12:0] channel_address(input int channel, input int offset);
    return 13'(CHANNEL_BASE + 16 * channel + offset);
  endfunction

  function automatic logic [12:0] window_address(input int memory, input int word);
    return 13'(WINDOW_BASE + memory * MEMORY_WORDS + word);
  endfunction

  function automatic string register_name(input logic [12:0] address);
    int    offset;
    string names [12];

    names = '{"STATE0", "STATE1", "STATE2", "STATE3", "G2_DELAY", "PEAK_BIN", "PEAK_POWER", "FREQ_EST",
              "BLOCK_PHASE0", "BLOCK_PHASE1", "BLOCK_PHASE2", "BLOCK_PHASE3"};
    if (address >= 13'(WINDOW_BASE))
      return $sformatf("memory %0d word %0d", address[11:9], address[8:0]);
    if (address >= 13'(CHANNEL_BASE) && address < 13'(CHANNEL_BASE + 256)) begin
      offset = int'(address[3:0]);
      if (offset < 12)
        return $sformatf("channel %0d %s", address[7:4], names[offset]);
      return $sformatf("channel %0d offset %0d", address[7:4], offset);
    end
    case (address)
      ID_ADDRESS:       return "ID";
      CONTROL_ADDRESS:  return "CONTROL";
      STATUS_ADDRESS:   return "STATUS";
      CHANNELS_ADDRESS: return "CHANNELS";
      PARAMS_ADDRESS:   return "PARAMS";
      default:          return $sformatf("address 0x%04h", address);
    endcase
  endfunction

  // ==========================================================================
  // Register port host
  // ==========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic        done_at_ack;
    int          cycles;
  } access_result;

  // The held signals take random values once the request is dropped, which
  // shows a port that samples them after the acknowledge.
  function automatic void drop_request();
    cfg_req   = 1'b0;
    cfg_we    = random_bit();
    cfg_addr  = 13'(random_word());
    cfg_wdata = random_word();
  endfunction

  localparam int CHECK_NONE    = 0;
  localparam int CHECK_SERVED  = 1;
  localparam int CHECK_VALUE   = 2;
  localparam int CHECK_REFUSED = 3;
  localparam int CHECK_BUSY    = 4;

  // One process drives the port and checks the outcome, and the tasks below
  // only hand it the request. This keeps Verilator from inlining the
  // handshake at every call site.
  logic         host_write       = 1'b0;
  logic [12:0]  host_address     = '0;
  logic [31:0]  host_data        = '0;
  int           host_check       = CHECK_NONE;
  logic [31:0]  host_expected    = '0;
  access_result host_result      = '0;
  int           host_requests    = 0;
  int           host_completions = 0;
  realtime      host_ack_time    = 0.0;

  task automatic host_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                             input int check, input logic [31:0] expected, output access_result result);
    int ticket;
    host_write    = write;
    host_address  = address;
    host_data     = data;
    host_check    = check;
    host_expected = expected;
    host_requests++;
    ticket = host_requests;
    while (host_completions != ticket)
      @(host_completions);
    result = host_result;
  endtask

  task automatic cfg_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output access_result result);
    host_access(write, address, data, CHECK_NONE, '0, result);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    access_result result;
    host_access(1'b0, address, random_word(), CHECK_SERVED, '0, result);
    data = result.data;
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    access_result result;
    host_access(1'b1, address, data, CHECK_SERVED, '0, result);
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected);
    access_result result;
    host_access(1'b0, address, random_word(), CHECK_VALUE, expected, result);
  endtask

  task automatic expect_refused(input logic write, input logic [12:0] address, input logic [31:0] data);
    access_result result;
    host_access(write, address, data, CHECK_REFUSED, '0, result);
  endtask

  initial begin : register_host
    int    cycles;
    string access;

    forever begin
      wait (host_requests != host_completions);
      host_result = '0;
      access      = $sformatf("%s of %s", direction(host_write), register_name(host_address));

      // idle port
      @(posedge port_clock);
      #(CFG_DRIVE_NS);
      cycles = 0;
      while ((!cfg_rst_n || cfg_ack) && cycles <= ACK_LIMIT) begin
        cycles++;
        @(posedge port_clock);
        #(CFG_DRIVE_NS);
      end
      if (cycles > ACK_LIMIT) begin
        fail($sformatf("%s: cfg_ack still high before the request", access));
        host_result.aborted = 1'b1;
        host_completions++;
        continue;
      end

      // request
      cfg_we    = host_write;
      cfg_addr  = host_address;
      cfg_wdata = host_data;
      cfg_req   = 1'b1;

      // acknowledge, or the host's own reset
      cycles = 0;
      forever begin
        @(posedge port_clock or negedge cfg_rst_n);
        if (cfg_rst_n)
          #(CFG_DRIVE_NS);
        if (!cfg_rst_n) begin
          host_result.aborted = 1'b1;
          break;
        end
        cycles++;
        if (cfg_ack)
          break;
        if (cycles == ACK_LIMIT) begin
          fail($sformatf("%s: no cfg_ack after %0d cycles", access, ACK_LIMIT));
          host_result.aborted = 1'b1;
          break;
        end
      end
      if (!host_result.aborted) begin
        host_result.data        = cfg_rdata;
        host_result.error       = cfg_err;
        host_result.done_at_ack = done;
        host_result.cycles      = cycles;
        host_ack_time           = $realtime - CFG_DRIVE_NS;
      end
      drop_request();

      // acknowledge release
      cycles = 0;
      while (!host_result.aborted && cfg_ack && cfg_rst_n && cycles < ACK_LIMIT) begin
        @(posedge port_clock or negedge cfg_rst_n);
        #(CFG_DRIVE_NS);
        cycles++;
      end
      if (cycles == ACK_LIMIT)
        fail($sformatf("%s: cfg_ack stuck high after cfg_req fell", access));

      // outcome
      case (host_check)
        CHECK_SERVED, CHECK_VALUE:
          if (host_result.aborted || host_result.error)
            fail($sformatf("%s refused", access));
          else if (host_check == CHECK_VALUE && host_result.data !== host_expected)
            fail($sformatf("%s gives 0x%08h, expected 0x%08h", access, host_result.data, host_expected));
        CHECK_REFUSED:
          if (host_result.aborted || !host_result.error)
            fail($sformatf("%s served, expected cfg_err", access));
        CHECK_BUSY:
          if (host_result.aborted)
            fail($sformatf("%s aborted", access));
          else if (!host_result.error && !host_result.done_at_ack)
            fail($sformatf("%s served while busy", access));
          else if (!host_result.error && host_write)
            fail($sformatf("%s overlapped the end of the run", access));
        default: ;
      endcase

      host_completions++;
    end
  end

  // ==========================================================================
  // Expected contents
  // ==========================================================================

  logic [31:0] expected_state    [CASE_CHANNELS][4];
  logic        state_known       [CASE_CHANNELS][4];
  logic [31:0] expected_result   [CASE_CHANNELS][RESULTS];
  logic        result_known      [CASE_CHANNELS][RESULTS];
  logic [9:0]  expected_g2       [CASE_CHANNELS];
  logic [3:0]  expected_channels;
  logic [31:0] expected_memory   [MEMORIES * MEMORY_WORDS];
  logic        memory_known      [MEMORIES * MEMORY_WORDS];

  function automatic void forget_region(input int memory, input int channel);
    for (int word = channel * REGION_WORDS; word < (channel + 1) * REGION_WORDS; word++)
      memory_known[memory * MEMORY_WORDS + word] = 1'b0;
  endfunction

  function automatic void expect_region(input int memory, input int channel);
    for (int word = channel * REGION_WORDS; word < (channel + 1) * REGION_WORDS; word++) begin
      expected_memory[memory * MEMORY_WORDS + word] = case_memory(memory, word + case_base * REGION_WORDS);
      memory_known[memory * MEMORY_WORDS + word]    = 1'b1;
    end
  endfunction

  function automatic void forget_channel(input int channel);
    for (int word = 0; word < 4; word++)
      state_known[channel][word] = 1'b0;
    for (int field = 0; field < RESULTS; field++)
      result_known[channel][field] = 1'b0;
    for (int memory = 0; memory < MEMORIES; memory++)
      forget_region(memory, channel);
  endfunction

  function automatic void forget_everything();
    for (int channel = 0; channel < CASE_CHANNELS; channel++)
      forget_channel(channel);
  endfunction

  function automatic void apply_engine_reset();
    expected_channels = 4'(num_channels);
    for (int channel = 0; channel < CASE_CHANNELS; channel++)
      expected_g2[channel] = '0;
  endfunction

  function automatic void expect_channel_complete(input int channel);
    for (int word = 0; word < 4; word++) begin
      expected_state[channel][word] = case_state(channel, BLOCKS - 1, word);
      state_known[channel][word]    = 1'b1;
    end
    for (int field = 0; field < 3; field++) begin
      expected_result[channel][field] = case_result(channel, BLOCKS - 1, field);
      result_known[channel][field]    = 1'b1;
    end
    for (int block = 0; block < BLOCKS; block++) begin
      expected_result[channel][3 + block] = case_result(channel, block, 3);
      result_known[channel][3 + block]    = 1'b1;
    end
    for (int memory = 0; memory < MEMORIES; memory++)
      expect_region(memory, channel);
  endfunction

  // phase advance per beat
  function automatic logic [31:0] advanced_phase(input logic [31:0] state0, input logic [31:0] state1,
                                                 input int beats);
    logic [31:0] step;
    step = {{12{state1[19]}}, state1[19:0]} << 8;
    return state0 + 32'(beats) * step;
  endfunction

  function automatic logic [31:0] advanced_code(input logic [31:0] state1, input int beats);
    logic [11:0] code;
    code = state1[31:20] + 12'(8 * beats);
    return {code, state1[19:0]};
  endfunction

  // A stream error leaves the blocks completed before it, and the incomplete
  // block may have written part of its sample memory region.
  function automatic void expect_channel_partial(input int channel, input int accepted);
    int completed;

    completed = accepted / BEATS_PER_BLOCK;
    expected_state[channel][0] = advanced_phase(case_setup(channel, 0), case_setup(channel, 1), accepted);
    expected_state[channel][1] = advanced_code(case_setup(channel, 1), accepted);
    state_known[channel][0]    = 1'b1;
    state_known[channel][1]    = 1'b1;

    if (completed > 0) begin
      for (int word = 2; word < 4; word++) begin
        expected_state[channel][word] = case_state(channel, completed - 1, word);
        state_known[channel][word]    = 1'b1;
      end
      for (int field = 0; field < 3; field++) begin
        expected_result[channel][field] = case_result(channel, completed - 1, field);
        result_known[channel][field]    = 1'b1;
      end
      for (int block = 0; block < completed; block++) begin
        expected_result[channel][3 + block] = case_result(channel, block, 3);
        result_known[channel][3 + block]    = 1'b1;
        expect_region(block, channel);
      end
      forget_region(4, channel);
      forget_region(5, channel);
    end

    if (completed < BLOCKS)
      forget_region(completed, channel);
  endfunction

  function automatic void expect_stream_error(input int bad_beat);
    int error_channel;
    error_channel = bad_beat / BEATS_PER_CHANNEL;
    for (int channel = 0; channel < error_channel; channel++)
      expect_channel_complete(channel);
    expect_channel_partial(error_channel, bad_beat % BEATS_PER_CHANNEL);
  endfunction

  // ==========================================================================
  // Tracked writes and checks
  // ==========================================================================

  task automatic write_state(input int channel, input int word, input logic [31:0] value);
    reg_write(channel_address(channel, word), value);
    expected_state[channel][word] = value;
    state_known[channel][word]    = 1'b1;
  endtask

  task automatic write_g2(input int channel, input logic [31:0] value);
    reg_write(channel_address(channel, G2_DELAY), value);
    expected_g2[channel] = value[9:0];
  endtask

  task automatic write_channels(input int count);
    reg_write(CHANNELS_ADDRESS, 32'(count));
    expected_channels = 4'(count);
  endtask

  task automatic write_memory(input int memory, input int word, input logic [31:0] value);
    reg_write(window_address(memory, word), value);
    expected_memory[memory * MEMORY_WORDS + word] = value;
    memory_known[memory * MEMORY_WORDS + word]    = 1'b1;
  endtask

  task automatic capture_results(input int channel);
    logic [31:0] value;
    for (int field = 0; field < RESULTS; field++) begin
      reg_read(channel_address(channel, PEAK_BIN + field), value);
      expected_result[channel][field] = value;
      result_known[channel][field]    = 1'b1;
    end
  endtask

  task automatic check_channel(input int channel);
    for (int word = 0; word < 4; word++)
      if (state_known[channel][word])
        expect_read(channel_address(channel, word), expected_state[channel][word]);
    expect_read(channel_address(channel, G2_DELAY), 32'(expected_g2[channel]));
    for (int field = 0; field < RESULTS; field++)
      if (result_known[channel][field])
        expect_read(channel_address(channel, PEAK_BIN + field), expected_result[channel][field]);
  endtask

  task automatic check_channels();
    for (int channel = 0; channel < num_channels; channel++)
      check_channel(channel);
    expect_read(CHANNELS_ADDRESS, 32'(expected_channels));
  endtask

  task automatic check_memories();
    int checked;
    checked = 0;
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int word = 0; word < MEMORY_WORDS; word++)
        if (memory_known[memory * MEMORY_WORDS + word]) begin
          expect_read(window_address(memory, word), expected_memory[memory * MEMORY_WORDS + word]);
          checked++;
        end
    $display("%0d memory words checked", checked);
  endtask

  task automatic check_idle_outputs(input logic done_expected);
    @(posedge clk);
    #(STREAM_DRIVE_NS);
    if (s_axis_tready)
      fail("s_axis_tready high while no run is busy");
    if (done !== done_expected)
      fail($sformatf("done is %0b, expected %0b", done, done_expected));
  endtask

  // marks outside the run
  task automatic mark_outside(input int first_channel);
    int words [6];
    for (int memory = 0; memory < MEMORIES; memory++) begin
      words = '{first_channel * REGION_WORDS, first_channel * REGION_WORDS + 1, 255, 256, 511,
                first_channel * REGION_WORDS + random_below(MEMORY_WORDS - first_channel * REGION_WORDS)};
      foreach (words[i])
        write_memory(memory, words[i], random_word());
    end
    for (int channel = first_channel; channel < num_channels; channel++)
      for (int word = 0; word < 4; word++)
        write_state(channel, word, random_word());
  endtask

  // ==========================================================================
  // Stream replay
  // ==========================================================================

  int     replay_accepted           = 0;
  logic   replay_running            = 1'b0;
  logic   replay_abort              = 1'b0;
  logic   replay_hold               = 1'b0;
  logic   replay_bad_taken          = 1'b0;
  longint replay_first_ready_cycle  = -1;
  longint replay_first_accept_cycle = -1;
  longint replay_last_accept_cycle  = -1;
  int     replay_channels           = 0;
  int     replay_gap_mode           = GAPS_NONE;
  int     replay_bad_beat           = -1;
  int     replay_requests           = 0;
  int     replay_completions        = 0;

  task automatic replay(input int channels, input int gap_mode, input int bad_beat);
    replay_channels           = channels;
    replay_gap_mode           = gap_mode;
    replay_bad_beat           = bad_beat;
    replay_accepted           = 0;
    replay_running            = 1'b1;
    replay_abort              = 1'b0;
    replay_bad_taken          = 1'b0;
    replay_first_ready_cycle  = -1;
    replay_first_accept_cycle = -1;
    replay_last_accept_cycle  = -1;
    replay_requests++;
  endtask

  // Beats follow the case stream from beat 0 of channel 0. A bad beat has its
  // tlast inverted, after which the source keeps offering beats until done.
  initial begin : stream_source
    int   total;
    int   index;
    int   stall;
    logic presenting;
    logic ready;

    forever begin
      wait (replay_requests != replay_completions);
      total      = replay_channels * BEATS_PER_CHANNEL;
      index      = 0;
      stall      = 0;
      presenting = 1'b0;
      ready      = 1'b0;

      forever begin
        @(posedge clk);
        #(STREAM_DRIVE_NS);

        // handshake at this edge
        if (presenting && ready) begin
          if (replay_bad_taken)
            fail($sformatf("beat %0d accepted after the stream error", index));
          if (replay_first_accept_cycle < 0)
            replay_first_accept_cycle = clk_cycle;
          replay_last_accept_cycle = clk_cycle;
          if (index == replay_bad_beat) begin
            replay_bad_taken = 1'b1;
            run_open         = 1'b0;
            if (s_axis_tready)
              fail("s_axis_tready high in the cycle after the stream error");
          end
          index++;
          replay_accepted = index;
          presenting      = 1'b0;
          if (replay_bad_beat < 0 && index == total) begin
            run_open = 1'b0;
            if (s_axis_tready)
              fail("s_axis_tready high in the cycle after the last beat");
          end
        end

        if (replay_abort)
          break;
        if (replay_bad_beat < 0 && index == total)
          break;
        if (replay_first_ready_cycle >= 0 && done) begin
          if (replay_bad_beat < 0)
            fail($sformatf("done rose after %0d of %0d beats", index, total));
          break;
        end

        // next beat or gap
        if (!presenting && !replay_hold) begin
          if (stall > 0)
            stall--;
          else if (replay_gap_mode == GAPS_STALLS && random_below(1500) == 0)
            stall = 100 + random_below(1200);
          else if (replay_gap_mode == GAPS_NONE || random_below(100) >= 30)
            presenting = 1'b1;
        end

        if (presenting) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = case_data[STREAM_BASE + (index + case_base * BEATS_PER_CHANNEL) % STREAM_BEATS];
          s_axis_tlast  = (index % BEATS_PER_CHANNEL == BEATS_PER_CHANNEL - 1) ^ (index == replay_bad_beat);
        end
        else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata  = random_word();
          s_axis_tlast  = random_bit();
        end

        ready = s_axis_tready;
        if (ready && replay_first_ready_cycle < 0)
          replay_first_ready_cycle = clk_cycle;
      end

      s_axis_tvalid  = 1'b0;
      s_axis_tlast   = 1'b0;
      replay_running = 1'b0;
      replay_completions++;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic setup_channels(input int channels, input logic with_sums);
    for (int channel = 0; channel < channels; channel++) begin
      for (int word = 0; word < 4; word++)
        if (word < 2 || with_sums)
          write_state(channel, word, case_setup(channel, word));
      write_g2(channel, case_setup(channel, 4));
    end
    write_channels(channels);
  endtask

  task automatic start_run(input logic check_busy);
    access_result result;

    start_pending = 1'b1;
    run_started   = 1'b1;
    run_open      = 1'b1;
    cfg_access(1'b1, CONTROL_ADDRESS, 32'h1, result);
    start_pending = 1'b0;
    if (result.aborted || result.error)
      fail("START refused while idle");

    if (check_busy) begin
      if (result.done_at_ack)
        fail("done still high when START was acknowledged");
      expect_read(STATUS_ADDRESS, STATUS_BUSY);
    end
  endtask

  task automatic launch_run(input int channels, input int gap_mode, input int bad_beat);
    replay(channels, gap_mode, bad_beat);
    start_run(bad_beat < 0);
  endtask

  task automatic wait_done(input int limit_cycles);
    int cycles;
    cycles = 0;
    forever begin
      @(window_sampled);
      if (done)
        break;
      cycles++;
      if (cycles == limit_cycles) begin
        fail($sformatf("no done within %0d clk cycles", limit_cycles));
        replay_abort = 1'b1;
        break;
      end
    end
    wait (!replay_running);
  endtask

  task automatic wait_accepted(input int beats);
    int cycles;
    cycles = 0;
    while (replay_accepted < beats && replay_running) begin
      @(posedge clk);
      #(STREAM_DRIVE_NS);
      cycles++;
      if (cycles == 4 * beats + 2000) begin
        fail($sformatf("only %0d of %0d beats accepted", replay_accepted, beats));
        break;
      end
    end
  endtask

  task automatic run_snapshot(input int channels, input int gap_mode);
    launch_run(channels, gap_mode, -1);
    wait_done(channels * BEATS_PER_CHANNEL * (gap_mode == GAPS_NONE ? 1 : 4) + 20000);
    if (replay_accepted != channels * BEATS_PER_CHANNEL)
      fail($sformatf("%0d of %0d beats accepted", replay_accepted, channels * BEATS_PER_CHANNEL));
  endtask

  task automatic check_run(input int channels);
    expect_read(STATUS_ADDRESS, STATUS_DONE);
    for (int channel = 0; channel < channels; channel++)
      expect_channel_complete(channel);
    check_channels();
    check_memories();
  endtask

  // The access must be refused by the engine reset within two cfg_clk cycles.
  task automatic refused_in_reset(input logic write, input logic [12:0] address, input logic [31:0] data);
    access_result result;
    cfg_access(write, address, data, result);
    if (result.aborted || !result.error)
      fail($sformatf("%s of %s served during the engine reset", direction(write),
                     register_name(address)));
    else if (result.cycles > 2)
      fail($sformatf("%s of %s refused after %0d cfg_clk cycles in the engine reset",
                     direction(write), register_name(address), result.cycles));
  endtask

  // Accesses are served again once the configuration domain sees the engine
  // out of reset, at most two clk and three cfg_clk cycles after the release.
  task automatic wait_reset_window();
    #(2.0 * clk_period_ns + 3.0 * CFG_PERIOD_NS);
  endtask

  task automatic engine_reset_at_phase(input real phase);
    @(posedge clk);
    if (phase > 0.0)
      #(phase * clk_period_ns);
    rst_n        = 1'b0;
    replay_abort = 1'b1;
  endtask

  task automatic check_reset_values();
    expect_read(STATUS_ADDRESS, '0);
    expect_read(CHANNELS_ADDRESS, 32'(num_channels));
    for (int channel = 0; channel < num_channels; channel++)
      expect_read(channel_address(channel, G2_DELAY), '0);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic check_r4();
    logic [31:0]        state2;
    logic [31:0]        state3;
    logic signed [23:0] sum_i;
    logic signed [23:0] sum_q;
    longint             power;
    longint             single_bin;

    reg_read(channel_address(1, 2), state2);
    reg_read(channel_address(1, 3), state3);
    sum_i      = {state3[7:0], state2[31:16]};
    sum_q      = state3[31:8];
    power      = (longint'(sum_i) * longint'(sum_i) + longint'(sum_q) * longint'(sum_q)) >>> 16;
    single_bin = longint'(case_data[R4_BASE + 1]);
    $display("R4 channel 1 coherent power %0d, single-bin case %0d, ratio %0.4f", power, single_bin,
             real'(power) / real'(single_bin));
    if (power != longint'(case_data[R4_BASE]))
      fail($sformatf("channel 1 coherent power %0d, expected %0d", power, case_data[R4_BASE]));
    if (power * 1000 < single_bin * 794)
      fail("channel 1 coherent power more than 1 dB under the single-bin case");
  endtask

  task automatic test_workload();
    longint snapshot_cycles;

    setup_channels(num_channels, 1'b1);
    run_snapshot(num_channels, GAPS_NONE);
    $display("workload of %0d channels, %0d beats", num_channels, replay_accepted);

    if (replay_last_accept_cycle - replay_first_accept_cycle + 1 != num_channels * BEATS_PER_CHANNEL)
      fail($sformatf("stream stalled: %0d beats over %0d cycles", replay_accepted,
                     replay_last_accept_cycle - replay_first_accept_cycle + 1));

    // START is performed two cycles before s_axis_tready first rises.
    snapshot_cycles = done_rise_cycle - replay_first_ready_cycle + 2;
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    if (snapshot_cycles >= 34000)
      fail($sformatf("snapshot took %0d cycles, at least 34000", snapshot_cycles));

    check_run(num_channels);
    check_r4();
  endtask

  // ==========================================================================
  // Test: gaps
  // ==========================================================================

  task automatic test_gaps();
    setup_channels(2, 1'b1);
    run_snapshot(2, GAPS_RANDOM);
    check_run(2);

    // second run on old sums
    setup_channels(2, 1'b0);
    run_snapshot(2, GAPS_STALLS);
    check_run(2);
  endtask

  // ==========================================================================
  // Test: tlast
  // ==========================================================================

  task automatic check_beat_rule();
    int beats;
    for (int channel = 0; channel < 2; channel++)
      for (int block = 0; block < BLOCKS; block++) begin
        beats = (block + 1) * BEATS_PER_BLOCK;
        if (advanced_phase(case_setup(channel, 0), case_setup(channel, 1), beats) != case_state(channel, block, 0)
            || advanced_code(case_setup(channel, 1), beats) != case_state(channel, block, 1))
          fail($sformatf("case STATE0/1 of channel %0d block %0d disagree with the beat update", channel, block));
      end
  endtask

  task automatic run_with_error(input int channels, input int bad_beat);
    $display("stream error on beat %0d of channel %0d", bad_beat % BEATS_PER_CHANNEL, bad_beat / BEATS_PER_CHANNEL);
    for (int channel = 0; channel < channels; channel++)
      capture_results(channel);

    launch_run(channels, GAPS_NONE, bad_beat);
    wait_done(channels * BEATS_PER_CHANNEL + 20000);
    if (!replay_bad_taken)
      fail("the beat with the wrong tlast was never taken");

    check_idle_outputs(1'b1);
    expect_read(STATUS_ADDRESS, STATUS_DONE | STATUS_ERROR);
    expect_stream_error(bad_beat);
    check_channels();
    check_memories();
  endtask

  task automatic test_tlast();
    int early_beat;
    int late_channel;

    check_beat_rule();

    early_beat = (seed == 1) ? 1500 : random_below(BEATS_PER_CHANNEL - 1);
    setup_channels(1, 1'b1);
    run_with_error(1, early_beat);

    late_channel = (seed == 1) ? 1 : random_below(2);
    setup_channels(2, 1'b1);
    run_with_error(2, late_channel * BEATS_PER_CHANNEL + BEATS_PER_CHANNEL - 1);

    setup_channels(2, 1'b0);
    run_snapshot(2, GAPS_NONE);
    check_run(2);
  endtask

  // ==========================================================================
  // Test: regs
  // ==========================================================================

  task automatic check_result_bits(input int channel);
    logic [31:0] value;

    reg_read(channel_address(channel, PEAK_BIN), value);
    if (value[31:6] != 0)
      fail($sformatf("channel %0d PEAK_BIN 0x%08h has unused bits set", channel, value));
    reg_read(channel_address(channel, FREQ_EST), value);
    if (value[31:22] != {10{value[21]}})
      fail($sformatf("channel %0d FREQ_EST 0x%08h is not sign-extended", channel, value));
    for (int block = 0; block < BLOCKS; block++) begin
      reg_read(channel_address(channel, BLOCK_PHASE0 + block), value);
      if (value[31:16] != 0)
        fail($sformatf("channel %0d BLOCK_PHASE%0d 0x%08h has unused bits set", channel, block, value));
    end
  endtask

  // Shift mode runs the configuration domain on clk, with cfg_clk held still
  // so that only an access clocked by clk can be answered.
  task automatic exercise_test_mode();
    real functional_period_ns;
    int  word;

    // shift mode
    cfg_clock_held = 1'b1;
    wait (!cfg_clk);
    functional_period_ns = clk_period_ns;
    clk_period_ns        = SHIFT_PERIOD_NS;

    // Switching with both clocks low keeps the clock mux from adding an edge.
    @(negedge clk);
    #(STREAM_DRIVE_NS);
    test_mode = 1'b1;

    // accesses on clk
    word = REGION_WORDS + random_below(REGION_WORDS);
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(PARAMS_ADDRESS, 32'(num_channels));
    expect_read(STATUS_ADDRESS, '0);
    write_state(1, 0, random_word());
    write_memory(4, word, random_word());
    check_channel(1);
    expect_read(window_address(4, word), expected_memory[4 * MEMORY_WORDS + word]);

    // scan enable toggling
    monitor_armed = 1'b0;
    repeat (40) begin
      @(posedge clk);
      #(STREAM_DRIVE_NS);
      scan_en = random_bit();
    end

    // exit under both resets
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    #(STREAM_DRIVE_NS);
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    clk_period_ns  = functional_period_ns;
    cfg_clock_held = 1'b0;
    @(posedge cfg_clk);
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
    #(ENGINE_RESET_NS);
    rst_n = 1'b1;
    wait_reset_window();
    monitor_armed = 1'b1;

    forget_everything();
    apply_engine_reset();
  endtask

  task automatic test_regs();
    logic [12:0] unmapped [$];
    int          words [16];

    // identification and reset values
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(PARAMS_ADDRESS, 32'(num_channels));
    expect_read(CONTROL_ADDRESS, '0);
    check_reset_values();

    // read-only globals
    expect_refused(1'b1, ID_ADDRESS, ~ID_VALUE);
    expect_refused(1'b1, STATUS_ADDRESS, 32'h7);
    expect_refused(1'b1, PARAMS_ADDRESS, 32'h1);
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(PARAMS_ADDRESS, 32'(num_channels));
    expect_read(STATUS_ADDRESS, '0);

    // CONTROL without START
    reg_write(CONTROL_ADDRESS, '0);
    reg_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    expect_read(STATUS_ADDRESS, '0);
    expect_read(CONTROL_ADDRESS, '0);
    check_idle_outputs(1'b0);

    // CHANNELS
    expect_refused(1'b1, CHANNELS_ADDRESS, '0);
    expect_read(CHANNELS_ADDRESS, 32'(num_channels));
    for (int count = 1; count <= num_channels; count++) begin
      write_channels(count);
      expect_read(CHANNELS_ADDRESS, 32'(count));
    end
    write_channels(2);
    for (int count = num_channels + 1; count < 16; count++)
      expect_refused(1'b1, CHANNELS_ADDRESS, 32'(count));
    expect_read(CHANNELS_ADDRESS, 32'h2);

    // channel state rows
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < num_channels; channel++)
        for (int word = 0; word < 4; word++)
          write_state(channel, word, pass == 0 ? random_word() : ~expected_state[channel][word]);
      for (int channel = 0; channel < num_channels; channel++)
        write_g2(channel, pass == 0 ? random_word() : 32'hFFFF_FFFF);
      check_channels();
    end

    // result registers are read-only
    for (int channel = 0; channel < num_channels; channel++) begin
      capture_results(channel);
      check_result_bits(channel);
      for (int field = 0; field < RESULTS; field++)
        expect_refused(1'b1, channel_address(channel, PEAK_BIN + field), ~expected_result[channel][field]);
    end

    // memory window
    words = '{0, 1, 2, 4, 8, 16, 32, 63, 64, 128, 256, 511, 510, 341, 170, 0};
    words[15] = random_below(MEMORY_WORDS);
    for (int memory = 0; memory < MEMORIES; memory++)
      foreach (words[i])
        write_memory(memory, words[i], {4'(memory), 3'b101, 9'(words[i]), 16'(random_word())});
    check_memories();

    // unmapped addresses
    unmapped = '{13'h005, 13'h006, 13'h00F, 13'h080, 13'h0FF, 13'h200, 13'h7FF, 13'h800, 13'hFFF,
                 13'h1C00, 13'h1C01, 13'h1DFF, 13'h1E00, 13'h1FFF};
    for (int channel = 0; channel < num_channels; channel++)
      for (int offset = 12; offset < 16; offset++)
        unmapped.push_back(channel_address(channel, offset));
    for (int channel = num_channels; channel < 16; channel++) begin
      unmapped.push_back(channel_address(channel, 0));
      unmapped.push_back(channel_address(channel, G2_DELAY));
      unmapped.push_back(channel_address(channel, 11));
    end
    unmapped.push_back(window_address(6, words[15]));
    unmapped.push_back(window_address(7, words[15]));
    foreach (unmapped[i]) begin
      expect_refused(1'b0, unmapped[i], random_word());
      expect_refused(1'b1, unmapped[i], random_word());
    end

    // nothing moved
    expect_read(ID_ADDRESS, ID_VALUE);
    expect_read(STATUS_ADDRESS, '0);
    check_channels();
    check_memories();

    // engine reset keeps contents
    write_channels(1);
    for (int channel = 0; channel < num_channels; channel++)
      write_g2(channel, 32'h155 + channel);
    @(posedge clk);
    #(random_below(1000) * clk_period_ns / 1000.0);
    rst_n = 1'b0;
    #(ENGINE_RESET_NS + random_below(50));
    rst_n = 1'b1;
    apply_engine_reset();
    wait_reset_window();
    check_reset_values();
    check_channels();
    check_memories();
    check_idle_outputs(1'b0);

    // test mode and back
    exercise_test_mode();
    expect_read(ID_ADDRESS, ID_VALUE);
    check_reset_values();
    write_state(0, 2, 32'hA5C3_0F96);
    write_memory(5, 100, 32'h0123_4567);
    check_channel(0);
    check_memories();
    setup_channels(1, 1'b1);
    run_snapshot(1, GAPS_NONE);
    check_run(1);
  endtask

  // ==========================================================================
  // Test: busy
  // ==========================================================================

  // Writes and memory window accesses performed before the run ends must be
  // refused. The engine performs an access before it acknowledges, so done
  // still low at the acknowledge means that the engine was busy.
  task automatic busy_access(input logic write, input logic [12:0] address, input logic [31:0] data);
    access_result result;
    host_access(write, address, data, CHECK_BUSY, '0, result);
  endtask

  localparam logic [12:0] GLOBAL_ADDRESSES [4] = '{ID_ADDRESS, STATUS_ADDRESS, CHANNELS_ADDRESS, PARAMS_ADDRESS};

  task automatic busy_register_read(input logic [12:0] address);
    access_result result;
    cfg_access(1'b0, address, random_word(), result);
    if (result.aborted || result.error) begin
      fail($sformatf("read of %s refused while busy", register_name(address)));
      return;
    end
    case (address)
      ID_ADDRESS:
        if (result.data != ID_VALUE)
          fail($sformatf("ID reads 0x%08h while busy", result.data));
      PARAMS_ADDRESS:
        if (result.data != 32'(num_channels))
          fail($sformatf("PARAMS reads 0x%08h while busy", result.data));
      CHANNELS_ADDRESS:
        if (result.data != 32'h2)
          fail($sformatf("CHANNELS reads 0x%08h while busy", result.data));
      STATUS_ADDRESS:
        if (result.data != STATUS_BUSY && !(result.done_at_ack && result.data == STATUS_DONE))
          fail($sformatf("STATUS reads 0x%08h while busy", result.data));
      default: ;
    endcase
  endtask

  task automatic test_busy();
    int     outside;
    int     window_reads;
    longint first_cycle;

    outside = num_channels - 1;
    mark_outside(2);
    for (int channel = 2; channel < num_channels; channel++)
      write_g2(channel, random_word());
    setup_channels(2, 1'b1);

    // The stream is held back until the writes are done, so that the window
    // reads below cover every FFT pass of the run.
    replay_hold = 1'b1;
    launch_run(2, GAPS_NONE, -1);

    // writes of every register class
    busy_access(1'b1, ID_ADDRESS, random_word());
    busy_access(1'b1, CONTROL_ADDRESS, 32'h1);
    busy_access(1'b1, CONTROL_ADDRESS, 32'h0);
    busy_access(1'b1, STATUS_ADDRESS, 32'h0);
    busy_access(1'b1, CHANNELS_ADDRESS, 32'h1);
    busy_access(1'b1, PARAMS_ADDRESS, 32'h1);
    for (int channel = 0; channel < 2; channel++)
      for (int offset = 0; offset < 12; offset++)
        busy_access(1'b1, channel_address(channel, offset), random_word());
    for (int offset = 0; offset < 5; offset++)
      busy_access(1'b1, channel_address(outside, offset), random_word());
    for (int memory = 0; memory < MEMORIES; memory++) begin
      busy_access(1'b1, window_address(memory, random_below(2 * REGION_WORDS)), random_word());
      busy_access(1'b1, window_address(memory, 511), random_word());
    end

    // register and register file reads
    foreach (GLOBAL_ADDRESSES[i])
      busy_register_read(GLOBAL_ADDRESSES[i]);
    for (int channel = 0; channel < 2; channel++)
      for (int offset = 0; offset < 12; offset++)
        busy_register_read(channel_address(channel, offset));

    // back-to-back window reads
    replay_hold  = 1'b0;
    first_cycle  = clk_cycle;
    window_reads = 0;
    while (!done) begin
      busy_access(1'b0, window_address(window_reads % MEMORIES, random_below(2 * REGION_WORDS)), '0);
      window_reads++;
    end
    $display("%0d memory window reads over %0d busy cycles", window_reads, clk_cycle - first_cycle);

    wait_done(2 * BEATS_PER_CHANNEL + 20000);
    if (replay_accepted != 2 * BEATS_PER_CHANNEL)
      fail($sformatf("%0d of %0d beats accepted", replay_accepted, 2 * BEATS_PER_CHANNEL));
    check_run(2);
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  // Runs of up to NUM_CHANNELS channels replay every channel of the random set.
  task automatic test_random();
    int channels;

    for (int base = 0; base < CASE_CHANNELS; base += num_channels) begin
      case_base = base;
      channels  = (CASE_CHANNELS - base < num_channels) ? CASE_CHANNELS - base : num_channels;
      $display("random case channels %0d to %0d", base, base + channels - 1);
      setup_channels(channels, 1'b1);
      run_snapshot(channels, GAPS_RANDOM);
      check_run(channels);
    end
  endtask

  // ==========================================================================
  // Test: reset_engine
  // ==========================================================================

  task automatic test_reset_engine();
    access_result result;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    logic [31:0]  value;
    logic [12:0]  address;
    logic         write;
    realtime      reset_time;
    real          offset;
    int           outside;
    int           kind;
    int           channel;
    int           memory;
    int           word;

    outside = num_channels - 1;
    mark_outside(1);

    // reset mid-stream
    setup_channels(1, 1'b1);
    launch_run(1, GAPS_NONE, -1);
    wait_accepted(1100 + random_below(2000));
    engine_reset_at_phase(random_below(1000) / 1000.0);
    reset_time = $realtime;
    forget_channel(0);
    apply_engine_reset();
    wait (!replay_running);

    // accesses during the reset
    #(2.0 * clk_period_ns + 4.0 * CFG_PERIOD_NS);
    refused_in_reset(1'b0, ID_ADDRESS, '0);
    refused_in_reset(1'b1, CHANNELS_ADDRESS, 32'h1);
    refused_in_reset(1'b1, channel_address(outside, 0), ~expected_state[outside][0]);
    refused_in_reset(1'b1, window_address(5, 511), ~expected_memory[5 * MEMORY_WORDS + 511]);
    refused_in_reset(1'b0, window_address(0, 256), '0);
    refused_in_reset(1'b1, CONTROL_ADDRESS, 32'h1);
    if ($realtime - reset_time < ENGINE_RESET_NS)
      #(ENGINE_RESET_NS - ($realtime - reset_time));
    @(posedge clk);
    #(random_below(1000) * clk_period_ns / 1000.0);
    rst_n = 1'b1;

    // first access after the release
    new_value = random_word();
    cfg_access(1'b1, channel_address(outside, 1), new_value, result);
    if (result.aborted)
      fail("write after the engine reset aborted");
    else if (!result.error)
      expected_state[outside][1] = new_value;
    $display("access in the first cycle after the engine reset %s", result.error ? "refused" : "served");
    wait_reset_window();
    check_idle_outputs(1'b0);
    check_reset_values();
    check_channels();
    check_memories();

    // reset after done
    setup_channels(1, 1'b1);
    run_snapshot(1, GAPS_NONE);
    check_run(1);
    engine_reset_at_phase(random_below(1000) / 1000.0);
    #(ENGINE_RESET_NS);
    rst_n = 1'b1;
    apply_engine_reset();
    wait_reset_window();
    check_idle_outputs(1'b0);
    check_reset_values();
    check_channels();
    check_memories();

    // reset in each transfer cycle
    offset = 2.0 + random_below(1500) / 100.0;
    for (int step = 0; step < 16; step++) begin
      kind      = step % 6;
      write     = kind != 3 && kind != 5;
      channel   = random_below(num_channels);
      word      = random_below(4);
      new_value = random_word();
      case (kind)
        0, 3: begin
          address = channel_address(channel, word);
          if (!state_known[channel][word])
            write_state(channel, word, random_word());
          old_value = expected_state[channel][word];
          new_value = ~old_value;
        end
        1: begin
          memory  = random_below(MEMORIES);
          word    = random_below(MEMORY_WORDS);
          address = window_address(memory, word);
          if (!memory_known[memory * MEMORY_WORDS + word])
            write_memory(memory, word, random_word());
          old_value = expected_memory[memory * MEMORY_WORDS + word];
          new_value = ~old_value;
        end
        2: begin
          address   = CHANNELS_ADDRESS;
          new_value = 32'h1;
        end
        4:       address = channel_address(channel, G2_DELAY);
        default: address = ID_ADDRESS;
      endcase

      fork
        cfg_access(write, address, new_value, result);
        begin
          @(posedge cfg_req);
          repeat (step) @(posedge cfg_clk);
          #(offset);
          rst_n      = 1'b0;
          reset_time = $realtime;
          #(ENGINE_RESET_NS + random_below(80));
          rst_n = 1'b1;
        end
      join
      apply_engine_reset();

      // Once the reset flag has crossed, an open access is answered at once
      // and with cfg_err.
      if (result.aborted)
        fail($sformatf("%s of %s aborted by the engine reset", direction(write), register_name(address)));
      else if (host_ack_time > reset_time + 2.0 * clk_period_ns + 6.0 * CFG_PERIOD_NS)
        fail($sformatf("%s of %s acknowledged %0.1f ns into the engine reset", direction(write),
                       register_name(address), host_ack_time - reset_time));
      else if (!result.error && host_ack_time > reset_time + 2.0 * clk_period_ns + 4.0 * CFG_PERIOD_NS)
        fail($sformatf("%s of %s served %0.1f ns into the engine reset", direction(write),
                       register_name(address), host_ack_time - reset_time));
      wait_reset_window();

      // old or new, never mixed
      case (kind)
        0, 1: begin
          reg_read(address, value);
          if (!result.error && value != new_value)
            fail($sformatf("%s reads 0x%08h after a served write of 0x%08h", register_name(address), value,
                           new_value));
          else if (value != old_value && value != new_value)
            fail($sformatf("%s reads 0x%08h, neither old 0x%08h nor new 0x%08h", register_name(address),
                           value, old_value, new_value));
          if (kind == 0)
            expected_state[channel][word] = value;
          else
            expected_memory[memory * MEMORY_WORDS + word] = value;
        end
        3:
          if (!result.error && result.data != old_value)
            fail($sformatf("%s read 0x%08h, expected 0x%08h", register_name(address), result.data, old_value));
        5:
          if (!result.error && result.data != ID_VALUE)
            fail($sformatf("ID read 0x%08h next to the engine reset", result.data));
        default: ;
      endcase
      check_reset_values();
    end
    check_channels();
    check_memories();

    // clean run
    setup_channels(2, 1'b1);
    run_snapshot(2, GAPS_NONE);
    check_run(2);
  endtask

  // ==========================================================================
  // Test: reset_cfg
  // ==========================================================================

  task automatic test_reset_cfg();
    access_result result;
    access_result follow;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    logic [31:0]  value;
    logic [12:0]  address;
    logic         request_sampled;
    real          offset;
    int           kind;
    int           channel;
    int           memory;
    int           word;
    int           resets;

    // reset in each cycle of a write
    // The reset falls 1 to 15 ns after a cfg_clk edge, never on the edge that
    // samples the request.
    offset = 1.0 + random_below(1400) / 100.0;
    for (int step = 0; step < 16; step++) begin
      kind    = step % 4;
      channel = random_below(num_channels);
      word    = random_below(4);
      case (kind)
        0: begin
          address   = channel_address(channel, word);
          old_value = random_word();
          write_state(channel, word, old_value);
          new_value = ~old_value;
        end
        1: begin
          memory    = random_below(MEMORIES);
          word      = random_below(MEMORY_WORDS);
          address   = window_address(memory, word);
          old_value = random_word();
          write_memory(memory, word, old_value);
          new_value = ~old_value;
        end
        2: begin
          address   = channel_address(channel, G2_DELAY);
          old_value = 32'h155;
          write_g2(channel, old_value);
          new_value = 32'h2AA;
        end
        default: begin
          address   = CHANNELS_ADDRESS;
          old_value = 32'h2;
          write_channels(2);
          new_value = (num_channels >= 5) ? 32'h5 : 32'h1;
        end
      endcase

      fork
        cfg_access(1'b1, address, new_value, result);
        begin
          @(posedge cfg_req);
          repeat (step) @(posedge cfg_clk);
          #(offset);
          cfg_rst_n = 1'b0;
          #(CFG_RESET_NS + random_below(60));
          cfg_rst_n = 1'b1;
        end
      join

      // A request seen high at a cfg_clk edge before the reset must be written.
      request_sampled = step > 0;
      if (!result.aborted && result.error)
        fail($sformatf("write of %s refused next to the register port reset", register_name(address)));

      // access right after the reset
      cfg_access(1'b0, address, '0, follow);
      value = follow.data;
      if (follow.aborted || follow.error)
        fail($sformatf("first read of %s after the register port reset refused", register_name(address)));
      else if (value != old_value && value != new_value)
        fail($sformatf("%s reads 0x%08h after a write cut by the reset, neither old 0x%08h nor new 0x%08h",
                       register_name(address), value, old_value, new_value));
      else if (request_sampled && value != new_value)
        fail($sformatf("%s lost a write whose request was taken before the reset (step %0d)",
                       register_name(address), step));

      case (kind)
        0:       expected_state[channel][word] = value;
        1:       expected_memory[memory * MEMORY_WORDS + word] = value;
        2:       expected_g2[channel] = value[9:0];
        default: expected_channels = value[3:0];
      endcase
    end
    check_channels();
    check_memories();

    // port resets during a run
    setup_channels(2, 1'b1);
    launch_run(2, GAPS_NONE, -1);
    resets = 0;
    while (!done) begin
      kind    = random_below(4);
      channel = random_below(2);
      case (kind)
        0:       address = ID_ADDRESS;
        1:       address = channel_address(channel, random_below(12));
        2:       address = window_address(random_below(MEMORIES), random_below(MEMORY_WORDS));
        default: address = channel_address(channel, G2_DELAY);
      endcase

      // The write carries the value the register already holds, so that a
      // write slipping past the end of the run changes nothing.
      fork
        cfg_access(kind == 3, address, 32'(expected_g2[channel]), result);
        begin
          @(posedge cfg_req);
          repeat (random_below(14)) @(posedge cfg_clk);
          #(1.0 + random_below(1800) / 100.0);
          cfg_rst_n = 1'b0;
          #(CFG_RESET_NS + random_below(60));
          cfg_rst_n = 1'b1;
        end
      join
      resets++;

      if (!result.aborted) begin
        if (kind == 0 && (result.error || result.data != ID_VALUE))
          fail("ID read during the run not served");
        if (kind == 2 && !result.error && !result.done_at_ack)
          fail("memory window read served while busy");
        if (kind == 3 && !result.error && !result.done_at_ack)
          fail("G2_DELAY write served while busy");
      end
      expect_read(ID_ADDRESS, ID_VALUE);
    end
    $display("%0d register port resets during the run", resets);

    wait_done(2 * BEATS_PER_CHANNEL + 20000);
    if (replay_accepted != 2 * BEATS_PER_CHANNEL)
      fail($sformatf("%0d of %0d beats accepted", replay_accepted, 2 * BEATS_PER_CHANNEL));
    check_run(2);
  endtask

  // ==========================================================================
  // Test: reset_both
  // ==========================================================================

  task automatic test_reset_both();
    access_result in_flight;
    logic         in_flight_done;
    int           run_channels;

    for (int iteration = 0; iteration < 3; iteration++) begin

      // random start state
      repeat (6)
        write_state(random_below(num_channels), random_below(4), random_word());
      write_g2(random_below(num_channels), random_word());
      repeat (4)
        write_memory(random_below(MEMORIES), random_below(MEMORY_WORDS), random_word());
      write_channels(1 + random_below(num_channels));

      run_channels = 1 + random_below(2);
      if (iteration > 0) begin
        setup_channels(run_channels, random_bit());
        launch_run(run_channels, random_bit() ? GAPS_RANDOM : GAPS_NONE, -1);
        if (iteration == 1)
          wait_accepted(random_below(run_channels * BEATS_PER_CHANNEL));
        else begin
          wait_accepted(run_channels * BEATS_PER_CHANNEL);
          repeat (random_below(700)) @(posedge clk);
        end
        for (int channel = 0; channel < run_channels; channel++)
          forget_channel(channel);
      end

      // both resets, read in flight
      in_flight_done = 1'b0;
      fork
        begin
          cfg_access(1'b0, STATUS_ADDRESS, '0, in_flight);
          in_flight_done = 1'b1;
        end
      join_none
      @(posedge cfg_req);
      repeat (random_below(8)) @(posedge cfg_clk);
      @(posedge clk);
      #(random_below(1000) * clk_period_ns / 1000.0);
      rst_n        = 1'b0;
      cfg_rst_n    = 1'b0;
      replay_abort = 1'b1;
      #(CFG_RESET_NS);
      cfg_rst_n = 1'b1;
      #(ENGINE_RESET_NS - CFG_RESET_NS);
      rst_n = 1'b1;
      apply_engine_reset();
      wait (in_flight_done);
      wait (!replay_running);
      wait_reset_window();

      check_idle_outputs(1'b0);
      check_reset_values();
      check_channels();
      check_memories();

      // clean run
      setup_channels(1, 1'b0);
      run_snapshot(1, GAPS_NONE);
      check_run(1);
    end
  endtask

  // ==========================================================================
  // Test: reset_phase
  // ==========================================================================

  task automatic test_reset_phase();
    real phases [6];

    phases = '{0.0, 0.02, 0.25, 0.5, 0.75, 0.98};
    if (seed != 1)
      foreach (phases[i])
        phases[i] = random_below(1000) / 1000.0;

    mark_outside(1);
    for (int i = 0; i < 6; i++) begin
      setup_channels(1, 1'b1);
      launch_run(1, seed == 1 ? GAPS_NONE : GAPS_RANDOM, -1);
      if (i % 3 == 2) begin
        wait_accepted(BEATS_PER_CHANNEL);
        repeat (random_below(600)) @(posedge clk);
      end
      else
        wait_accepted(200 + random_below(BEATS_PER_CHANNEL - 200));
      $display("engine reset at %0.3f of the clk period after %0d beats", phases[i], replay_accepted);
      engine_reset_at_phase(phases[i]);
      forget_channel(0);
      #(ENGINE_RESET_NS + random_below(100));
      rst_n = 1'b1;
      apply_engine_reset();
      wait (!replay_running);
      wait_reset_window();

      check_idle_outputs(1'b0);
      check_reset_values();
      check_channels();
      check_memories();
    end

    setup_channels(1, 1'b1);
    run_snapshot(1, GAPS_NONE);
    check_run(1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    real limit_us;
    wait (configured);
    limit_us = 1500.0;
    if (test_name == "workload")
      limit_us = 2000.0;
    if (test_name == "random")
      limit_us = 3000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    finish_run();
  end

  initial begin : main
    logic [31:0] params;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h1;
    cfg_phase_ns = 3.7 + random_below(1000) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, cfg_clk phase %0.3f ns", test_name, seed, clk_period_ns,
             cfg_phase_ns);
    forget_everything();
    configured = 1'b1;

    load_cases(test_name == "random" ? "random" : "snapshot");

    // power-up reset
    #(300.0);
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(random_below(1000) * clk_period_ns / 1000.0);
    rst_n = 1'b1;
    wait_reset_window();
    monitor_armed = 1'b1;

    reg_read(PARAMS_ADDRESS, params);
    num_channels = int'(params[3:0]);
    if (params[31:4] != 0 || num_channels < 2 || num_channels > CASE_CHANNELS) begin
      fail($sformatf("PARAMS reads 0x%08h", params));
      finish_run();
    end
    apply_engine_reset();

    case (test_name)
      "workload":     test_workload();
      "gaps":         test_gaps();
      "tlast":        test_tlast();
      "regs":         test_regs();
      "busy":         test_busy();
      "reset_engine": test_reset_engine();
      "reset_cfg":    test_reset_cfg();
      "reset_both":   test_reset_both();
      "reset_phase":  test_reset_phase();
      "random":       test_random();
      default:        fail("unknown test");
    endcase

    finish_run();
  end

endmodule
