// ----------------------------------------------------------------------------
// mrx_tb_lane.svh : lane clocks and lane word drivers
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Case words and lane programs
  // --------------------------------------------------------------------------

  localparam int WORDS = 1 << 17;
  localparam int SEGMENTS = 8;

  logic [48:0] lane_words0 [WORDS];
  logic [48:0] lane_words1 [WORDS];
  logic [48:0] lane_words2 [WORDS];
  logic [48:0] lane_words3 [WORDS];

  function automatic logic [48:0] lane_word(input int j, input int position);
    case (j)
      0:       return lane_words0[position];
      1:       return lane_words1[position];
      2:       return lane_words2[position];
      default: return lane_words3[position];
    endcase
  endfunction

  // A program is a list of segments of the case file. A segment's gap is the
  // number of lane cycles with valid low before its first word, or -1 to
  // follow the frame rule (FRAME_GAP cycles before a flagged word).
  int      segment_first [4][SEGMENTS];
  int      segment_count [4][SEGMENTS];
  int      segment_gap   [4][SEGMENTS];
  int      segments      [4];

  int      frame_gap_cycles;
  int      symbol_gap_cycles;
  int      bubble_permille;
  int      bubble_seed;
  int      train_symbols;
  bit      timed;
  realtime schedule_start;
  real     symbol_ns;
  real     frame_extra_ns;

  // --------------------------------------------------------------------------
  // Lane state
  // --------------------------------------------------------------------------

  real     lane_period_ns [4];
  real     lane_phase_ns  [4];
  bit      lane_stopped   [4];
  bit      lane_running   [4];
  int      lane_segment   [4];
  int      lane_position  [4];
  int      lane_left      [4];
  int      lane_hold      [4];
  int      lane_frame_word[4];
  int      lane_sent      [4];
  bit      lane_due_wait  [4];
  realtime lane_due       [4];

  // Rotation of lane words (phase loop run): a fixed step from one word on,
  // a frequency offset from another, and a step with gain on the pilot bins
  // of one symbol only.
  bit      rotate_on      [4];
  int      rotate_from    [4];
  real     rotate_step    [4];
  int      drift_from     [4];
  real     drift_per_bin  [4];
  int      pilot_kick_first [4];
  int      pilot_kick_last  [4];
  real     pilot_kick_angle [4];
  real     pilot_kick_gain  [4];

  // The core cycle in which one watched word is written, for the phase loop
  // latency
  int      watch_word       [4];
  bit      watch_armed      [4];
  longint  watch_core_cycle [4];

  // Whole lane cycles added before the first word of a traffic
  int      lane_skew        [4];

  // --------------------------------------------------------------------------
  // Word shaping
  // --------------------------------------------------------------------------

  function automatic logic [23:0] rotate_bin(input logic [23:0] bin, input real angle, input real gain);
    real in_i;
    real in_q;
    real out_i;
    real out_q;
    int  result_i;
    int  result_q;

    in_i = real'($signed(bin[11:0]));
    in_q = real'($signed(bin[23:12]));
    out_i = gain * (in_i * $cos(angle) - in_q * $sin(angle));
    out_q = gain * (in_i * $sin(angle) + in_q * $cos(angle));
    result_i = $rtoi($floor(out_i + 0.5));
    result_q = $rtoi($floor(out_q + 0.5));
    result_i = (result_i > 2047) ? 2047 : (result_i < -2048) ? -2048 : result_i;
    result_q = (result_q > 2047) ? 2047 : (result_q < -2048) ? -2048 : result_q;
    return {12'(result_q), 12'(result_i)};
  endfunction

  function automatic bit is_pilot(input int bin);
    return bin >= pilot_offset && (bin - pilot_offset) % pilot_spacing == 0;
  endfunction

  function automatic logic [47:0] shaped_word(input int j, input int position);
    logic [47:0] word;
    logic [23:0] halves [2];
    real         angle;
    int          bin;

    word = lane_word(j, position)[47:0];
    if (!rotate_on[j]) begin
      return word;
    end
    halves[0] = word[23:0];
    halves[1] = word[47:24];
    for (int k = 0; k < 2; k++) begin
      bin = 2 * (position % 256) + k;
      if (position >= pilot_kick_first[j] && position <= pilot_kick_last[j] && is_pilot(bin)) begin
        halves[k] = rotate_bin(halves[k], pilot_kick_angle[j], pilot_kick_gain[j]);
      end
      angle = 0.0;
      if (position >= rotate_from[j]) begin
        angle = rotate_step[j];
      end
      if (position >= drift_from[j]) begin
        angle += drift_per_bin[j] * real'(2 * (position - drift_from[j]) + k);
      end
      if (angle != 0.0) begin
        halves[k] = rotate_bin(halves[k], angle, 1.0);
      end
    end
    return {halves[1], halves[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Gaps
  // --------------------------------------------------------------------------

  // Training bubbles are drawn from the word's position, so every lane makes
  // the same gaps and the lanes stay in step.
  function automatic int bubble(input int position, input int frame_word);
    int unsigned hash;

    if (bubble_permille == 0 || frame_word / 256 >= train_symbols) begin
      return 0;
    end
    hash = mix(bubble_seed, position);
    if (hash % 1000 >= bubble_permille) begin
      return 0;
    end
    if ((hash >> 12) % 16 == 0) begin
      return frame_gap_cycles - 1;
    end
    return 1 + (hash >> 16) % 4;
  endfunction

  function automatic int next_frame_word(input int j, input int position);
    return lane_word(j, position)[48] ? 0 : lane_frame_word[j] + 1;
  endfunction

  task automatic lane_next_gap(input int j, input bit segment_start);
    int frame_word;

    frame_word = next_frame_word(j, lane_position[j]);
    if (segment_start && segment_gap[j][lane_segment[j]] >= 0) begin
      lane_hold[j] = segment_gap[j][lane_segment[j]];
    end else if (lane_word(j, lane_position[j])[48]) begin
      lane_hold[j] = frame_gap_cycles;
    end else if (frame_word % 256 == 0 && symbol_gap_cycles > 0) begin
      lane_hold[j] = symbol_gap_cycles;
    end else begin
      lane_hold[j] = bubble(lane_position[j], frame_word);
    end

    lane_due_wait[j] = 1'b0;
    if (timed && frame_word % 256 == 0) begin
      lane_due_wait[j] = 1'b1;
      lane_due[j] += symbol_ns;
      if (frame_word == 0) begin
        lane_due[j] += frame_extra_ns;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Program control
  // --------------------------------------------------------------------------

  task automatic program_clear();
    for (int j = 0; j < 4; j++) begin
      segments[j] = 0;
    end
  endtask

  task automatic program_add(input int j, input int first, input int count, input int gap = -1);
    segment_first[j][segments[j]] = first;
    segment_count[j][segments[j]] = count;
    segment_gap[j][segments[j]] = gap;
    segments[j]++;
  endtask

  task automatic program_add_all(input int first, input int count, input int gap = -1);
    for (int j = 0; j < lanes; j++) begin
      program_add(j, first, count, gap);
    end
  endtask

  // Each lane starts at its next edge. Words before the first flagged one
  // count as outside any frame, so they get no training bubbles.
  task automatic traffic_start();
    for (int j = 0; j < lanes; j++) begin
      if (segments[j] == 0) begin
        continue;
      end
      lane_segment[j] = 0;
      lane_position[j] = segment_first[j][0];
      lane_left[j] = segment_count[j][0];
      lane_frame_word[j] = (1 << 20) - 1;
      lane_sent[j] = 0;
      lane_next_gap(j, 1'b1);
      lane_hold[j] += lane_skew[j];
      if (timed) begin
        lane_due[j] = schedule_start;
        lane_due_wait[j] = 1'b1;
      end
      lane_running[j] = 1'b1;
    end
  endtask

  function automatic bit traffic_done();
    return !(lane_running[0] || lane_running[1] || lane_running[2] || lane_running[3]);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and drivers
  // --------------------------------------------------------------------------

  // A stopped clock rests low from the end of its current cycle. It runs
  // again at a new phase, with its edges 40 ps or more from the core edges.
  function automatic realtime lane_restart_time();
    realtime start;
    real     remainder;

    do begin
      start = $realtime + core_period_ns * (1.0 + 2.0 * random_real());
      remainder = start - core_period_ns * $floor(start / core_period_ns);
    end while (remainder < 0.04 || remainder > core_period_ns - 0.04);
    return start;
  endfunction

  for (genvar j = 0; j < 4; j++) begin : lane
    initial begin : clock
      realtime edge_time;

      clk_lane[j] = 1'b0;
      wait (clocks_on);
      edge_time = lane_phase_ns[j];
      #(edge_time - $realtime);
      forever begin
        clk_lane[j] = 1'b1;
        edge_time += lane_period_ns[j] / 2.0;
        #(edge_time - $realtime);
        clk_lane[j] = 1'b0;
        edge_time += lane_period_ns[j] / 2.0;
        #(edge_time - $realtime);
        if (lane_stopped[j]) begin
          wait (!lane_stopped[j]);
          edge_time = lane_restart_time();
          #(edge_time - $realtime);
        end
      end
    end

    // Outside a word the data pins carry random values, which the lane must
    // not store.
    always @(posedge clk_lane[j]) begin
      bit segment_start;

      if (watch_armed[j]) begin
        watch_core_cycle[j] = core_cycle;
        watch_armed[j] = 1'b0;
      end

      if (!lane_running[j] || lane_hold[j] > 0 || (lane_due_wait[j] && $realtime < lane_due[j])) begin
        lane_valid[j] <= 1'b0;
        lane_data[j] <= {random_next(), 16'(random_next())};
        if (lane_running[j] && lane_hold[j] > 0) begin
          lane_hold[j]--;
        end
      end else begin
        lane_valid[j] <= 1'b1;
        lane_data[j] <= shaped_word(j, lane_position[j]);
        if (lane_position[j] == watch_word[j]) begin
          watch_armed[j] = 1'b1;
        end
        lane_frame_word[j] = next_frame_word(j, lane_position[j]);
        lane_sent[j]++;
        lane_position[j]++;
        lane_left[j]--;
        segment_start = 1'b0;
        if (lane_left[j] == 0) begin
          lane_segment[j]++;
          segment_start = 1'b1;
          if (lane_segment[j] < segments[j]) begin
            lane_position[j] = segment_first[j][lane_segment[j]];
            lane_left[j] = segment_count[j][lane_segment[j]];
          end else begin
            lane_running[j] = 1'b0;
          end
        end
        if (lane_running[j]) begin
          lane_next_gap(j, segment_start);
        end
      end
    end
  end
