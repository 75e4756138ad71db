// ----------------------------------------------------------------------------
// mrx_lane_fifo.sv : lane word FIFO, clk_lane to clk_core
// ----------------------------------------------------------------------------

module mrx_lane_fifo (
  input  logic        clk_lane,
  input  logic        rst_lane_n,
  input  logic [47:0] lane_data,
  input  logic        lane_valid,
  input  logic        scan_en,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        link,
  input  logic [7:0]  frame_gap,
  input  logic        pop,
  input  logic        frame,
  output logic [5:0]  level,
  output logic        start,
  output logic [23:0] bin_data,
  output logic        bin_valid,
  output logic        overflow,
  output logic        align_err,
  output logic        lane_reset
);

  localparam int unsigned DEPTH = 16;

  // --------------------------------------------------------------------------
  // Gray code conversion
  // --------------------------------------------------------------------------

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Ungated lane clock
  // --------------------------------------------------------------------------

  logic       lane_rst_n;
  logic       core_rst_lane_n;
  logic       reset_request_n;
  logic [2:0] write_rst_delay_n;
  logic       write_rst_n;
  logic       write_ready_n;
  logic       link_lane;
  logic       gate_open;
  logic       clk_write;

  mrx_reset_sync u_lane_reset_sync (
    .clk         (clk_lane),
    .rst_async_n (rst_lane_n),
    .rst_sync_n  (lane_rst_n)
  );

  mrx_sync u_core_reset_sync (
    .clk   (clk_lane),
    .rst_n (lane_rst_n),
    .d     (core_rst_n),
    .q     (core_rst_lane_n)
  );

  assign reset_request_n = lane_rst_n & core_rst_lane_n;

  // write_ready_n stops the write side at once and holds the core side in
  // reset. The pointers and the overflow toggle take their reset two lane
  // cycles later and leave it in the cycle in which write_ready_n rises, so
  // their reset values reach the core side only while it is in reset.
  always_ff @(posedge clk_lane) begin
    write_rst_delay_n <= {write_rst_delay_n[1:0], reset_request_n};
    write_ready_n     <= reset_request_n & (&write_rst_delay_n);
  end

  assign write_rst_n = write_rst_delay_n[2];

  mrx_sync u_link_sync (
    .clk   (clk_lane),
    .rst_n (write_ready_n),
    .d     (link),
    .q     (link_lane)
  );

  always_ff @(posedge clk_lane) begin
    gate_open <= link_lane | ~write_ready_n;
  end

  mrx_clock_gate u_write_gate (
    .clk_in      (clk_lane),
    .enable      (gate_open),
    .test_enable (scan_en),
    .clk_out     (clk_write)
  );

  // --------------------------------------------------------------------------
  // Write side on the gated lane clock
  // --------------------------------------------------------------------------

  logic [48:0] memory [DEPTH];
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_lane;
  logic [4:0]  read_bin_lane;
  logic        link_seen;
  logic [7:0]  gap_length;
  logic [7:0]  gap_remaining;
  logic        gap_done;
  logic        storing;
  logic        overflow_toggle;
  logic        write_active;
  logic        word_taken;
  logic        fifo_full;
  logic        write_enable;
  logic [4:0]  write_bin_next;
  logic        write_ready;
  // Kept as wires, so that synthesis does not fold lane_valid into the
  // slot decode: the port meets each slot's enable in one gate.
  (* keep *) logic [DEPTH-1:0] slot_ready;

  mrx_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (clk_write),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_lane)
  );

  assign read_bin_lane  = from_gray(read_gray_lane);
  assign fifo_full      = (write_bin ^ read_bin_lane) == 5'b10000;
  assign gap_done       = gap_remaining == 8'd0;
  assign write_active   = link_lane & link_seen & write_ready_n;
  assign word_taken     = write_active & lane_valid & (storing | gap_done);
  assign write_ready    = write_active & (storing | gap_done) & ~fifo_full;
  assign write_enable   = lane_valid & write_ready;

  // Each slot's enable but for lane_valid, from registers alone
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_ready[slot] = write_ready & (write_bin[3:0] == slot[3:0]);
    end
  end
  assign write_bin_next = write_bin + {4'd0, write_enable};

  // Frame gap search
  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      link_seen     <= 1'b0;
      gap_length    <= 8'd0;
      gap_remaining <= 8'd0;
      storing       <= 1'b0;
    end else begin
      link_seen <= link_lane;
      if (link_lane && !link_seen) begin
        gap_length    <= frame_gap;
        gap_remaining <= frame_gap;
      end else if (lane_valid) begin
        gap_remaining <= gap_length;
      end else if (!gap_done) begin
        gap_remaining <= gap_remaining - 8'd1;
      end
      if (!write_active) begin
        storing <= 1'b0;
      end else if (word_taken) begin
        storing <= 1'b1;
      end
    end
  end

  // Pointer and overflow toggle
  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      write_bin       <= 5'd0;
      write_gray      <= 5'd0;
      overflow_toggle <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
      if (word_taken && fifo_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Storage, written straight from the port. lane_valid passes one gate on
  // its way to each word's enable.
  always_ff @(posedge clk_write) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (lane_valid && slot_ready[slot]) begin
        memory[slot] <= {gap_done, lane_data};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core clock resets
  // --------------------------------------------------------------------------

  // The pointers take only the write side's reset, which the core side sees
  // through u_write_reset_sync, so both restart together or neither does. A
  // core reset that the write side does not take, with clk_lane stopped or
  // with no lane edge while it is low, leaves both pointers where they were,
  // and the read side's flush with link low empties the FIFO as after a
  // link-down. The other core side registers also take core_rst_n.
  logic write_ready_core_n;
  logic read_rst_n;

  mrx_sync u_write_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (write_ready_n),
    .q     (write_ready_core_n)
  );

  assign read_rst_n = core_rst_n & write_ready_core_n;

  always_ff @(posedge clk_core) begin
    lane_reset <= ~write_ready_core_n;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [4:0]  write_gray_core;
  logic [4:0]  write_bin_core;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [4:0]  read_word;
  logic        read_half;
  logic [48:0] head_word;
  logic [23:0] head_bin;
  logic        head_flag;
  logic [4:0]  words_held;
  logic        pop_taken;

  mrx_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (write_ready_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign write_bin_core = from_gray(write_gray_core);
  assign read_word      = read_pointer[5:1];
  assign read_half      = read_pointer[0];
  assign head_word      = memory[read_word[3:0]];
  assign head_bin       = read_half ? head_word[47:24] : head_word[23:0];
  assign head_flag      = head_word[48] & ~read_half;
  assign words_held     = write_bin_core - read_word;
  assign pop_taken      = pop & link;

  // With link low the read side flushes one word a cycle up to the
  // synchronised write pointer. A jump would change several bits of
  // read_gray at once while the write side may still sample it.
  always_comb begin
    if (!link) begin
      if (read_word == write_bin_core) begin
        read_pointer_next = {read_word, 1'b0};
      end else begin
        read_pointer_next = {read_word + 5'd1, 1'b0};
      end
    end else if (pop_taken) begin
      read_pointer_next = read_pointer + 6'd1;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  // Pointer, on the write side's reset alone
  always_ff @(posedge clk_core) begin
    if (!write_ready_core_n) begin
      read_pointer <= 6'd0;
      read_gray    <= 5'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next[5:1]);
    end
  end

  // Level and head flag
  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      level        <= 6'd0;
      start        <= 1'b0;
    end else begin
      if (link) begin
        level <= {words_held, 1'b0} - {5'd0, read_half};
        start <= (words_held != 5'd0) & head_flag;
      end else begin
        level <= 6'd0;
        start <= 1'b0;
      end
    end
  end

  // Popped bin and frame check
  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      bin_valid <= 1'b0;
      align_err <= 1'b0;
    end else begin
      bin_valid <= pop_taken;
      align_err <= pop_taken & (head_flag != frame);
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop_taken) begin
      bin_data <= head_bin;
    end
  end

  // --------------------------------------------------------------------------
  // Overflow event
  // --------------------------------------------------------------------------

  logic overflow_toggle_core;
  logic overflow_seen;

  // The toggle and its copy take the write side's reset alone, as the
  // pointers do, so a core reset that the write side does not take leaves
  // no difference between them to read as an overflow.
  mrx_sync u_overflow_sync (
    .clk   (clk_core),
    .rst_n (write_ready_core_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk_core) begin
    if (!write_ready_core_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_toggle_core ^ overflow_seen;
    end
  end

endmodule
