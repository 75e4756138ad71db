// ----------------------------------------------------------------------------
// idle_power.sv : testbench wrapper marking the idle and workload windows
// ----------------------------------------------------------------------------

// The windows are found from the netlist itself: the enable pins of the ten
// regional clock gates and the four lane write-side gates, the resets, the
// AHB bus and the LLR valids. The C++ main opens one activity file for each
// window while its flag is high.
module mrx_power (
  output logic idle_window,
  output logic load_window
);

  mrx_tb bench ();

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int IDLE_SETTLE     = 64;
  localparam int IDLE_MIN_CYCLES = 512;
  localparam int LOAD_SETTLE     = 512;
  localparam int LOAD_CYCLES     = 4096;

  // ==========================================================================
  // Gate enables, by the clock gate cells of both netlists
  // ==========================================================================

  logic [9:0] region_enable;
  logic [3:0] lane_write_enable;
  logic [3:0] link_enable;

  assign region_enable = {
    bench.dut.\u_gate_lane0.u_icg .ENA,
    bench.dut.\u_gate_lane1.u_icg .ENA,
    bench.dut.\u_gate_lane2.u_icg .ENA,
    bench.dut.\u_gate_lane3.u_icg .ENA,
    bench.dut.\u_gate_coef.u_icg .ENA,
    bench.dut.\u_gate_chan.u_icg .ENA,
    bench.dut.\u_gate_engine.u_icg .ENA,
    bench.dut.\u_gate_pilot.u_icg .ENA,
    bench.dut.\u_gate_comb.u_icg .ENA,
    bench.dut.\u_gate_seq.u_icg .ENA
  };

  assign lane_write_enable = {
    bench.dut.u_lane0.\u_fifo.u_write_gate.u_icg .ENA,
    bench.dut.u_lane1.\u_fifo.u_write_gate.u_icg .ENA,
    bench.dut.u_lane2.\u_fifo.u_write_gate.u_icg .ENA,
    bench.dut.u_lane3.\u_fifo.u_write_gate.u_icg .ENA
  };

  // A link-up opens the lane gates, and a pass opens the engine gate. Either
  // ends idle. Configuration loads and debug accesses open the sequencer and
  // store gates for a few cycles, and belong to idle with the control port
  // alive.
  assign link_enable = region_enable[9:6];

  logic resets_released;
  logic all_closed;
  logic idle_ends;

  assign resets_released = bench.rst_core_n & bench.rst_fab_n & (&bench.rst_lane_n);
  assign all_closed      = (region_enable == '0) && (lane_write_enable == '0);
  assign idle_ends       = !resets_released || (link_enable != '0) || (lane_write_enable != '0)
                           || region_enable[3] || (bench.llr_valid != '0);

  // ==========================================================================
  // Idle window
  // ==========================================================================

  typedef enum logic [1:0] {WAITING, SETTLING, OPEN, DONE} state_t;

  state_t  idle_state = WAITING;
  int      idle_count = 0;
  int      idle_cycles = 0;
  int      idle_transfers = 0;
  int      idle_region_cycles = 0;
  realtime idle_start = 0.0;
  realtime idle_end = 0.0;

  always @(posedge bench.clk_core) begin
    case (idle_state)
      WAITING: begin
        if (resets_released && all_closed) begin
          idle_state <= SETTLING;
          idle_count <= 0;
        end
      end
      SETTLING: begin
        if (!resets_released || !all_closed) begin
          idle_state <= WAITING;
        end else if (idle_count == IDLE_SETTLE - 1) begin
          idle_state <= OPEN;
          idle_window <= 1'b1;
          idle_start <= $realtime;
        end else begin
          idle_count <= idle_count + 1;
        end
      end
      OPEN: begin
        if (idle_ends) begin
          idle_state <= DONE;
          idle_window <= 1'b0;
          idle_end <= $realtime;
        end else begin
          idle_cycles <= idle_cycles + 1;
          if (region_enable != '0) begin
            idle_region_cycles <= idle_region_cycles + 1;
          end
        end
      end
      default: ;
    endcase
  end

  always @(posedge bench.clk_fab) begin
    if (idle_window && bench.ahb_hsel && bench.ahb_htrans[1] && bench.ahb_hready) begin
      idle_transfers <= idle_transfers + 1;
    end
  end

  // ==========================================================================
  // Workload window
  // ==========================================================================

  state_t  load_state = WAITING;
  int      load_count = 0;
  int      load_cycles = 0;
  int      load_full = 0;
  realtime load_start = 0.0;
  realtime load_end = 0.0;

  always @(posedge bench.clk_core) begin
    case (load_state)
      WAITING: begin
        if (bench.llr_valid == 4'b1111) begin
          if (load_count == LOAD_SETTLE - 1) begin
            load_state <= OPEN;
            load_window <= 1'b1;
            load_start <= $realtime;
          end else begin
            load_count <= load_count + 1;
          end
        end else begin
          load_count <= 0;
        end
      end
      OPEN: begin
        load_cycles <= load_cycles + 1;
        if (bench.llr_valid == 4'b1111) begin
          load_full <= load_full + 1;
        end
        if (load_cycles == LOAD_CYCLES - 1) begin
          load_state <= DONE;
          load_window <= 1'b0;
          load_end <= $realtime;
        end
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Bad input
  // ==========================================================================

  // +gates_open holds the test enable of every gate high, so every gated
  // clock runs while the enables still show idle. It is the bad input of the
  // check and must make it fail.
  initial begin
    if ($test$plusargs("gates_open")) begin
      $display("bad input: the test enable of every clock gate is held high");
      force bench.dut.\u_gate_lane0.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_lane1.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_lane2.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_lane3.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_coef.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_chan.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_engine.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_pilot.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_comb.u_icg .SE = 1'b1;
      force bench.dut.\u_gate_seq.u_icg .SE = 1'b1;
      force bench.dut.u_lane0.\u_fifo.u_write_gate.u_icg .SE = 1'b1;
      force bench.dut.u_lane1.\u_fifo.u_write_gate.u_icg .SE = 1'b1;
      force bench.dut.u_lane2.\u_fifo.u_write_gate.u_icg .SE = 1'b1;
      force bench.dut.u_lane3.\u_fifo.u_write_gate.u_icg .SE = 1'b1;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  initial begin
    idle_window = 1'b0;
    load_window = 1'b0;
  end

  final begin
    $display("WINDOW idle %0.3f %0.3f ns cycles %0d region_gate_cycles %0d ahb_transfers %0d",
             idle_start, idle_end, idle_cycles, idle_region_cycles, idle_transfers);
    $display("WINDOW workload %0.3f %0.3f ns cycles %0d all_valid_cycles %0d",
             load_start, load_end, load_cycles, load_full);
    if (idle_state != DONE || idle_cycles < IDLE_MIN_CYCLES || idle_transfers == 0) begin
      $display("WINDOW FAIL no idle window of %0d core cycles with AHB transfers", IDLE_MIN_CYCLES);
    end
    if (load_state != DONE || load_full != LOAD_CYCLES) begin
      $display("WINDOW FAIL no workload window of %0d core cycles with all four streams valid", LOAD_CYCLES);
    end
  end

endmodule
