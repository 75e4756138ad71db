// ----------------------------------------------------------------------------
// mrx_tb_runs.svh : the testbench runs, selected by +test
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  // Lane edges keep 40 ps from core edges, so that the core cycle in which a
  // lane word is written is well defined.
  function automatic real lane_phase();
    real phase;
    real remainder;

    do begin
      phase = random_real() * 2.0 * core_period_ns;
      remainder = phase - core_period_ns * $floor(phase / core_period_ns);
    end while (remainder < 0.04 || remainder > core_period_ns - 0.04);
    return phase;
  endfunction

  task automatic setup();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = {32'(seed) ^ 32'h5851_F42D, 32'h4C95_7F2D};
    repeat (8) begin
      void'(random_next());
    end

    fab_phase_ns = random_real() * fab_period_ns;
    for (int j = 0; j < 4; j++) begin
      lane_period_ns[j] = 2.0 * core_period_ns;
      lane_phase_ns[j] = lane_phase();
      rotate_on[j] = 1'b0;
      rotate_from[j] = WORDS;
      drift_from[j] = WORDS;
      pilot_kick_first[j] = WORDS;
      pilot_kick_last[j] = -1;
      watch_word[j] = -1;
      lane_skew[j] = 0;
      segments[j] = 0;
      lane_running[j] = 1'b0;
      lane_stopped[j] = 1'b0;
      lane_hold[j] = 0;
      lane_due_wait[j] = 1'b0;
    end
    frame_gap_cycles = 16;
    symbol_gap_cycles = 0;
    bubble_permille = 0;
    bubble_seed = seed;
    train_symbols = 4;
    timed = 1'b0;
    bus_wait_limit = 5000;
    bus_waits_allowed = 1'b0;
    bus_error_allowed = 1'b0;
    core_reset_window = 1'b1;
    link_known = 1'b0;
    passes_previous = 0;
    passes_at_link = 0;
    clear_events_after_valid = 1'b0;
    $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
  endtask

  task automatic release_lane(input int j, input int edges);
    repeat (edges) begin
      lane_edge(j);
    end
    rst_lane_n[j] <= 1'b1;
  endtask

  task automatic release_core(input int edges);
    core_edges(edges);
    rst_core_n <= 1'b1;
  endtask

  // Resets are applied together at time zero and released one domain at a
  // time; the fabric reset goes last, with a read in its first cycle.
  task automatic reset_start();
    clocks_on = 1'b1;
    fab_edges(12);
    fork
      release_lane(0, random_range(0, 6));
      release_lane(1, random_range(0, 6));
      release_lane(2, random_range(0, 6));
      release_lane(3, random_range(0, 6));
      release_core(random_range(0, 12));
    join
    fab_edges(4);
    checks_on = 1'b1;

    bus_waits_allowed = 1'b1;
    bus_release = 1'b1;
    bus_clear();
    bus_add(1'b0, REG_ID);
    bus_run();
    bus_waits_allowed = 1'b0;
    if (bus_rdata[0] !== ID_VALUE) begin
      error($sformatf("ID read in the first cycle after reset gives 0x%08h", bus_rdata[0]));
    end

    poll_until(CORE_RESET, 1'b0, 2_000.0, "core reset seen by the fabric");
    poll_until(CFG_BUSY, 1'b0, 5_000.0, "configuration sent after the core reset");
    core_reset_window = 1'b0;
    check_defaults("after reset");
    ahb_expect(REG_STATUS, 32'h0, "after reset");
    events_clear();
    #500;
    events_expect(32'h0, "after reset");
  endtask

  task automatic check_defaults(input string what);
    logic [7:0]  addresses [14];
    logic [31:0] values [14];
    int          count;

    count = 14;
    addresses = '{REG_ID, REG_CTRL, REG_FRAME, REG_PILOT, REG_LOOP, REG_NOISE, REG_DBG_CTRL,
                  REG_DBG_DATA0, REG_DBG_DATA1, REG_DBG_DATA2, REG_DBG_DATA3, 8'h38, 8'h3C, 8'hFC};
    values = '{ID_VALUE, 32'h0, FRAME_RESET, PILOT_RESET, LOOP_RESET, NOISE_RESET, 32'h0,
               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    bus_clear();
    for (int k = 0; k < count; k++) begin
      bus_add(1'b0, addresses[k]);
    end
    bus_run();
    for (int k = 0; k < count; k++) begin
      if (bus_rdata[k] !== values[k]) begin
        error($sformatf("%s: register 0x%02h reads 0x%08h, reset value 0x%08h", what, addresses[k], bus_rdata[k], values[k]));
      end
    end
  endtask

  task automatic finish();
    gray_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  initial begin : main
    setup();
    case (test_name)
      "workload":                 watchdog_ns = 200_000.0;
      "modulations":              watchdog_ns = 200_000.0;
      "twobytwo":                 watchdog_ns = 150_000.0;
      "lane_fabric_reset":        watchdog_ns = 150_000.0;
      "core_reset":               watchdog_ns = 150_000.0;
      "overflow":                 watchdog_ns = 100_000.0;
      "phase_loop":               watchdog_ns = 150_000.0;
      "link_header":              watchdog_ns = 200_000.0;
      "lane_reset_gate":          watchdog_ns = 250_000.0;
      "debug_gap":                watchdog_ns = 250_000.0;
      "core_reset_llr":           watchdog_ns = 150_000.0;
      "status_passes":            watchdog_ns = 400_000.0;
      "core_reset_lanes_stopped": watchdog_ns = 300_000.0;
      "core_reset_short":         watchdog_ns = 400_000.0;
      "core_reset_gate":          watchdog_ns = 250_000.0;
      "lane_clock_stop":          watchdog_ns = 250_000.0;
      "core_reset_clock_window":  watchdog_ns = 300_000.0;
      default:                    fatal({"unknown test ", test_name});
    endcase
    if (test_name == "phase_loop") begin
      prepare_phase_loop();
    end
    reset_start();
    case (test_name)
      "workload":                 run_workload();
      "modulations":              run_modulations();
      "twobytwo":                 run_twobytwo();
      "lane_fabric_reset":        run_lane_fabric_reset();
      "core_reset":               run_core_reset();
      "overflow":                 run_overflow();
      "link_header":              run_link_header();
      "lane_reset_gate":          run_lane_reset_gate();
      "debug_gap":                run_debug_gap();
      "core_reset_llr":           run_core_reset_llr();
      "status_passes":            run_status_passes();
      "core_reset_lanes_stopped": run_core_reset_lanes_stopped();
      "core_reset_short":         run_core_reset_short();
      "core_reset_gate":          run_core_reset_gate();
      "lane_clock_stop":          run_lane_clock_stop();
      "core_reset_clock_window":  run_core_reset_clock_window();
      default:                    run_phase_loop();
    endcase
    finish();
  end

  // --------------------------------------------------------------------------
  // Shared steps
  // --------------------------------------------------------------------------

  // Symbols of a shortened first frame: training, the first engine pass
  // (about 100 symbols at full rate) and a margin, so that the pass ends
  // before the header of the last frame. Runs that need fewer expected words
  // also cut the last frame after a number of data symbols.
  localparam int SHORT_SYMBOLS = 104;
  localparam int SHORT_SYMBOLS_2X2 = 66;
  localparam int MODE_SYMBOLS_2X2 = 36;
  localparam int CUT_SYMBOLS = 13;

  task automatic configure_case(input int short_symbols, input logic [31:0] ctrl_extra = 32'h0);
    logic [31:0] frame;

    frame = (short_symbols > 0) ? frame_with_length(short_symbols) : case_frame;
    configure(frame, case_pilot, case_loop, case_noise, case_ctrl | ctrl_extra);
  endtask

  task automatic expect_link(input bit up);
    link_known = 1'b1;
    link_expected = up;
  endtask

  // Waits for the link to come up at the first frame start of a traffic.
  task automatic wait_link_up(input string what);
    link_known = 1'b0;
    poll_until(LINK_UP, 1'b1, 20_000.0, what);
    expect_link(1'b1);
  endtask

  task automatic restart_link_count();
    passes_at_link = 0;
    passes_previous = 0;
    pass_since_link = 1'b0;
    received_clear();
    silence = 1'b0;
  endtask

  task automatic check_status_after_traffic(input int passes_minimum);
    poll();
    if (!status_seen[LINK_UP] || !status_seen[COEF_VALID]) begin
      error($sformatf("STATUS 0x%08h after the traffic, expected LINK_UP and COEF_VALID", status_seen));
    end
    if (passes_seen < passes_minimum) begin
      error($sformatf("PASSES is %0d after the traffic, expected at least %0d", passes_seen, passes_minimum));
    end
    if (passes_seen == passes_minimum && !status_seen[ENGINE_BUSY]) begin
      error("the pass queued by the last training sequence neither completed nor shows ENGINE_BUSY");
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset pulses in traffic
  // --------------------------------------------------------------------------

  // A lane is held in reset for a few lane cycles in the middle of its words,
  // and EVENTS is read in the first fabric cycle after the release.
  task automatic lane_reset_pulse(input int j);
    lane_edge(j);
    rst_lane_n[j] <= 1'b0;
    expect_silence(40);
    link_known = 1'b0;
    repeat (random_range(2, 12)) begin
      lane_edge(j);
    end
    rst_lane_n[j] <= 1'b1;
    bus_clear();
    bus_add(1'b0, REG_EVENTS);
    bus_add(1'b0, REG_ID);
    bus_run();
    if (bus_rdata[1] !== ID_VALUE) begin
      error($sformatf("ID read in the first cycle after a lane reset gives 0x%08h", bus_rdata[1]));
    end
    events_wait(32'h10 << j, 3_000.0, "lane reset");
    #500;
    events_expect(32'h10 << j, $sformatf("after the reset of lane %0d", j));
    expect_link(1'b0);
    poll();
  endtask

  logic [127:0] row_before;
  int           row_macro;
  int           row_index;

  // While the core is in reset the fabric registers keep their values, the
  // status reads zero and a debug access ends with an ERROR at once. The row
  // of the channel store in row_before must survive the reset. With
  // during_access set the reset starts in the first wait state of a debug
  // read, before its request reaches the core: the read must end with ERROR
  // and leave DBG_DATA, which holds row_before.
  task automatic core_reset_pulse(input bit during_access = 1'b0);
    logic [127:0] data;
    logic         resp;
    int           waits;

    if (during_access) begin
      bus_error_allowed = 1'b1;
      fork
        debug_read(1'b1, row_macro, row_index ^ 1, data, resp, waits);
        begin
          wait (bus_active && bus_data_phase == 0);
          @(posedge clk_core);
          rst_core_n <= 1'b0;
        end
      join
      bus_error_allowed = 1'b0;
      if (resp !== 1'b1 || data !== row_before) begin
        error($sformatf("debug read cut by a core reset: response %b after %0d wait states, DBG_DATA %032h, before %032h",
                        resp, waits, data, row_before));
      end
    end else begin
      @(posedge clk_core);
      rst_core_n <= 1'b0;
    end
    core_reset_window = 1'b1;
    expect_silence(16);
    link_known = 1'b0;
    fab_edges(8);

    poll_until(CORE_RESET, 1'b1, 200.0, "core reset seen by the fabric");
    if (status_seen[2:0] != 3'b000 || passes_seen != 0) begin
      error($sformatf("during the core reset STATUS is 0x%08h and PASSES %0d", status_seen, passes_seen));
    end
    ahb_expect(REG_FRAME, frame_in_use, "FRAME kept in the core reset");
    ahb_expect(REG_PILOT, pilot_in_use, "PILOT kept in the core reset");
    ahb_expect(REG_LOOP, loop_in_use, "LOOP kept in the core reset");
    ahb_expect(REG_NOISE, noise_in_use, "NOISE kept in the core reset");
    ahb_expect(REG_CTRL, ctrl_in_use, "CTRL kept in the core reset");

    bus_error_allowed = 1'b1;
    debug_read(1'b1, row_macro, row_index, data, resp, waits);
    bus_error_allowed = 1'b0;
    if (resp !== 1'b1 || waits > 4) begin
      error($sformatf("debug access during the core reset: response %b after %0d wait states, expected ERROR at once",
                      resp, waits));
    end
    if (data !== row_before) begin
      error("DBG_DATA changed by a debug access that ended with ERROR");
    end
    ahb_expect(REG_DBG_CTRL, debug_command(1'b0, 1'b1, row_macro, row_index),
               "DBG_CTRL after a debug access that ended with ERROR");

    #300;
    @(posedge clk_core);
    rst_core_n <= 1'b1;

    // A debug access in the first fabric cycle after the release ends with
    // ERROR while the fabric still sees the core in reset, else completes.
    bus_error_allowed = 1'b1;
    bus_clear();
    bus_add(1'b1, REG_DBG_CTRL, debug_command(1'b0, 1'b1, row_macro, row_index));
    bus_add(1'b0, REG_DBG_DATA0);
    bus_add(1'b0, REG_DBG_DATA1);
    bus_add(1'b0, REG_DBG_DATA2);
    bus_add(1'b0, REG_DBG_DATA3);
    bus_run();
    bus_error_allowed = 1'b0;
    data = {bus_rdata[4], bus_rdata[3], bus_rdata[2], bus_rdata[1]};
    if (data !== row_before) begin
      error($sformatf("debug read in the first cycle after the core reset (response %b) gives %032h, expected %032h",
                      bus_resp[0], data, row_before));
    end

    poll_until(CORE_RESET, 1'b0, 2_000.0, "end of the core reset");
    poll_until(CFG_BUSY, 1'b0, 5_000.0, "configuration sent again");
    fab_edges(4);
    core_reset_window = 1'b0;
    passes_previous = 0;
    poll();
    if (status_seen[COEF_VALID] || passes_seen != 0) begin
      error($sformatf("after the core reset STATUS is 0x%08h and PASSES %0d", status_seen, passes_seen));
    end

    debug_read(1'b1, row_macro, row_index, data, resp, waits);
    if (data !== row_before) begin
      error($sformatf("channel store macro %0d row %0d changed across the core reset: %032h, before %032h",
                      row_macro, row_index, data, row_before));
    end
  endtask

  // During the reset a write of CTRL to zero, a debug write and a write of
  // FRAME are held on the bus; none may be taken. The write of CTRL in the
  // first cycle after the release must take effect, and the other registers
  // read their reset values.
  task automatic fabric_reset_pulse();
    link_known = 1'b0;
    @(posedge clk_fab);
    rst_fab_n <= 1'b0;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= REG_CTRL;
    ahb_hwdata <= 32'h0;
    fab_edges(4);
    ahb_haddr <= REG_DBG_CTRL;
    ahb_hwdata <= debug_command(1'b1, 1'b1, 0, 0);
    fab_edges(4);
    ahb_haddr <= REG_FRAME;
    ahb_hwdata <= 32'h0000_0505;
    fab_edges(4);

    bus_waits_allowed = 1'b1;
    bus_release = 1'b1;
    bus_clear();
    bus_add(1'b1, REG_CTRL, ctrl_in_use);
    bus_run();
    bus_waits_allowed = 1'b0;

    // STATUS and PASSES read zero until the next status transfer
    passes_previous = 0;
    poll_previous_time = 0.0;
    ahb_expect(REG_CTRL, ctrl_in_use, "CTRL written in the first cycle after the fabric reset");
    bus_clear();
    bus_add(1'b0, REG_FRAME);
    bus_add(1'b0, REG_PILOT);
    bus_add(1'b0, REG_LOOP);
    bus_add(1'b0, REG_NOISE);
    bus_add(1'b0, REG_DBG_CTRL);
    bus_add(1'b0, REG_DBG_DATA0);
    bus_add(1'b0, REG_ID);
    bus_run();
    if (bus_rdata[0] !== FRAME_RESET || bus_rdata[1] !== PILOT_RESET || bus_rdata[2] !== LOOP_RESET ||
        bus_rdata[3] !== NOISE_RESET || bus_rdata[4] !== 32'h0 || bus_rdata[5] !== 32'h0 || bus_rdata[6] !== ID_VALUE) begin
      error($sformatf("after the fabric reset FRAME %08h PILOT %08h LOOP %08h NOISE %08h DBG_CTRL %08h DBG_DATA0 %08h ID %08h",
                      bus_rdata[0], bus_rdata[1], bus_rdata[2], bus_rdata[3], bus_rdata[4], bus_rdata[5], bus_rdata[6]));
    end

    poll_until(COEF_VALID, 1'b1, 3_000.0, "status after the fabric reset");
    if (!status_seen[LINK_UP] || passes_seen == 0) begin
      error($sformatf("after the fabric reset STATUS 0x%08h, PASSES %0d", status_seen, passes_seen));
    end
    expect_link(1'b1);
    events_expect(32'h0, "after the fabric reset");

    configure_write(REG_FRAME, frame_in_use);
    configure_write(REG_PILOT, pilot_in_use);
    configure_write(REG_LOOP, loop_in_use);
    configure_write(REG_NOISE, noise_in_use);
  endtask

  // --------------------------------------------------------------------------
  // Channel store contents
  // --------------------------------------------------------------------------

  // The bench forms the training estimate of sampled bins from the case's
  // training words as the design does at phase zero, and reads the bins back
  // over the debug port: three channel macros of the bin's bank, row bin/2.
  localparam int CHANNEL_SAMPLES = 16;

  int           channel_bins     [CHANNEL_SAMPLES];
  logic [383:0] channel_expected [CHANNEL_SAMPLES];

  task automatic channel_sample_random();
    for (int k = 0; k < CHANNEL_SAMPLES; k++) begin
      channel_bins[k] = random_range(0, BINS - 1);
    end
  endtask

  // Bins on both sides of the training bubbles of the traffic that starts
  // at a frame start, where a read-modify-write meets a pop bubble.
  task automatic channel_sample_bubbles(input int first);
    int k;

    k = 0;
    for (int w = first; w < first + n_train * SYMBOL_WORDS && k + 1 < CHANNEL_SAMPLES; w++) begin
      if (w > first && bubble(w, w - first) > 0) begin
        channel_bins[k] = (2 * (w - first) - 1) % BINS;
        channel_bins[k + 1] = (2 * (w - first)) % BINS;
        k += 2;
      end
    end
    for (; k < CHANNEL_SAMPLES; k++) begin
      channel_bins[k] = random_range(0, BINS - 1);
    end
  endtask

  // Rows first_row to last_row and columns up to last_column of the sampled
  // bins take the estimates from the training symbols of the loaded case's
  // first frame.
  task automatic channel_expect(input int first_row, input int last_row, input int last_column);
    logic [47:0] word;
    int          bin;

    for (int k = 0; k < CHANNEL_SAMPLES; k++) begin
      bin = channel_bins[k];
      for (int j = first_row; j <= last_row; j++) begin
        for (int i = 0; i <= last_column; i++) begin
          word = lane_word(j, frame_start[0] + i * SYMBOL_WORDS + bin / 2)[47:0];
          channel_expected[k][24 * (4 * j + i) +: 24] = {12'(channel_estimate(bin_part(word, bin % 2, 1'b1))),
                                                         12'(channel_estimate(bin_part(word, bin % 2, 1'b0)))};
        end
      end
    end
  endtask

  task automatic channel_read_all();
    logic [127:0] data;
    logic         resp;
    int           waits;

    for (int k = 0; k < CHANNEL_SAMPLES; k++) begin
      for (int m = 0; m < 3; m++) begin
        debug_read(1'b1, 3 * (channel_bins[k] % 2) + m, channel_bins[k] / 2, data, resp, waits);
        channel_expected[k][128 * m +: 128] = data;
      end
    end
  endtask

  task automatic channel_check(input string what);
    logic [127:0] data;
    logic [383:0] word;
    logic         resp;
    int           waits;
    int           wrong;

    wrong = 0;
    for (int k = 0; k < CHANNEL_SAMPLES; k++) begin
      for (int m = 0; m < 3; m++) begin
        debug_read(1'b1, 3 * (channel_bins[k] % 2) + m, channel_bins[k] / 2, data, resp, waits);
        word[128 * m +: 128] = data;
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (word[24 * entry +: 24] !== channel_expected[k][24 * entry +: 24]) begin
          wrong++;
          if (wrong <= 4) begin
            error($sformatf("%s: bin %0d H[%0d][%0d] reads %06h, expected %06h", what, channel_bins[k], entry / 4, entry % 4,
                            word[24 * entry +: 24], channel_expected[k][24 * entry +: 24]));
          end
        end
      end
    end
    info($sformatf("%s: %0d bins of the channel store read back, %0d entries differ", what, CHANNEL_SAMPLES, wrong));
  endtask

  // --------------------------------------------------------------------------
  // workload: back-to-back 4x4 256-QAM at the full rate
  // --------------------------------------------------------------------------

  task automatic run_workload();
    real gbps;

    load_case("workload");
    configure_case(0);
    clear_events_after_valid = 1'b1;
    program_full();
    traffic_start();
    wait_link_up("link-up at the first frame");
    traffic_wait();
    compare_suffix("workload");
    check_status_after_traffic(1);
    if (pass_since_link) begin
      info($sformatf("first pass seen %0.0f ns after the start of the traffic", pass_first_time));
    end
    events_expect(32'h0, "after the workload");

    if (full_bins < 16 * BINS) begin
      error($sformatf("the longest run of bins with all four streams valid holds %0d bins", full_bins));
    end else begin
      gbps = real'(full_bins) * 32.0 / (full_last_time - full_first_time + core_period_ns);
      info($sformatf("%0d back-to-back bins with all four streams valid", full_bins));
      $display("FIGURE llr_gbps %0.3f", gbps);
      if (gbps < 34.0) begin
        error($sformatf("LLR throughput %0.3f Gb/s is below 34.0", gbps));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // modulations: every modulation and scale, and one bad header
  // --------------------------------------------------------------------------

  // FRAME is written with N_TRAIN 7, which must be taken as 4.
  task automatic run_modulations();
    load_case("modulations");
    configure(case_frame | 32'h0000_0700, case_pilot, case_loop, case_noise, case_ctrl);
    clear_events_after_valid = 1'b1;
    program_full();
    traffic_start();
    wait_link_up("link-up at the first frame");
    traffic_wait();
    compare_suffix("modulations");
    events_expect(32'h2000, "after the modulations, with a bad header on stream 1");

    ahb_write(REG_EVENTS, 32'h0000_D1FF);
    events_expect(32'h2000, "after clearing the other event bits");
    ahb_write(REG_EVENTS, 32'h0000_2000);
    events_expect(32'h0, "after clearing HDR_ERR of stream 1");

    loop_frame();
  endtask

  // One more frame on the same link, from the case loop: its training
  // words equal those of modulations, so the channel store and the
  // coefficients stay as they are. LOOP_EN is loaded in its training, where
  // no pilot falls, so the loop runs from the first data symbol with the
  // NCOs at zero. Symbols are FRAME_GAP - 1 lane cycles apart, so every loop
  // update takes effect between two symbols, and every LLR must equal the
  // model's.
  task automatic loop_frame();
    load_case("loop");
    received_clear();
    configure_write(REG_LOOP, case_loop);
    symbol_gap_cycles = frame_gap_cycles - 1;
    program_full();
    traffic_start();
    wait_sent(0, SYMBOL_WORDS);
    configure_write(REG_CTRL, ctrl_in_use | CTRL_LOOP_EN);
    if (lane_sent[0] >= n_train * SYMBOL_WORDS) begin
      error("LOOP_EN was loaded after the training of the loop frame");
    end
    traffic_wait();
    suffix_minimum = expect_lines;
    compare_suffix("loop frame against the model");
    suffix_minimum = 16 * BINS;
    events_expect(32'h0, "after the loop frame");
  endtask

  // --------------------------------------------------------------------------
  // twobytwo: 2x2 mode with pass requests under traffic, then a 2x2 pass in
  // idle on written channel words
  // --------------------------------------------------------------------------

  // The 2x2 pass takes about 27 symbols, so the first frame is cut to the
  // length of the last. Two pass requests, each its own transfer, arrive
  // while the pass queued by the last training runs: the first queues one
  // more pass and the second adds nothing, so three passes complete.
  task automatic run_twobytwo();
    load_case("twobytwo");
    train_symbols = n_train;
    configure_case(SHORT_SYMBOLS_2X2);
    clear_events_after_valid = 1'b1;
    program_short(SHORT_SYMBOLS_2X2);
    traffic_start();
    wait_link_up("2x2 link-up");

    wait_sent(0, last_frame_data_word(SHORT_SYMBOLS_2X2, 4));
    poll();
    if (!status_seen[ENGINE_BUSY]) begin
      error("no pass running after the training of the last frame");
    end
    ahb_write(REG_CTRL, ctrl_in_use | CTRL_PASS_REQ);
    wait_config();
    ahb_expect(REG_CTRL, ctrl_in_use, "PASS_REQ reads back as zero");
    ahb_write(REG_CTRL, ctrl_in_use | CTRL_PASS_REQ);
    wait_config();

    traffic_wait();
    compare_suffix("twobytwo");
    if (pass_since_link) begin
      info($sformatf("first 2x2 pass seen %0.0f ns after the start of the traffic", pass_first_time));
    end
    poll();
    if (passes_seen != 3 || status_seen[ENGINE_BUSY] || !status_seen[COEF_VALID]) begin
      error($sformatf("after the 2x2 traffic PASSES is %0d and STATUS 0x%08h, expected 3 passes, COEF_VALID and no ENGINE_BUSY",
                      passes_seen, status_seen));
    end
    events_expect(32'h0, "after the 2x2 traffic");

    // A pass in idle after the 2x2 link, on channel words with all sixteen
    // entries drawn
    link_down();
    check_engine(2);
  endtask

  // --------------------------------------------------------------------------
  // lane_fabric_reset: each lane reset alone, fabric resets, free-running lanes
  // --------------------------------------------------------------------------

  task automatic run_lane_fabric_reset();
    int  order [4];
    int  j;
    real offset_ppm;

    load_case("workload");
    train_symbols = n_train;
    configure_case(SHORT_SYMBOLS);
    order = '{0, 1, 2, 3};
    for (int k = 3; k > 0; k--) begin
      j = random_range(0, k);
      {order[k], order[j]} = {order[j], order[k]};
    end

    // Three lanes reset during the first symbols of a frame
    for (int k = 0; k < lanes - 1; k++) begin
      j = order[k];
      program_head(4);
      traffic_start();
      wait_link_up($sformatf("link-up before the reset of lane %0d", j));
      wait_sent(j, random_range(SYMBOL_WORDS + 10, 3 * SYMBOL_WORDS));
      lane_reset_pulse(j);
      traffic_wait();
      events_clear();
      events_expect(32'h0, "after clearing");
      relink();
    end

    // 2x2 until its coefficients are valid, then 4x4 through a link-up: no
    // LLR may be valid before the pass that follows it.
    // The 2x2 link runs with N_TRAIN 4, so its third and fourth symbols are
    // training symbols that must write nothing, and lanes 2 and 3 write no
    // row: the channel store keeps its contents outside H[0..1][0..1].
    link_down();
    channel_sample_random();
    channel_read_all();
    load_case("twobytwo");
    train_symbols = n_train;
    configure((frame_with_length(SHORT_SYMBOLS_2X2) & ~32'h0000_0700) | 32'h0000_0400, case_pilot, case_loop, case_noise,
              case_ctrl);
    program_head(MODE_SYMBOLS_2X2);
    traffic_start();
    wait_link_up("2x2 link-up");
    traffic_wait();
    if (!valid_seen) begin
      error("no LLR valid in 2x2 mode before the change to 4x4");
    end
    channel_expect(0, 1, 1);
    channel_check("2x2 training with N_TRAIN 4 over 4x4 estimates");
    link_down();
    load_case("workload");
    train_symbols = n_train;
    configure_case(SHORT_SYMBOLS);
    clear_events_after_valid = 1'b1;

    // Free-running lanes up to 300 ppm from half the core clock; each symbol
    // starts on a shared schedule with 1.5 lane cycles of guard.
    for (int k = 0; k < lanes; k++) begin
      offset_ppm = real'(random_range(-300, 300));
      lane_period_ns[k] = 2.0 * core_period_ns * (1.0 + offset_ppm * 1.0e-6);
      info($sformatf("lane %0d runs %0.0f ppm from half the core clock", k, -offset_ppm));
    end
    timed = 1'b1;
    symbol_ns = 257.5 * 2.0 * core_period_ns;
    frame_extra_ns = real'(frame_gap_cycles + 2) * 2.0 * core_period_ns;
    schedule_start = $realtime + 100.0;

    // A pass requested under traffic, two fabric resets after two update
    // counts of different parity, then the last lane reset while the
    // streams are valid.
    j = order[3];
    program_short(SHORT_SYMBOLS, CUT_SYMBOLS);
    traffic_start();
    wait_link_up("link-up with free-running lanes");
    wait_sent(0, 10 * SYMBOL_WORDS);
    ahb_write(REG_CTRL, ctrl_in_use | CTRL_PASS_REQ);
    wait_config();

    wait_sent(0, last_frame_data_word(SHORT_SYMBOLS, 2));
    if (!valid_seen) begin
      error("no LLR valid before the first fabric reset");
    end
    fabric_reset_pulse();
    configure_write(REG_LOOP, loop_in_use);
    wait_sent(0, last_frame_data_word(SHORT_SYMBOLS, 6));
    fabric_reset_pulse();

    wait_sent(j, last_frame_data_word(SHORT_SYMBOLS, 11) + random_range(0, SYMBOL_WORDS - 1));
    lane_reset_pulse(j);
    traffic_wait();
    compare_overlap($sformatf("free-running lanes through two fabric resets, up to the reset of lane %0d", j), 8 * BINS);
    events_expect(32'h10 << j, "after the free-running traffic");

    // The link returns after LINK_EN 0 then 1
    timed = 1'b0;
    for (int k = 0; k < lanes; k++) begin
      lane_period_ns[k] = 2.0 * core_period_ns;
    end
    events_clear();
    relink();
    program_head(4);
    traffic_start();
    wait_link_up("link-up after the last lane reset");
    traffic_wait();
    events_expect(32'h0, "after the link returned");
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core reset alone, after two update counts, lane alignment
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    logic resp;
    int   waits;
    int   start_words;

    load_case("workload");
    train_symbols = n_train;
    configure_case(SHORT_SYMBOLS);
    bubble_permille = 60;
    row_macro = random_range(0, 5);
    row_index = random_range(0, 255);

    // The first reset falls in the data symbols of a frame's first eight.
    // Lanes 1 to 3 then carry on with six more symbols and, with no gap, a
    // new frame; lane 0 is idle over those six symbols, so after the link-up
    // that the configuration sent again starts, only lane 0 flags that
    // frame. The sequencer must drop it and start at the next.
    program_clear();
    program_add_all(frame_start[0], 8 * SYMBOL_WORDS);
    program_add(0, frame_start[0], 2 * SYMBOL_WORDS, 6 * SYMBOL_WORDS);
    for (int j = 1; j < lanes; j++) begin
      program_add(j, frame_start[0] + 8 * SYMBOL_WORDS, 6 * SYMBOL_WORDS, 0);
      program_add(j, frame_start[0], 2 * SYMBOL_WORDS, 0);
    end
    program_add_all(frame_start[0], SHORT_SYMBOLS * SYMBOL_WORDS);
    program_add_all(frame_start[frames - 1], (n_train + CUT_SYMBOLS) * SYMBOL_WORDS);
    start_words = 10 * SYMBOL_WORDS;
    for (int j = 0; j < lanes; j++) begin
      lane_skew[j] = random_range(0, 1);
    end
    traffic_start();
    wait_link_up("first link-up");
    wait_sent(0, 5 * SYMBOL_WORDS + random_range(0, SYMBOL_WORDS - 1));
    debug_read(1'b1, row_macro, row_index, row_before, resp, waits);
    core_reset_pulse(1'b1);
    events_clear();

    // One more update, so the second reset meets the other parity
    configure_write(REG_LOOP, loop_in_use);
    restart_link_count();
    clear_events_after_valid = 1'b1;
    wait_link_up("link-up from the configuration sent after the core reset");
    wait_sent(0, start_words + (n_train + 1) * SYMBOL_WORDS);
    channel_sample_bubbles(frame_start[0]);
    channel_expect(0, 3, 3);
    channel_check("training with bubbles");
    wait_sent(0, start_words + last_frame_data_word(SHORT_SYMBOLS, 11) + random_range(0, SYMBOL_WORDS - 1));
    if (!valid_seen) begin
      error("no LLR valid before the second core reset");
    end
    events_expect(32'h0, "before the second core reset");
    debug_read(1'b1, row_macro, row_index, row_before, resp, waits);
    core_reset_pulse();
    traffic_wait();
    compare_overlap("after the first core reset, up to the second", 8 * BINS);
    events_clear();

    restart_link_count();
    for (int j = 0; j < lanes; j++) begin
      lane_skew[j] = 0;
    end
    program_head(4);
    traffic_start();
    wait_link_up("link-up after the second core reset");
    traffic_wait();
    events_expect(32'h0, "after the link returned");
  endtask

  // --------------------------------------------------------------------------
  // overflow: register fields, idle debug access, overflow, frame alignment
  // --------------------------------------------------------------------------

  task automatic check_fields();
    logic [7:0]  addresses [12];
    logic [31:0] written [12];
    logic [31:0] masked [12];
    int          count;

    count = 12;
    addresses = '{REG_CTRL, REG_FRAME, REG_PILOT, REG_LOOP, REG_NOISE, REG_ID, REG_STATUS, REG_EVENTS,
                  REG_PASSES, REG_DBG_DATA0, REG_DBG_DATA3, 8'h38};
    written = '{32'hFFFF_FFF6, 32'hFFFF_FCFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0,
                32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hA5C3_0F96, 32'h5A3C_F069, 32'hFFFF_FFFF};
    masked = '{32'h0000_0006, 32'h00FF_04FF, 32'h01FF_01FF, 32'h0000_0F0F, 32'h0000_FFFF, ID_VALUE,
               32'h0, 32'h0, 32'h0, 32'hA5C3_0F96, 32'h5A3C_F069, 32'h0};
    for (int k = 0; k < count; k++) begin
      ahb_write(addresses[k], written[k]);
      fab_edges(8);
      ahb_expect(addresses[k], masked[k], "writable fields");
      if (k == 4) begin
        wait_config();
      end
    end
    configure(FRAME_RESET, PILOT_RESET, LOOP_RESET, NOISE_RESET, 32'h0);
  endtask

  // Every macro of both stores gets its own word in one row; reading them
  // all back shows the macro numbering. MACRO beyond a store's count
  // reaches macro 0.
  task automatic check_debug_idle();
    logic [127:0] pattern [16];
    logic [127:0] data;
    logic         resp;
    int           waits;
    int           row;
    int           count;

    count = 16;
    row = random_range(0, 255);
    for (int m = 0; m < count; m++) begin
      pattern[m] = {random_next(), random_next(), random_next(), random_next()};
      if (m < 10) begin
        debug_write(1'b0, m, row, pattern[m], resp, waits);
      end else begin
        debug_write(1'b1, m - 10, row, pattern[m], resp, waits);
      end
      if (waits > 200) begin
        error($sformatf("idle debug write took %0d wait states", waits));
      end
    end
    for (int m = 0; m < count; m++) begin
      if (m < 10) begin
        debug_read(1'b0, m, row, data, resp, waits);
        if (data !== {64'h0, pattern[m][63:0]}) begin
          error($sformatf("coefficient macro %0d row %0d reads %032h, written %016h with DBG_DATA2 and 3 zero",
                          m, row, data, pattern[m][63:0]));
        end
      end else begin
        debug_read(1'b1, m - 10, row, data, resp, waits);
        if (data !== pattern[m]) begin
          error($sformatf("channel macro %0d row %0d reads %032h, written %032h", m - 10, row, data, pattern[m]));
        end
      end
      if (waits > 200) begin
        error($sformatf("idle debug read took %0d wait states", waits));
      end
    end
    ahb_expect(REG_DBG_CTRL, debug_command(1'b0, 1'b1, 5, row), "DBG_CTRL after a read");

    // Two debug reads back to back: the second DBG_CTRL write is held until
    // the first access has closed, and DBG_DATA then holds the second word.
    bus_clear();
    bus_add(1'b1, REG_DBG_CTRL, debug_command(1'b0, 1'b1, 2, row));
    bus_add(1'b1, REG_DBG_CTRL, debug_command(1'b0, 1'b1, 4, row));
    bus_add(1'b0, REG_DBG_DATA0);
    bus_add(1'b0, REG_DBG_DATA1);
    bus_add(1'b0, REG_DBG_DATA2);
    bus_add(1'b0, REG_DBG_DATA3);
    bus_run();
    data = {bus_rdata[5], bus_rdata[4], bus_rdata[3], bus_rdata[2]};
    if (data !== pattern[14]) begin
      error($sformatf("second of two debug reads back to back gives %032h, written %032h", data, pattern[14]));
    end

    debug_write(1'b0, 12, row, pattern[15], resp, waits);
    debug_read(1'b0, 0, row, data, resp, waits);
    if (data[63:0] !== pattern[15][63:0]) begin
      error("coefficient MACRO 12 does not reach macro 0");
    end
    debug_write(1'b1, 9, row, pattern[0], resp, waits);
    debug_read(1'b1, 0, row, data, resp, waits);
    if (data !== pattern[0]) begin
      error("channel MACRO 9 does not reach macro 0");
    end
    poll();
    if (status_seen != 32'h0) begin
      error($sformatf("STATUS 0x%08h after idle debug accesses", status_seen));
    end

    // A fabric reset in the wait states of a debug write ends the transfer
    // at once; the store then holds the old word or the new, never a mix.
    debug_read(1'b1, 4, row, pattern[1], resp, waits);
    pattern[2] = {random_next(), random_next(), random_next(), random_next()};
    fork
      debug_write(1'b1, 4, row, pattern[2], resp, waits);
      begin
        wait (bus_active && bus_data_phase == 4);
        @(posedge clk_fab);
        if (!bus_active) begin
          error("the debug write completed before the fabric reset could cut it");
        end
        rst_fab_n <= 1'b0;
      end
    join
    fab_edges(6);
    bus_waits_allowed = 1'b1;
    bus_release = 1'b1;
    bus_clear();
    bus_add(1'b0, REG_DBG_DATA0);
    bus_run();
    bus_waits_allowed = 1'b0;
    if (bus_rdata[0] !== 32'h0) begin
      error($sformatf("DBG_DATA0 reads %08h after the fabric reset", bus_rdata[0]));
    end
    configure(FRAME_RESET, PILOT_RESET, LOOP_RESET, NOISE_RESET, 32'h0);
    #200;
    debug_read(1'b1, 4, row, data, resp, waits);
    if (data !== pattern[1] && data !== pattern[2]) begin
      error($sformatf("debug write cut by a fabric reset left %032h, neither the old %032h nor the new %032h",
                      data, pattern[1], pattern[2]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Inversion engine against the arithmetic of the specification
  // --------------------------------------------------------------------------

  // Sampled bins get channel words of several kinds over the debug port, a
  // pass is requested in idle with a new SIGMA2, and the coefficients read
  // back must equal the bench's own inversion. The case channels alone
  // reach only a narrow range of the engine's values. SIGMA2 stays below
  // 16, so that small channels give small pivots and a zero channel a zero
  // pivot, which the divider must take as one. The pass takes the mode of
  // the last link-up: n = 4 after a 4x4 link, n = 2 after a 2x2 link. With
  // n = 2 every channel entry written is still drawn, so that an entry of
  // W with i or j of 2 or more, which must read zero, would otherwise carry
  // a value.
  localparam int ENGINE_SAMPLES = 24;

  int engine_h_i [4][4];
  int engine_h_q [4][4];
  int engine_w_i [4][4];
  int engine_w_q [4][4];

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int floor_log2(input longint value);
    for (int b = 62; b > 0; b--) begin
      if (value[b]) begin
        return b;
      end
    end
    return 0;
  endfunction

  // Design section 5.7 for n active antennas and streams, H in engine_h_*
  // indexed [j][i] and W in engine_w_* indexed [i][j]; entries of W with i
  // or j of n or more are zero
  task automatic invert_reference(input int sigma2, input int n);
    longint m_i [4][8];
    longint m_q [4][8];
    longint g_i;
    longint g_q;
    longint t_i;
    longint t_q;
    longint p;
    longint d;
    longint mantissa;
    longint reciprocal;
    int     e;

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        engine_w_i[i][j] = 0;
        engine_w_q[i][j] = 0;
      end
    end
    for (int a = 0; a < n; a++) begin
      for (int b = 0; b < n; b++) begin
        g_i = 0;
        g_q = 0;
        for (int j = 0; j < n; j++) begin
          g_i += longint'(engine_h_i[j][a]) * engine_h_i[j][b] + longint'(engine_h_q[j][a]) * engine_h_q[j][b];
          g_q += longint'(engine_h_i[j][a]) * engine_h_q[j][b] - longint'(engine_h_q[j][a]) * engine_h_i[j][b];
        end
        if (a == b) begin
          g_i += sigma2;
        end
        m_i[a][b] = saturate(g_i >>> 4, 24);
        m_q[a][b] = saturate(g_q >>> 4, 24);
      end
      for (int j = 0; j < n; j++) begin
        m_i[a][n + j] = longint'(engine_h_i[j][a]) * 16;
        m_q[a][n + j] = -longint'(engine_h_q[j][a]) * 16;
      end
    end

    for (int k = 0; k < n; k++) begin
      p = (m_i[k][k] > 1) ? m_i[k][k] : 1;
      e = floor_log2(p);
      for (int i = 0; i < n; i++) begin
        if (i == k) begin
          continue;
        end
        for (int c = k + 1; c < 2 * n; c++) begin
          t_i = p * m_i[i][c] - (m_i[i][k] * m_i[k][c] - m_q[i][k] * m_q[k][c]);
          t_q = p * m_q[i][c] - (m_i[i][k] * m_q[k][c] + m_q[i][k] * m_i[k][c]);
          m_i[i][c] = saturate(round_shift(t_i, e), 24);
          m_q[i][c] = saturate(round_shift(t_q, e), 24);
        end
        if (i < k) begin
          m_i[i][i] = saturate(round_shift(p * m_i[i][i], e), 24);
          m_q[i][i] = saturate(round_shift(p * m_q[i][i], e), 24);
        end
      end
    end

    for (int i = 0; i < n; i++) begin
      d = (m_i[i][i] > 1) ? m_i[i][i] : 1;
      e = floor_log2(d);
      mantissa = (e >= 15) ? d >>> (e - 15) : d <<< (15 - e);
      reciprocal = (64'sd1 <<< 30) / mantissa;
      for (int j = 0; j < n; j++) begin
        engine_w_i[i][j] = saturate(round_shift(m_i[i][n + j] * reciprocal, 8 + e), 10);
        engine_w_q[i][j] = saturate(round_shift(m_q[i][n + j] * reciprocal, 8 + e), 10);
      end
    end
  endtask

  // Kind 0 draws every part within a random power of two from 4 to 2048,
  // kind 1 does the same with two nearly equal columns, kind 2 has one
  // nearly zero row and kind 3 is zero.
  task automatic engine_channel(input int kind);
    int limit;

    limit = (1 << random_range(2, 11)) - 1;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        engine_h_i[j][i] = (kind == 3) ? 0 : random_range(-limit - 1, limit);
        engine_h_q[j][i] = (kind == 3) ? 0 : random_range(-limit - 1, limit);
      end
      if (kind == 1) begin
        engine_h_i[j][1] = saturate(engine_h_i[j][0] + random_range(-2, 2), 12);
        engine_h_q[j][1] = saturate(engine_h_q[j][0] + random_range(-2, 2), 12);
      end
      if (kind == 2 && j == 0) begin
        for (int i = 0; i < 4; i++) begin
          engine_h_i[j][i] = random_range(-1, 1);
          engine_h_q[j][i] = random_range(-1, 1);
        end
      end
    end
  endtask

  task automatic check_engine(input int n);
    logic [383:0] channel_word [ENGINE_SAMPLES];
    logic [319:0] expected [ENGINE_SAMPLES];
    logic [319:0] seen;
    logic [127:0] data;
    logic         resp;
    int           waits;
    int           sample_bins [ENGINE_SAMPLES];
    int           sigma2;
    int           wrong;
    logic [31:0]  passes_before;

    poll_until(ENGINE_BUSY, 1'b0, 1_000.0, "engine idle before the requested pass");
    passes_before = passes_seen;
    sigma2 = random_range(0, 15);
    for (int k = 0; k < ENGINE_SAMPLES; k++) begin
      sample_bins[k] = k * (BINS / ENGINE_SAMPLES) + random_range(0, BINS / ENGINE_SAMPLES - 1);
      engine_channel((k % 8 < 5) ? 0 : k % 8 - 4);
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          channel_word[k][24 * (4 * j + i) +: 24] = {12'(engine_h_q[j][i]), 12'(engine_h_i[j][i])};
        end
      end
      invert_reference(sigma2, n);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          expected[k][80 * j + 20 * i +: 20] = {10'(engine_w_q[i][j]), 10'(engine_w_i[i][j])};
        end
      end
      for (int m = 0; m < 3; m++) begin
        debug_write(1'b1, 3 * (sample_bins[k] % 2) + m, sample_bins[k] / 2, channel_word[k][128 * m +: 128], resp, waits);
      end
    end

    configure_write(REG_NOISE, 32'(sigma2));
    ahb_write(REG_CTRL, (ctrl_in_use & ~CTRL_LINK_EN) | CTRL_PASS_REQ);
    wait_config();
    poll_until(ENGINE_BUSY, 1'b0, 80_000.0, "requested pass in idle");
    poll();
    if (passes_seen != passes_before + 1) begin
      error($sformatf("a pass requested in idle gave %0d passes", passes_seen - passes_before));
    end

    wrong = 0;
    for (int k = 0; k < ENGINE_SAMPLES; k++) begin
      for (int m = 0; m < 5; m++) begin
        debug_read(1'b0, 5 * (sample_bins[k] % 2) + m, sample_bins[k] / 2, data, resp, waits);
        seen[64 * m +: 64] = data[63:0];
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (seen[20 * entry +: 20] !== expected[k][20 * entry +: 20]) begin
          wrong++;
          if (wrong <= 4) begin
            error($sformatf("engine %0dx%0d, SIGMA2 %0d: bin %0d W[%0d][%0d] reads %05h, expected %05h", n, n, sigma2,
                            sample_bins[k], entry % 4, entry / 4, seen[20 * entry +: 20], expected[k][20 * entry +: 20]));
          end
        end
      end
    end
    info($sformatf("engine %0dx%0d: %0d bins with written channel words, SIGMA2 %0d, %0d coefficients differ",
                   n, n, ENGINE_SAMPLES, sigma2, wrong));
  endtask

  task automatic run_overflow();
    int           fast;
    logic [127:0] pattern;
    logic [127:0] data;
    logic         resp;
    int           waits;

    check_fields();
    check_debug_idle();

    load_case("workload");
    configure_case(SHORT_SYMBOLS);

    // One lane 6 % fast with no gaps, in the training symbols
    fast = random_range(0, 3);
    lane_period_ns[fast] = 2.0 * core_period_ns * 0.94;
    program_head(4);
    traffic_start();
    wait_link_up("link-up before the overflow");
    events_wait(32'h1 << fast, 10_000.0, "overflow of the fast lane");
    expect_silence(64);
    #1000;
    events_expect(32'h1 << fast, "after the overflow");
    expect_link(1'b0);
    traffic_wait();
    events_expect(32'h1 << fast, "the overflow bit is sticky");
    lane_period_ns[fast] = 2.0 * core_period_ns;

    // Debug access once the gates have closed after the overflow
    #200;
    pattern = {random_next(), random_next(), random_next(), random_next()};
    debug_write(1'b1, 2, 17, pattern, resp, waits);
    debug_read(1'b1, 2, 17, data, resp, waits);
    if (data !== pattern || waits > 200) begin
      error($sformatf("debug access in idle after the overflow: %032h after %0d wait states, written %032h",
                      data, waits, pattern));
    end
    debug_write(1'b0, 7, 17, pattern, resp, waits);
    debug_read(1'b0, 7, 17, data, resp, waits);
    if (data[63:0] !== pattern[63:0] || waits > 200) begin
      error($sformatf("debug access in idle after the overflow: %016h after %0d wait states, written %016h",
                      data[63:0], waits, pattern[63:0]));
    end
    events_clear();
    events_expect(32'h0, "after clearing");

    // Link-up in the middle of a frame whose symbols are separated by gaps
    // one cycle short of FRAME_GAP: no lane may take such a gap for a frame
    // start. The link comes up at the next frame, and a frame start after
    // three of its symbols then gives ALIGN_ERR. The training is cut short,
    // so no pass is queued.
    link_down();
    symbol_gap_cycles = frame_gap_cycles - 1;
    program_clear();
    program_add_all(frame_start[0] + 4 * SYMBOL_WORDS, 6 * SYMBOL_WORDS, 0);
    program_add_all(frame_start[0], 3 * SYMBOL_WORDS);
    program_add_all(frame_start[0], 2 * SYMBOL_WORDS);
    traffic_start();
    wait_sent(0, SYMBOL_WORDS + 10);
    link_up();
    wait_link_up("link-up at the frame after the symbol gaps");
    wait_sent(0, 8 * SYMBOL_WORDS + SYMBOL_WORDS / 2);
    events_expect(32'h0, "within the frame after the link-up");
    events_wait(32'h100, 10_000.0, "frame start where none was due");
    expect_silence(64);
    #1000;
    events_expect(32'h100, "after the frame cut short");
    expect_link(1'b0);
    traffic_wait();
    events_clear();
    symbol_gap_cycles = 0;

    check_engine(4);
  endtask

  // --------------------------------------------------------------------------
  // phase_loop: latency, step and frequency tracking with LOOP_EN set
  // --------------------------------------------------------------------------

  // Data symbols of the last frame: a step with gain on the pilots of one
  // symbol, a phase step of every bin, and a frequency offset.
  localparam int KICK_SYMBOL = 8;
  localparam int STEP_SYMBOL = 20;
  localparam int DRIFT_SYMBOL = 38;
  localparam int LOOP_SYMBOLS = 60;
  localparam real PI = 3.14159265358979;

  function automatic int saturate(input longint value, input int width);
    longint high;

    high = (64'sd1 <<< (width - 1)) - 1;
    if (value > high) begin
      return int'(high);
    end
    if (value < -high - 1) begin
      return int'(-high - 1);
    end
    return int'(value);
  endfunction

  function automatic int bin_part(input logic [47:0] word, input int bin, input bit quadrature);
    logic [11:0] part;

    part = word[24 * bin + 12 * quadrature +: 12];
    return int'($signed(part));
  endfunction

  // Derotation at phase zero followed by the training estimate
  function automatic int channel_estimate(input int x);
    int y;

    y = saturate((longint'(x) * 2047 + 512) >>> 10, 14);
    return saturate((longint'(y) + 1) >>> 1, 12);
  endfunction

  // Pilot error of one symbol of lane j, as the pilot stage forms it from
  // words rotated by angle with gain, at phase zero.
  function automatic int kick_error(input int j, input int data_symbol, input real angle, input real gain);
    longint accumulator;
    int     train_base;
    int     data_base;
    int     expected_i;
    int     expected_q;
    int     y_i;
    int     y_q;
    logic [47:0] word;
    logic [23:0] bin_value;

    accumulator = 0;
    train_base = frame_start[frames - 1];
    data_base = train_base + (n_train + data_symbol) * SYMBOL_WORDS;
    for (int p = pilot_offset; p < BINS; p += pilot_spacing) begin
      expected_i = 0;
      expected_q = 0;
      for (int k = 0; k < n_train; k++) begin
        word = lane_word(j, train_base + k * SYMBOL_WORDS + p / 2)[47:0];
        expected_i += channel_estimate(bin_part(word, p % 2, 1'b0));
        expected_q += channel_estimate(bin_part(word, p % 2, 1'b1));
      end
      word = lane_word(j, data_base + p / 2)[47:0];
      bin_value = rotate_bin(word[24 * (p % 2) +: 24], angle, gain);
      y_i = saturate((longint'($signed(bin_value[11:0])) * 2047 + 512) >>> 10, 14);
      y_q = saturate((longint'($signed(bin_value[23:12])) * 2047 + 512) >>> 10, 14);
      accumulator += longint'(y_q) * expected_i - longint'(y_i) * expected_q;
    end
    return saturate(accumulator >>> 12, 16);
  endfunction

  function automatic int largest_pilot(input int j, input int data_symbol);
    int          largest;
    int          base;
    logic [47:0] word;

    largest = 1;
    base = frame_start[frames - 1] + (n_train + data_symbol) * SYMBOL_WORDS;
    for (int p = pilot_offset; p < BINS; p += pilot_spacing) begin
      word = lane_word(j, base + p / 2)[47:0];
      for (int q = 0; q < 2; q++) begin
        largest = (bin_part(word, p % 2, q) > largest) ? bin_part(word, p % 2, q) : largest;
        largest = (-bin_part(word, p % 2, q) > largest) ? -bin_part(word, p % 2, q) : largest;
      end
    end
    return largest;
  endfunction

  function automatic real error_degrees(input int e);
    return real'(e) * 256.0 * 360.0 / 16_777_216.0;
  endfunction

  function automatic int llr_slot(input logic [39:0] word, input int slot);
    return int'($signed(word[5 * slot +: 5]));
  endfunction

  // Sum of LLR differences over the four streams of one expected line, and
  // the count of strong expected LLRs (magnitude 4 or more) whose sign the
  // received word does not keep.
  int line_distance;
  int line_sign_errors;

  task automatic line_compare(input int offset, input int line);
    int seen;
    int wanted;

    line_distance = 0;
    line_sign_errors = 0;
    for (int s = 0; s < streams; s++) begin
      for (int slot = 0; slot < llr_slots; slot++) begin
        seen = llr_slot(received[s][offset + line], slot);
        wanted = llr_slot(expect_word(s, line), slot);
        line_distance += (seen > wanted) ? seen - wanted : wanted - seen;
        if ((wanted >= 4 && seen <= 0) || (wanted <= -4 && seen >= 0)) begin
          line_sign_errors++;
        end
      end
    end
  endtask

  task automatic check_settled(input int offset, input int first_symbol, input int last_symbol, input real limit,
                             input string what);
    int  wrong;
    int  total;
    real mean;

    wrong = 0;
    total = 0;
    for (int line = first_symbol * BINS; line < (last_symbol + 1) * BINS; line++) begin
      line_compare(offset, line);
      wrong += line_sign_errors;
      total += line_distance;
    end
    mean = real'(total) / real'((last_symbol - first_symbol + 1) * BINS);
    info($sformatf("%s: data symbols %0d to %0d, %0d strong LLR signs differ, mean LLR distance %0.3f per bin",
                   what, first_symbol, last_symbol, wrong, mean));
    if (wrong != 0) begin
      error($sformatf("%s: %0d strong LLR signs differ from the expected words", what, wrong));
    end
    if (mean > limit) begin
      error($sformatf("%s: mean LLR distance %0.3f per bin, above %0.1f", what, mean, limit));
    end
  endtask

  int  lane_chosen;
  real kick_gain;
  int  last_pilot;

  // Runs before the clocks start, since the chosen lane's clock phase is set
  // from the case. Its edges come last, so its word is the one that
  // completes each joint pop.
  task automatic prepare_phase_loop();
    real kick_best;
    real gain;
    real kick;
    real kick_unit;
    real lead;
    real remainder;

    load_case("workload");
    train_symbols = n_train;
    last_pilot = pilot_offset + ((BINS - 1 - pilot_offset) / pilot_spacing) * pilot_spacing;

    // The lane whose pilots give the largest correction for a 90 degree
    // step with gain, aimed at 70 degrees
    lane_chosen = 0;
    kick_best = 0.0;
    kick_gain = 1.0;
    for (int j = 0; j < lanes; j++) begin
      kick_unit = error_degrees(kick_error(j, KICK_SYMBOL, PI / 2.0, 1.0));
      gain = 1900.0 / real'(largest_pilot(j, KICK_SYMBOL));
      if (kick_unit > 0.0 && 70.0 / kick_unit < gain) begin
        gain = 70.0 / kick_unit;
      end
      kick = error_degrees(kick_error(j, KICK_SYMBOL, PI / 2.0, gain));
      info($sformatf("lane %0d: pilot correction %0.1f degrees for a 90 degree step, %0.1f with gain %0.2f",
                     j, kick_unit, kick, gain));
      if (kick > kick_best) begin
        kick_best = kick;
        kick_gain = gain;
        lane_chosen = j;
      end
    end
    if (kick_best < 40.0) begin
      error($sformatf("the largest pilot correction is %0.1f degrees, too small to see", kick_best));
    end

    lane_phase_ns[lane_chosen] += 2.0 * core_period_ns;
    for (int j = 0; j < 4; j++) begin
      if (j == lane_chosen) begin
        continue;
      end
      do begin
        lead = 0.05 + 0.85 * random_real();
        lane_phase_ns[j] = lane_phase_ns[lane_chosen] - lead;
        remainder = lane_phase_ns[j] - core_period_ns * $floor(lane_phase_ns[j] / core_period_ns);
      end while (remainder < 0.04 || remainder > core_period_ns - 0.04);
    end
  endtask

  task automatic run_phase_loop();
    int     base;
    int     offset;
    int     first_line;
    int     window;
    int     cost;
    int     cost_best;
    int     change;
    int     distance [128];
    longint write_cycle;
    longint derotator_cycle;
    int     latency;
    int     wrong;
    string  trajectory;

    base = frame_start[frames - 1] + n_train * SYMBOL_WORDS;
    rotate_on[lane_chosen] = 1'b1;
    pilot_kick_first[lane_chosen] = base + KICK_SYMBOL * SYMBOL_WORDS;
    pilot_kick_last[lane_chosen] = base + (KICK_SYMBOL + 1) * SYMBOL_WORDS - 1;
    pilot_kick_angle[lane_chosen] = PI / 2.0;
    pilot_kick_gain[lane_chosen] = kick_gain;
    rotate_from[lane_chosen] = base + STEP_SYMBOL * SYMBOL_WORDS;
    rotate_step[lane_chosen] = PI / 4.0;
    drift_from[lane_chosen] = base + DRIFT_SYMBOL * SYMBOL_WORDS;
    drift_per_bin[lane_chosen] = 4.0 * PI / 180.0 / real'(BINS);
    watch_word[lane_chosen] = base + KICK_SYMBOL * SYMBOL_WORDS + last_pilot / 2;

    // The loop starts at the first data symbol of the last frame, with the
    // largest proportional gain and a slow integral path, so the training
    // before it is taken at phase zero; the integral path is raised after the
    // pilot step.
    configure(frame_with_length(SHORT_SYMBOLS), case_pilot, 32'h0000_0F00, case_noise, case_ctrl);

    // The word holding the last pilot of the stepped symbol meets an empty
    // FIFO: every lane leaves a short gap before it.
    program_clear();
    program_add_all(frame_start[0], SHORT_SYMBOLS * SYMBOL_WORDS);
    program_add_all(frame_start[frames - 1], watch_word[lane_chosen] - frame_start[frames - 1]);
    program_add_all(watch_word[lane_chosen], base + LOOP_SYMBOLS * SYMBOL_WORDS - watch_word[lane_chosen], 6);
    lane_edge(lane_chosen);
    traffic_start();
    wait_link_up("link-up with the loop on");

    // Frame and pilot settings written while the link is up must wait for
    // the next link-up.
    configure_write(REG_PILOT, 32'h000A_000C);
    configure_write(REG_FRAME, frame_with_length(50));
    wait_sent(lane_chosen, last_frame_data_word(SHORT_SYMBOLS, 0) + 16);
    configure_write(REG_CTRL, case_ctrl | CTRL_LOOP_EN);
    wait_sent(lane_chosen, last_frame_data_word(SHORT_SYMBOLS, KICK_SYMBOL + 4));
    configure_write(REG_LOOP, 32'h0000_0B00);
    traffic_wait();

    if (received[0].size() < LOOP_SYMBOLS * BINS) begin
      error($sformatf("phase loop: %0d words received, expected at least %0d", received[0].size(), LOOP_SYMBOLS * BINS));
      return;
    end
    offset = received[0].size() - LOOP_SYMBOLS * BINS;

    // Latency: the first bin after the stepped pilots whose LLRs move away
    // from the expected ones, found as the split of a window of bins into a
    // near part and a far part with the fewest bins on the wrong side.
    first_line = KICK_SYMBOL * BINS + last_pilot + 1;
    window = 96;
    for (int k = 0; k < window; k++) begin
      line_compare(offset, first_line + k);
      distance[k] = line_distance;
    end
    cost_best = window + 1;
    change = 0;
    for (int split = 0; split <= window; split++) begin
      cost = 0;
      for (int k = 0; k < window; k++) begin
        if ((k < split) == (distance[k] >= 40)) begin
          cost++;
        end
      end
      if (cost < cost_best) begin
        cost_best = cost;
        change = split;
      end
    end
    if (cost_best > 2 || change == 0 || change == window) begin
      error($sformatf("phase loop: no clear first corrected bin after the pilot step (split %0d, %0d bins on the wrong side)",
                      change, cost_best));
    end
    write_cycle = watch_core_cycle[lane_chosen];
    derotator_cycle = received_cycle[offset + first_line + change] - 19;
    latency = int'(derotator_cycle - write_cycle);
    info($sformatf("phase loop on lane %0d: last pilot word written in core cycle %0d, first corrected bin %0d bins after",
                   lane_chosen, write_cycle, change + 1));
    info($sformatf("the last pilot, derotated in cycle %0d", derotator_cycle));
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency < 8) begin
      error($sformatf("phase loop latency of %0d core cycles is not plausible", latency));
    end else if (latency > 24) begin
      error($sformatf("phase loop latency %0d core cycles, above the limit of 24", latency));
    end

    trajectory = "";
    for (int symbol = 0; symbol < LOOP_SYMBOLS; symbol++) begin
      wrong = 0;
      for (int line = symbol * BINS; line < (symbol + 1) * BINS; line++) begin
        line_compare(offset, line);
        wrong += line_sign_errors;
      end
      trajectory = {trajectory, $sformatf(" %0d", wrong)};
    end
    info({"strong LLR signs that differ, per data symbol:", trajectory});

    // The first update can come no earlier than the last pilot of the first
    // data symbol, so that symbol is still exact.
    for (int s = 0; s < streams; s++) begin
      for (int line = 0; line < BINS; line++) begin
        if (received[s][offset + line] !== expect_word(s, line)) begin
          error($sformatf("phase loop: stream %0d bin %0d of the first data symbol is %010h, expected %010h",
                          s, line, received[s][offset + line], expect_word(s, line)));
          break;
        end
      end
    end
    check_settled(offset, 2, KICK_SYMBOL - 1, 8.0, "loop on, before any step");
    check_settled(offset, DRIFT_SYMBOL - 4, DRIFT_SYMBOL - 1, 12.0, "settled after a 45 degree step");
    check_settled(offset, DRIFT_SYMBOL + 12, LOOP_SYMBOLS - 1, 8.0, "settled on a 4 degree per symbol frequency offset");
  endtask

  // --------------------------------------------------------------------------
  // link_header: modulation and scale in force after a link-up
  // --------------------------------------------------------------------------

  // A link with N_TRAIN 0 takes its pass at link-up. The lanes wait for
  // COEF_VALID and then send data symbols of one frame of the loaded case.
  task automatic header_link(input int frame, input int data_symbols, input string what);
    realtime deadline;

    deadline = $realtime + 80_000.0;
    poll();
    while (!status_seen[COEF_VALID] && $realtime < deadline) begin
      #2000;
      poll();
    end
    if (!status_seen[COEF_VALID] || passes_seen != passes_at_link + 1) begin
      error($sformatf("%s: pass queued at the link-up with N_TRAIN 0 gives STATUS 0x%08h, PASSES %0d",
                      what, status_seen, passes_seen));
    end
    program_clear();
    program_add_all(frame_start[frame] + n_train * SYMBOL_WORDS, data_symbols * SYMBOL_WORDS, frame_gap_cycles);
    traffic_start();
    wait_link_up(what);
    traffic_wait();
  endtask

  // Received words against the expected words of a frame's first data symbols
  task automatic header_compare(input int frame, input int s, input int count, input string what);
    int first;
    int wrong;

    if (received[s].size() != count) begin
      error($sformatf("%s: stream %0d received %0d words, expected %0d", what, s, received[s].size(), count));
    end
    first = expect_lines - (frames - frame) * (frame_len - n_train) * BINS;
    wrong = 0;
    for (int i = 0; i < received[s].size(); i++) begin
      if (received[s][i] !== expect_word(s, first + i)) begin
        wrong++;
        if (wrong <= 4) begin
          error($sformatf("%s: stream %0d bin %0d is %010h, expected %010h", what, s, i, received[s][i],
                          expect_word(s, first + i)));
        end
      end
    end
    info($sformatf("%s: stream %0d, %0d words compared, %0d differ", what, s, received[s].size(), wrong));
  endtask

  // After a link-up the modulation is QPSK and the scale 8 until the first
  // good header, and with N_TRAIN 0 and lanes that wait for COEF_VALID every
  // header is decoded. One training sequence of the case modulations fills
  // the channel store, and a core reset ends the pass that it queues. The
  // first link then receives two data symbols of frame 21, whose headers are
  // all good, and the second, after LINK_EN 0 then 1, those of frame 20,
  // where stream 1 has a wrong CHECK field. Streams 0, 2 and 3 must give the
  // expected words of both frames, and stream 1 must be demapped as QPSK in
  // the second link.
  task automatic run_link_header();
    localparam int DATA_SYMBOLS = 2;
    logic resp;
    int   waits;
    int   wide;

    load_case("modulations");
    configure(case_frame, case_pilot, case_loop, case_noise, case_ctrl);
    program_head(n_train);
    traffic_start();
    wait_link_up("link-up for the training");
    traffic_wait();

    frame_in_use = {case_frame[31:11], 3'd0, case_frame[7:0]};
    configure_write(REG_FRAME, frame_in_use);
    row_macro = random_range(0, 5);
    row_index = random_range(0, 255);
    debug_read(1'b1, row_macro, row_index, row_before, resp, waits);
    core_reset_pulse();
    events_clear();

    restart_link_count();
    header_link(frames - 1, DATA_SYMBOLS, "first link with N_TRAIN 0");
    for (int s = 0; s < streams; s++) begin
      header_compare(frames - 1, s, DATA_SYMBOLS * BINS, "first link, good headers");
    end
    events_expect(32'h0, "after the first link");

    link_down();
    #200;
    link_up();
    header_link(frames - 2, DATA_SYMBOLS, "second link with N_TRAIN 0");
    for (int s = 0; s < streams; s++) begin
      if (s != 1) begin
        header_compare(frames - 2, s, DATA_SYMBOLS * BINS, "second link, good headers");
      end
    end
    if (received[1].size() != DATA_SYMBOLS * BINS) begin
      error($sformatf("second link: stream 1 received %0d words", received[1].size()));
    end
    wide = 0;
    for (int i = 8; i < received[1].size(); i++) begin
      if (received[1][i][39:10] != 30'd0) begin
        wide++;
        if (wide == 1) begin
          info($sformatf("second link, stream 1, bin %0d: %010h", i, received[1][i]));
        end
      end
    end
    info($sformatf("second link, stream 1 after a bad first header: %0d of %0d words use LLR slots above QPSK",
                   wide, received[1].size() - 8));
    if (wide != 0) begin
      error($sformatf("second link: stream 1 is not demapped as QPSK after a bad first header (%0d words)", wide));
    end
    events_expect(32'h2000, "after the second link, with a bad header on stream 1");
  endtask

  // --------------------------------------------------------------------------
  // lane_reset_gate: lane resets while the lane's core clock is gated
  // --------------------------------------------------------------------------

  localparam int MID_FRAME_WORDS   = 402;
  localparam int LONG_RESET_CYCLES = 100;
  localparam int RELINK_CYCLES     = 1000;

  longint lane_release_cycle;

  // The lane clock keeps running, and EVENTS and ID are read in the first
  // fabric cycle after the release.
  task automatic lane_reset_hold(input int j, input int cycles, input bit live);
    lane_edge(j);
    rst_lane_n[j] <= 1'b0;
    if (live) begin
      expect_silence(40);
      link_known = 1'b0;
    end
    core_edges(cycles);
    rst_lane_n[j] <= 1'b1;
    lane_release_cycle = core_cycle;
    bus_clear();
    bus_add(1'b0, REG_EVENTS);
    bus_add(1'b0, REG_ID);
    bus_run();
    if (bus_rdata[1] !== ID_VALUE) begin
      error($sformatf("ID read in the first cycle after the reset of lane %0d gives 0x%08h", j, bus_rdata[1]));
    end
  endtask

  task automatic wait_after_release(input int cycles);
    while (core_cycle < lane_release_cycle + cycles) begin
      @(posedge clk_core);
    end
  endtask

  // A reset of a lane in a live link outlasts the 32 cycles after which the
  // link-down closes the lane's gate. The link then returns at the next
  // link-up with no event.
  task automatic lane_reset_live(input int j, input string what);
    lane_reset_hold(j, LONG_RESET_CYCLES, 1'b1);
    events_wait(32'h10 << j, 3_000.0, what);
    #500;
    events_expect(32'h10 << j, what);
    expect_link(1'b0);
    poll();
  endtask

  task automatic relink_after_release(input string what);
    events_clear();
    wait_after_release(RELINK_CYCLES);
    relink();
    core_edges(400);
    events_expect(32'h0, what);
  endtask

  // The training and the first pass, then the start of the last frame
  // followed by extra words, so that the FIFO pointers end away from zero.
  task automatic program_short_words(input int extra_words);
    program_clear();
    program_add_all(frame_start[0], SHORT_SYMBOLS * SYMBOL_WORDS);
    program_add_all(frame_start[frames - 1], (n_train + CUT_SYMBOLS) * SYMBOL_WORDS + extra_words);
  endtask

  task automatic run_lane_reset_gate();
    int order [4];
    int j;

    load_case("workload");
    train_symbols = n_train;
    order = '{0, 1, 2, 3};
    for (int k = 3; k > 0; k--) begin
      j = random_range(0, k);
      {order[k], order[j]} = {order[j], order[k]};
    end

    // The lane of the 2x2 session is inactive there, so it must be lane 2
    // or 3, and its pointers must be away from zero before its reset.
    if (order[3] < 2) begin
      for (int k = 0; k < 3; k++) begin
        if (order[k] >= 2) begin
          {order[k], order[3]} = {order[3], order[k]};
          break;
        end
      end
    end
    configure_case(SHORT_SYMBOLS);

    // Two lanes reset in acquire with idle lanes
    for (int k = 0; k < 2; k++) begin
      lane_reset_live(order[k], $sformatf("reset of lane %0d in acquire", order[k]));
      relink_after_release($sformatf("link-up %0d core cycles after the reset of lane %0d", RELINK_CYCLES, order[k]));
    end

    // Link-down in the middle of a frame with words in the FIFOs, then a
    // lane reset while the link is down
    j = order[2];
    for (int k = 0; k < lanes; k++) begin
      lane_skew[k] = random_range(0, 3);
    end
    program_clear();
    program_add_all(frame_start[0], MID_FRAME_WORDS + 128);
    traffic_start();
    wait_link_up("link-up before the link-down in the middle of a frame");
    wait_sent(0, MID_FRAME_WORDS);
    link_down();
    core_edges(300);
    lane_reset_hold(j, random_range(50, 100), 1'b0);
    traffic_wait();
    for (int k = 0; k < lanes; k++) begin
      lane_skew[k] = 0;
    end
    events_expect(32'h0, $sformatf("reset of lane %0d while the link is down", j));

    link_up();
    program_short_words(0);
    traffic_start();
    wait_link_up($sformatf("link-up after the reset of lane %0d with the link down", j));

    // A reset of another lane while the streams are valid
    wait_sent(0, last_frame_data_word(SHORT_SYMBOLS, 8) + random_range(0, SYMBOL_WORDS - 1));
    if (!valid_seen) begin
      error($sformatf("no LLR valid after the link-up that followed the reset of lane %0d", j));
    end
    j = order[3];
    lane_reset_live(j, $sformatf("reset of lane %0d while the streams are valid", j));
    compare_overlap($sformatf("up to the reset of lane %0d", j), 6 * BINS);
    relink_after_release($sformatf("link-up %0d core cycles after the reset of lane %0d", RELINK_CYCLES, j));
    traffic_wait();
    events_expect(32'h0, "after the rest of the frame with the link in acquire");

    // The pass queued by the training of the last frame is still running,
    // and the next link needs its own pass before its last frame.
    poll_until(ENGINE_BUSY, 1'b0, 60_000.0, "pass of the last training");

    program_short_words(77);
    traffic_start();
    wait_link_up($sformatf("link-up after the reset of lane %0d in a live link", j));
    traffic_wait();
    compare_overlap($sformatf("after the reset of lane %0d in a live link", j), 8 * BINS);
    events_expect(32'h0, $sformatf("after the traffic that followed the reset of lane %0d", j));

    // The same lane reset in a 2x2 session, where its gate stays closed,
    // then a 4x4 link-up
    link_down();
    ctrl_in_use = case_ctrl | CTRL_MODE_2X2;
    active_streams = 4'b0011;
    link_up();
    core_edges(200);
    lane_reset_hold(j, LONG_RESET_CYCLES, 1'b0);
    #500;
    events_expect(32'h0, $sformatf("reset of lane %0d, inactive in a 2x2 session", j));
    wait_after_release(RELINK_CYCLES);
    link_down();
    ctrl_in_use = case_ctrl;
    active_streams = 4'b1111;
    link_up();
    program_clear();
    program_add_all(frame_start[0], (n_train + 2) * SYMBOL_WORDS);
    traffic_start();
    wait_link_up($sformatf("4x4 link-up after the reset of lane %0d in a 2x2 session", j));
    traffic_wait();
    events_expect(32'h0, $sformatf("after the 4x4 link-up that followed the reset of lane %0d in 2x2", j));
  endtask

  // --------------------------------------------------------------------------
  // debug_gap: channel store debug access while no training bin is popped
  // --------------------------------------------------------------------------

  localparam int DEBUG_WAIT_BOUND = 200;
  localparam int GAP_CYCLES       = 20_000;

  // A wait beyond the bound ends the run in the bus block, since the data
  // phase of a hung access never completes.
  task automatic debug_read_bounded(input string what);
    logic [127:0] data;
    logic         resp;
    int           waits;
    int           macro;
    int           row;

    macro = random_range(0, 5);
    row = random_range(0, 255);
    info($sformatf("%s: debug read of channel macro %0d row %0d, at most %0d wait states", what, macro, row,
                   DEBUG_WAIT_BOUND));
    bus_wait_limit = DEBUG_WAIT_BOUND;
    debug_read(1'b1, macro, row, data, resp, waits);
    bus_wait_limit = 5000;
    if (resp !== 1'b0) begin
      error($sformatf("%s: debug read ends with ERROR", what));
    end
    info($sformatf("%s: debug read took %0d wait states", what, waits));
  endtask

  // One frame of N_TRAIN training and two data symbols, then no lane word
  // for 20,000 core cycles with the link up.
  task automatic gap_after_frame(input int training, input bit two_by_two);
    string  what;
    longint last_cycle;

    what = $sformatf("%0s link, N_TRAIN %0d, FRAME_LEN %0d, %0d core cycles after the frame", two_by_two ? "2x2" : "4x4",
                     training, training + 2, GAP_CYCLES);
    active_streams = two_by_two ? 4'b0011 : 4'b1111;
    configure({case_frame[31:11], 3'(training), 8'(training + 2)}, case_pilot, case_loop, case_noise,
              case_ctrl | (two_by_two ? CTRL_MODE_2X2 : 32'h0));
    program_head(training + 2);
    traffic_start();
    wait_link_up(what);
    traffic_wait();
    last_cycle = core_cycle - 200;
    while (core_cycle < last_cycle + GAP_CYCLES) begin
      #2000;
      poll();
    end

    debug_read_bounded(what);
    poll_until(ENGINE_BUSY, 1'b0, 80_000.0, what);
    poll();
    if (passes_seen != passes_at_link + 1 || !status_seen[COEF_VALID]) begin
      error($sformatf("%s: STATUS 0x%08h and PASSES %0d, expected COEF_VALID and %0d", what, status_seen, passes_seen,
                      passes_at_link + 1));
    end
    link_down();
    events_expect(32'h0, what);
  endtask

  task automatic run_debug_gap();
    string what;

    load_case("workload");
    gap_after_frame(1, 1'b0);
    gap_after_frame(4, 1'b1);

    // Lanes stop in the middle of the second training symbol, with a pass
    // requested that then waits for the training.
    what = "4x4 link, lanes stopped in training symbol 1";
    active_streams = 4'b1111;
    configure({case_frame[31:11], 3'd2, 8'd4}, case_pilot, case_loop, case_noise, case_ctrl);
    program_clear();
    program_add_all(frame_start[0], SYMBOL_WORDS + 100);
    traffic_start();
    wait_link_up(what);
    traffic_wait();
    ahb_write(REG_CTRL, ctrl_in_use | CTRL_PASS_REQ);
    wait_config();
    core_edges(2000);
    poll();
    debug_read_bounded(what);
    link_down();
    poll_until(ENGINE_BUSY, 1'b0, 80_000.0, {what, ", pass after the link-down"});
    poll();
    if (passes_seen != passes_at_link + 1) begin
      error($sformatf("%s: PASSES %0d after the link-down, expected %0d", what, passes_seen, passes_at_link + 1));
    end
    events_expect(32'h0, what);
  endtask

  // --------------------------------------------------------------------------
  // core_reset_llr: re-hunt at link-up, asynchronous core reset in the streams
  // --------------------------------------------------------------------------

  // The link comes up while lane 0 is idle and lanes 1 to 3 send the
  // middle of a frame. Lane 0 alone catches the next frame start, so it
  // fills while the others are empty, and the sequencer re-hunts it.
  task automatic run_core_reset_llr();
    int  hold;
    real offset;

    load_case("workload");
    train_symbols = n_train;
    configure(frame_with_length(SHORT_SYMBOLS), case_pilot, case_loop, case_noise, case_ctrl & ~CTRL_LINK_EN);
    program_clear();
    program_add_all(frame_start[0], 2 * SYMBOL_WORDS);
    program_add(0, frame_start[0], 2 * SYMBOL_WORDS, 6 * SYMBOL_WORDS);
    for (int j = 1; j < lanes; j++) begin
      program_add(j, frame_start[0] + 2 * SYMBOL_WORDS, 6 * SYMBOL_WORDS, 0);
      program_add(j, frame_start[0], 2 * SYMBOL_WORDS, 0);
    end
    program_add_all(frame_start[0], SHORT_SYMBOLS * SYMBOL_WORDS);
    program_add_all(frame_start[frames - 1], (n_train + CUT_SYMBOLS) * SYMBOL_WORDS);
    traffic_start();
    wait_sent(1, 3 * SYMBOL_WORDS);
    link_up();
    wait_link_up("link-up at the frame after the re-hunt of lane 0");
    events_expect(32'h0, "after the re-hunt of lane 0");
    gray_expect_flush(0, "re-hunt of lane 0");

    // Asynchronous core reset while the streams are valid
    wait_sent(0, 4 * SYMBOL_WORDS + last_frame_data_word(SHORT_SYMBOLS, 7) + random_range(0, SYMBOL_WORDS - 1));
    if (!valid_seen) begin
      error("no LLR valid before the core reset");
    end
    offset = core_period_ns * (0.1 + 0.8 * random_real());
    hold = random_range(20, 200);
    info($sformatf("core reset %0.3f ns after a core edge, for %0d core cycles", offset, hold));
    @(posedge clk_core);
    #(offset);
    rst_core_n = 1'b0;
    core_reset_window = 1'b1;
    expect_silence(16);
    link_known = 1'b0;
    core_edges(hold);
    #(core_period_ns * (0.1 + 0.8 * random_real()));
    rst_core_n = 1'b1;

    // The fabric has seen the reset by now, and keeps CORE_RESET until the
    // configuration sent again is loaded.
    fab_edges(4);
    poll_until(CORE_RESET, 1'b0, 2_000.0, "end of the core reset");
    poll_until(CFG_BUSY, 1'b0, 5_000.0, "configuration sent again");
    fab_edges(4);
    core_reset_window = 1'b0;
    passes_previous = 0;
    poll();
    if (status_seen[COEF_VALID] || passes_seen != 0) begin
      error($sformatf("after the core reset STATUS is 0x%08h and PASSES %0d", status_seen, passes_seen));
    end
    traffic_wait();
    compare_overlap("after the re-hunt, up to the core reset", 6 * BINS);
    events_expect(32'h0, "after the core reset");

    restart_link_count();
    program_head(4);
    traffic_start();
    wait_link_up("link-up after the core reset");
    traffic_wait();
    events_expect(32'h0, "after the link returned");
  endtask

  // --------------------------------------------------------------------------
  // status_passes: ENGINE_BUSY against PASSES at the end of each pass
  // --------------------------------------------------------------------------

  localparam int STATUS_PASSES = 24;
  localparam int STATUS_PHASES = 4;
  localparam int STATUS_CYCLES = 6;

  // Waits for a fabric edge whose count modulo STATUS_CYCLES is residue and
  // which falls in the given quarter of a core cycle after a core edge. The
  // bus block then starts the write at the next fabric edge.
  task automatic wait_fabric_phase(input int residue, input int phase);
    real position;

    forever begin
      @(posedge clk_fab);
      #0.01;
      position = (fab_edge_time - core_edge_time) / core_period_ns;
      position -= $floor(position);
      if (fab_cycle % STATUS_CYCLES == residue && $floor(position * STATUS_PHASES) == phase) begin
        return;
      end
    end
  endtask

  // STATUS and PASSES are read back to back, eight pairs a list, from
  // shortly before each pass ends. The engine takes the mode of the last
  // link-up, so a 2x2 link comes up and goes down first. A status word with
  // ENGINE_BUSY clear and the old count would exist in a single core cycle
  // of the pass, so the requests are placed in turn in six consecutive
  // fabric cycles and four phases of the core clock, which moves the end
  // of the pass across every position against the status transfers.
  task automatic run_status_passes();
    logic [31:0] passes_before;
    logic [31:0] status;
    logic [31:0] passes;
    realtime     start;
    realtime     length;
    realtime     deadline;
    bit          busy_seen;
    bit          done;
    int          lists;

    configure(FRAME_RESET, PILOT_RESET, LOOP_RESET, NOISE_RESET, CTRL_MODE_2X2 | CTRL_LINK_EN);
    link_down();
    length = 0.0;
    for (int k = 0; k < STATUS_PASSES; k++) begin
      poll();
      passes_before = passes_seen;
      if (status_seen[ENGINE_BUSY]) begin
        error($sformatf("pass %0d: ENGINE_BUSY set before the request", k));
      end
      wait_fabric_phase(k % STATUS_CYCLES, (k / STATUS_CYCLES) % STATUS_PHASES);
      ahb_write(REG_CTRL, ctrl_in_use | CTRL_PASS_REQ);
      start = $realtime;
      if (length > 0.0) begin
        #(length - 1_000.0);
      end

      deadline = $realtime + 80_000.0;
      busy_seen = 1'b0;
      done = 1'b0;
      lists = 0;
      while (!done && $realtime < deadline) begin
        bus_clear();
        for (int i = 0; i < 8; i++) begin
          bus_add(1'b0, REG_STATUS);
          bus_add(1'b0, REG_PASSES);
        end
        bus_run();
        lists++;
        for (int i = 0; i < 8 && !done; i++) begin
          status = bus_rdata[2 * i];
          passes = bus_rdata[2 * i + 1];
          if (status[ENGINE_BUSY]) begin
            busy_seen = 1'b1;
          end else if (busy_seen) begin
            if (passes != passes_before + 1) begin
              error($sformatf("pass %0d: STATUS 0x%08h shows ENGINE_BUSY clear, and PASSES read right after gives %0d, expected %0d",
                              k, status, passes, passes_before + 1));
            end
            done = 1'b1;
          end else if (lists == 1 && i == 0 && length > 0.0) begin
            error($sformatf("pass %0d ended before the watch began", k));
            done = 1'b1;
          end
        end
      end
      if (!done) begin
        error($sformatf("pass %0d: ENGINE_BUSY did not clear within 80 us", k));
      end
      if (k == 0) begin
        length = $realtime - start;
        info($sformatf("a 2x2 pass takes about %0.0f ns from the request", length));
      end
    end
    poll();
    if (passes_seen != STATUS_PASSES) begin
      error($sformatf("PASSES %0d after %0d requested passes", passes_seen, STATUS_PASSES));
    end
    events_expect(32'h0, "after the passes");
  endtask

  // --------------------------------------------------------------------------
  // Core resets against the lane FIFOs and the regional gates
  // --------------------------------------------------------------------------

  localparam int POINTER_WORDS     = 32;
  localparam int PAUSE_WORDS       = 223;
  localparam int PAUSE_CYCLES      = 14;
  localparam int CHECK_SYMBOLS     = 2;
  localparam int SHORT_RESETS      = 12;
  localparam int IDLE_CYCLES       = 300;
  localparam int CLOCK_STOP_CYCLES = 3000;
  localparam int PILE_WORDS        = 48;
  localparam real PILE_PERIODS     = 1.6;

  bit     core_reset_status_seen;
  longint core_reset_edges;

  function automatic logic [31:0] frame_without_training();
    return {case_frame[31:11], 3'd0, case_frame[7:0]};
  endfunction

  // Sixteen STATUS reads back to back from the start of a reset. One of
  // them must show CORE_RESET even for a reset of one core cycle, since the
  // fabric holds the bit until the configuration sent after it is loaded.
  task automatic core_reset_watch();
    bus_clear();
    for (int k = 0; k < BUS_LIST; k++) begin
      bus_add(1'b0, REG_STATUS);
    end
    bus_run();
    core_reset_status_seen = 1'b0;
    for (int k = 0; k < BUS_LIST; k++) begin
      if (bus_rdata[k][CORE_RESET]) begin
        core_reset_status_seen = 1'b1;
      end
    end
  endtask

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_reset_edges = core_cycle;
    core_reset_window = 1'b1;
    expect_silence(16);
    link_known = 1'b0;
  endtask

  // With link_off set, CTRL is written with LINK_EN 0 while the core is in
  // reset, so the configuration sent after the reset does not start a
  // link-up.
  task automatic core_reset_cycles(input int cycles, input bit link_off = 1'b0);
    real offset;

    offset = core_period_ns * (0.1 + 0.8 * random_real());
    info($sformatf("core reset %0.3f ns after a core edge, for %0d core cycles", offset, cycles));
    fork
      begin
        if (link_off) begin
          wait (!rst_core_n);
          ahb_write(REG_CTRL, ctrl_in_use & ~CTRL_LINK_EN);
        end
        core_reset_watch();
      end
      begin
        @(posedge clk_core);
        #(offset);
        core_reset_assert();
        core_edges(cycles);
        #(core_period_ns * (0.1 + 0.8 * random_real()));
        rst_core_n = 1'b1;
      end
    join
  endtask

  // rst_core_n is low across exactly one rising edge of clk_core. The
  // assertion falls 0.2 to 1.2 core periods after an edge and the release
  // within the next cycle, both kept 3 % of a period clear of the edges.
  task automatic core_reset_one_edge();
    real assert_offset;
    real release_offset;

    do begin
      assert_offset = 0.2 + random_real();
    end while (assert_offset > 0.97 && assert_offset < 1.03);
    release_offset = 0.03 + 0.94 * random_real();
    info($sformatf("core reset from %0.2f core periods after an edge to %0.2f after the next", assert_offset,
                   release_offset));
    fork
      core_reset_watch();
      begin
        @(posedge clk_core);
        #(assert_offset * core_period_ns);
        core_reset_assert();
        @(posedge clk_core);
        #(release_offset * core_period_ns);
        rst_core_n = 1'b1;
        if (core_cycle != core_reset_edges + 1) begin
          fatal($sformatf("the core reset spans %0d core edges, not one", core_cycle - core_reset_edges));
        end
      end
    join
  endtask

  // CORE_RESET must have been seen, and must clear once the configuration
  // has been sent again. STATUS and PASSES then restart from zero.
  task automatic core_reset_recover(input string what);
    if (!core_reset_status_seen) begin
      error({what, ": no STATUS read from the start of the core reset shows CORE_RESET"});
    end
    poll_until(CORE_RESET, 1'b0, 2_000.0, {what, ", end of the core reset"});
    poll_until(CFG_BUSY, 1'b0, 5_000.0, {what, ", configuration sent again"});
    fab_edges(4);
    core_reset_window = 1'b0;
    passes_previous = 0;
    poll();
    if (status_seen[COEF_VALID] || passes_seen != 0) begin
      error($sformatf("%s: after the core reset STATUS is 0x%08h and PASSES %0d", what, status_seen, passes_seen));
    end
  endtask

  task automatic lane_clocks_stop(input logic [3:0] mask, input int settle = 8);
    for (int j = 0; j < lanes; j++) begin
      if (mask[j]) begin
        lane_stopped[j] = 1'b1;
      end
    end
    core_edges(settle);
  endtask

  task automatic lane_clocks_start(input logic [3:0] mask);
    for (int j = 0; j < lanes; j++) begin
      if (mask[j]) begin
        lane_stopped[j] = 1'b0;
      end
    end
    core_edges(100);
  endtask

  // The lanes wait for the pass queued at a link-up with N_TRAIN 0 and then
  // send the first data symbols of the last frame, whose LLRs are the first
  // expected lines.
  task automatic data_link(input int symbols, input string what);
    header_link(frames - 1, symbols, what);
    for (int s = 0; s < streams; s++) begin
      if (!active_streams[s]) begin
        continue;
      end
      if (received[s].size() != symbols * BINS) begin
        error($sformatf("%s: stream %0d received %0d words, expected %0d", what, s, received[s].size(), symbols * BINS));
      end
      compare_stream(s, 0, what);
    end
    info($sformatf("%s: %0d words per stream compared", what, received[0].size()));
    events_expect(32'h0, what);
  endtask

  // --------------------------------------------------------------------------
  // core_reset_lanes_stopped: core reset with lane clocks stopped
  // --------------------------------------------------------------------------

  // A write side whose clock is stopped cannot take a core reset, so its
  // pointer stays where it was. Each lane has taken 1,503 words since its
  // reset, which leaves that pointer at 31: a training session of five
  // symbols, then 223 words of a data frame on a link with N_TRAIN 0.
  task automatic run_core_reset_lanes_stopped();
    int first;

    load_case("workload");
    train_symbols = n_train;
    first = frame_start[frames - 1] + n_train * SYMBOL_WORDS;

    configure_case(SHORT_SYMBOLS);
    program_head(n_train + 1);
    traffic_start();
    wait_link_up("training session");
    traffic_wait();
    link_down();

    frame_in_use = frame_without_training();
    configure_write(REG_FRAME, frame_in_use);
    link_up();
    program_clear();
    program_add_all(first, PAUSE_WORDS, frame_gap_cycles);
    traffic_start();
    wait_link_up("link with N_TRAIN 0");
    traffic_wait();

    // The rest of the frame arrives with the link down
    link_down();
    program_clear();
    program_add_all(first + PAUSE_WORDS, 2 * SYMBOL_WORDS - PAUSE_WORDS, 4);
    traffic_start();
    traffic_wait();

    // Every lane clock stopped
    stopped_core_reset(4'b1111, "core reset with every lane clock stopped");

    // Lanes 2 and 3 stopped before a 2x2 session. Their pointers stand at
    // 31 again after the 512 words of the link above.
    link_down();
    lane_clocks_stop(4'b1100);
    ctrl_in_use = case_ctrl | CTRL_MODE_2X2;
    active_streams = 4'b0011;
    link_up();
    program_clear();
    program_add(0, first, SYMBOL_WORDS, frame_gap_cycles);
    program_add(1, first, SYMBOL_WORDS, frame_gap_cycles);
    traffic_start();
    wait_link_up("2x2 session with the clocks of lanes 2 and 3 stopped");
    traffic_wait();
    link_down();
    ctrl_in_use = case_ctrl;
    stopped_core_reset(4'b1100, "core reset after a 2x2 session, clocks of lanes 2 and 3 stopped");
  endtask

  // The clocks stop with the link up, which the interface specification,
  // section 1.1, does not allow. A write side that has not seen the link go
  // down stores a word or two when its clock runs again, after the drain,
  // and those words reach the next link-up. Listed as a miss in bench.mk.
  task automatic run_core_reset_clock_window();
    int first;

    load_case("workload");
    train_symbols = n_train;
    first = frame_start[frames - 1] + n_train * SYMBOL_WORDS;

    configure_case(SHORT_SYMBOLS);
    program_head(n_train + 1);
    traffic_start();
    wait_link_up("training session");
    traffic_wait();
    link_down();

    frame_in_use = frame_without_training();
    configure_write(REG_FRAME, frame_in_use);
    held_core_reset(first, "core reset with every lane clock stopped and words held");
  endtask

  task automatic stopped_core_reset(input logic [3:0] stopped, input string what);
    lane_clocks_stop(stopped);
    core_reset_cycles(random_range(20, 220));
    core_reset_recover(what);
    lane_clocks_start(stopped);
    events_expect(32'h0, {what, ", clocks running again"});

    active_streams = 4'b1111;
    link_up();
    data_link(CHECK_SYMBOLS, {what, ", 4x4 link-up"});
  endtask

  // The lanes run fast for PILE_WORDS words in the second symbol, so about
  // ten words pile up in every FIFO, since the core pops one bin a cycle.
  // The clocks stop with the link up, and the reset follows within four
  // core cycles, before the sequencer has drained the FIFOs. The ports do
  // not show the FIFO levels, so the log gives the words sent.
  task automatic held_core_reset(input int first, input string what);
    int start;

    link_down();
    link_up();
    program_clear();
    program_add_all(first, 2 * SYMBOL_WORDS, frame_gap_cycles);
    traffic_start();
    wait_link_up({what, ", link-up"});

    start = SYMBOL_WORDS + random_range(16, 96);
    wait_sent(0, start);
    for (int j = 0; j < lanes; j++) begin
      lane_period_ns[j] = PILE_PERIODS * core_period_ns;
    end
    wait_sent(0, start + PILE_WORDS);

    for (int j = 0; j < lanes; j++) begin
      lane_running[j] = 1'b0;
      lane_period_ns[j] = 2.0 * core_period_ns;
    end
    info($sformatf("%s: lanes stopped after %0d, %0d, %0d and %0d words, the last %0d at %0.1f core periods",
                   what, lane_sent[0], lane_sent[1], lane_sent[2], lane_sent[3], PILE_WORDS, PILE_PERIODS));

    // LINK_EN is cleared in the reset. The configuration sent after it
    // would otherwise start a link-up while the clocks are stopped, and the
    // write sides, which never saw the link go down, would keep storing
    // without a frame gap.
    lane_clocks_stop(4'b1111, 2);
    core_reset_cycles(random_range(20, 220), 1'b1);
    core_reset_recover(what);
    lane_clocks_start(4'b1111);
    events_expect(32'h0, {what, ", clocks running again"});

    link_up();
    data_link(CHECK_SYMBOLS, {what, ", 4x4 link-up"});
  endtask

  // --------------------------------------------------------------------------
  // core_reset_short: core resets of one cycle in 4x4 traffic
  // --------------------------------------------------------------------------

  task automatic lane_resets_link_down();
    rst_lane_n = 4'b0000;
    core_edges(40);
    fork
      release_lane(0, 1);
      release_lane(1, 1);
      release_lane(2, 1);
      release_lane(3, 1);
    join
    core_edges(IDLE_CYCLES);
  endtask

  // Before each reset the lanes are reset with the link down, so that after
  // a frame start and 32k + 31 words every write pointer stands at 31. An
  // even reset falls in a pause of the frame, so no word moves a pointer
  // that the write side may not have seen reset; an odd one falls while the
  // words flow. Every fourth link-up waits for its pass and checks the LLRs.
  task automatic run_core_reset_short();
    string what;
    int    first;
    int    words;
    bit    late;

    load_case("workload");
    train_symbols = n_train;
    first = frame_start[frames - 1] + n_train * SYMBOL_WORDS;

    configure_case(SHORT_SYMBOLS);
    program_head(n_train);
    traffic_start();
    wait_link_up("training session");
    traffic_wait();
    link_down();
    frame_in_use = frame_without_training();
    configure_write(REG_FRAME, frame_in_use);

    for (int k = 0; k < SHORT_RESETS; k++) begin
      what = $sformatf("short core reset %0d", k);
      lane_resets_link_down();
      link_up();
      words = POINTER_WORDS * random_range(10, 13) + POINTER_WORDS - 1;
      program_clear();
      program_add_all(first, words, frame_gap_cycles);
      program_add_all(first + words, 64, (k % 2 == 0) ? PAUSE_CYCLES : 0);
      traffic_start();
      wait_link_up({what, ", link-up before the reset"});

      while (lane_sent[0] < words || lane_sent[1] < words || lane_sent[2] < words || lane_sent[3] < words) begin
        @(posedge clk_core);
      end
      if (k % 2 == 0) begin
        late = 1'b0;
        for (int j = 0; j < lanes; j++) begin
          late |= lane_sent[j] != words;
        end
        if (late) begin
          error($sformatf("%s: the pause after %0d words was missed", what, words));
        end

        // Two lane cycles after the last word the pointers stand at 31
        core_edges(5 + random_range(0, 1));
      end else begin
        core_edges(random_range(0, 20));
      end
      core_reset_one_edge();
      core_reset_recover(what);
      traffic_wait();

      restart_link_count();
      if (k % 4 == 3) begin
        data_link(1, what);
      end else begin
        program_clear();
        program_add_all(first, SYMBOL_WORDS, frame_gap_cycles);
        traffic_start();
        wait_link_up({what, ", link-up from the configuration sent again"});
        traffic_wait();
        events_expect(32'h0, what);
      end
      link_down();
      if (errors != 0) begin
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // core_reset_gate: core reset of one cycle in idle
  // --------------------------------------------------------------------------

  // In idle every regional gate is closed when the reset arrives, and the
  // reset must still reach every unit behind them.
  task automatic idle_core_reset(input string what);
    core_edges(IDLE_CYCLES);
    core_reset_one_edge();
    core_reset_recover(what);
    core_edges(IDLE_CYCLES);
    events_expect(32'h0, what);
  endtask

  task automatic run_core_reset_gate();
    string what;

    load_case("workload");
    train_symbols = n_train;
    configure(frame_with_length(SHORT_SYMBOLS), case_pilot, case_loop, case_noise, case_ctrl & ~CTRL_LINK_EN);

    what = "core reset of one cycle in idle after the reset sequence";
    idle_core_reset(what);
    link_up();
    program_short(SHORT_SYMBOLS, CUT_SYMBOLS);
    traffic_start();
    wait_link_up(what);
    traffic_wait();
    compare_overlap(what, CUT_SYMBOLS * BINS);
    events_expect(32'h0, what);

    // Idle again once the pass of the last training has ended
    what = "core reset of one cycle in idle after traffic";
    link_down();
    poll_until(ENGINE_BUSY, 1'b0, 80_000.0, {what, ", pass of the last training"});
    frame_in_use = frame_without_training();
    configure_write(REG_FRAME, frame_in_use);
    idle_core_reset(what);
    link_up();
    data_link(CHECK_SYMBOLS, what);
  endtask

  // --------------------------------------------------------------------------
  // lane_clock_stop: lane clock stopped while its write side is in reset
  // --------------------------------------------------------------------------

  task automatic run_lane_clock_stop();
    string what;
    int    j;
    int    edges;

    load_case("workload");
    train_symbols = n_train;
    configure(frame_with_length(SHORT_SYMBOLS), case_pilot, case_loop, case_noise, case_ctrl & ~CTRL_LINK_EN);
    core_edges(IDLE_CYCLES);

    // Lane 2 reset, its clock stopped one lane cycle after the release
    what = "clock of lane 2 stopped one lane cycle after its reset";
    lane_edge(2);
    rst_lane_n[2] <= 1'b0;
    repeat (20) begin
      lane_edge(2);
    end
    rst_lane_n[2] <= 1'b1;
    lane_edge(2);
    lane_stopped[2] = 1'b1;
    core_edges(CLOCK_STOP_CYCLES);
    lane_clocks_start(4'b0100);
    events_expect(32'h0, what);
    link_up();
    program_short(SHORT_SYMBOLS, CUT_SYMBOLS);
    traffic_start();
    wait_link_up(what);
    traffic_wait();
    compare_overlap(what, CUT_SYMBOLS * BINS);
    events_expect(32'h0, what);

    // Core reset, a lane clock stopped two to four lane cycles after the
    // release
    j = random_range(0, 3);
    edges = random_range(2, 4);
    what = $sformatf("clock of lane %0d stopped %0d lane cycles after a core reset", j, edges);
    link_down();
    frame_in_use = frame_without_training();
    configure_write(REG_FRAME, frame_in_use);
    core_edges(IDLE_CYCLES);
    fork
      core_reset_cycles(random_range(20, 220));
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        repeat (edges) begin
          lane_edge(j);
        end
        lane_stopped[j] = 1'b1;
      end
    join
    core_reset_recover(what);
    core_edges(CLOCK_STOP_CYCLES);
    lane_clocks_start(4'b0001 << j);
    events_expect(32'h0, what);
    link_up();
    data_link(CHECK_SYMBOLS, what);
  endtask
