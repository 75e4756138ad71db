// ----------------------------------------------------------------------------
// mrx_inv_booth_rows.sv : radix-4 Booth partial-product rows
// ----------------------------------------------------------------------------

module mrx_inv_booth_rows #(
  parameter int MCAND_WIDTH = 24,
  parameter int DIGITS      = 12,
  parameter int WIDTH       = 49
) (
  input  logic [MCAND_WIDTH-1:0]        multiplicand,
  input  logic [DIGITS-1:0]             neg,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows,
  output logic                          last_neg
);

  // Row r holds bits 2r .. 2r + MCAND_WIDTH as {~s, low bits}. The caller adds
  // the -2^(2r + MCAND_WIDTH) that this leaves out of every row as one
  // constant, and the +1 of the last negated row (last_neg at bit 2 DIGITS - 2).

  logic [MCAND_WIDTH:0] single;
  logic [MCAND_WIDTH:0] double;

  assign single = {multiplicand[MCAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar r = 0; r < DIGITS; r++) begin : digit_g
    logic [MCAND_WIDTH:0] selected;
    logic [MCAND_WIDTH:0] inverted;
    logic [WIDTH-1:0]     body;
    logic [WIDTH-1:0]     carry_in;

    assign selected = (single & {(MCAND_WIDTH+1){one[r]}}) | (double & {(MCAND_WIDTH+1){two[r]}});
    assign inverted = selected ^ {(MCAND_WIDTH+1){neg[r]}};
    assign body     = WIDTH'({~inverted[MCAND_WIDTH], inverted[MCAND_WIDTH-1:0]}) << (2 * r);

    // The +1 of a negated row goes into the free bit below the next row
    if (r == 0) begin : first_g
      assign carry_in = '0;
    end else begin : next_g
      assign carry_in = WIDTH'(neg[r-1]) << (2 * r - 2);
    end

    assign rows[r] = body | carry_in;
  end

  assign last_neg = neg[DIGITS-1];

endmodule
