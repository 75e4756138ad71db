// ----------------------------------------------------------------------------
// mrx_cfg_sync.sv : handshakes between clk_fab and clk_core
// ----------------------------------------------------------------------------

module mrx_cfg_sync (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         reg_link_en,
  input  logic         reg_mode_2x2,
  input  logic         reg_loop_en,
  input  logic [7:0]   reg_frame_len,
  input  logic [2:0]   reg_n_train,
  input  logic [7:0]   reg_frame_gap,
  input  logic [8:0]   reg_pilot_offset,
  input  logic [8:0]   reg_pilot_spacing,
  input  logic [3:0]   reg_kp_shift,
  input  logic [3:0]   reg_ki_shift,
  input  logic [15:0]  reg_sigma2,
  input  logic         reg_config_written,
  input  logic         reg_pass_written,

  input  logic         reg_dbg_write,
  input  logic         reg_dbg_store,
  input  logic [3:0]   reg_dbg_macro,
  input  logic [7:0]   reg_dbg_row,
  input  logic [127:0] reg_dbg_data,
  input  logic         reg_dbg_start,
  input  logic         reg_dbg_abort,

  output logic         fab_core_reset,
  output logic         fab_cfg_busy,
  output logic         fab_dbg_idle,
  output logic         fab_dbg_complete,
  output logic [127:0] fab_dbg_rdata,
  output logic         fab_link_up,
  output logic         fab_coef_valid,
  output logic         fab_engine_busy,
  output logic [15:0]  fab_passes,
  output logic [12:0]  fab_events,

  output logic         cfg_link_en,
  output logic         cfg_mode_2x2,
  output logic         cfg_loop_en,
  output logic [7:0]   cfg_frame_len,
  output logic [2:0]   cfg_n_train,
  output logic [7:0]   cfg_frame_gap,
  output logic [8:0]   cfg_pilot_offset,
  output logic [8:0]   cfg_pilot_spacing,
  output logic [3:0]   cfg_kp_shift,
  output logic [3:0]   cfg_ki_shift,
  output logic [15:0]  cfg_sigma2,
  output logic         cfg_load,
  output logic         cfg_pass_req,

  input  logic         sts_link_up,
  input  logic         sts_coef_valid,
  input  logic         sts_engine_busy,
  input  logic [15:0]  sts_passes,
  input  logic [3:0]   evt_overflow,
  input  logic [3:0]   evt_lane_reset,
  input  logic         evt_align_err,
  input  logic [3:0]   evt_hdr_err,

  output logic         dbg_valid,
  output logic         dbg_write,
  output logic         dbg_store,
  output logic [3:0]   dbg_macro,
  output logic [7:0]   dbg_row,
  output logic [127:0] dbg_wdata,
  input  logic         dbg_done,
  input  logic [127:0] dbg_rdata
);

  // ==========================================================================
  // Configuration, clk_fab to clk_core
  // ==========================================================================

  localparam int unsigned CONFIG_WIDTH = 65;

  logic                    cfg_req;
  logic                    cfg_ack;
  logic                    cfg_ack_fab;
  logic                    cfg_req_core;
  logic [CONFIG_WIDTH-1:0] config_bus;
  logic                    core_fresh;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  mrx_sync u_cfg_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (cfg_ack),
    .q     (cfg_ack_fab)
  );

  // The core marks itself fresh from its reset until it has loaded a
  // configuration sent after the fabric saw that mark. A core reset shorter
  // than two fabric cycles is therefore always seen, and the configuration
  // is always sent again.
  mrx_sync u_core_reset_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (core_fresh),
    .q     (fab_core_reset)
  );

  logic core_reset_seen;
  logic core_reset_rise;
  logic config_changed;
  logic pass_pending;
  logic send;
  logic pass_toggle;

  assign core_reset_rise = fab_core_reset & ~core_reset_seen;
  assign send            = config_changed & ~cfg_req & ~cfg_ack_fab;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      core_reset_seen <= 1'b0;
      config_changed  <= 1'b0;
      pass_pending    <= 1'b0;
      cfg_req         <= 1'b0;
    end else begin
      core_reset_seen <= fab_core_reset;

      // A pass request that meets a resend rides the transfer after it,
      // because the core takes the resend's toggle without a pass.
      if (send) begin
        config_changed <= reg_config_written | (fab_core_reset & pass_pending);
        pass_pending   <= reg_pass_written | (fab_core_reset & pass_pending);
      end else begin
        config_changed <= config_changed | reg_config_written | core_reset_rise;
        pass_pending   <= pass_pending | reg_pass_written;
      end

      if (send) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_fab) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // The toggle is cleared by a resend, not by the fabric reset, so that a
  // fabric reset alone never makes the next load look like a pass request.
  always_ff @(posedge clk_fab) begin
    if (send) begin
      if (fab_core_reset) begin
        pass_toggle <= 1'b0;
      end else begin
        pass_toggle <= pass_toggle ^ pass_pending;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (send) begin
      config_bus <= {fab_core_reset,
                     reg_sigma2,
                     reg_ki_shift,
                     reg_kp_shift,
                     reg_pilot_spacing,
                     reg_pilot_offset,
                     reg_frame_gap,
                     reg_n_train,
                     reg_frame_len,
                     reg_loop_en,
                     reg_mode_2x2,
                     reg_link_en};
    end
  end

  assign fab_cfg_busy = config_changed | cfg_req | cfg_ack_fab;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  mrx_sync u_cfg_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  logic        load;
  logic        bus_resend;
  logic [15:0] bus_sigma2;
  logic [3:0]  bus_ki_shift;
  logic [3:0]  bus_kp_shift;
  logic [8:0]  bus_pilot_spacing;
  logic [8:0]  bus_pilot_offset;
  logic [7:0]  bus_frame_gap;
  logic [2:0]  bus_n_train;
  logic [7:0]  bus_frame_len;
  logic        bus_loop_en;
  logic        bus_mode_2x2;
  logic        bus_link_en;
  logic        toggle_loaded;

  assign load = cfg_req_core & ~cfg_ack;

  assign {bus_resend,
          bus_sigma2,
          bus_ki_shift,
          bus_kp_shift,
          bus_pilot_spacing,
          bus_pilot_offset,
          bus_frame_gap,
          bus_n_train,
          bus_frame_len,
          bus_loop_en,
          bus_mode_2x2,
          bus_link_en} = config_bus;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_ack           <= 1'b0;
      cfg_load          <= 1'b0;
      cfg_pass_req      <= 1'b0;
      core_fresh        <= 1'b1;
      cfg_link_en       <= 1'b0;
      cfg_mode_2x2      <= 1'b0;
      cfg_loop_en       <= 1'b0;
      cfg_frame_len     <= 8'd100;
      cfg_n_train       <= 3'd4;
      cfg_frame_gap     <= 8'd16;
      cfg_pilot_offset  <= 9'd8;
      cfg_pilot_spacing <= 9'd16;
      cfg_kp_shift      <= 4'd3;
      cfg_ki_shift      <= 4'd8;
      cfg_sigma2        <= 16'd64;
    end else begin
      cfg_ack      <= cfg_req_core;
      cfg_load     <= load;
      cfg_pass_req <= load & ~core_fresh & (pass_toggle ^ toggle_loaded);
      if (load) begin
        core_fresh        <= core_fresh & ~bus_resend;
        cfg_link_en       <= bus_link_en;
        cfg_mode_2x2      <= bus_mode_2x2;
        cfg_loop_en       <= bus_loop_en;
        cfg_frame_len     <= bus_frame_len;
        cfg_n_train       <= (bus_n_train > 3'd4) ? 3'd4 : bus_n_train;
        cfg_frame_gap     <= bus_frame_gap;
        cfg_pilot_offset  <= bus_pilot_offset;
        cfg_pilot_spacing <= (bus_pilot_spacing < 9'd4) ? 9'd4 : bus_pilot_spacing;
        cfg_kp_shift      <= bus_kp_shift;
        cfg_ki_shift      <= bus_ki_shift;
        cfg_sigma2        <= bus_sigma2;
      end
    end
  end

  // The core only compares toggles once it is no longer fresh, and the
  // resend carries a cleared toggle, so this register needs no reset.
  always_ff @(posedge clk_core) begin
    if (load) begin
      toggle_loaded <= pass_toggle;
    end
  end

  // ==========================================================================
  // Status, clk_core to clk_fab
  // ==========================================================================

  localparam int unsigned STATUS_WIDTH = 32;

  logic                    sts_req;
  logic                    sts_ack;
  logic                    sts_req_fab;
  logic                    sts_ack_core;
  logic [STATUS_WIDTH-1:0] status_bus;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  mrx_sync u_sts_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (sts_ack),
    .q     (sts_ack_core)
  );

  logic [12:0] events_now;
  logic [12:0] events_pending;
  logic        status_send;

  // A transfer starts as soon as the previous one has returned to zero
  assign events_now  = {evt_hdr_err, evt_align_err, evt_lane_reset, evt_overflow};
  assign status_send = ~sts_req & ~sts_ack_core;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sts_req        <= 1'b0;
      events_pending <= '0;
    end else begin
      if (status_send) begin
        sts_req        <= 1'b1;
        events_pending <= '0;
      end else begin
        events_pending <= events_pending | events_now;
        if (sts_ack_core) begin
          sts_req <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (status_send) begin
      status_bus <= {events_pending | events_now, sts_passes, sts_engine_busy, sts_coef_valid, sts_link_up};
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  mrx_sync u_sts_req_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (sts_req),
    .q     (sts_req_fab)
  );

  logic status_take;

  assign status_take = sts_req_fab & ~sts_ack;
  assign fab_events  = status_take ? status_bus[31:19] : '0;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      sts_ack         <= 1'b0;
      fab_link_up     <= 1'b0;
      fab_coef_valid  <= 1'b0;
      fab_engine_busy <= 1'b0;
      fab_passes      <= '0;
    end else begin
      sts_ack <= sts_req_fab;
      if (status_take) begin
        fab_link_up     <= status_bus[0];
        fab_coef_valid  <= status_bus[1];
        fab_engine_busy <= status_bus[2];
        fab_passes      <= status_bus[18:3];
      end
    end
  end

  // ==========================================================================
  // Debug access, clk_fab to clk_core and back
  // ==========================================================================

  logic dbg_req;
  logic dbg_ack;
  logic dbg_ack_fab;
  logic dbg_req_core;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  mrx_sync u_dbg_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (dbg_ack),
    .q     (dbg_ack_fab)
  );

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      dbg_req <= 1'b0;
    end else if (reg_dbg_start) begin
      dbg_req <= 1'b1;
    end else if (reg_dbg_abort || dbg_ack_fab) begin
      dbg_req <= 1'b0;
    end
  end

  assign fab_dbg_idle     = ~dbg_req & ~dbg_ack_fab;
  assign fab_dbg_complete = dbg_req & dbg_ack_fab;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // A fresh core serves no request. The fabric sees the mark and ends a
  // waiting access with ERROR, and drops its request at least one fabric
  // cycle before it raises the configuration request that clears the mark,
  // so an abandoned access never reaches a store.
  mrx_sync u_dbg_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (dbg_req),
    .q     (dbg_req_core)
  );

  logic         serve;
  logic         abandoned;
  logic [127:0] dbg_buffer;

  assign serve = dbg_req_core & ~dbg_ack & ~dbg_valid & ~core_fresh;

  // A request dropped by a fabric reset while the store serves it is
  // completed but not acknowledged. Otherwise the next request, raised
  // before the store finishes, would take this one's acknowledge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dbg_valid <= 1'b0;
      dbg_ack   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (serve) begin
        dbg_valid <= 1'b1;
      end else if (dbg_done) begin
        dbg_valid <= 1'b0;
      end

      if (serve) begin
        abandoned <= 1'b0;
      end else if (!dbg_req_core) begin
        abandoned <= dbg_valid;
      end

      if (dbg_valid && dbg_done && dbg_req_core && !abandoned) begin
        dbg_ack <= 1'b1;
      end else if (!dbg_req_core) begin
        dbg_ack <= 1'b0;
      end
    end
  end

  // The request is copied so that a fabric reset during the access cannot
  // change it. The same buffer returns the read data.
  always_ff @(posedge clk_core) begin
    if (serve) begin
      dbg_write  <= reg_dbg_write;
      dbg_store  <= reg_dbg_store;
      dbg_macro  <= reg_dbg_macro;
      dbg_row    <= reg_dbg_row;
      dbg_buffer <= reg_dbg_data;
    end else if (dbg_valid && dbg_done && !dbg_write) begin
      dbg_buffer <= dbg_rdata;
    end
  end

  assign dbg_wdata     = dbg_buffer;
  assign fab_dbg_rdata = dbg_buffer;

endmodule
