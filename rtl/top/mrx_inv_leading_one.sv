// ----------------------------------------------------------------------------
// mrx_inv_leading_one.sv : floor(log2 x) of a positive 24-bit value
// ----------------------------------------------------------------------------

module mrx_inv_leading_one (
  input  logic [23:1] value,
  output logic [4:0]  position
);

  // Bit 0 never decides floor(log2 x) of a nonzero x, so it is not taken.

  // Pairs of groups are merged five times: a group is valid when it holds a
  // one, and its position comes from the upper half when that half is valid.
  // The lowest group of a level never selects, so its valid bit is not formed.
  logic [31:1]      padded;
  logic [15:1]      valid_1;
  logic [15:0][0:0] place_1;
  logic [7:1]       valid_2;
  logic [7:0][1:0]  place_2;
  logic [3:1]       valid_3;
  logic [3:0][2:0]  place_3;
  logic             valid_4;
  logic [1:0][3:0]  place_4;

  assign padded = {8'd0, value};

  for (genvar g = 0; g < 16; g++) begin : level_1_g
    if (g > 0) begin : valid_g
      assign valid_1[g] = padded[2*g+1] | padded[2*g];
    end
    assign place_1[g] = padded[2*g+1];
  end

  for (genvar g = 0; g < 8; g++) begin : level_2_g
    if (g > 0) begin : valid_g
      assign valid_2[g] = valid_1[2*g+1] | valid_1[2*g];
    end
    assign place_2[g] = valid_1[2*g+1] ? {1'b1, place_1[2*g+1]} : {1'b0, place_1[2*g]};
  end

  for (genvar g = 0; g < 4; g++) begin : level_3_g
    if (g > 0) begin : valid_g
      assign valid_3[g] = valid_2[2*g+1] | valid_2[2*g];
    end
    assign place_3[g] = valid_2[2*g+1] ? {1'b1, place_2[2*g+1]} : {1'b0, place_2[2*g]};
  end

  for (genvar g = 0; g < 2; g++) begin : level_4_g
    assign place_4[g] = valid_3[2*g+1] ? {1'b1, place_3[2*g+1]} : {1'b0, place_3[2*g]};
  end

  assign valid_4  = valid_3[3] | valid_3[2];
  assign position = valid_4 ? {1'b1, place_4[1]} : {1'b0, place_4[0]};

endmodule
