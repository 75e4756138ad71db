// ----------------------------------------------------------------------------
// mrx_reset_sync.sv : reset synchroniser, synchronous assertion
// ----------------------------------------------------------------------------

// No ASAP7 scan flop has an asynchronous clear, so both assertion and release
// pass the two stages. The clock must run for two cycles while the reset is
// low before the output asserts.
module mrx_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    sync <= meta;
  end

  assign rst_sync_n = sync;

endmodule
