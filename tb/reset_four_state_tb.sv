// ----------------------------------------------------------------------------
// reset_four_state_tb.sv : four-state reset testbench for Icarus
// ----------------------------------------------------------------------------

module reset_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic [3:0]  clk_lane = 4'b0000;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [3:0]  rst_lane_n = 4'b0000;
  logic [3:0]  lane_valid = 4'b0000;
  logic [39:0] llr_data [4];
  logic [3:0]  llr_valid;

  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [2:0]  ahb_hburst = 'x;
  logic [3:0]  ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] scan_out;

  // A single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  // Lane data, AHB address and control are unknown whenever they are not
  // qualified, so that no control output can depend on them.
  mrx_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_lane0     (clk_lane[0]),
    .rst_lane0_n   (rst_lane_n[0]),
    .lane0_data    ('x),
    .lane0_valid   (lane_valid[0]),
    .clk_lane1     (clk_lane[1]),
    .rst_lane1_n   (rst_lane_n[1]),
    .lane1_data    ('x),
    .lane1_valid   (lane_valid[1]),
    .clk_lane2     (clk_lane[2]),
    .rst_lane2_n   (rst_lane_n[2]),
    .lane2_data    ('x),
    .lane2_valid   (lane_valid[2]),
    .clk_lane3     (clk_lane[3]),
    .rst_lane3_n   (rst_lane_n[3]),
    .lane3_data    ('x),
    .lane3_valid   (lane_valid[3]),
    .llr0_data     (llr_data[0]),
    .llr0_valid    (llr_valid[0]),
    .llr1_data     (llr_data[1]),
    .llr1_valid    (llr_valid[1]),
    .llr2_data     (llr_data[2]),
    .llr2_valid    (llr_valid[2]),
    .llr3_data     (llr_data[3]),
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
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Nominal periods with unrelated phases. Half periods are rounded to the
  // 1 ps step and alternate, so that each mean period is exact.
  localparam realtime CORE_HIGH = 0.470;
  localparam realtime CORE_LOW  = 0.471;
  localparam realtime LANE_HALF = 0.941;
  localparam realtime FAB_HALF  = 2.000;

  localparam realtime FAB_PHASE = 1.311;

  function automatic realtime lane_phase(input int j);
    case (j)
      0:       return 0.137;
      1:       return 0.589;
      2:       return 1.214;
      default: return 1.703;
    endcase
  endfunction

  initial begin
    #0.250;
    forever begin
      clk_core = 1'b1;
      #CORE_HIGH;
      clk_core = 1'b0;
      #CORE_LOW;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : lane_clock_g
    initial begin
      #(lane_phase(j));
      forever begin
        clk_lane[j] = 1'b1;
        #LANE_HALF;
        clk_lane[j] = 1'b0;
        #LANE_HALF;
      end
    end
  end

  initial begin
    #FAB_PHASE;
    forever begin
      clk_fab = 1'b1;
      #FAB_HALF;
      clk_fab = 1'b0;
      #FAB_HALF;
    end
  end

  // ==========================================================================
  // Check settings
  // ==========================================================================

  // The window opens once the slowest effect of each reset has passed:
  // two synchroniser stages and two distribution registers, the 14-cycle
  // FIFO reset handshake and the 32-cycle gate drain after the core reset,
  // and the configuration resend after the fabric reset.
  localparam int CORE_SETTLE  = 64;
  localparam int FAB_SETTLE   = 16;
  localparam int CHECK_CYCLES = 512;
  localparam int SIGNALS      = 84;

  localparam logic [31:0] ID_VALUE = 32'h4D52_5801;

  string   reset_x = "none";
  bit      checking = 1'b0;
  int      count = 0;
  string   names [SIGNALS];
  string   kinds [SIGNALS];
  realtime last_miss [SIGNALS];
  int      misses [SIGNALS];
  realtime first_miss [SIGNALS];
  realtime release_time = 0.0;
  realtime window_start = 0.0;
  realtime window_end = 0.0;
  int      failures = 0;

  function automatic void watch(input int index, input string name, input string kind);
    names[index] = name;
    kinds[index] = kind;
    last_miss[index] = 0.0;
    misses[index] = 0;
    if (index + 1 > count) begin
      count = index + 1;
    end
  endfunction

  // A miss is a sample that breaks the signal's rule. Each signal is tested
  // alone with === or an XOR reduction, never through $isunknown, which
  // Icarus 13 gets wrong on some known concatenations.
  function automatic void sample(input int index, input bit miss);
    if (miss) begin
      last_miss[index] = $realtime;
      if (checking) begin
        if (misses[index] == 0) begin
          first_miss[index] = $realtime;
        end
        misses[index]++;
      end
    end
  endfunction

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  `define CONTROL(INDEX, NAME, SIGNAL) \
    initial watch(INDEX, NAME, "control"); \
    always @(posedge clk_core or posedge clk_fab) sample(INDEX, (^(SIGNAL)) === 1'bx);

  `define ZERO_WHEN_LOW(INDEX, NAME, DATA, VALID) \
    initial watch(INDEX, NAME, "zero while valid low"); \
    always @(posedge clk_core or posedge clk_fab) sample(INDEX, (VALID) !== 1'b1 && (DATA) !== '0);

  `define QUALIFIED(INDEX, NAME, DATA, VALID) \
    initial watch(INDEX, NAME, "known while valid high"); \
    always @(posedge clk_core or posedge clk_fab) sample(INDEX, (VALID) === 1'b1 && (^(DATA)) === 1'bx);

  // Top ports
  `CONTROL(0, "llr0_valid", llr_valid[0])
  `CONTROL(1, "llr1_valid", llr_valid[1])
  `CONTROL(2, "llr2_valid", llr_valid[2])
  `CONTROL(3, "llr3_valid", llr_valid[3])
  `CONTROL(4, "ahb_hreadyout", ahb_hreadyout)
  `CONTROL(5, "ahb_hresp", ahb_hresp)
  `ZERO_WHEN_LOW(6, "llr0_data", llr_data[0], llr_valid[0])
  `ZERO_WHEN_LOW(7, "llr1_data", llr_data[1], llr_valid[1])
  `ZERO_WHEN_LOW(8, "llr2_data", llr_data[2], llr_valid[2])
  `ZERO_WHEN_LOW(9, "llr3_data", llr_data[3], llr_valid[3])

  // Regional and lane write-side clock gate enables, at the gate cells. A
  // netlist keeps the RTL instance path as one escaped name.
`ifdef NETLIST
  `define GATE(PATH) dut.\PATH .ENA
  `define LANE_GATE(J) dut.u_lane``J.\u_fifo.u_write_gate.u_icg .ENA
`else
  `define GATE(PATH) dut.PATH.ENA
  `define LANE_GATE(J) dut.u_lane``J.u_fifo.u_write_gate.u_icg.ENA
`endif

  `CONTROL(10, "u_gate_lane0 enable", `GATE(u_gate_lane0.u_icg))
  `CONTROL(11, "u_gate_lane1 enable", `GATE(u_gate_lane1.u_icg))
  `CONTROL(12, "u_gate_lane2 enable", `GATE(u_gate_lane2.u_icg))
  `CONTROL(13, "u_gate_lane3 enable", `GATE(u_gate_lane3.u_icg))
  `CONTROL(14, "u_gate_coef enable", `GATE(u_gate_coef.u_icg))
  `CONTROL(15, "u_gate_chan enable", `GATE(u_gate_chan.u_icg))
  `CONTROL(16, "u_gate_engine enable", `GATE(u_gate_engine.u_icg))
  `CONTROL(17, "u_gate_pilot enable", `GATE(u_gate_pilot.u_icg))
  `CONTROL(18, "u_gate_comb enable", `GATE(u_gate_comb.u_icg))
  `CONTROL(19, "u_gate_seq enable", `GATE(u_gate_seq.u_icg))

  // Lane pins, outputs and then control inputs from the top
  `define LANE(BASE, J) \
    `CONTROL(BASE + 0, `"u_lane``J.fifo_level`", dut.u_lane``J.fifo_level) \
    `CONTROL(BASE + 1, `"u_lane``J.fifo_start`", dut.u_lane``J.fifo_start) \
    `CONTROL(BASE + 2, `"u_lane``J.derot_valid`", dut.u_lane``J.derot_valid) \
    `CONTROL(BASE + 3, `"u_lane``J.psum_valid`", dut.u_lane``J.psum_valid) \
    `CONTROL(BASE + 4, `"u_lane``J.sts_overflow`", dut.u_lane``J.sts_overflow) \
    `CONTROL(BASE + 5, `"u_lane``J.sts_align_err`", dut.u_lane``J.sts_align_err) \
    `CONTROL(BASE + 6, `"u_lane``J.sts_lane_reset`", dut.u_lane``J.sts_lane_reset) \
    `CONTROL(BASE + 7, `"u_lane``J write gate enable`", `LANE_GATE(J)) \
    `CONTROL(BASE + 8, `"u_lane``J.fifo_pop`", dut.u_lane``J.fifo_pop) \
    `CONTROL(BASE + 9, `"u_lane``J.perr_valid`", dut.u_lane``J.perr_valid) \
    `CONTROL(BASE + 10, `"u_lane``J.cfg_link`", dut.u_lane``J.cfg_link) \
    `CONTROL(BASE + 11, `"u_lane``J.cfg_loop_en`", dut.u_lane``J.cfg_loop_en)

  `LANE(20, 0)
  `LANE(32, 1)
  `LANE(44, 2)
  `LANE(56, 3)

  // Lane data, known while its valid is high. No lane receives traffic here,
  // so these pass trivially while the valids stay low.
  `define LANE_DATA(BASE, J) \
    `QUALIFIED(BASE + 0, `"u_lane``J.derot_data`", dut.u_lane``J.derot_data, dut.u_lane``J.derot_valid) \
    `QUALIFIED(BASE + 1, `"u_lane``J.psum_data`", dut.u_lane``J.psum_data, dut.u_lane``J.psum_valid) \
    `QUALIFIED(BASE + 2, `"u_lane``J.perr_data`", dut.u_lane``J.perr_data, dut.u_lane``J.perr_valid) \
    `QUALIFIED(BASE + 3, `"u_lane``J.fifo_frame`", dut.u_lane``J.fifo_frame, dut.u_lane``J.fifo_pop)

  `LANE_DATA(68, 0)
  `LANE_DATA(72, 1)
  `LANE_DATA(76, 2)
  `LANE_DATA(80, 3)

  // ==========================================================================
  // Resets
  // ==========================================================================

  // +reset_x=PORT drives that reset unknown instead of releasing it. It is
  // the bad input of the check and must make it fail.
  localparam int RESET_CORE = 0;
  localparam int RESET_FAB  = 1;
  localparam int RESET_LANE = 2;

  function automatic string reset_name(input int index);
    case (index)
      RESET_CORE:     return "rst_core_n";
      RESET_FAB:      return "rst_fab_n";
      RESET_LANE:     return "rst_lane0_n";
      RESET_LANE + 1: return "rst_lane1_n";
      RESET_LANE + 2: return "rst_lane2_n";
      default:        return "rst_lane3_n";
    endcase
  endfunction

  task automatic release_reset(input int index);
    logic value;

    value = (reset_name(index) == reset_x) ? 1'bx : 1'b1;
    case (index)
      RESET_CORE: rst_core_n = value;
      RESET_FAB:  rst_fab_n = value;
      default:    rst_lane_n[index - RESET_LANE] = value;
    endcase
    $display("%10.3f ns  %-12s %s", $realtime, reset_name(index), (value === 1'b1) ? "released" : "held unknown");
  endtask

  // Lanes 0 and 1 leave reset before the core, lanes 2 and 3 after it, and
  // the fabric last and on a clk_fab edge, as HRESETn does.
  initial begin
    if ($value$plusargs("reset_x=%s", reset_x)) begin
      $display("bad input: %s is held unknown instead of released", reset_x);
    end

    repeat (16) @(posedge clk_fab);
    #3.1   release_reset(RESET_LANE);
    #5.3   release_reset(RESET_LANE + 1);
    #7.9   release_reset(RESET_CORE);
    #2.2   release_reset(RESET_LANE + 2);
    #11.7  release_reset(RESET_LANE + 3);
    @(posedge clk_fab);
    #0.1   release_reset(RESET_FAB);
    release_time = $realtime;
  end

  // ==========================================================================
  // AHB reads after the window
  // ==========================================================================

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data, output bit okay);
    @(posedge clk_fab);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    @(posedge clk_fab);
    while (ahb_hready !== 1'b1) begin
      @(posedge clk_fab);
    end
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge clk_fab);
    end
    data = ahb_hrdata;
    okay = (ahb_hresp === 1'b0);
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  initial begin
    logic [31:0] id;
    logic [31:0] status;
    bit          id_okay;
    bit          status_okay;

    wait (release_time > 0.0);
    repeat (CORE_SETTLE) @(posedge clk_core);
    repeat (FAB_SETTLE) @(posedge clk_fab);
    window_start = $realtime;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);

    ahb_read(8'h00, id, id_okay);
    ahb_read(8'h18, status, status_okay);
    repeat (8) @(posedge clk_core);
    checking = 1'b0;
    window_end = $realtime;

    $display("");
    $display("check window %0.3f to %0.3f ns, last reset release at %0.3f ns", window_start, window_end,
             release_time);
    $display("");
    $display("%-6s %-26s %-24s %s", "result", "signal", "rule", "last miss (ns)");
    for (int index = 0; index < count; index++) begin
      if (misses[index] == 0) begin
        $display("PASS   %-26s %-24s %0.3f", names[index], kinds[index], last_miss[index]);
      end else begin
        failures++;
        $display("FAIL   %-26s %-24s broken in %0d samples of the window, first at %0.3f ns", names[index],
                 kinds[index], misses[index], first_miss[index]);
      end
    end

    if (id_okay && id === ID_VALUE) begin
      $display("PASS   %-26s %-24s 0x%08h", "ahb_hrdata ID", "read data phase", id);
    end else begin
      failures++;
      $display("FAIL   %-26s %-24s 0x%08h, OKAY %0d", "ahb_hrdata ID", "read data phase", id, id_okay);
    end
    if (status_okay && (^status) !== 1'bx) begin
      $display("PASS   %-26s %-24s 0x%08h", "ahb_hrdata STATUS", "read data phase", status);
    end else begin
      failures++;
      $display("FAIL   %-26s %-24s 0x%08h, OKAY %0d", "ahb_hrdata STATUS", "read data phase", status,
               status_okay);
    end

    $display("");
    if (failures == 0) begin
      $display("RESET PASS %0d signals", count + 2);
    end else begin
      $display("RESET FAIL %0d of %0d signals", failures, count + 2);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20_000;
    $display("RESET FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
