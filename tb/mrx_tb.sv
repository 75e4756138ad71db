// ----------------------------------------------------------------------------
// mrx_tb.sv : top-level self-checking testbench
// ----------------------------------------------------------------------------

module mrx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_CTRL      = 8'h04;
  localparam logic [7:0]  REG_FRAME     = 8'h08;
  localparam logic [7:0]  REG_PILOT     = 8'h0C;
  localparam logic [7:0]  REG_LOOP      = 8'h10;
  localparam logic [7:0]  REG_NOISE     = 8'h14;
  localparam logic [7:0]  REG_STATUS    = 8'h18;
  localparam logic [7:0]  REG_EVENTS    = 8'h1C;
  localparam logic [7:0]  REG_DBG_CTRL  = 8'h20;
  localparam logic [7:0]  REG_DBG_DATA0 = 8'h24;
  localparam logic [7:0]  REG_DBG_DATA1 = 8'h28;
  localparam logic [7:0]  REG_DBG_DATA2 = 8'h2C;
  localparam logic [7:0]  REG_DBG_DATA3 = 8'h30;
  localparam logic [7:0]  REG_PASSES    = 8'h34;

  localparam logic [31:0] ID_VALUE      = 32'h4D52_5801;
  localparam logic [31:0] FRAME_RESET   = 32'h0010_0464;
  localparam logic [31:0] PILOT_RESET   = 32'h0010_0008;
  localparam logic [31:0] LOOP_RESET    = 32'h0000_0803;
  localparam logic [31:0] NOISE_RESET   = 32'h0000_0040;

  localparam int LINK_UP     = 0;
  localparam int COEF_VALID  = 1;
  localparam int ENGINE_BUSY = 2;
  localparam int CORE_RESET  = 3;
  localparam int CFG_BUSY    = 4;
  localparam int DBG_BUSY    = 5;

  localparam logic [31:0] CTRL_LINK_EN  = 32'h1;
  localparam logic [31:0] CTRL_MODE_2X2 = 32'h2;
  localparam logic [31:0] CTRL_LOOP_EN  = 32'h4;
  localparam logic [31:0] CTRL_PASS_REQ = 32'h8;

  localparam int BINS = 512;
  localparam int SYMBOL_WORDS = 256;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_fab;
  logic [3:0]  clk_lane;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [3:0]  rst_lane_n = 4'b0000;
  logic [47:0] lane_data [4];
  logic [3:0]  lane_valid = 4'b0000;
  logic [39:0] llr_data [4];
  logic [3:0]  llr_valid;

  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'h00;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] scan_out;

  // A single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  mrx_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_lane0     (clk_lane[0]),
    .clk_lane1     (clk_lane[1]),
    .clk_lane2     (clk_lane[2]),
    .clk_lane3     (clk_lane[3]),
    .rst_lane0_n   (rst_lane_n[0]),
    .rst_lane1_n   (rst_lane_n[1]),
    .rst_lane2_n   (rst_lane_n[2]),
    .rst_lane3_n   (rst_lane_n[3]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane0_valid   (lane_valid[0]),
    .lane1_valid   (lane_valid[1]),
    .lane2_valid   (lane_valid[2]),
    .lane3_valid   (lane_valid[3]),
    .llr0_data     (llr_data[0]),
    .llr1_data     (llr_data[1]),
    .llr2_data     (llr_data[2]),
    .llr3_data     (llr_data[3]),
    .llr0_valid    (llr_valid[0]),
    .llr1_valid    (llr_valid[1]),
    .llr2_valid    (llr_valid[2]),
    .llr3_valid    (llr_valid[3]),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings, random numbers and reporting
  // --------------------------------------------------------------------------

  string           test_name = "workload";
  int              seed = 1;
  real             core_period_ns = 0.941;
  real             fab_period_ns = 4.0;
  bit              clocks_on = 1'b0;
  bit              checks_on = 1'b0;
  longint          core_cycle = 0;
  realtime         core_edge_time = 0.0;
  longint          fab_cycle = 0;
  realtime         fab_edge_time = 0.0;
  int              errors = 0;
  realtime         watchdog_ns = 400_000.0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Loops that call tasks take these counts from variables, so Verilator
  // does not unroll them and copy the tasks into every pass.
  int              lanes = 4;
  int              streams = 4;
  int              llr_slots = 8;

  int              pilot_offset = 8;
  int              pilot_spacing = 16;
  logic [3:0]      active_streams = 4'b1111;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic bit random_bit();
    return random_next() % 2 == 1;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random_next() % 1_000_000) / 1_000_000.0;
  endfunction

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned h;

    h = a * 32'h9E37_79B1 ^ b;
    h ^= h >> 16;
    h *= 32'h85EB_CA6B;
    h ^= h >> 13;
    h *= 32'hC2B2_AE35;
    h ^= h >> 16;
    return h;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns (core cycle %0d)", $realtime, core_cycle);
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH at %s: %s", now(), message);
    end
  endtask

  task automatic fatal(input string message);
    $display("MISMATCH at %s: %s", now(), message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endtask

  task automatic info(input string message);
    $display("note %s: %s", now(), message);
  endtask

  // --------------------------------------------------------------------------
  // Core and fabric clocks
  // --------------------------------------------------------------------------

  // Edges are placed at absolute times, so the mean periods are exact at any
  // time precision.
  initial begin : core_clock
    realtime edge_time;

    clk_core = 1'b0;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      clk_core = 1'b1;
      edge_time += core_period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = 1'b0;
      edge_time += core_period_ns / 2.0;
      #(edge_time - $realtime);
    end
  end

  real fab_phase_ns = 1.3;

  initial begin : fab_clock
    realtime edge_time;

    clk_fab = 1'b0;
    wait (clocks_on);
    edge_time = fab_phase_ns;
    #(edge_time - $realtime);
    forever begin
      clk_fab = 1'b1;
      edge_time += fab_period_ns / 2.0;
      #(edge_time - $realtime);
      clk_fab = 1'b0;
      edge_time += fab_period_ns / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fatal($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    end
  end

  always @(posedge clk_fab) begin
    fab_cycle++;
    fab_edge_time = $realtime;
  end

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_edges(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic lane_edge(input int j);
    case (j)
      0:       @(posedge clk_lane[0]);
      1:       @(posedge clk_lane[1]);
      2:       @(posedge clk_lane[2]);
      default: @(posedge clk_lane[3]);
    endcase
  endtask

  `include "mrx_tb_lane.svh"
  `include "mrx_tb_ahb.svh"

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int EXPECT = 1 << 16;

  logic [31:0] case_values [9];
  logic [39:0] expect0 [EXPECT];
  logic [39:0] expect1 [EXPECT];
  logic [39:0] expect2 [EXPECT];
  logic [39:0] expect3 [EXPECT];

  string       case_name;
  logic [31:0] case_frame;
  logic [31:0] case_pilot;
  logic [31:0] case_loop;
  logic [31:0] case_noise;
  logic [31:0] case_ctrl;
  int          case_lines;
  int          expect_lines;
  int          frame_len;
  int          n_train;
  int          frame_gap;
  int          frame_start [64];
  int          frames;

  function automatic logic [39:0] expect_word(input int s, input int line);
    case (s)
      0:       return expect0[line];
      1:       return expect1[line];
      2:       return expect2[line];
      default: return expect3[line];
    endcase
  endfunction

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "case.hex"}, case_values);
    $readmemh({folder, "lane0.hex"}, lane_words0);
    $readmemh({folder, "lane1.hex"}, lane_words1);
    $readmemh({folder, "lane2.hex"}, lane_words2);
    $readmemh({folder, "lane3.hex"}, lane_words3);
    $readmemh({folder, "expect0.hex"}, expect0);
    $readmemh({folder, "expect1.hex"}, expect1);
    $readmemh({folder, "expect2.hex"}, expect2);
    $readmemh({folder, "expect3.hex"}, expect3);

    case_frame = case_values[0];
    case_pilot = case_values[1];
    case_loop = case_values[2];
    case_noise = case_values[3];
    case_ctrl = case_values[4];
    case_lines = case_values[5];
    expect_lines = case_values[6];
    frame_len = case_frame[7:0];
    n_train = (case_frame[10:8] > 4) ? 4 : case_frame[10:8];
    frame_gap = case_frame[23:16];
    frame_gap_cycles = frame_gap;
    pilot_offset = case_pilot[8:0];
    pilot_spacing = (case_pilot[24:16] < 4) ? 4 : case_pilot[24:16];
    if ($isunknown(case_values[8]) || case_lines == 0 || case_lines > WORDS || expect_lines > EXPECT) begin
      fatal({"case files of ", name, " missing or too large"});
    end

    frames = 0;
    for (int w = 0; w < case_lines; w++) begin
      if (lane_words0[w][48] && frames < 64) begin
        frame_start[frames] = w;
        frames++;
      end
    end
    active_streams = case_ctrl[1] ? 4'b0011 : 4'b1111;
    info($sformatf("case %s: %0d lane words in %0d frames, %0d expected words per stream",
                   name, case_lines, frames, expect_lines));
  endtask

  // --------------------------------------------------------------------------
  // LLR monitor
  // --------------------------------------------------------------------------

  logic [39:0] received [4][$];
  longint      received_cycle [$];
  bit          silence = 1'b1;
  realtime     silence_from = 0.0;
  bit          valid_seen = 1'b0;
  realtime     valid_first_time = 0.0;
  int          valid_before_silence = 0;
  int          idle_data_errors = 0;

  // The longest unbroken run of bins with all four streams valid
  longint      full_bins = 0;
  realtime     full_first_time = 0.0;
  realtime     full_last_time = 0.0;
  longint      run_bins = 0;
  realtime     run_first_time = 0.0;

  // The cycle count moves here, so every word is stamped with the number of
  // the rising edge at which it was sampled.
  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;

    // The data check holds in a core reset as well.
    if (checks_on) begin
      for (int s = 0; s < 4; s++) begin
        if (llr_valid[s] === 1'b0 && llr_data[s] !== 40'd0) begin
          idle_data_errors++;
          if (idle_data_errors <= 4) begin
            error($sformatf("llr%0d_data %h while its valid is low%s", s, llr_data[s],
                            rst_core_n ? "" : ", rst_core_n low"));
          end
        end
      end
    end

    if (checks_on && rst_core_n) begin
      if ($isunknown(llr_valid)) begin
        error($sformatf("llr_valid unknown: %b", llr_valid));
      end else if (llr_valid != 4'b0000) begin
        if ((llr_valid & ~active_streams) != 4'b0000) begin
          error($sformatf("valid on a silent stream: llr_valid %b, active %b", llr_valid, active_streams));
        end
        if ((llr_valid & active_streams) != active_streams) begin
          error($sformatf("active streams disagree on valid: llr_valid %b", llr_valid));
        end
        if (silence && $realtime >= silence_from) begin
          valid_before_silence++;
          if (valid_before_silence <= 4) begin
            error($sformatf("LLR valid while the link must be down or not yet up: llr_valid %b", llr_valid));
          end
        end
        if (!valid_seen) begin
          valid_seen = 1'b1;
          valid_first_time = $realtime;
        end
        for (int s = 0; s < 4; s++) begin
          if (llr_valid[s]) begin
            received[s].push_back(llr_data[s]);
          end
        end
        received_cycle.push_back(core_cycle);
      end
      if (llr_valid == 4'b1111) begin
        if (run_bins == 0) begin
          run_first_time = $realtime;
        end
        run_bins++;
        if (run_bins > full_bins) begin
          full_bins = run_bins;
          full_first_time = run_first_time;
          full_last_time = $realtime;
        end
      end else begin
        run_bins = 0;
      end
    end
  end

  task automatic expect_silence(input int cycles);
    silence_from = $realtime + cycles * core_period_ns;
    silence = 1'b1;
  endtask

  task automatic received_clear();
    for (int s = 0; s < 4; s++) begin
      received[s].delete();
    end
    received_cycle.delete();
    valid_seen = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // FIFO read pointer inside the lanes
  // --------------------------------------------------------------------------

  // This is the bench's only check inside the design. The read pointer of
  // each lane FIFO crosses into clk_lane as a Gray code through a two-stage
  // synchroniser, which is safe only while it moves by at most one step
  // between two edges of the lane's core clock. A zero-delay simulation
  // samples every bit of a jump at once, so no port can show the fault.
  // Sign-off runs the bench on netlists and at the ports alone, so only
  // make bench defines INTERNAL_CHECKS and builds the check.
  int gray_samples     [4];
  int gray_flush_steps [4];
  int gray_jumps = 0;

`ifdef INTERNAL_CHECKS
  logic [3:0] gray_clock;
  logic [3:0] gray_reset_n;
  logic [3:0] gray_link;
  logic [4:0] gray_pointer [4];

  assign gray_clock[0]   = dut.u_lane0.u_fifo.clk_core;
  assign gray_clock[1]   = dut.u_lane1.u_fifo.clk_core;
  assign gray_clock[2]   = dut.u_lane2.u_fifo.clk_core;
  assign gray_clock[3]   = dut.u_lane3.u_fifo.clk_core;
  assign gray_reset_n[0] = dut.u_lane0.u_fifo.write_ready_core_n;
  assign gray_reset_n[1] = dut.u_lane1.u_fifo.write_ready_core_n;
  assign gray_reset_n[2] = dut.u_lane2.u_fifo.write_ready_core_n;
  assign gray_reset_n[3] = dut.u_lane3.u_fifo.write_ready_core_n;
  assign gray_link[0]    = dut.u_lane0.u_fifo.link;
  assign gray_link[1]    = dut.u_lane1.u_fifo.link;
  assign gray_link[2]    = dut.u_lane2.u_fifo.link;
  assign gray_link[3]    = dut.u_lane3.u_fifo.link;
  assign gray_pointer[0] = dut.u_lane0.u_fifo.read_gray;
  assign gray_pointer[1] = dut.u_lane1.u_fifo.read_gray;
  assign gray_pointer[2] = dut.u_lane2.u_fifo.read_gray;
  assign gray_pointer[3] = dut.u_lane3.u_fifo.read_gray;

  // The pointer takes only the write side's reset, so its steps are checked
  // through a core reset as well, where the flush empties the FIFO. A pair
  // of samples counts only when that reset is released in both, which holds
  // whether a sample shows the values before or after the edge.
  for (genvar j = 0; j < 4; j++) begin : gray
    logic [4:0] previous;
    logic       previous_reset_n = 1'b0;

    always @(posedge gray_clock[j]) begin
      if (checks_on && previous_reset_n === 1'b1 && gray_reset_n[j] === 1'b1) begin
        gray_samples[j]++;
        if ($countones(previous ^ gray_pointer[j]) > 1 || $isunknown(gray_pointer[j])) begin
          gray_jumps++;
          if (gray_jumps <= 4) begin
            error($sformatf("lane %0d FIFO read pointer (Gray) moved from %05b to %05b in one core cycle%s", j,
                            previous, gray_pointer[j], gray_link[j] ? "" : " with its link low"));
          end
        end else if (!gray_link[j] && previous != gray_pointer[j]) begin
          gray_flush_steps[j]++;
        end
      end
      previous = gray_pointer[j];
      previous_reset_n = gray_reset_n[j];
    end
  end
`endif

  // Every run fails if the check saw no cycle of a lane out of reset. A
  // build without it says so in its log.
  task automatic gray_summary();
`ifdef INTERNAL_CHECKS
    for (int j = 0; j < 4; j++) begin
      if (gray_samples[j] == 0) begin
        error($sformatf("the FIFO read pointer check saw no core cycle of lane %0d out of reset", j));
      end
    end
    info($sformatf("FIFO read pointer check: %0d, %0d, %0d and %0d core cycles, %0d, %0d, %0d and %0d flush steps",
                   gray_samples[0], gray_samples[1], gray_samples[2], gray_samples[3],
                   gray_flush_steps[0], gray_flush_steps[1], gray_flush_steps[2], gray_flush_steps[3]));
`else
    info("the FIFO read pointer check is not built in this bench");
`endif
  endtask

  // A run that needs a flush in a lane fails when the check is built and saw
  // none, since the case it was written for did not happen.
  task automatic gray_expect_flush(input int j, input string what);
`ifdef INTERNAL_CHECKS
    if (gray_flush_steps[j] == 0) begin
      error($sformatf("%s: the read pointer of lane %0d made no flush step", what, j));
    end
`endif
  endtask

  // --------------------------------------------------------------------------
  // Comparison with the expected words
  // --------------------------------------------------------------------------

  // Words received since the link came up are a run of consecutive output
  // bins. After complete input they end with the expected words. When the
  // link was lost before the end, the run is aligned on the first expected
  // words and compared where the two overlap.
  task automatic compare_stream(input int s, input int offset, input string what);
    int reported;
    int count;

    reported = 0;
    count = received[s].size() - offset;
    if (count > expect_lines) begin
      count = expect_lines;
    end
    for (int i = 0; i < count; i++) begin
      if (received[s][offset + i] !== expect_word(s, i)) begin
        reported++;
        if (reported <= 4) begin
          error($sformatf("%s: stream %0d expected line %0d (symbol %0d bin %0d of the expected span) is %010h, seen %010h",
                          what, s, i, i / BINS, i % BINS, expect_word(s, i), received[s][offset + i]));
        end
      end
    end
    if (reported > 4) begin
      error($sformatf("%s: stream %0d has %0d mismatching words in all", what, s, reported));
    end
  endtask

  int suffix_minimum = 16 * BINS;

  task automatic compare_suffix_body(input string what);
    for (int s = 0; s < streams; s++) begin
      if (!active_streams[s]) begin
        continue;
      end
      if (received[s].size() < expect_lines || received[s].size() < suffix_minimum) begin
        error($sformatf("%s: stream %0d received %0d words, expected at least %0d", what, s, received[s].size(), expect_lines));
        continue;
      end
      compare_stream(s, received[s].size() - expect_lines, what);
    end
    info($sformatf("%s: compared %0d words per stream, %0d received", what, expect_lines, received[0].size()));
  endtask

  task automatic compare_overlap_body(input string what, input int minimum);
    int offset;
    int window;
    bit found;

    window = 32;
    found = 1'b0;
    offset = 0;
    for (int k = 0; k + window <= received[0].size() && !found; k++) begin
      found = 1'b1;
      for (int i = 0; i < window && found; i++) begin
        found = received[0][k + i] === expect_word(0, i);
      end
      offset = k;
    end
    if (!found) begin
      error($sformatf("%s: the first expected words are not among the %0d received", what, received[0].size()));
      return;
    end
    if (received[0].size() - offset < minimum) begin
      error($sformatf("%s: only %0d received words overlap the expected ones, expected at least %0d",
                      what, received[0].size() - offset, minimum));
    end
    for (int s = 0; s < streams; s++) begin
      if (active_streams[s]) begin
        compare_stream(s, offset, what);
      end
    end
    info($sformatf("%s: compared %0d words per stream before the link went down", what, received[0].size() - offset));
  endtask

  // --------------------------------------------------------------------------
  // Status polling
  // --------------------------------------------------------------------------

  logic [31:0] status_seen;
  logic [31:0] passes_seen;
  logic [31:0] passes_previous;
  realtime     poll_previous_time;
  int          passes_at_link;
  bit          pass_since_link;
  bit          link_known;
  bit          link_expected;
  bit          core_reset_window;
  bit          clear_events_after_valid;
  realtime     pass_first_time;

  // STATUS is read before PASSES, so a PASSES value never predates the
  // STATUS snapshot beside it.
  task automatic poll_body();
    bus_clear();
    bus_add(1'b0, REG_STATUS);
    bus_add(1'b0, REG_PASSES);
    bus_run();
    status_seen = bus_rdata[0];
    passes_seen = bus_rdata[1];

    if (status_seen[31:6] != 0 || passes_seen[31:16] != 0) begin
      error($sformatf("unused bits set: STATUS 0x%08h, PASSES 0x%08h", status_seen, passes_seen));
    end
    if (!core_reset_window) begin
      if (status_seen[CORE_RESET]) begin
        error("STATUS shows CORE_RESET outside a core reset");
      end
      if (passes_seen < passes_previous) begin
        error($sformatf("PASSES fell from %0d to %0d", passes_previous, passes_seen));
      end
      if (passes_seen > passes_previous + 1 && $realtime - poll_previous_time < 5_000.0) begin
        error($sformatf("PASSES rose from %0d to %0d within %0.0f ns", passes_previous, passes_seen,
                        $realtime - poll_previous_time));
      end
    end
    if (status_seen[DBG_BUSY]) begin
      error("STATUS shows DBG_BUSY with no debug access open");
    end
    if (passes_seen > passes_at_link && !pass_since_link) begin
      pass_since_link = 1'b1;
      pass_first_time = $realtime;
    end
    if (status_seen[COEF_VALID] && !pass_since_link && !core_reset_window) begin
      error("COEF_VALID set with no engine pass completed since the link came up");
    end
    if (link_known && status_seen[LINK_UP] != link_expected) begin
      error($sformatf("STATUS LINK_UP is %b, expected %b", status_seen[LINK_UP], link_expected));
    end
    if (valid_seen && !pass_since_link && $realtime > valid_first_time + 1_000.0) begin
      error($sformatf("LLR valid at %0.1f ns with no engine pass completed since the link came up", valid_first_time));
      pass_since_link = 1'b1;
    end
    if (clear_events_after_valid && valid_seen && $realtime > valid_first_time + 2_000.0) begin
      clear_events_after_valid = 1'b0;
      events_clear();
    end
    passes_previous = passes_seen;
    poll_previous_time = $realtime;
  endtask

  task automatic poll_until_body(input int bit_index, input bit value, input realtime limit_ns, input string what);
    realtime deadline;

    deadline = $realtime + limit_ns;
    poll_body();
    while (status_seen[bit_index] != value) begin
      if ($realtime > deadline) begin
        error($sformatf("%s: STATUS bit %0d still %b after %0.0f ns", what, bit_index, status_seen[bit_index], limit_ns));
        return;
      end
      #50;
      poll_body();
    end
  endtask

  task automatic wait_config_body();
    fab_edges(6);
    poll_until_body(CFG_BUSY, 1'b0, 5_000.0, "configuration transfer");
    fab_edges(4);
  endtask

  // Polls every half microsecond while the lanes send.
  task automatic traffic_wait();
    while (!traffic_done()) begin
      poll();
      #500;
    end
    core_edges(200);
    poll();
  endtask

  task automatic wait_sent(input int j, input int words);
    while (lane_sent[j] < words - 600 && lane_running[j]) begin
      poll();
      #500;
    end
    while (lane_sent[j] < words && lane_running[j]) begin
      @(posedge clk_core);
    end
  endtask

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  task automatic events_expect(input logic [31:0] expected, input string what);
    ahb_expect(REG_EVENTS, expected, {what, ": EVENTS"});
  endtask

  task automatic events_clear();
    ahb_write(REG_EVENTS, 32'hFFFF_FFFF);
  endtask

  task automatic events_wait_body(input logic [31:0] mask, input realtime limit_ns, input string what);
    logic [31:0] events;
    realtime     deadline;

    deadline = $realtime + limit_ns;
    ahb_read(REG_EVENTS, events);
    while ((events & mask) != mask) begin
      if ($realtime > deadline) begin
        error($sformatf("%s: EVENTS 0x%08h still lacks 0x%08h after %0.0f ns", what, events, mask, limit_ns));
        return;
      end
      #50;
      ahb_read(REG_EVENTS, events);
    end
  endtask


  // --------------------------------------------------------------------------
  // Checking steps as a service
  // --------------------------------------------------------------------------

  // The steps below run in one process and the tasks of the runs hand their
  // arguments to it. Verilator inlines a task at every call, and these steps
  // are called from hundreds of places.
  typedef enum int {
    SERVE_POLL,
    SERVE_POLL_UNTIL,
    SERVE_WAIT_CONFIG,
    SERVE_EXPECT,
    SERVE_EVENTS_WAIT,
    SERVE_COMPARE_SUFFIX,
    SERVE_COMPARE_OVERLAP
  } serve_t;

  serve_t      serve_step;
  bit          serve_request = 1'b0;
  int          serve_index;
  bit          serve_bit;
  realtime     serve_limit;
  logic [7:0]  serve_address;
  logic [31:0] serve_value;
  int          serve_minimum;
  string       serve_what;

  task automatic serve(input serve_t step);
    serve_step = step;
    serve_request = 1'b1;
    wait (!serve_request);
  endtask

  initial begin : service
    forever begin
      wait (serve_request);
      case (serve_step)
        SERVE_POLL:            poll_body();
        SERVE_POLL_UNTIL:      poll_until_body(serve_index, serve_bit, serve_limit, serve_what);
        SERVE_WAIT_CONFIG:     wait_config_body();
        SERVE_EXPECT:          ahb_expect_body(serve_address, serve_value, serve_what);
        SERVE_EVENTS_WAIT:     events_wait_body(serve_value, serve_limit, serve_what);
        SERVE_COMPARE_SUFFIX:  compare_suffix_body(serve_what);
        default:               compare_overlap_body(serve_what, serve_minimum);
      endcase
      serve_request = 1'b0;
    end
  end

  task automatic poll();
    serve(SERVE_POLL);
  endtask

  task automatic poll_until(input int bit_index, input bit value, input realtime limit_ns, input string what);
    serve_index = bit_index;
    serve_bit = value;
    serve_limit = limit_ns;
    serve_what = what;
    serve(SERVE_POLL_UNTIL);
  endtask

  task automatic wait_config();
    serve(SERVE_WAIT_CONFIG);
  endtask

  task automatic ahb_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    serve_address = address;
    serve_value = expected;
    serve_what = what;
    serve(SERVE_EXPECT);
  endtask

  task automatic events_wait(input logic [31:0] mask, input realtime limit_ns, input string what);
    serve_value = mask;
    serve_limit = limit_ns;
    serve_what = what;
    serve(SERVE_EVENTS_WAIT);
  endtask

  task automatic compare_suffix(input string what);
    serve_what = what;
    serve(SERVE_COMPARE_SUFFIX);
  endtask

  task automatic compare_overlap(input string what, input int minimum);
    serve_what = what;
    serve_minimum = minimum;
    serve(SERVE_COMPARE_OVERLAP);
  endtask

  // --------------------------------------------------------------------------
  // Configuration and link
  // --------------------------------------------------------------------------

  logic [31:0] frame_in_use;
  logic [31:0] pilot_in_use;
  logic [31:0] loop_in_use;
  logic [31:0] noise_in_use;
  logic [31:0] ctrl_in_use;

  // Every write is one update: the next waits until the transfer is done.
  task automatic configure_write(input logic [7:0] address, input logic [31:0] value);
    ahb_write(address, value);
    wait_config();
    ahb_expect(address, value, "configuration read back");
  endtask

  task automatic configure(input logic [31:0] frame, input logic [31:0] pilot, input logic [31:0] loop_value,
                           input logic [31:0] noise, input logic [31:0] ctrl);
    frame_in_use = frame;
    pilot_in_use = pilot;
    loop_in_use = loop_value;
    noise_in_use = noise;
    ctrl_in_use = ctrl;
    configure_write(REG_FRAME, frame);
    configure_write(REG_PILOT, pilot);
    configure_write(REG_LOOP, loop_value);
    configure_write(REG_NOISE, noise);
    configure_write(REG_CTRL, ctrl);
    if (ctrl[0]) begin
      link_mark();
    end
  endtask

  // Received words, the silence check and the pass count restart at each
  // link-up.
  task automatic link_mark();
    logic [31:0] passes;

    #300;
    ahb_read(REG_PASSES, passes);
    passes_at_link = passes;
    passes_previous = passes;
    pass_since_link = 1'b0;
    received_clear();
    silence = 1'b0;
    link_known = 1'b0;
    poll();
    if (status_seen[COEF_VALID]) begin
      error("COEF_VALID still set after a link-up");
    end
  endtask

  task automatic link_up();
    configure_write(REG_CTRL, ctrl_in_use | CTRL_LINK_EN);
    link_mark();
  endtask

  task automatic link_down();
    link_known = 1'b0;
    ahb_write(REG_CTRL, ctrl_in_use & ~CTRL_LINK_EN);
    expect_silence(400);
    wait_config();
    link_known = 1'b1;
    link_expected = 1'b0;
  endtask

  task automatic relink();
    link_down();
    #200;
    link_up();
  endtask

  // --------------------------------------------------------------------------
  // Traffic from the case files
  // --------------------------------------------------------------------------

  // The whole case as generated
  task automatic program_full();
    program_clear();
    program_add_all(0, case_lines);
  endtask

  // The first frame cut to a number of symbols, then the last frame. The
  // expected words of the last frame stay the same as long as the first pass
  // ends within the shortened first frame.
  task automatic program_short(input int symbols, input int last_data_symbols = 0);
    int last_words;

    last_words = case_lines - frame_start[frames - 1];
    if (last_data_symbols > 0) begin
      last_words = (n_train + last_data_symbols) * SYMBOL_WORDS;
    end
    program_clear();
    program_add_all(frame_start[0], symbols * SYMBOL_WORDS);
    program_add_all(frame_start[frames - 1], last_words);
  endtask

  // The first symbols of the first frame only
  task automatic program_head(input int symbols);
    program_clear();
    program_add_all(frame_start[0], symbols * SYMBOL_WORDS);
  endtask

  function automatic logic [31:0] frame_with_length(input int symbols);
    return {case_frame[31:8], 8'(symbols)};
  endfunction

  // Words sent, counted from the start of a program_short traffic, at the
  // start of a data symbol of the last frame.
  function automatic int last_frame_data_word(input int short_symbols, input int data_symbol);
    return (short_symbols + n_train + data_symbol) * SYMBOL_WORDS;
  endfunction

  `include "mrx_tb_runs.svh"

endmodule
