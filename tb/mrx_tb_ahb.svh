// ----------------------------------------------------------------------------
// mrx_tb_ahb.svh : AHB-Lite master tasks and response checks
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Transfer list
  // --------------------------------------------------------------------------

  localparam int BUS_LIST = 16;

  logic [7:0]  bus_address [BUS_LIST];
  logic        bus_write   [BUS_LIST];
  logic [31:0] bus_wdata   [BUS_LIST];
  logic [31:0] bus_rdata   [BUS_LIST];
  logic        bus_resp    [BUS_LIST];
  int          bus_waits   [BUS_LIST];
  int          bus_count;

  // Wait states are checked against zero except where the specification
  // allows them: DBG_CTRL writes, and the first transfers after a fabric reset.
  bit          bus_waits_allowed;
  bit          bus_error_allowed;
  int          bus_wait_limit;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // Between transfers the bus carries IDLE with random select, address,
  // direction and write data, which the slave must ignore.
  task automatic bus_present(input int index);
    if (index < bus_count) begin
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr  <= bus_address[index];
      ahb_hwrite <= bus_write[index];
    end else begin
      ahb_hsel   <= random_bit();
      ahb_htrans <= 2'b00;
      ahb_haddr  <= 8'(random_next());
      ahb_hwrite <= random_bit();
    end
    ahb_hsize  <= 3'b010;
    ahb_hburst <= 3'b000;
    ahb_hprot  <= 4'b0011;
  endtask

  // --------------------------------------------------------------------------
  // Pipelined transfers
  // --------------------------------------------------------------------------

  // The transfers run in a clocked block of their own, which the tasks below
  // hand their list to. A clocked block samples HRDATA and HREADYOUT before
  // the edge updates them, and inlining this loop at every call would
  // multiply the size of the simulation model. With bus_release set the
  // block also releases rst_fab_n at the edge where the first address phase
  // begins, so the transfer starts in the first cycle after the reset.
  bit bus_request = 1'b0;
  bit bus_release = 1'b0;
  bit bus_active = 1'b0;
  int bus_address_phase;
  int bus_data_phase;
  int bus_completed;
  int bus_wait_count;

  task automatic bus_run();
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  always @(posedge clk_fab) begin
    if (bus_active) begin
      if (ahb_hready) begin
        if (bus_data_phase >= 0) begin
          bus_rdata[bus_data_phase] = ahb_hrdata;
          bus_resp[bus_data_phase] = ahb_hresp;
          bus_waits[bus_data_phase] = bus_wait_count;
          bus_completed++;
          bus_check(bus_data_phase);
        end
        bus_data_phase = (bus_address_phase < bus_count) ? bus_address_phase : -1;
        if (bus_data_phase >= 0 && bus_write[bus_data_phase]) begin
          ahb_hwdata <= bus_wdata[bus_data_phase];
        end else begin
          ahb_hwdata <= random_next();
        end
        bus_address_phase++;
        bus_present(bus_address_phase);
        bus_wait_count = 0;
        if (bus_completed == bus_count) begin
          bus_active = 1'b0;
          bus_request = 1'b0;
        end
      end else begin
        bus_wait_count++;
        if (bus_wait_count > bus_wait_limit) begin
          fatal($sformatf("AHB transfer to 0x%02h held for %0d wait states", bus_address[bus_data_phase], bus_wait_count));
        end
      end
    end else if (bus_request) begin
      if (bus_release) begin
        rst_fab_n <= 1'b1;
        bus_release = 1'b0;
      end
      bus_active = 1'b1;
      bus_address_phase = 0;
      bus_data_phase = -1;
      bus_completed = 0;
      bus_wait_count = 0;
      bus_present(0);
    end
  end

  task automatic bus_check(input int index);
    bit debug_write;

    debug_write = bus_write[index] && bus_address[index] == REG_DBG_CTRL;
    if (bus_resp[index] && !bus_error_allowed) begin
      error($sformatf("AHB %s of 0x%02h: ERROR response", bus_write[index] ? "write" : "read", bus_address[index]));
    end
    if (bus_waits[index] != 0 && !debug_write && !bus_waits_allowed) begin
      error($sformatf("AHB access to 0x%02h took %0d wait states, expected none", bus_address[index], bus_waits[index]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Single accesses
  // --------------------------------------------------------------------------

  task automatic bus_clear();
    bus_count = 0;
  endtask

  task automatic bus_add(input logic write, input logic [7:0] address, input logic [31:0] data = 32'h0);
    bus_address[bus_count] = address;
    bus_write[bus_count] = write;
    bus_wdata[bus_count] = data;
    bus_count++;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    bus_clear();
    bus_add(1'b1, address, data);
    bus_run();
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    bus_clear();
    bus_add(1'b0, address);
    bus_run();
    data = bus_rdata[0];
  endtask

  task automatic ahb_expect_body(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    ahb_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Debug access to the stores
  // --------------------------------------------------------------------------

  function automatic logic [31:0] debug_command(input bit write, input bit store, input int macro, input int row);
    return {16'h0, 8'(row), 4'(macro), 2'b00, store, write};
  endfunction

  task automatic debug_write(input bit store, input int macro, input int row, input logic [127:0] data,
                             output logic resp, output int waits);
    bus_clear();
    bus_add(1'b1, REG_DBG_DATA0, data[31:0]);
    bus_add(1'b1, REG_DBG_DATA1, data[63:32]);
    bus_add(1'b1, REG_DBG_DATA2, data[95:64]);
    bus_add(1'b1, REG_DBG_DATA3, data[127:96]);
    bus_add(1'b1, REG_DBG_CTRL, debug_command(1'b1, store, macro, row));
    bus_run();
    resp = bus_resp[4];
    waits = bus_waits[4];
  endtask

  task automatic debug_read(input bit store, input int macro, input int row, output logic [127:0] data,
                            output logic resp, output int waits);
    bus_clear();
    bus_add(1'b1, REG_DBG_CTRL, debug_command(1'b0, store, macro, row));
    bus_add(1'b0, REG_DBG_DATA0);
    bus_add(1'b0, REG_DBG_DATA1);
    bus_add(1'b0, REG_DBG_DATA2);
    bus_add(1'b0, REG_DBG_DATA3);
    bus_run();
    resp = bus_resp[0];
    waits = bus_waits[0];
    data = {bus_rdata[4], bus_rdata[3], bus_rdata[2], bus_rdata[1]};
  endtask

  // --------------------------------------------------------------------------
  // Response checks on every cycle
  // --------------------------------------------------------------------------

  // An ERROR response takes two cycles: HRESP high with HREADYOUT low, then
  // both high. While rst_fab_n is low the slave shows HREADYOUT high and OKAY
  // from the first edge of the reset on.
  logic bus_previous_ready;
  logic bus_previous_resp;
  int   fab_reset_cycles;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_reset_cycles++;
    end else begin
      fab_reset_cycles = 0;
    end
    if (checks_on) begin
      // The reset is driven at a clock edge, so the slave may see it one edge
      // after this block does; the check starts at the third edge.
      if (!rst_fab_n && fab_reset_cycles > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        error($sformatf("during the fabric reset HREADYOUT is %b and HRESP %b", ahb_hreadyout, ahb_hresp));
      end
      if (rst_fab_n && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1
          && !(bus_previous_resp === 1'b1 && bus_previous_ready === 1'b0)) begin
        error("ERROR response completes without its first cycle");
      end
      if (rst_fab_n && bus_previous_resp === 1'b1 && bus_previous_ready === 1'b0
          && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        error("first cycle of an ERROR response is not followed by its second");
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        error("HREADYOUT or HRESP unknown");
      end
    end
    bus_previous_ready = ahb_hreadyout;
    bus_previous_resp = ahb_hresp;
  end
