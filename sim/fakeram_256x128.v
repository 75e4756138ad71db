// ----------------------------------------------------------------------------
// fakeram_256x128.v : simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer row;

  // An unknown write enable or address with ce_in high corrupts the whole
  // array, as the macro gives no guarantee for any row then.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {128{1'bx}};
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
