// ----------------------------------------------------------------------------
// mrx_coef_store.sv : coefficient SRAM banks and their arbitration
// ----------------------------------------------------------------------------

module mrx_coef_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stream_req,
  input  logic [8:0]   stream_bin,
  output logic [319:0] stream_data,

  input  logic         wr_req,
  input  logic [8:0]   wr_bin,
  input  logic [319:0] wr_data,
  output logic         wr_ack,

  input  logic         dbg_valid,
  input  logic         dbg_write,
  input  logic         dbg_store,
  input  logic [3:0]   dbg_macro,
  input  logic [7:0]   dbg_row,
  input  logic [63:0]  dbg_wdata,
  output logic         dbg_done,
  output logic [63:0]  dbg_rdata
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANKS  = 2;
  localparam int SLICES = 5;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // macro pins
  logic [BANKS-1:0][SLICES-1:0] sram_ce;
  logic [BANKS-1:0][SLICES-1:0] sram_we;
  logic [BANKS-1:0][7:0]        sram_addr;
  logic [BANKS-1:0][319:0]      bank_word;
  logic [319:0]                 write_word;
  logic                         write_debug;

  // arbitration
  logic [BANKS-1:0]             stream_read;
  logic [BANKS-1:0]             engine_write;
  logic [BANKS-1:0]             dbg_access;
  logic                         engine_bank;
  logic                         engine_go;

  // stream read pipeline
  logic                         stream_slot_bank;
  logic                         stream_return_bank;

  // debug access
  logic [3:0]                   dbg_index;
  logic                         dbg_bank;
  logic [2:0]                   dbg_slice;
  logic [SLICES-1:0]            dbg_select;
  logic [319:0]                 dbg_word;
  logic                         dbg_request;
  logic                         dbg_go;
  logic                         dbg_active;
  logic                         dbg_hold;
  logic                         dbg_slot;
  logic                         dbg_return;

  // ==========================================================================
  // Debug request decode
  // ==========================================================================

  // A macro number beyond the store's ten reaches macro 0 of bank 0.
  always_comb begin
    dbg_index = dbg_macro;
    if (dbg_macro > 4'd9) begin
      dbg_index = 4'd0;
    end
  end

  always_comb begin
    dbg_bank  = 1'b0;
    dbg_slice = dbg_index[2:0];
    if (dbg_index > 4'd4) begin
      dbg_bank  = 1'b1;
      dbg_slice = 3'(dbg_index - 4'd5);
    end
  end

  always_comb begin
    dbg_select = '0;
    dbg_select[dbg_slice] = 1'b1;
  end

  assign dbg_request = dbg_valid & ~dbg_store & ~dbg_active & ~dbg_hold;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The engine holds each bank's set on wr_data until wr_ack, so the set is
  // written from there in the first cycle without a stream read on its bank.
  assign engine_bank = wr_bin[0];
  assign engine_go   = wr_req & ~wr_ack & ~stream_read[engine_bank];

  // Both banks take their write data from one bus, so a debug access waits
  // until no engine set is pending on either bank.
  assign dbg_go = dbg_request & ~stream_read[dbg_bank] & ~(wr_req & ~wr_ack);

  // A debug write places its word on every slice and enables one macro.
  assign write_word = write_debug ? {SLICES{dbg_wdata}} : wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_debug <= 1'b0;
      wr_ack      <= 1'b0;
    end
    else begin
      write_debug <= dbg_go & dbg_write;
      wr_ack      <= engine_go;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Bank 0 holds even bins, bank 1 odd bins, each at row bin >> 1. Within a
  // bank the order is stream read, engine write, debug access.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    assign stream_read[b]  = stream_req & (stream_bin[0] == 1'(b));
    assign engine_write[b] = engine_go & (engine_bank == 1'(b));
    assign dbg_access[b]   = dbg_go & (dbg_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[b] <= '0;
        sram_we[b] <= '0;
      end
      else if (stream_read[b]) begin
        sram_ce[b] <= '1;
        sram_we[b] <= '0;
      end
      else if (engine_write[b]) begin
        sram_ce[b] <= '1;
        sram_we[b] <= '1;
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
      if (stream_read[b]) begin
        sram_addr[b] <= stream_bin[8:1];
      end
      else if (engine_write[b]) begin
        sram_addr[b] <= wr_bin[8:1];
      end
      else begin
        sram_addr[b] <= dbg_row;
      end
    end

    for (genvar m = 0; m < SLICES; m++) begin : g_slice
      mrx_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce[b][m]),
        .we    (sram_we[b][m]),
        .addr  (sram_addr[b]),
        .wdata (write_word[64*m +: 64]),
        .rdata (bank_word[b][64*m +: 64])
      );
    end

  end

  // ==========================================================================
  // Stream read return
  // ==========================================================================

  // Bank multiplexer and read register. The register and the lane-channel
  // register after it load in every cycle, because the lanes take the word
  // only in the fifth cycle after its pop.
  always_ff @(posedge clk) begin
    stream_slot_bank   <= stream_bin[0];
    stream_return_bank <= stream_slot_bank;
    stream_data        <= bank_word[stream_return_bank];
  end

  // ==========================================================================
  // Debug access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_active <= 1'b0;
      dbg_hold   <= 1'b0;
      dbg_slot   <= 1'b0;
      dbg_return <= 1'b0;
      dbg_done   <= 1'b0;
    end
    else begin
      dbg_slot   <= dbg_go;
      dbg_return <= dbg_slot;
      dbg_done   <= dbg_return;

      if (dbg_go) begin
        dbg_active <= 1'b1;
      end
      else if (dbg_return) begin
        dbg_active <= 1'b0;
      end

      if (dbg_return) begin
        dbg_hold <= 1'b1;
      end
      else if (!dbg_valid) begin
        dbg_hold <= 1'b0;
      end
    end
  end

  // The request stays on dbg_* until dbg_done, so its decode selects the data.
  assign dbg_word = bank_word[dbg_bank];

  always_ff @(posedge clk) begin
    if (dbg_return && !dbg_write) begin
      dbg_rdata <= dbg_word[64*dbg_slice +: 64];
    end
  end

endmodule
