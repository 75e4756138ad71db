// ----------------------------------------------------------------------------
// mrx_chan_store.sv : channel SRAM banks, training update, pilot rows
// ----------------------------------------------------------------------------

module mrx_chan_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mode_2x2,

  input  logic             train_req,
  input  logic [8:0]       train_bin,
  input  logic [1:0]       train_column,
  input  logic [3:0][27:0] derot_data,

  input  logic             pilot_req,
  input  logic [8:0]       pilot_bin,
  output logic [3:0][27:0] expected,

  input  logic             train_block,
  input  logic             train_flight,
  input  logic             rd_req,
  input  logic [8:0]       rd_bin,
  output logic             rd_valid,
  output logic [383:0]     rd_data,

  input  logic             dbg_valid,
  input  logic             dbg_write,
  input  logic             dbg_store,
  input  logic [3:0]       dbg_macro,
  input  logic [7:0]       dbg_row,
  input  logic [127:0]     dbg_wdata,
  output logic             dbg_done,
  output logic [127:0]     dbg_rdata
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANKS  = 2;
  localparam int SLICES = 3;
  localparam int LANES  = 4;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // macro pins
  logic [BANKS-1:0][SLICES-1:0] sram_ce;
  logic [BANKS-1:0][SLICES-1:0] sram_we;
  logic [BANKS-1:0][7:0]        sram_addr;
  logic [BANKS-1:0][383:0]      bank_word;
  logic [383:0]                 write_word;
  logic [SLICES-1:0]            write_debug;

  // arbitration
  logic [BANKS-1:0]             train_write;
  logic [BANKS-1:0]             train_read;
  logic [BANKS-1:0]             pilot_read;
  logic [BANKS-1:0]             engine_read;
  logic [BANKS-1:0]             dbg_access;
  logic                         engine_bank;
  logic                         engine_go;

  // training
  logic                         train_slot;
  logic                         train_slot_bank;
  logic [7:0]                   train_slot_row;
  logic [1:0]                   train_slot_column;
  logic [LANES-1:0]             lane_write;
  logic [LANES-1:0][LANES-1:0]  merge_select;
  logic [LANES-1:0][23:0]       estimate;

  // pilot rows
  logic                         pilot_slot;
  logic                         pilot_return;
  logic [LANES-1:0][55:0]       pilot_pairs;
  logic [LANES-1:0][55:0]       pilot_partial;
  logic                         pilot_ready;

  // read return
  logic                         engine_busy;
  logic                         engine_slot;
  logic                         read_slot_next;
  logic                         read_slot_bank;
  logic [BANKS-1:0][SLICES-1:0] read_select;
  logic [383:0]                 read_word;

  // debug access
  logic [3:0]                   dbg_index;
  logic                         dbg_bank;
  logic [1:0]                   dbg_slice;
  logic [SLICES-1:0]            dbg_select;
  logic                         dbg_request;
  logic                         dbg_go;
  logic                         dbg_active;
  logic                         dbg_hold;
  logic                         dbg_slot;

  // ==========================================================================
  // Debug request decode
  // ==========================================================================

  // A macro number beyond the store's six reaches macro 0 of bank 0.
  always_comb begin
    dbg_index = dbg_macro;
    if (dbg_macro > 4'd5) begin
      dbg_index = 4'd0;
    end
  end

  always_comb begin
    dbg_bank  = 1'b0;
    dbg_slice = dbg_index[1:0];
    if (dbg_index > 4'd2) begin
      dbg_bank  = 1'b1;
      dbg_slice = 2'(dbg_index - 4'd3);
    end
  end

  always_comb begin
    dbg_select = '0;
    dbg_select[dbg_slice] = 1'b1;
  end

  assign dbg_request = dbg_valid & dbg_store & ~dbg_active & ~dbg_hold;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Engine reads wait through a frame's training symbols from their first
  // pop. Both banks share one read return, so an engine read also waits for
  // a cycle without a pilot read, and a debug access for a cycle without
  // any other request. A debug access waits only for the training bins in
  // flight and for an engine read being issued, so that a pass parked on a
  // training symbol or a stalled training sequence cannot hold the bus.
  assign engine_bank = rd_bin[0];
  assign engine_go   = rd_req & ~engine_busy & ~train_block & ~train_slot & ~pilot_req;

  assign dbg_go = dbg_request & ~train_flight & ~train_slot & ~pilot_req & ~pilot_slot
                & ~engine_go & ~engine_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_debug <= '0;
    end
    else begin
      write_debug <= {SLICES{dbg_go & dbg_write}};
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // A training row is written back in the cycle after its read. The next
  // read of that bank belongs to a bin popped two cycles later at least, so
  // the write never meets a read and needs no buffer.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    assign train_write[b] = train_slot & (train_slot_bank == 1'(b));
    assign train_read[b]  = train_req & (train_bin[0] == 1'(b));
    assign pilot_read[b]  = pilot_req & (pilot_bin[0] == 1'(b)) & ~train_write[b] & ~train_read[b];
    assign engine_read[b] = engine_go & (engine_bank == 1'(b));
    assign dbg_access[b]  = dbg_go & (dbg_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[b] <= '0;
        sram_we[b] <= '0;
      end
      else if (train_write[b]) begin
        sram_ce[b] <= '1;
        sram_we[b] <= '1;
      end
      else if (train_read[b] || pilot_read[b] || engine_read[b]) begin
        sram_ce[b] <= '1;
        sram_we[b] <= '0;
      end
      else if (dbg_access[b]) begin
        sram_ce[b] <= dbg_select;
        sram_we[b] <= dbg_select & {SLICES{dbg_write}};
      end
      else begin
        sram_ce[b] <= '0;
        sram_we[b] <= '0;
      end
    end

    // The address only matters in cycles with ce, so it loads every cycle.
    always_ff @(posedge clk) begin
      if (train_write[b]) begin
        sram_addr[b] <= train_slot_row;
      end
      else if (train_read[b]) begin
        sram_addr[b] <= train_bin[8:1];
      end
      else if (pilot_read[b]) begin
        sram_addr[b] <= pilot_bin[8:1];
      end
      else if (engine_read[b]) begin
        sram_addr[b] <= rd_bin[8:1];
      end
      else begin
        sram_addr[b] <= dbg_row;
      end
    end

    for (genvar m = 0; m < SLICES; m++) begin : g_slice
      mrx_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (sram_ce[b][m]),
        .we    (sram_we[b][m]),
        .addr  (sram_addr[b]),
        .wdata (write_word[128*m +: 128]),
        .rdata (bank_word[b][128*m +: 128])
      );
    end

  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // At most one read returns in a cycle: training reads and pilot reads
  // never share a symbol, and engine and debug accesses wait for free
  // cycles. A debug write drives its word, repeated on every slice, onto
  // the same bus in a cycle where no read returns.
  always_comb begin
    read_slot_next = dbg_bank;
    if (train_req) begin
      read_slot_next = train_bin[0];
    end
    else if (pilot_req) begin
      read_slot_next = pilot_bin[0];
    end
    else if (engine_go) begin
      read_slot_next = engine_bank;
    end
  end

  // The selects are kept once per slice, so each drives one macro's width.
  always_ff @(posedge clk) begin
    read_slot_bank <= read_slot_next;
    if (dbg_go && dbg_write) begin
      read_select <= '0;
    end
    else begin
      read_select <= {{SLICES{read_slot_bank}}, {SLICES{~read_slot_bank}}};
    end
  end

  for (genvar m = 0; m < SLICES; m++) begin : g_read
    assign read_word[128*m +: 128] = (bank_word[0][128*m +: 128] & {128{read_select[0][m]}})
                                   | (bank_word[1][128*m +: 128] & {128{read_select[1][m]}})
                                   | (dbg_wdata & {128{write_debug[m]}});
  end

  // Read data go to the engine and the debug port straight from the macros,
  // in the cycle after the read.
  assign rd_data   = read_word;
  assign dbg_rdata = read_word[128*dbg_slice +: 128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_slot <= 1'b0;
      rd_valid    <= 1'b0;
    end
    else begin
      engine_slot <= engine_go;
      rd_valid    <= engine_slot;

      if (engine_go) begin
        engine_busy <= 1'b1;
      end
      else if (rd_valid) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Training estimate and read-modify-write
  // ==========================================================================

  function automatic logic [11:0] estimate_part(input logic [13:0] y);
    logic signed [14:0] rounded;
    rounded = ($signed({y[13], y}) + 15'sd1) >>> 1;
    if (rounded > 15'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -15'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_slot <= 1'b0;
    end
    else begin
      train_slot <= train_req;
    end
  end

  always_ff @(posedge clk) begin
    train_slot_bank   <= train_bin[0];
    train_slot_row    <= train_bin[8:1];
    train_slot_column <= train_column;
  end

  // In 2x2 mode lanes 2 and 3 keep their rows.
  assign lane_write = mode_2x2 ? 4'b0011 : 4'b1111;

  assign write_word = merged_word(read_word, estimate, merge_select);

  // Column k of every written row takes the estimate, the rest comes back
  // from the read of the previous cycle.
  function automatic logic [383:0] merged_word(input logic [383:0] word,
                                               input logic [95:0]  value,
                                               input logic [15:0]  select);
    logic [383:0] merged;
    merged = word;
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        if (select[4*j + i]) begin
          merged[24*(4*j + i) +: 24] = value[24*j +: 24];
        end
      end
    end
    return merged;
  endfunction

  for (genvar j = 0; j < LANES; j++) begin : g_lane

    // H = sat(rnd(y, 1), 12) from the derotated bin that the boundary
    // register holds in cycle 7, used in the write of cycle 8 only, so the
    // register loads in every cycle.
    always_ff @(posedge clk) begin
      estimate[j] <= {estimate_part(derot_data[j][27:14]), estimate_part(derot_data[j][13:0])};
    end

    for (genvar i = 0; i < LANES; i++) begin : g_column
      always_ff @(posedge clk) begin
        merge_select[j][i] <= train_slot & lane_write[j] & (train_slot_column == 2'(i));
      end
    end

    // g_j = sum of H[j][i] over the active streams, as a carry-save pair
    assign pilot_pairs[j] = pilot_pair(read_word[96*j +: 96], mode_2x2);

  end

  // ==========================================================================
  // Pilot rows
  // ==========================================================================

  // The entries of a row are compressed to a carry-save pair in the cycle
  // of the SRAM read and added in the next, so the macro's output meets no
  // carry chain.
  function automatic logic [27:0] carry_save(input logic [3:0][13:0] part);
    logic [13:0] sum;
    logic [13:0] carry;
    logic [13:0] total;
    logic [13:0] total_carry;
    sum         = part[0] ^ part[1] ^ part[2];
    carry       = ((part[0] & part[1]) | (part[0] & part[2]) | (part[1] & part[2])) << 1;
    total       = sum ^ carry ^ part[3];
    total_carry = ((sum & carry) | (sum & part[3]) | (carry & part[3])) << 1;
    return {total_carry, total};
  endfunction

  function automatic logic [55:0] pilot_pair(input logic [95:0] row, input logic two_streams);
    logic [3:0][13:0] real_part;
    logic [3:0][13:0] imag_part;
    logic [27:0]      real_pair;
    logic [27:0]      imag_pair;
    for (int i = 0; i < LANES; i++) begin
      real_part[i] = 14'(signed'(row[24*i +: 12]));
      imag_part[i] = 14'(signed'(row[24*i+12 +: 12]));
      if (two_streams && i >= 2) begin
        real_part[i] = '0;
        imag_part[i] = '0;
      end
    end
    real_pair = carry_save(real_part);
    imag_pair = carry_save(imag_part);
    return {imag_pair[27:14], real_pair[27:14], imag_pair[13:0], real_pair[13:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_slot   <= 1'b0;
      pilot_return <= 1'b0;
      pilot_ready  <= 1'b0;
    end
    else begin
      pilot_slot   <= |pilot_read;
      pilot_return <= pilot_slot;
      pilot_ready  <= pilot_return;
    end
  end

  // Pairs in cycle 3, sums in cycle 4, held for the pilot stages, which
  // take them in cycle 6. Pilots are four bins apart at least, so the next
  // load comes later.
  always_ff @(posedge clk) begin
    if (pilot_return) begin
      pilot_partial <= pilot_pairs;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_expected
    always_ff @(posedge clk) begin
      if (pilot_ready) begin
        expected[j] <= {pilot_partial[j][55:42] + pilot_partial[j][27:14],
                        pilot_partial[j][41:28] + pilot_partial[j][13:0]};
      end
    end
  end

  // ==========================================================================
  // Debug access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_active <= 1'b0;
      dbg_hold   <= 1'b0;
      dbg_slot   <= 1'b0;
      dbg_done   <= 1'b0;
    end
    else begin
      dbg_slot <= dbg_go;
      dbg_done <= dbg_slot;

      if (dbg_go) begin
        dbg_active <= 1'b1;
      end
      else if (dbg_slot) begin
        dbg_active <= 1'b0;
      end

      if (dbg_slot) begin
        dbg_hold <= 1'b1;
      end
      else if (!dbg_valid) begin
        dbg_hold <= 1'b0;
      end
    end
  end

endmodule
