// ----------------------------------------------------------------------------
// mrx_inv_booth_encode.sv : radix-4 Booth digits of a signed value
// ----------------------------------------------------------------------------

module mrx_inv_booth_encode #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0]     value,
  output logic [WIDTH/2-1:0]   neg,
  output logic [WIDTH/2-1:0]   one,
  output logic [WIDTH/2-1:0]   two
);

  logic [WIDTH:0] bits;

  assign bits = {value, 1'b0};

  for (genvar r = 0; r < WIDTH / 2; r++) begin : digit_g
    assign neg[r] = bits[2*r+2];
    assign one[r] = bits[2*r+1] ^ bits[2*r];
    assign two[r] = (bits[2*r+2] & ~bits[2*r+1] & ~bits[2*r]) | (~bits[2*r+2] & bits[2*r+1] & bits[2*r]);
  end

endmodule
