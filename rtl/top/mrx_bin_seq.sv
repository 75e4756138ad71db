// ----------------------------------------------------------------------------
// mrx_bin_seq.sv : joint pop, link states and bin counters
// ----------------------------------------------------------------------------

module mrx_bin_seq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cfg_load,
  input  logic            cfg_pass_req,
  input  logic            cfg_link_en,
  input  logic            cfg_mode_2x2,
  input  logic            cfg_loop_en,
  input  logic [7:0]      cfg_frame_len,
  input  logic [2:0]      cfg_n_train,
  input  logic [7:0]      cfg_frame_gap,
  input  logic [8:0]      cfg_pilot_offset,
  input  logic [8:0]      cfg_pilot_spacing,

  input  logic [3:0][5:0] fifo_level,
  input  logic [3:0]      fifo_start,
  input  logic [3:0]      sts_overflow,
  input  logic [3:0]      sts_align_err,
  input  logic [3:0]      sts_lane_reset,
  output logic [3:0]      fifo_pop,
  output logic [3:0]      fifo_frame,
  output logic [3:0]      lane_link,
  output logic [7:0]      lane_frame_gap,

  output logic            stream_req,
  output logic [8:0]      stream_bin,

  output logic            pilot_req,
  output logic            train_req,
  output logic [8:0]      train_bin,
  output logic [1:0]      train_column,
  output logic            train_block,
  output logic            train_flight,
  output logic            mode_2x2,

  output logic            pilot,
  output logic            pilot_last,
  output logic [3:0]      pilot_enable,

  output logic            meta_out,
  output logic            meta_header,
  output logic            meta_apply,
  output logic            meta_link,
  output logic [3:0]      lane_mask,

  input  logic            engine_busy,
  input  logic            engine_pass_start,
  input  logic            engine_pass_done,
  output logic            pass_req,

  output logic            sts_link_up,
  output logic            sts_coef_valid,
  output logic [15:0]     sts_passes,
  output logic [3:0]      evt_overflow,
  output logic [3:0]      evt_lane_reset,
  output logic            evt_align_err,

  output logic [3:0]      gate_lane,
  output logic            gate_stream,
  output logic            gate_store,
  output logic            gate_engine,
  output logic            gate_seq
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef enum logic [1:0] {
    LINK_DOWN    = 2'd0,
    LINK_ACQUIRE = 2'd1,
    LINK_RUN     = 2'd2
  } link_state_t;

  localparam int          LANES        = 4;
  localparam logic [5:0]  DRAIN_CYCLES = 6'd32;
  localparam logic [5:0]  LATE_LEVEL   = 6'd16;
  localparam logic [5:0]  REHUNT_CYCLES = 6'd32;
  localparam logic [8:0]  LAST_BIN     = 9'd511;
  localparam logic [8:0]  HEADER_BINS  = 9'd8;
  localparam int          TRAIN_DELAY  = 6;
  localparam int          PILOT_DELAY  = 6;
  localparam int          META_DELAY   = 10;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // link
  link_state_t            link_state;
  logic                   link_live;
  logic                   link_armed;
  logic                   link_pending;
  logic                   link_start;
  logic                   link_drop;
  logic [5:0]             drain_count;
  logic                   draining;
  logic [3:0]             loss_overflow;
  logic [3:0]             loss_align;
  logic [3:0]             loss_reset;
  logic                   loss;

  // settings taken at link-up
  logic [7:0]             frame_len;
  logic [2:0]             n_train;
  logic [8:0]             pilot_offset;
  logic [8:0]             pilot_spacing;

  // lane outputs, registered at the boundary
  logic [3:0]             holds_one;
  logic [3:0]             holds_two;
  logic [3:0]             pops_clear;
  logic [3:0]             level_zero;
  logic [3:0]             level_high;
  logic [3:0]             lane_start;
  logic [3:0]             lane_overflow;
  logic [3:0]             lane_align_err;
  logic [3:0]             lane_reset;

  // pops
  logic [3:0]             pop_previous;
  logic [3:0]             pop_earlier;
  logic [3:0][1:0]        in_flight;
  logic [3:0]             available;
  logic [3:0]             settled;
  logic [3:0]             empty;
  logic [3:0]             ready;
  logic [3:0]             late;
  logic [3:0]             rehunting;
  logic [3:0][5:0]        rehunt_count;
  logic [3:0]             rehunt_last;
  logic                   any_empty;
  logic                   acquiring;
  logic                   joint_ready;
  logic                   joint_pop;
  logic                   acquire_done;
  logic                   popping;

  // counters and classification of the next bin
  logic [8:0]             bin_count;
  logic [7:0]             symbol_count;
  logic [9:0]             pilot_next;
  logic [9:0]             pilot_after;
  logic                   symbol_end;
  logic                   frame_end;
  logic                   in_training;
  logic                   header_symbol;
  logic                   is_pilot;
  logic                   is_pilot_last;
  logic                   is_train_write;
  logic                   training_end;
  logic                   training_popped;

  // bin tags from the pop on
  logic                   tag_valid;
  logic [8:0]             tag_bin;
  logic                   tag_train;
  logic                   tag_pilot;
  logic                   tag_pilot_last;
  logic                   tag_out;
  logic                   tag_header;
  logic                   tag_apply;
  logic [1:0]             tag_column;
  logic [TRAIN_DELAY:1]   train_pipe;
  logic [TRAIN_DELAY:1][8:0] train_bin_pipe;
  logic [TRAIN_DELAY:1][1:0] train_column_pipe;
  logic [PILOT_DELAY:1]   pilot_pipe;
  logic [PILOT_DELAY:1]   pilot_last_pipe;
  logic [META_DELAY:1]    out_pipe;
  logic [META_DELAY:1]    header_pipe;
  logic [META_DELAY:1]    apply_pipe;

  // passes and coefficient valid
  logic                   pass_trigger;
  logic                   pass_arm;
  logic                   pass_wanted;
  logic                   pass_handoff;
  logic                   coef_armed;
  logic                   coef_counting;

  // ==========================================================================
  // Link state
  // ==========================================================================

  assign link_live = (link_state != LINK_DOWN);
  assign draining  = (drain_count != '0);

  assign loss_overflow = lane_overflow & lane_mask;
  assign loss_align    = lane_align_err & lane_mask;
  assign loss_reset    = lane_reset & lane_mask;
  assign loss          = |{loss_overflow, loss_align, loss_reset};

  assign link_drop  = link_live & (loss | (cfg_load & ~cfg_link_en));
  assign link_start = (link_state == LINK_DOWN) & link_pending & ~draining & ~cfg_load;

  // A link-up waits out the drain of the previous link, so every lane sees
  // cfg_link low long enough to empty its FIFO and restart its gap search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state   <= LINK_DOWN;
      link_armed   <= 1'b1;
      link_pending <= 1'b0;
      drain_count  <= DRAIN_CYCLES;
    end
    else begin
      if (link_drop) begin
        link_state <= LINK_DOWN;
      end
      else if (link_start) begin
        link_state <= LINK_ACQUIRE;
      end
      else if (acquire_done) begin
        link_state <= LINK_RUN;
      end

      if (cfg_load && !cfg_link_en) begin
        link_armed <= 1'b1;
      end
      else if (link_start) begin
        link_armed <= 1'b0;
      end

      if (cfg_load) begin
        link_pending <= cfg_link_en & link_armed & ~link_live;
      end
      else if (link_start) begin
        link_pending <= 1'b0;
      end

      if (link_drop) begin
        drain_count <= DRAIN_CYCLES;
      end
      else if (draining && !link_live) begin
        drain_count <= drain_count - 6'd1;
      end
    end
  end

  // settings of this link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_2x2  <= 1'b0;
      lane_mask <= 4'b1111;
    end
    else if (link_start) begin
      mode_2x2  <= cfg_mode_2x2;
      lane_mask <= cfg_mode_2x2 ? 4'b0011 : 4'b1111;
    end
  end

  always_ff @(posedge clk) begin
    if (link_start) begin
      frame_len      <= cfg_frame_len;
      n_train        <= cfg_n_train;
      lane_frame_gap <= cfg_frame_gap;
      pilot_offset   <= cfg_pilot_offset;
      pilot_spacing  <= cfg_pilot_spacing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_link    <= '0;
      pilot_enable <= '0;
      meta_link    <= 1'b0;
    end
    else begin
      if (link_drop) begin
        lane_link <= '0;
      end
      else if (link_start) begin
        lane_link <= cfg_mode_2x2 ? 4'b0011 : 4'b1111;
      end
      else begin
        lane_link <= (lane_link & ~late) | (lane_mask & rehunt_last);
      end
      pilot_enable <= lane_link & {LANES{cfg_loop_en}};
      meta_link    <= link_start;
    end
  end

  // ==========================================================================
  // Pops
  // ==========================================================================

  assign joint_ready  = &(available | ~lane_mask);
  assign joint_pop    = (link_state == LINK_RUN) & joint_ready & ~link_drop;
  assign acquire_done = (link_state == LINK_ACQUIRE) & &(ready | ~lane_mask) & ~link_drop;
  assign popping      = joint_pop | acquire_done;
  assign any_empty    = |(empty & lane_mask);
  assign acquiring    = (link_state == LINK_ACQUIRE) & ~acquire_done & ~link_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_pop     <= '0;
      fifo_frame   <= '0;
      pop_previous <= '0;
      pop_earlier  <= '0;
    end
    else begin
      pop_previous <= fifo_pop;
      pop_earlier  <= pop_previous;

      if (joint_pop) begin
        fifo_pop   <= lane_mask;
        fifo_frame <= lane_mask & {LANES{(bin_count == 9'd0) & (symbol_count == 8'd0)}};
      end
      else if (acquire_done) begin
        fifo_pop   <= lane_mask;
        fifo_frame <= lane_mask;
      end
      else begin
        fifo_pop   <= '0;
        fifo_frame <= '0;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane

    // The lane outputs are registered at the boundary, so the joint pop sees
    // each level one cycle late. fifo_level counts pops up to three cycles
    // back, so the pop at the pin and the two before it are taken off ahead
    // of the register, and the pop at the pin in the next cycle after it.
    assign in_flight[j] = 2'(fifo_pop[j]) + 2'(pop_previous[j]) + 2'(pop_earlier[j]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holds_one[j]      <= 1'b0;
        holds_two[j]      <= 1'b0;
        pops_clear[j]     <= 1'b0;
        level_zero[j]     <= 1'b0;
        level_high[j]     <= 1'b0;
        lane_start[j]     <= 1'b0;
        lane_overflow[j]  <= 1'b0;
        lane_align_err[j] <= 1'b0;
        lane_reset[j]     <= 1'b0;
      end
      else begin
        holds_one[j]      <= (fifo_level[j] > 6'(in_flight[j]));
        holds_two[j]      <= (fifo_level[j] > 6'(in_flight[j]) + 6'd1);
        pops_clear[j]     <= (in_flight[j] == 2'd0);
        level_zero[j]     <= (fifo_level[j] == 6'd0);
        level_high[j]     <= (fifo_level[j] > LATE_LEVEL);
        lane_start[j]     <= fifo_start[j];
        lane_overflow[j]  <= sts_overflow[j];
        lane_align_err[j] <= sts_align_err[j];
        lane_reset[j]     <= sts_lane_reset[j];
      end
    end

    assign available[j] = fifo_pop[j] ? holds_two[j] : holds_one[j];
    assign settled[j]   = pops_clear[j] & ~fifo_pop[j];
    assign empty[j]     = settled[j] & level_zero[j];
    assign ready[j]     = settled[j] & holds_one[j] & lane_start[j];

    // A lane with a flagged bin and more than 16 bins while another active
    // lane is empty caught an earlier frame. Its cfg_link drops for 32
    // cycles, long enough for its FIFO to flush one word a cycle, and it
    // then waits for the next frame gap like the others.
    assign late[j]      = acquiring & lane_mask[j] & ~rehunting[j] & ready[j]
                        & level_high[j] & any_empty;
    assign rehunting[j]   = (rehunt_count[j] != 6'd0);
    assign rehunt_last[j] = (rehunt_count[j] == 6'd1);

    always_ff @(posedge clk) begin
      if (!rst_n || link_start || link_drop) begin
        rehunt_count[j] <= 6'd0;
      end
      else if (late[j]) begin
        rehunt_count[j] <= REHUNT_CYCLES;
      end
      else if (rehunting[j]) begin
        rehunt_count[j] <= rehunt_count[j] - 6'd1;
      end
    end

  end

  // ==========================================================================
  // Bin, symbol and pilot counters
  // ==========================================================================

  assign symbol_end     = (bin_count == LAST_BIN);
  assign frame_end      = symbol_end & (symbol_count == frame_len - 8'd1);
  assign in_training    = (symbol_count < 8'(n_train));
  assign header_symbol  = (symbol_count == 8'(n_train));
  assign is_pilot       = ~in_training & ~pilot_next[9] & (bin_count == pilot_next[8:0]);
  assign is_pilot_last  = is_pilot & pilot_after[9];
  assign is_train_write = in_training & (~mode_2x2 | (symbol_count < 8'd2));
  assign training_end   = in_training & symbol_end & (symbol_count == 8'(n_train) - 8'd1);

  // The first joint pop leaves acquire at bin 0 of symbol 0.
  always_ff @(posedge clk) begin
    if (link_start) begin
      bin_count    <= '0;
      symbol_count <= '0;
      pilot_next   <= {1'b0, cfg_pilot_offset};
      pilot_after  <= 10'(cfg_pilot_offset) + 10'(cfg_pilot_spacing);
    end
    else if (popping) begin
      bin_count <= bin_count + 9'd1;
      if (symbol_end) begin
        symbol_count <= frame_end ? 8'd0 : symbol_count + 8'd1;
        pilot_next   <= {1'b0, pilot_offset};
        pilot_after  <= 10'(pilot_offset) + 10'(pilot_spacing);
      end
      else if (is_pilot) begin
        pilot_next  <= pilot_after;
        pilot_after <= pilot_after + 10'(pilot_spacing);
      end
    end
  end

  // ==========================================================================
  // Bin tags
  // ==========================================================================

  // Tags are aligned with fifo_pop, cycle 0 of the popped bin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid      <= 1'b0;
      tag_train      <= 1'b0;
      tag_pilot      <= 1'b0;
      tag_pilot_last <= 1'b0;
      tag_out        <= 1'b0;
      tag_header     <= 1'b0;
      tag_apply      <= 1'b0;
    end
    else begin
      tag_valid      <= popping;
      tag_train      <= popping & is_train_write;
      tag_pilot      <= popping & is_pilot;
      tag_pilot_last <= popping & is_pilot_last;
      tag_out        <= popping & ~in_training & sts_coef_valid;
      tag_header     <= popping & header_symbol & (bin_count < HEADER_BINS);
      tag_apply      <= popping & header_symbol & (bin_count == HEADER_BINS);
    end
  end

  always_ff @(posedge clk) begin
    if (popping) begin
      tag_bin    <= bin_count;
      tag_column <= symbol_count[1:0];
    end
  end

  // ==========================================================================
  // Store requests and delayed flags
  // ==========================================================================

  // Every valid and request bit clears at link-down, in the same cycle as
  // the pops.
  always_ff @(posedge clk) begin
    if (!rst_n || link_drop) begin
      stream_req      <= 1'b0;
      pilot_req       <= 1'b0;
      train_pipe      <= '0;
      pilot_pipe      <= '0;
      pilot_last_pipe <= '0;
      out_pipe        <= '0;
      header_pipe     <= '0;
      apply_pipe      <= '0;
    end
    else begin
      stream_req      <= tag_valid;
      pilot_req       <= tag_pilot;
      train_pipe      <= {train_pipe[TRAIN_DELAY-1:1], tag_train};
      pilot_pipe      <= {pilot_pipe[PILOT_DELAY-1:1], tag_pilot};
      pilot_last_pipe <= {pilot_last_pipe[PILOT_DELAY-1:1], tag_pilot_last};
      out_pipe        <= {out_pipe[META_DELAY-1:1], tag_out};
      header_pipe     <= {header_pipe[META_DELAY-1:1], tag_header};
      apply_pipe      <= {apply_pipe[META_DELAY-1:1], tag_apply};
    end
  end

  always_ff @(posedge clk) begin
    stream_bin        <= tag_bin;
    train_bin_pipe    <= {train_bin_pipe[TRAIN_DELAY-1:1], tag_bin};
    train_column_pipe <= {train_column_pipe[TRAIN_DELAY-1:1], tag_column};
  end

  assign train_req    = train_pipe[TRAIN_DELAY];
  assign train_bin    = train_bin_pipe[TRAIN_DELAY];
  assign train_column = train_column_pipe[TRAIN_DELAY];

  assign pilot      = pilot_pipe[PILOT_DELAY];
  assign pilot_last = pilot_last_pipe[PILOT_DELAY];

  assign meta_out    = out_pipe[META_DELAY];
  assign meta_header = header_pipe[META_DELAY];
  assign meta_apply  = apply_pipe[META_DELAY];

  // Engine reads wait from a frame's first training pop until its last
  // training write. They go on in the gap before that pop, which can last
  // as long as the lanes send nothing.
  always_ff @(posedge clk) begin
    if (!rst_n || link_start || link_drop) begin
      training_popped <= 1'b0;
    end
    else if (popping) begin
      training_popped <= in_training & ~training_end;
    end
  end

  assign train_flight = tag_train | |train_pipe;
  assign train_block  = training_popped | train_flight;

  // ==========================================================================
  // Engine passes
  // ==========================================================================

  assign pass_arm     = (joint_pop & training_end) | (link_start & (cfg_n_train == 3'd0));
  assign pass_trigger = pass_arm | cfg_pass_req;

  // The request waits one cycle in pass_wanted so that the engine's gate is
  // open when the pulse reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_wanted  <= 1'b0;
      pass_req     <= 1'b0;
      pass_handoff <= 1'b0;
    end
    else begin
      pass_req <= pass_wanted & ~pass_req;

      if (pass_trigger) begin
        pass_wanted <= 1'b1;
      end
      else if (pass_req) begin
        pass_wanted <= 1'b0;
      end

      if (pass_req) begin
        pass_handoff <= 1'b1;
      end
      else if (engine_busy) begin
        pass_handoff <= 1'b0;
      end
    end
  end

  // COEF_VALID rises at the end of the first pass that starts after a
  // training sequence of this link, or after a link-up without training.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_coef_valid <= 1'b0;
      coef_armed     <= 1'b0;
      coef_counting  <= 1'b0;
      sts_passes     <= '0;
    end
    else begin
      if (link_start) begin
        coef_armed <= (cfg_n_train == 3'd0);
      end
      else if (pass_arm) begin
        coef_armed <= 1'b1;
      end
      else if (engine_pass_start) begin
        coef_armed <= 1'b0;
      end

      if (link_start) begin
        coef_counting <= 1'b0;
      end
      else if (engine_pass_start) begin
        coef_counting <= coef_armed;
      end
      else if (engine_pass_done) begin
        coef_counting <= 1'b0;
      end

      if (link_start) begin
        sts_coef_valid <= 1'b0;
      end
      else if (engine_pass_done && coef_counting) begin
        sts_coef_valid <= 1'b1;
      end

      if (engine_pass_done) begin
        sts_passes <= sts_passes + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_link_up    <= 1'b0;
      evt_overflow   <= '0;
      evt_lane_reset <= '0;
      evt_align_err  <= 1'b0;
    end
    else begin
      sts_link_up    <= (link_state == LINK_RUN) & ~link_drop | acquire_done;
      evt_overflow   <= loss_overflow & {LANES{link_live}};
      evt_lane_reset <= loss_reset & {LANES{link_live}};
      evt_align_err  <= |loss_align & link_live;
    end
  end

  // ==========================================================================
  // Gate requests
  // ==========================================================================

  assign gate_lane   = lane_mask & {LANES{link_live | draining}};
  // The stream gates open in the cycle of link_start, so that the link-up
  // marker that leaves with it finds the combiner's clock running.
  assign gate_stream = link_live | draining | link_start;
  assign gate_store  = link_live | draining | pass_wanted | pass_req | pass_handoff | engine_busy;
  assign gate_engine = draining | pass_wanted | pass_req | pass_handoff | engine_busy;
  assign gate_seq    = link_live | draining | link_pending | gate_engine;

endmodule
