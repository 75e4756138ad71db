// ----------------------------------------------------------------------------
// mrx_ctrl_regs.sv : AHB-Lite slave and control registers
// ----------------------------------------------------------------------------

module mrx_ctrl_regs (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  output logic         rst_fab_sync_n,

  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         reg_link_en,
  output logic         reg_mode_2x2,
  output logic         reg_loop_en,
  output logic [7:0]   reg_frame_len,
  output logic [2:0]   reg_n_train,
  output logic [7:0]   reg_frame_gap,
  output logic [8:0]   reg_pilot_offset,
  output logic [8:0]   reg_pilot_spacing,
  output logic [3:0]   reg_kp_shift,
  output logic [3:0]   reg_ki_shift,
  output logic [15:0]  reg_sigma2,
  output logic         reg_config_written,
  output logic         reg_pass_written,

  output logic         reg_dbg_write,
  output logic         reg_dbg_store,
  output logic [3:0]   reg_dbg_macro,
  output logic [7:0]   reg_dbg_row,
  output logic [127:0] reg_dbg_data,
  output logic         reg_dbg_start,
  output logic         reg_dbg_abort,

  input  logic         fab_core_reset,
  input  logic         fab_cfg_busy,
  input  logic         fab_dbg_idle,
  input  logic         fab_dbg_complete,
  input  logic [127:0] fab_dbg_rdata,
  input  logic         fab_link_up,
  input  logic         fab_coef_valid,
  input  logic         fab_engine_busy,
  input  logic [15:0]  fab_passes,
  input  logic [12:0]  fab_events
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] ADDR_ID        = 6'h00;
  localparam logic [5:0] ADDR_CTRL      = 6'h01;
  localparam logic [5:0] ADDR_FRAME     = 6'h02;
  localparam logic [5:0] ADDR_PILOT     = 6'h03;
  localparam logic [5:0] ADDR_LOOP      = 6'h04;
  localparam logic [5:0] ADDR_NOISE     = 6'h05;
  localparam logic [5:0] ADDR_STATUS    = 6'h06;
  localparam logic [5:0] ADDR_EVENTS    = 6'h07;
  localparam logic [5:0] ADDR_DBG_CTRL  = 6'h08;
  localparam logic [5:0] ADDR_DBG_DATA0 = 6'h09;
  localparam logic [5:0] ADDR_DBG_DATA1 = 6'h0A;
  localparam logic [5:0] ADDR_DBG_DATA2 = 6'h0B;
  localparam logic [5:0] ADDR_DBG_DATA3 = 6'h0C;
  localparam logic [5:0] ADDR_PASSES    = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4D52_5801;

  // --------------------------------------------------------------------------
  // Register file reset
  // --------------------------------------------------------------------------

  // rst_fab_n is released synchronously, as HRESETn is, so the address and
  // data phase registers take it directly. The register file waits for the
  // synchronised copy, and a data phase is held until it has been released.
  logic regs_rst_n;

  mrx_reset_sync u_reset_sync (
    .clk         (clk_fab),
    .rst_async_n (rst_fab_n),
    .rst_sync_n  (regs_rst_n)
  );

  assign rst_fab_sync_n = regs_rst_n;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       data_valid;
  logic       data_write;
  logic [5:0] data_addr;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      data_valid <= 1'b0;
    end else if (ahb_hready) begin
      data_valid <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_addr  <= ahb_haddr[7:2];
    end
  end

  // --------------------------------------------------------------------------
  // Data phase and debug access
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    DEBUG_START,
    DEBUG_WAIT,
    DEBUG_ERROR
  } debug_phase_t;

  debug_phase_t debug_phase;
  debug_phase_t debug_phase_next;
  logic         debug_write;
  logic         ctrl_load;
  logic         data_capture;
  logic         write_now;

  assign debug_write = data_valid & data_write & (data_addr == ADDR_DBG_CTRL);

  always_comb begin
    ahb_hreadyout    = 1'b1;
    ahb_hresp        = 1'b0;
    debug_phase_next = debug_phase;
    ctrl_load        = 1'b0;
    data_capture     = 1'b0;
    reg_dbg_start    = 1'b0;
    reg_dbg_abort    = 1'b0;
    write_now        = 1'b0;

    if (data_valid) begin
      if (!regs_rst_n) begin
        ahb_hreadyout = 1'b0;
      end else if (debug_write) begin
        case (debug_phase)
          DEBUG_START: begin
            ahb_hreadyout = 1'b0;
            if (fab_core_reset) begin
              ahb_hresp        = 1'b1;
              ctrl_load        = 1'b1;
              debug_phase_next = DEBUG_ERROR;
            end else if (fab_dbg_idle) begin
              ctrl_load        = 1'b1;
              reg_dbg_start    = 1'b1;
              debug_phase_next = DEBUG_WAIT;
            end
          end
          DEBUG_WAIT: begin
            if (fab_dbg_complete) begin
              data_capture     = ~reg_dbg_write;
              debug_phase_next = DEBUG_START;
            end else if (fab_core_reset) begin
              ahb_hreadyout    = 1'b0;
              ahb_hresp        = 1'b1;
              reg_dbg_abort    = 1'b1;
              debug_phase_next = DEBUG_ERROR;
            end else begin
              ahb_hreadyout    = 1'b0;
            end
          end
          default: begin
            ahb_hresp        = 1'b1;
            debug_phase_next = DEBUG_START;
          end
        endcase
      end else begin
        write_now = data_write;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      debug_phase <= DEBUG_START;
    end else begin
      debug_phase <= debug_phase_next;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_fab) begin
    if (!regs_rst_n) begin
      reg_link_en       <= 1'b0;
      reg_mode_2x2      <= 1'b0;
      reg_loop_en       <= 1'b0;
      reg_frame_len     <= 8'd100;
      reg_n_train       <= 3'd4;
      reg_frame_gap     <= 8'd16;
      reg_pilot_offset  <= 9'd8;
      reg_pilot_spacing <= 9'd16;
      reg_kp_shift      <= 4'd3;
      reg_ki_shift      <= 4'd8;
      reg_sigma2        <= 16'd64;
    end else if (write_now) begin
      case (data_addr)
        ADDR_CTRL: begin
          reg_link_en  <= ahb_hwdata[0];
          reg_mode_2x2 <= ahb_hwdata[1];
          reg_loop_en  <= ahb_hwdata[2];
        end
        ADDR_FRAME: begin
          reg_frame_len <= ahb_hwdata[7:0];
          reg_n_train   <= ahb_hwdata[10:8];
          reg_frame_gap <= ahb_hwdata[23:16];
        end
        ADDR_PILOT: begin
          reg_pilot_offset  <= ahb_hwdata[8:0];
          reg_pilot_spacing <= ahb_hwdata[24:16];
        end
        ADDR_LOOP: begin
          reg_kp_shift <= ahb_hwdata[3:0];
          reg_ki_shift <= ahb_hwdata[11:8];
        end
        ADDR_NOISE: begin
          reg_sigma2 <= ahb_hwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    reg_config_written = 1'b0;
    if (write_now) begin
      case (data_addr)
        ADDR_CTRL, ADDR_FRAME, ADDR_PILOT, ADDR_LOOP, ADDR_NOISE: reg_config_written = 1'b1;
        default:                                                  reg_config_written = 1'b0;
      endcase
    end
  end

  assign reg_pass_written = write_now & (data_addr == ADDR_CTRL) & ahb_hwdata[3];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // An event that arrives in the cycle of a clearing write stays set.
  logic [12:0] events;
  logic [12:0] events_clear;

  assign events_clear = (write_now && data_addr == ADDR_EVENTS) ? {ahb_hwdata[15:12], ahb_hwdata[8:0]} : '0;

  always_ff @(posedge clk_fab) begin
    if (!regs_rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | fab_events;
    end
  end

  // --------------------------------------------------------------------------
  // Debug registers
  // --------------------------------------------------------------------------

  // DBG_CTRL takes the written value even when the access ends in ERROR. A
  // coefficient read returns zeros in DBG_DATA2 and DBG_DATA3.
  always_ff @(posedge clk_fab) begin
    if (!regs_rst_n) begin
      reg_dbg_write <= 1'b0;
      reg_dbg_store <= 1'b0;
      reg_dbg_macro <= '0;
      reg_dbg_row   <= '0;
    end else if (ctrl_load) begin
      reg_dbg_write <= ahb_hwdata[0];
      reg_dbg_store <= ahb_hwdata[1];
      reg_dbg_macro <= ahb_hwdata[7:4];
      reg_dbg_row   <= ahb_hwdata[15:8];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!regs_rst_n) begin
      reg_dbg_data <= '0;
    end else if (data_capture) begin
      reg_dbg_data <= fab_dbg_rdata;
    end else if (write_now) begin
      case (data_addr)
        ADDR_DBG_DATA0: reg_dbg_data[31:0]   <= ahb_hwdata;
        ADDR_DBG_DATA1: reg_dbg_data[63:32]  <= ahb_hwdata;
        ADDR_DBG_DATA2: reg_dbg_data[95:64]  <= ahb_hwdata;
        ADDR_DBG_DATA3: reg_dbg_data[127:96] <= ahb_hwdata;
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [2:0] core_status;

  assign core_status = {fab_engine_busy, fab_coef_valid, fab_link_up} & {3{~fab_core_reset}};

  always_comb begin
    case (data_addr)
      ADDR_ID:        ahb_hrdata = ID_VALUE;
      ADDR_CTRL:      ahb_hrdata = {29'd0, reg_loop_en, reg_mode_2x2, reg_link_en};
      ADDR_FRAME:     ahb_hrdata = {8'd0, reg_frame_gap, 5'd0, reg_n_train, reg_frame_len};
      ADDR_PILOT:     ahb_hrdata = {7'd0, reg_pilot_spacing, 7'd0, reg_pilot_offset};
      ADDR_LOOP:      ahb_hrdata = {20'd0, reg_ki_shift, 4'd0, reg_kp_shift};
      ADDR_NOISE:     ahb_hrdata = {16'd0, reg_sigma2};
      ADDR_STATUS:    ahb_hrdata = {26'd0, ~fab_dbg_idle, fab_cfg_busy, fab_core_reset, core_status};
      ADDR_EVENTS:    ahb_hrdata = {16'd0, events[12:9], 3'd0, events[8:0]};
      ADDR_DBG_CTRL:  ahb_hrdata = {16'd0, reg_dbg_row, reg_dbg_macro, 2'd0, reg_dbg_store, reg_dbg_write};
      ADDR_DBG_DATA0: ahb_hrdata = reg_dbg_data[31:0];
      ADDR_DBG_DATA1: ahb_hrdata = reg_dbg_data[63:32];
      ADDR_DBG_DATA2: ahb_hrdata = reg_dbg_data[95:64];
      ADDR_DBG_DATA3: ahb_hrdata = reg_dbg_data[127:96];
      ADDR_PASSES:    ahb_hrdata = {16'd0, fab_passes & {16{~fab_core_reset}}};
      default:        ahb_hrdata = '0;
    endcase
  end

endmodule
