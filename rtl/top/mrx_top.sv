// ----------------------------------------------------------------------------
// mrx_top.sv : top level, lanes, stores, gates and control
// ----------------------------------------------------------------------------

module mrx_top #(
  parameter int INV_MACS = 1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_lane0,
  input  logic        rst_lane0_n,
  input  logic [47:0] lane0_data,
  input  logic        lane0_valid,
  input  logic        clk_lane1,
  input  logic        rst_lane1_n,
  input  logic [47:0] lane1_data,
  input  logic        lane1_valid,
  input  logic        clk_lane2,
  input  logic        rst_lane2_n,
  input  logic [47:0] lane2_data,
  input  logic        lane2_valid,
  input  logic        clk_lane3,
  input  logic        rst_lane3_n,
  input  logic [47:0] lane3_data,
  input  logic        lane3_valid,

  output logic [39:0] llr0_data,
  output logic        llr0_valid,
  output logic [39:0] llr1_data,
  output logic        llr1_valid,
  output logic [39:0] llr2_data,
  output logic        llr2_valid,
  output logic [39:0] llr3_data,
  output logic        llr3_valid,

  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  // The top's own chains, 16 and up, are stitched in implementation.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  localparam logic [5:0] LANE_HOLD_CYCLES = 6'd40;
  localparam logic [2:0] CORE_HOLD_CYCLES = 3'd4;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // resets
  logic                  core_rst_sync_n;
  logic                  rst_top_q;
  logic [3:0]            rst_lane_q;
  logic                  rst_seq_q;
  logic                  rst_coef_q;
  logic                  rst_chan_q;
  logic                  rst_engine_q;
  logic                  rst_pilot_q;
  logic                  rst_comb_q;
  logic                  rst_cfg_q;
  logic [2:0]            core_hold_count;
  logic                  core_gates_open;

  // lane resets seen on clk_core
  logic [3:0]            rst_lane_port_n;
  logic [3:0]            lane_reset_seen_n;
  logic [3:0][5:0]       lane_hold_count;
  logic [3:0]            lane_hold;

  // regional clocks and their enables
  logic [3:0]            clk_lane_core;
  logic                  clk_coef;
  logic                  clk_chan;
  logic                  clk_engine;
  logic                  clk_pilot;
  logic                  clk_comb;
  logic                  clk_seq;
  logic [3:0]            gate_enable_lane;
  logic                  gate_enable_coef;
  logic                  gate_enable_chan;
  logic                  gate_enable_engine;
  logic                  gate_enable_pilot;
  logic                  gate_enable_comb;
  logic                  gate_enable_seq;

  // gate requests
  logic [3:0]            gate_lane;
  logic                  gate_stream;
  logic                  gate_store;
  logic                  gate_engine;
  logic                  gate_seq;

  // fabric registers to the configuration transfer
  logic                  rst_fab_sync_n;
  logic                  reg_link_en;
  logic                  reg_mode_2x2;
  logic                  reg_loop_en;
  logic [7:0]            reg_frame_len;
  logic [2:0]            reg_n_train;
  logic [7:0]            reg_frame_gap;
  logic [8:0]            reg_pilot_offset;
  logic [8:0]            reg_pilot_spacing;
  logic [3:0]            reg_kp_shift;
  logic [3:0]            reg_ki_shift;
  logic [15:0]           reg_sigma2;
  logic                  reg_config_written;
  logic                  reg_pass_written;
  logic                  reg_dbg_write;
  logic                  reg_dbg_store;
  logic [3:0]            reg_dbg_macro;
  logic [7:0]            reg_dbg_row;
  logic [127:0]          reg_dbg_data;
  logic                  reg_dbg_start;
  logic                  reg_dbg_abort;
  logic                  fab_core_reset;
  logic                  fab_cfg_busy;
  logic                  fab_dbg_idle;
  logic                  fab_dbg_complete;
  logic [127:0]          fab_dbg_rdata;
  logic                  fab_link_up;
  logic                  fab_coef_valid;
  logic                  fab_engine_busy;
  logic [15:0]           fab_passes;
  logic [12:0]           fab_events;

  // configuration
  logic                  cfg_link_en;
  logic                  cfg_mode_2x2;
  logic                  cfg_loop_en;
  logic [7:0]            cfg_frame_len;
  logic [2:0]            cfg_n_train;
  logic [7:0]            cfg_frame_gap;
  logic [8:0]            cfg_pilot_offset;
  logic [8:0]            cfg_pilot_spacing;
  logic [3:0]            cfg_kp_shift;
  logic [3:0]            cfg_ki_shift;
  logic [15:0]           cfg_sigma2;
  logic                  cfg_load;
  logic                  cfg_pass_req;
  logic                  cfg_load_q;
  logic                  cfg_pass_req_q;

  // status and events
  logic                  sts_link_up;
  logic                  sts_coef_valid;
  logic [15:0]           sts_passes;
  logic [3:0]            evt_overflow;
  logic [3:0]            evt_lane_reset;
  logic                  evt_align_err;
  logic [3:0]            evt_hdr_err;

  // debug access
  logic                  dbg_valid;
  logic                  dbg_write;
  logic                  dbg_store;
  logic [3:0]            dbg_macro;
  logic [7:0]            dbg_row;
  logic [127:0]          dbg_wdata;
  logic                  dbg_done;
  logic [127:0]          dbg_rdata;
  logic                  coef_dbg_done;
  logic [63:0]           coef_dbg_rdata;
  logic                  chan_dbg_done;
  logic [127:0]          chan_dbg_rdata;

  // lane pins
  logic [3:0][5:0]       fifo_level;
  logic [3:0]            fifo_start;
  logic [3:0]            fifo_pop;
  logic [3:0]            fifo_frame;
  logic [3:0][27:0]      derot_data;
  logic [3:0]            derot_valid;
  logic [3:0][127:0]     psum_data;
  logic [3:0]            psum_valid;
  logic [3:0][15:0]      perr_data;
  logic [3:0]            perr_valid;
  logic [3:0]            lane_link;
  logic [7:0]            lane_frame_gap;
  logic [3:0]            sts_overflow;
  logic [3:0]            sts_align_err;
  logic [3:0]            sts_lane_reset;
  logic [3:0][3:0]       lane_scan_out;

  // sequencer
  logic                  stream_req;
  logic [8:0]            stream_bin;
  logic                  pilot_req;
  logic                  train_req;
  logic [8:0]            train_bin;
  logic [1:0]            train_column;
  logic                  train_block;
  logic                  train_flight;
  logic                  mode_2x2;
  logic                  pilot;
  logic                  pilot_last;
  logic [3:0]            pilot_enable;
  logic                  meta_out;
  logic                  meta_header;
  logic                  meta_apply;
  logic                  meta_link;
  logic [3:0]            lane_mask;

  // stores
  logic [319:0]          coef_data;
  logic [3:0][79:0]      coef_lane;
  logic [3:0][27:0]      train_input;
  logic [3:0][27:0]      expected;

  // engine
  logic                  engine_busy;
  logic                  engine_pass_start;
  logic                  engine_pass_done;
  logic                  pass_req;
  logic                  engine_rd_req;
  logic [8:0]            engine_rd_bin;
  logic                  engine_rd_valid;
  logic [383:0]          engine_rd_data;
  logic                  engine_wr_req;
  logic [8:0]            engine_wr_bin;
  logic [319:0]          engine_wr_data;
  logic                  engine_wr_ack;

  // combiner to demapper
  logic [3:0][35:0]      z_data;
  logic [3:0]            z_valid;
  logic                  z_header;
  logic                  z_apply;
  logic                  z_link;
  logic [3:0][39:0]      llr_data;
  logic [3:0]            llr_valid;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Every top unit and each lane's core_rst_n see the synchronised reset
  // after two registers, counting the one inside the lane.
  mrx_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_top_q  <= core_rst_sync_n;
    rst_lane_q <= {4{core_rst_sync_n}};
  end

  // The units behind the regional gates take the reset two or three
  // registers after core_rst_sync_n, so every gate stays open from the
  // reset until four cycles after its release. A reset of one cycle then
  // reaches each unit with its gate open, and so does its release. The
  // sequencer leaves reset draining, and the drain holds the gates on.
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n)            core_hold_count <= CORE_HOLD_CYCLES;
    else if (core_hold_count != '0) core_hold_count <= core_hold_count - 3'd1;
  end

  assign core_gates_open = ~core_rst_sync_n | (core_hold_count != '0);

  always_ff @(posedge clk_core) begin
    rst_seq_q    <= rst_top_q;
    rst_coef_q   <= rst_top_q;
    rst_chan_q   <= rst_top_q;
    rst_engine_q <= rst_top_q;
    rst_pilot_q  <= rst_top_q;
    rst_comb_q   <= rst_top_q;
    rst_cfg_q    <= rst_top_q;
  end

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  // A debug access opens its store's gate for as long as dbg_valid is held.
  // The load and pass pulses open the sequencer's gate, and reach the
  // sequencer one cycle later, once its clock runs. Each gate has an enable
  // flop of its own, placed beside it, so equal enables (lanes 0 and 1, pilot
  // and combiner) are kept apart through synthesis.
  for (genvar j = 0; j < 4; j++) begin : g_lane_enable
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (core_gates_open) gate_enable_lane[j] <= 1'b1;
      else                 gate_enable_lane[j] <= gate_lane[j] | lane_hold[j] | sts_lane_reset[j];
    end
  end

  // A lane reset holds its lane's gate open from the time clk_core sees it
  // until 40 cycles after its release. The FIFO's read side learns of the
  // write side's reset and release only on that clock, and the write side
  // takes about 16 core cycles to leave reset. While the read side sees the
  // write side in reset (sts_lane_reset) the gate stays open as well, so a
  // write side whose clk_lane stopped before it left reset, after a lane or
  // a core reset, is seen to leave it once that clock runs again.
  assign rst_lane_port_n = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};

  for (genvar j = 0; j < 4; j++) begin : g_lane_hold
    mrx_reset_sync u_lane_reset_watch (
      .clk         (clk_core),
      .rst_async_n (rst_lane_port_n[j]),
      .rst_sync_n  (lane_reset_seen_n[j])
    );

    always_ff @(posedge clk_core) begin
      if (!core_rst_sync_n) begin
        lane_hold_count[j] <= 6'd0;
      end
      else if (!lane_reset_seen_n[j]) begin
        lane_hold_count[j] <= LANE_HOLD_CYCLES;
      end
      else if (lane_hold[j]) begin
        lane_hold_count[j] <= lane_hold_count[j] - 6'd1;
      end
    end

    assign lane_hold[j] = (lane_hold_count[j] != 6'd0);
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_gates_open) gate_enable_coef <= 1'b1;
    else                 gate_enable_coef <= gate_store | (dbg_valid & ~dbg_store);
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_gates_open) gate_enable_chan <= 1'b1;
    else                 gate_enable_chan <= gate_store | (dbg_valid & dbg_store);
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_gates_open) gate_enable_engine <= 1'b1;
    else                 gate_enable_engine <= gate_engine;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_gates_open) gate_enable_pilot <= 1'b1;
    else                 gate_enable_pilot <= gate_stream;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_gates_open) gate_enable_comb <= 1'b1;
    else                 gate_enable_comb <= gate_stream;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_gates_open) gate_enable_seq <= 1'b1;
    else                 gate_enable_seq <= gate_seq | cfg_load | cfg_pass_req | cfg_load_q | cfg_pass_req_q;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_cfg_q) begin
      cfg_load_q     <= 1'b0;
      cfg_pass_req_q <= 1'b0;
    end
    else begin
      cfg_load_q     <= cfg_load;
      cfg_pass_req_q <= cfg_pass_req;
    end
  end

  mrx_clock_gate u_gate_lane0 (
    .clk_in      (clk_core),
    .enable      (gate_enable_lane[0]),
    .test_enable (scan_en),
    .clk_out     (clk_lane_core[0])
  );

  mrx_clock_gate u_gate_lane1 (
    .clk_in      (clk_core),
    .enable      (gate_enable_lane[1]),
    .test_enable (scan_en),
    .clk_out     (clk_lane_core[1])
  );

  mrx_clock_gate u_gate_lane2 (
    .clk_in      (clk_core),
    .enable      (gate_enable_lane[2]),
    .test_enable (scan_en),
    .clk_out     (clk_lane_core[2])
  );

  mrx_clock_gate u_gate_lane3 (
    .clk_in      (clk_core),
    .enable      (gate_enable_lane[3]),
    .test_enable (scan_en),
    .clk_out     (clk_lane_core[3])
  );

  mrx_clock_gate u_gate_coef (
    .clk_in      (clk_core),
    .enable      (gate_enable_coef),
    .test_enable (scan_en),
    .clk_out     (clk_coef)
  );

  mrx_clock_gate u_gate_chan (
    .clk_in      (clk_core),
    .enable      (gate_enable_chan),
    .test_enable (scan_en),
    .clk_out     (clk_chan)
  );

  mrx_clock_gate u_gate_engine (
    .clk_in      (clk_core),
    .enable      (gate_enable_engine),
    .test_enable (scan_en),
    .clk_out     (clk_engine)
  );

  mrx_clock_gate u_gate_pilot (
    .clk_in      (clk_core),
    .enable      (gate_enable_pilot),
    .test_enable (scan_en),
    .clk_out     (clk_pilot)
  );

  mrx_clock_gate u_gate_comb (
    .clk_in      (clk_core),
    .enable      (gate_enable_comb),
    .test_enable (scan_en),
    .clk_out     (clk_comb)
  );

  mrx_clock_gate u_gate_seq (
    .clk_in      (clk_core),
    .enable      (gate_enable_seq),
    .test_enable (scan_en),
    .clk_out     (clk_seq)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  mrx_ctrl_regs u_ctrl_regs (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .rst_fab_sync_n     (rst_fab_sync_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .reg_link_en        (reg_link_en),
    .reg_mode_2x2       (reg_mode_2x2),
    .reg_loop_en        (reg_loop_en),
    .reg_frame_len      (reg_frame_len),
    .reg_n_train        (reg_n_train),
    .reg_frame_gap      (reg_frame_gap),
    .reg_pilot_offset   (reg_pilot_offset),
    .reg_pilot_spacing  (reg_pilot_spacing),
    .reg_kp_shift       (reg_kp_shift),
    .reg_ki_shift       (reg_ki_shift),
    .reg_sigma2         (reg_sigma2),
    .reg_config_written (reg_config_written),
    .reg_pass_written   (reg_pass_written),
    .reg_dbg_write      (reg_dbg_write),
    .reg_dbg_store      (reg_dbg_store),
    .reg_dbg_macro      (reg_dbg_macro),
    .reg_dbg_row        (reg_dbg_row),
    .reg_dbg_data       (reg_dbg_data),
    .reg_dbg_start      (reg_dbg_start),
    .reg_dbg_abort      (reg_dbg_abort),
    .fab_core_reset     (fab_core_reset),
    .fab_cfg_busy       (fab_cfg_busy),
    .fab_dbg_idle       (fab_dbg_idle),
    .fab_dbg_complete   (fab_dbg_complete),
    .fab_dbg_rdata      (fab_dbg_rdata),
    .fab_link_up        (fab_link_up),
    .fab_coef_valid     (fab_coef_valid),
    .fab_engine_busy    (fab_engine_busy),
    .fab_passes         (fab_passes),
    .fab_events         (fab_events)
  );

  mrx_cfg_sync u_cfg_sync (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_sync_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_cfg_q),
    .reg_link_en        (reg_link_en),
    .reg_mode_2x2       (reg_mode_2x2),
    .reg_loop_en        (reg_loop_en),
    .reg_frame_len      (reg_frame_len),
    .reg_n_train        (reg_n_train),
    .reg_frame_gap      (reg_frame_gap),
    .reg_pilot_offset   (reg_pilot_offset),
    .reg_pilot_spacing  (reg_pilot_spacing),
    .reg_kp_shift       (reg_kp_shift),
    .reg_ki_shift       (reg_ki_shift),
    .reg_sigma2         (reg_sigma2),
    .reg_config_written (reg_config_written),
    .reg_pass_written   (reg_pass_written),
    .reg_dbg_write      (reg_dbg_write),
    .reg_dbg_store      (reg_dbg_store),
    .reg_dbg_macro      (reg_dbg_macro),
    .reg_dbg_row        (reg_dbg_row),
    .reg_dbg_data       (reg_dbg_data),
    .reg_dbg_start      (reg_dbg_start),
    .reg_dbg_abort      (reg_dbg_abort),
    .fab_core_reset     (fab_core_reset),
    .fab_cfg_busy       (fab_cfg_busy),
    .fab_dbg_idle       (fab_dbg_idle),
    .fab_dbg_complete   (fab_dbg_complete),
    .fab_dbg_rdata      (fab_dbg_rdata),
    .fab_link_up        (fab_link_up),
    .fab_coef_valid     (fab_coef_valid),
    .fab_engine_busy    (fab_engine_busy),
    .fab_passes         (fab_passes),
    .fab_events         (fab_events),
    .cfg_link_en        (cfg_link_en),
    .cfg_mode_2x2       (cfg_mode_2x2),
    .cfg_loop_en        (cfg_loop_en),
    .cfg_frame_len      (cfg_frame_len),
    .cfg_n_train        (cfg_n_train),
    .cfg_frame_gap      (cfg_frame_gap),
    .cfg_pilot_offset   (cfg_pilot_offset),
    .cfg_pilot_spacing  (cfg_pilot_spacing),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_sigma2         (cfg_sigma2),
    .cfg_load           (cfg_load),
    .cfg_pass_req       (cfg_pass_req),
    .sts_link_up        (sts_link_up),
    .sts_coef_valid     (sts_coef_valid),
    .sts_engine_busy    (engine_busy),
    .sts_passes         (sts_passes),
    .evt_overflow       (evt_overflow),
    .evt_lane_reset     (evt_lane_reset),
    .evt_align_err      (evt_align_err),
    .evt_hdr_err        (evt_hdr_err),
    .dbg_valid          (dbg_valid),
    .dbg_write          (dbg_write),
    .dbg_store          (dbg_store),
    .dbg_macro          (dbg_macro),
    .dbg_row            (dbg_row),
    .dbg_wdata          (dbg_wdata),
    .dbg_done           (dbg_done),
    .dbg_rdata          (dbg_rdata)
  );

  assign dbg_done  = coef_dbg_done | chan_dbg_done;
  assign dbg_rdata = dbg_store ? chan_dbg_rdata : {64'd0, coef_dbg_rdata};

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  mrx_bin_seq u_bin_seq (
    .clk               (clk_seq),
    .rst_n             (rst_seq_q),
    .cfg_load          (cfg_load_q),
    .cfg_pass_req      (cfg_pass_req_q),
    .cfg_link_en       (cfg_link_en),
    .cfg_mode_2x2      (cfg_mode_2x2),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_frame_len     (cfg_frame_len),
    .cfg_n_train       (cfg_n_train),
    .cfg_frame_gap     (cfg_frame_gap),
    .cfg_pilot_offset  (cfg_pilot_offset),
    .cfg_pilot_spacing (cfg_pilot_spacing),
    .fifo_level        (fifo_level),
    .fifo_start        (fifo_start),
    .sts_overflow      (sts_overflow),
    .sts_align_err     (sts_align_err),
    .sts_lane_reset    (sts_lane_reset),
    .fifo_pop          (fifo_pop),
    .fifo_frame        (fifo_frame),
    .lane_link         (lane_link),
    .lane_frame_gap    (lane_frame_gap),
    .stream_req        (stream_req),
    .stream_bin        (stream_bin),
    .pilot_req         (pilot_req),
    .train_req         (train_req),
    .train_bin         (train_bin),
    .train_column      (train_column),
    .train_block       (train_block),
    .train_flight      (train_flight),
    .mode_2x2          (mode_2x2),
    .pilot             (pilot),
    .pilot_last        (pilot_last),
    .pilot_enable      (pilot_enable),
    .meta_out          (meta_out),
    .meta_header       (meta_header),
    .meta_apply        (meta_apply),
    .meta_link         (meta_link),
    .lane_mask         (lane_mask),
    .engine_busy       (engine_busy),
    .engine_pass_start (engine_pass_start),
    .engine_pass_done  (engine_pass_done),
    .pass_req          (pass_req),
    .sts_link_up       (sts_link_up),
    .sts_coef_valid    (sts_coef_valid),
    .sts_passes        (sts_passes),
    .evt_overflow      (evt_overflow),
    .evt_lane_reset    (evt_lane_reset),
    .evt_align_err     (evt_align_err),
    .gate_lane         (gate_lane),
    .gate_stream       (gate_stream),
    .gate_store        (gate_store),
    .gate_engine       (gate_engine),
    .gate_seq          (gate_seq)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  mrx_lane u_lane0 (
    .clk_lane       (clk_lane0),
    .rst_lane_n     (rst_lane0_n),
    .lane_data      (lane0_data),
    .lane_valid     (lane0_valid),
    .clk_core       (clk_lane_core[0]),
    .core_rst_n     (rst_lane_q[0]),
    .fifo_level     (fifo_level[0]),
    .fifo_start     (fifo_start[0]),
    .fifo_pop       (fifo_pop[0]),
    .fifo_frame     (fifo_frame[0]),
    .coef_data      (coef_lane[0]),
    .derot_data     (derot_data[0]),
    .derot_valid    (derot_valid[0]),
    .psum_data      (psum_data[0]),
    .psum_valid     (psum_valid[0]),
    .perr_data      (perr_data[0]),
    .perr_valid     (perr_valid[0]),
    .cfg_link       (lane_link[0]),
    .cfg_frame_gap  (lane_frame_gap),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .sts_overflow   (sts_overflow[0]),
    .sts_align_err  (sts_align_err[0]),
    .sts_lane_reset (sts_lane_reset[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[0])
  );

  mrx_lane u_lane1 (
    .clk_lane       (clk_lane1),
    .rst_lane_n     (rst_lane1_n),
    .lane_data      (lane1_data),
    .lane_valid     (lane1_valid),
    .clk_core       (clk_lane_core[1]),
    .core_rst_n     (rst_lane_q[1]),
    .fifo_level     (fifo_level[1]),
    .fifo_start     (fifo_start[1]),
    .fifo_pop       (fifo_pop[1]),
    .fifo_frame     (fifo_frame[1]),
    .coef_data      (coef_lane[1]),
    .derot_data     (derot_data[1]),
    .derot_valid    (derot_valid[1]),
    .psum_data      (psum_data[1]),
    .psum_valid     (psum_valid[1]),
    .perr_data      (perr_data[1]),
    .perr_valid     (perr_valid[1]),
    .cfg_link       (lane_link[1]),
    .cfg_frame_gap  (lane_frame_gap),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .sts_overflow   (sts_overflow[1]),
    .sts_align_err  (sts_align_err[1]),
    .sts_lane_reset (sts_lane_reset[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[1])
  );

  mrx_lane u_lane2 (
    .clk_lane       (clk_lane2),
    .rst_lane_n     (rst_lane2_n),
    .lane_data      (lane2_data),
    .lane_valid     (lane2_valid),
    .clk_core       (clk_lane_core[2]),
    .core_rst_n     (rst_lane_q[2]),
    .fifo_level     (fifo_level[2]),
    .fifo_start     (fifo_start[2]),
    .fifo_pop       (fifo_pop[2]),
    .fifo_frame     (fifo_frame[2]),
    .coef_data      (coef_lane[2]),
    .derot_data     (derot_data[2]),
    .derot_valid    (derot_valid[2]),
    .psum_data      (psum_data[2]),
    .psum_valid     (psum_valid[2]),
    .perr_data      (perr_data[2]),
    .perr_valid     (perr_valid[2]),
    .cfg_link       (lane_link[2]),
    .cfg_frame_gap  (lane_frame_gap),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .sts_overflow   (sts_overflow[2]),
    .sts_align_err  (sts_align_err[2]),
    .sts_lane_reset (sts_lane_reset[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (lane_scan_out[2])
  );

  mrx_lane u_lane3 (
    .clk_lane       (clk_lane3),
    .rst_lane_n     (rst_lane3_n),
    .lane_data      (lane3_data),
    .lane_valid     (lane3_valid),
    .clk_core       (clk_lane_core[3]),
    .core_rst_n     (rst_lane_q[3]),
    .fifo_level     (fifo_level[3]),
    .fifo_start     (fifo_start[3]),
    .fifo_pop       (fifo_pop[3]),
    .fifo_frame     (fifo_frame[3]),
    .coef_data      (coef_lane[3]),
    .derot_data     (derot_data[3]),
    .derot_valid    (derot_valid[3]),
    .psum_data      (psum_data[3]),
    .psum_valid     (psum_valid[3]),
    .perr_data      (perr_data[3]),
    .perr_valid     (perr_valid[3]),
    .cfg_link       (lane_link[3]),
    .cfg_frame_gap  (lane_frame_gap),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .sts_overflow   (sts_overflow[3]),
    .sts_align_err  (sts_align_err[3]),
    .sts_lane_reset (sts_lane_reset[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (lane_scan_out[3])
  );

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  mrx_coef_store u_coef_store (
    .clk          (clk_coef),
    .rst_n        (rst_coef_q),
    .stream_req   (stream_req),
    .stream_bin   (stream_bin),
    .stream_data  (coef_data),
    .wr_req       (engine_wr_req),
    .wr_bin       (engine_wr_bin),
    .wr_data      (engine_wr_data),
    .wr_ack       (engine_wr_ack),
    .dbg_valid    (dbg_valid),
    .dbg_write    (dbg_write),
    .dbg_store    (dbg_store),
    .dbg_macro    (dbg_macro),
    .dbg_row      (dbg_row),
    .dbg_wdata    (dbg_wdata[63:0]),
    .dbg_done     (coef_dbg_done),
    .dbg_rdata    (coef_dbg_rdata)
  );

  // lane-channel registers, coefficient word at the lane pins in cycle 5
  always_ff @(posedge clk_coef) begin
    coef_lane <= coef_data;
  end

  // ==========================================================================
  // Channel store and pilot stages
  // ==========================================================================

  // lane-channel registers, derotated bins for the training estimate
  always_ff @(posedge clk_chan) begin
    train_input <= derot_data;
  end

  mrx_chan_store u_chan_store (
    .clk            (clk_chan),
    .rst_n          (rst_chan_q),
    .mode_2x2       (mode_2x2),
    .train_req      (train_req),
    .train_bin      (train_bin),
    .train_column   (train_column),
    .derot_data     (train_input),
    .pilot_req      (pilot_req),
    .pilot_bin      (stream_bin),
    .expected       (expected),
    .train_block    (train_block),
    .train_flight   (train_flight),
    .rd_req         (engine_rd_req),
    .rd_bin         (engine_rd_bin),
    .rd_valid       (engine_rd_valid),
    .rd_data        (engine_rd_data),
    .dbg_valid      (dbg_valid),
    .dbg_write      (dbg_write),
    .dbg_store      (dbg_store),
    .dbg_macro      (dbg_macro),
    .dbg_row        (dbg_row),
    .dbg_wdata      (dbg_wdata),
    .dbg_done       (chan_dbg_done),
    .dbg_rdata      (chan_dbg_rdata)
  );

  mrx_pilot_det u_pilot_det0 (
    .clk         (clk_pilot),
    .rst_n       (rst_pilot_q),
    .derot_data  (derot_data[0]),
    .derot_valid (derot_valid[0]),
    .expected    (expected[0]),
    .pilot       (pilot),
    .pilot_last  (pilot_last),
    .enable      (pilot_enable[0]),
    .perr_data   (perr_data[0]),
    .perr_valid  (perr_valid[0])
  );

  mrx_pilot_det u_pilot_det1 (
    .clk         (clk_pilot),
    .rst_n       (rst_pilot_q),
    .derot_data  (derot_data[1]),
    .derot_valid (derot_valid[1]),
    .expected    (expected[1]),
    .pilot       (pilot),
    .pilot_last  (pilot_last),
    .enable      (pilot_enable[1]),
    .perr_data   (perr_data[1]),
    .perr_valid  (perr_valid[1])
  );

  mrx_pilot_det u_pilot_det2 (
    .clk         (clk_pilot),
    .rst_n       (rst_pilot_q),
    .derot_data  (derot_data[2]),
    .derot_valid (derot_valid[2]),
    .expected    (expected[2]),
    .pilot       (pilot),
    .pilot_last  (pilot_last),
    .enable      (pilot_enable[2]),
    .perr_data   (perr_data[2]),
    .perr_valid  (perr_valid[2])
  );

  mrx_pilot_det u_pilot_det3 (
    .clk         (clk_pilot),
    .rst_n       (rst_pilot_q),
    .derot_data  (derot_data[3]),
    .derot_valid (derot_valid[3]),
    .expected    (expected[3]),
    .pilot       (pilot),
    .pilot_last  (pilot_last),
    .enable      (pilot_enable[3]),
    .perr_data   (perr_data[3]),
    .perr_valid  (perr_valid[3])
  );

  // ==========================================================================
  // Inversion engine
  // ==========================================================================

  mrx_inv_engine #(
    .INV_MACS (INV_MACS)
  ) u_inv_engine (
    .clk        (clk_engine),
    .rst_n      (rst_engine_q),
    .pass_req   (pass_req),
    .mode_2x2   (mode_2x2),
    .sigma2     (cfg_sigma2),
    .busy       (engine_busy),
    .pass_start (engine_pass_start),
    .pass_done  (engine_pass_done),
    .rd_req     (engine_rd_req),
    .rd_bin     (engine_rd_bin),
    .rd_valid   (engine_rd_valid),
    .rd_data    (engine_rd_data),
    .wr_req     (engine_wr_req),
    .wr_bin     (engine_wr_bin),
    .wr_data    (engine_wr_data),
    .wr_ack     (engine_wr_ack)
  );

  // ==========================================================================
  // Combiner and demapper
  // ==========================================================================

  mrx_combiner u_combiner (
    .clk         (clk_comb),
    .rst_n       (rst_comb_q),
    .psum_data   (psum_data),
    .psum_valid  (psum_valid),
    .meta_out    (meta_out),
    .meta_header (meta_header),
    .meta_apply  (meta_apply),
    .meta_link   (meta_link),
    .lane_mask   (lane_mask),
    .stream_mask (lane_mask),
    .z_data      (z_data),
    .z_valid     (z_valid),
    .z_header    (z_header),
    .z_apply     (z_apply),
    .z_link      (z_link)
  );

  mrx_demap u_demap (
    .clk         (clk_comb),
    .rst_n       (rst_comb_q),
    .z_data      (z_data),
    .z_valid     (z_valid),
    .z_header    (z_header),
    .z_apply     (z_apply),
    .z_link      (z_link),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .evt_hdr_err (evt_hdr_err)
  );

  assign llr0_data  = llr_data[0];
  assign llr1_data  = llr_data[1];
  assign llr2_data  = llr_data[2];
  assign llr3_data  = llr_data[3];
  assign llr0_valid = llr_valid[0];
  assign llr1_valid = llr_valid[1];
  assign llr2_valid = llr_valid[2];
  assign llr3_valid = llr_valid[3];

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = {16'd0, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
