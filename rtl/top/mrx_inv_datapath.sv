// ----------------------------------------------------------------------------
// mrx_inv_datapath.sv : pipelined complex elimination datapath
// ----------------------------------------------------------------------------

module mrx_inv_datapath #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  issue_valid,
  input  logic [TAG_WIDTH-1:0]  issue_tag,
  input  logic                  issue_narrow,
  input  logic [4:0]            issue_shift,
  input  logic [47:0]           issue_entry,
  input  logic [47:0]           issue_pivot_entry,
  input  logic [2:0][11:0]      issue_neg,
  input  logic [2:0][11:0]      issue_one,
  input  logic [2:0][11:0]      issue_two,

  output logic                  result_valid,
  output logic [TAG_WIDTH-1:0]  result_tag,
  output logic [47:0]           result_data
);

  // t = p M[i][c] - M[i][k] M[k][c] stays below 2^48 in magnitude, so 49 bits
  // hold it with the rounding term. Booth digit set 0 is the pivot p, sets 1
  // and 2 are the real and imaginary parts of the factor M[i][k].
  localparam int WIDTH      = 49;
  localparam int DIGITS     = 12;
  localparam int ROWS       = 3 * DIGITS + 4;
  localparam int CARRY_SAVE = 9;
  localparam int CHUNK      = 13;
  localparam int MIDDLE     = 2;
  localparam int TOP        = WIDTH - (MIDDLE + 1) * CHUNK;

  localparam logic [23:0] WIDE_MAX   = 24'h7F_FFFF;
  localparam logic [23:0] WIDE_MIN   = 24'h80_0000;
  localparam logic [23:0] NARROW_MAX = 24'h00_01FF;
  localparam logic [23:0] NARROW_MIN = 24'hFF_FE00;

  // ==========================================================================
  // Partial-product layout
  // ==========================================================================

  // Rows 3r .. 3r + 2 are digit r of the three products, then come the three
  // last negation bits and the rounding term below bit 30.
  function automatic logic [ROWS*WIDTH-1:0] row_masks();
    logic [ROWS*WIDTH-1:0] masks;
    logic [WIDTH-1:0]      span;
    masks = '0;
    for (int r = 0; r < DIGITS; r++) begin
      span = ((WIDTH'(1) << 25) - WIDTH'(1)) << (2 * r);
      if (r > 0) begin
        span = span | (WIDTH'(1) << (2 * r - 2));
      end
      for (int p = 0; p < 3; p++) begin
        masks[(3*r+p)*WIDTH +: WIDTH] = span;
      end
    end
    for (int p = 0; p < 3; p++) begin
      masks[(3*DIGITS+p)*WIDTH +: WIDTH] = WIDTH'(1) << (2 * DIGITS - 2);
    end
    masks[(ROWS-1)*WIDTH +: WIDTH] = (WIDTH'(1) << 30) - WIDTH'(1);
    return masks;
  endfunction

  // Sign extensions of the 36 rows
  function automatic logic [WIDTH-1:0] extension();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int r = 0; r < DIGITS; r++) begin
      total = total - (WIDTH'(3) << (2 * r + 24));
    end
    return total;
  endfunction

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic                 operand_valid;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic                 operand_narrow;
  logic [4:0]           operand_shift;
  logic [47:0]          operand_entry;
  logic [47:0]          operand_pivot_entry;
  logic [2:0][11:0]     operand_neg;
  logic [2:0][11:0]     operand_one;
  logic [2:0][11:0]     operand_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag         <= issue_tag;
    operand_narrow      <= issue_narrow;
    operand_shift       <= issue_shift;
    operand_entry       <= issue_entry;
    operand_pivot_entry <= issue_pivot_entry;
    operand_neg         <= issue_neg;
    operand_one         <= issue_one;
    operand_two         <= issue_two;
  end

  // ==========================================================================
  // Product stage: partial products and first compression
  // ==========================================================================

  // Subtracted products take their digits negated
  logic [11:0] factor_real_neg;
  logic [11:0] factor_imag_neg;

  assign factor_real_neg = ~operand_neg[1];
  assign factor_imag_neg = ~operand_neg[2];

  logic [DIGITS-1:0][WIDTH-1:0] real_scaled;
  logic [DIGITS-1:0][WIDTH-1:0] real_direct;
  logic [DIGITS-1:0][WIDTH-1:0] real_cross;
  logic [DIGITS-1:0][WIDTH-1:0] imag_scaled;
  logic [DIGITS-1:0][WIDTH-1:0] imag_direct;
  logic [DIGITS-1:0][WIDTH-1:0] imag_cross;
  logic [2:0]                   real_last;
  logic [2:0]                   imag_last;

  // real: p M[i][c].I - Y.I Z.I + Y.Q Z.Q
  mrx_inv_booth_rows #(.MCAND_WIDTH(24), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_real_scaled (
    .multiplicand (operand_entry[23:0]),
    .neg          (operand_neg[0]),
    .one          (operand_one[0]),
    .two          (operand_two[0]),
    .rows         (real_scaled),
    .last_neg     (real_last[0])
  );

  mrx_inv_booth_rows #(.MCAND_WIDTH(24), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_real_direct (
    .multiplicand (operand_pivot_entry[23:0]),
    .neg          (factor_real_neg),
    .one          (operand_one[1]),
    .two          (operand_two[1]),
    .rows         (real_direct),
    .last_neg     (real_last[1])
  );

  mrx_inv_booth_rows #(.MCAND_WIDTH(24), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_real_cross (
    .multiplicand (operand_pivot_entry[47:24]),
    .neg          (operand_neg[2]),
    .one          (operand_one[2]),
    .two          (operand_two[2]),
    .rows         (real_cross),
    .last_neg     (real_last[2])
  );

  // imaginary: p M[i][c].Q - Y.I Z.Q - Y.Q Z.I
  mrx_inv_booth_rows #(.MCAND_WIDTH(24), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_imag_scaled (
    .multiplicand (operand_entry[47:24]),
    .neg          (operand_neg[0]),
    .one          (operand_one[0]),
    .two          (operand_two[0]),
    .rows         (imag_scaled),
    .last_neg     (imag_last[0])
  );

  mrx_inv_booth_rows #(.MCAND_WIDTH(24), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_imag_direct (
    .multiplicand (operand_pivot_entry[47:24]),
    .neg          (factor_real_neg),
    .one          (operand_one[1]),
    .two          (operand_two[1]),
    .rows         (imag_direct),
    .last_neg     (imag_last[1])
  );

  mrx_inv_booth_rows #(.MCAND_WIDTH(24), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_imag_cross (
    .multiplicand (operand_pivot_entry[23:0]),
    .neg          (factor_imag_neg),
    .one          (operand_one[2]),
    .two          (operand_two[2]),
    .rows         (imag_cross),
    .last_neg     (imag_last[2])
  );

  // Rounding term 2^(e-1)
  logic [WIDTH-1:0] rounding;

  assign rounding = (operand_shift == 5'd0) ? '0 : (WIDTH'(1) << (operand_shift - 5'd1));

  // Rows grouped by weight
  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;

  for (genvar r = 0; r < DIGITS; r++) begin : rows_g
    assign real_rows[3*r]   = real_scaled[r];
    assign real_rows[3*r+1] = real_direct[r];
    assign real_rows[3*r+2] = real_cross[r];
    assign imag_rows[3*r]   = imag_scaled[r];
    assign imag_rows[3*r+1] = imag_direct[r];
    assign imag_rows[3*r+2] = imag_cross[r];
  end

  for (genvar p = 0; p < 3; p++) begin : last_g
    assign real_rows[3*DIGITS+p] = WIDTH'(real_last[p]) << (2 * DIGITS - 2);
    assign imag_rows[3*DIGITS+p] = WIDTH'(imag_last[p]) << (2 * DIGITS - 2);
  end

  assign real_rows[ROWS-1] = rounding;
  assign imag_rows[ROWS-1] = rounding;

  logic [CARRY_SAVE-1:0][WIDTH-1:0] real_reduced;
  logic [CARRY_SAVE-1:0][WIDTH-1:0] imag_reduced;

  mrx_inv_csa #(
    .WIDTH    (WIDTH),
    .IN_ROWS  (ROWS),
    .OUT_ROWS (CARRY_SAVE),
    .MASK     (row_masks()),
    .CONSTANT (extension())
  ) u_real_tree (
    .rows_in  (real_rows),
    .rows_out (real_reduced)
  );

  mrx_inv_csa #(
    .WIDTH    (WIDTH),
    .IN_ROWS  (ROWS),
    .OUT_ROWS (CARRY_SAVE),
    .MASK     (row_masks()),
    .CONSTANT (extension())
  ) u_imag_tree (
    .rows_in  (imag_rows),
    .rows_out (imag_reduced)
  );

  logic                             product_valid;
  logic [TAG_WIDTH-1:0]             product_tag;
  logic                             product_narrow;
  logic [4:0]                       product_shift;
  logic [CARRY_SAVE-1:0][WIDTH-1:0] product_real;
  logic [CARRY_SAVE-1:0][WIDTH-1:0] product_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag    <= operand_tag;
    product_narrow <= operand_narrow;
    product_shift  <= operand_shift;
    product_real   <= real_reduced;
    product_imag   <= imag_reduced;
  end

  // ==========================================================================
  // Pair stage: last compression
  // ==========================================================================

  logic [1:0][WIDTH-1:0] real_two;
  logic [1:0][WIDTH-1:0] imag_two;

  mrx_inv_csa #(.WIDTH(WIDTH), .IN_ROWS(CARRY_SAVE), .OUT_ROWS(2)) u_real_final (
    .rows_in  (product_real),
    .rows_out (real_two)
  );

  mrx_inv_csa #(.WIDTH(WIDTH), .IN_ROWS(CARRY_SAVE), .OUT_ROWS(2)) u_imag_final (
    .rows_in  (product_imag),
    .rows_out (imag_two)
  );

  logic                  pair_valid;
  logic [TAG_WIDTH-1:0]  pair_tag;
  logic                  pair_narrow;
  logic [4:0]            pair_shift;
  logic [1:0][WIDTH-1:0] pair_real;
  logic [1:0][WIDTH-1:0] pair_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_tag    <= product_tag;
    pair_narrow <= product_narrow;
    pair_shift  <= product_shift;
    pair_real   <= real_two;
    pair_imag   <= imag_two;
  end

  // ==========================================================================
  // Chunk stage: carry-propagate adds of 13 bits
  // ==========================================================================

  // A 49-bit carry-propagate add does not fit one cycle at the slow corner,
  // so the pair is added in chunks. Every chunk above the first is added
  // with a carry input of 0 and of 1, and the sum stage picks by the carries.
  logic                                 chunk_valid;
  logic [TAG_WIDTH-1:0]                 chunk_tag;
  logic                                 chunk_narrow;
  logic [4:0]                           chunk_shift;
  logic [1:0][CHUNK:0]                  chunk_first;
  logic [1:0][MIDDLE-1:0][1:0][CHUNK:0] chunk_middle;
  logic [1:0][1:0][TOP-1:0]             chunk_top;

  // Parts: real, imaginary
  logic [1:0][1:0][WIDTH-1:0] pair_parts;

  assign pair_parts[0] = pair_real;
  assign pair_parts[1] = pair_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_tag    <= pair_tag;
    chunk_narrow <= pair_narrow;
    chunk_shift  <= pair_shift;
  end

  for (genvar p = 0; p < 2; p++) begin : chunk_g
    always_ff @(posedge clk) begin
      chunk_first[p] <= {1'b0, pair_parts[p][0][CHUNK-1:0]} + {1'b0, pair_parts[p][1][CHUNK-1:0]};

      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < MIDDLE; k++) begin
          chunk_middle[p][k][c] <= {1'b0, pair_parts[p][0][CHUNK*(k+1) +: CHUNK]}
                                 + {1'b0, pair_parts[p][1][CHUNK*(k+1) +: CHUNK]} + (CHUNK+1)'(c);
        end

        chunk_top[p][c] <= pair_parts[p][0][WIDTH-1:WIDTH-TOP] + pair_parts[p][1][WIDTH-1:WIDTH-TOP] + TOP'(c);
      end
    end
  end

  // ==========================================================================
  // Sum stage: carry select, and the range mask of the shift
  // ==========================================================================

  logic [1:0][WIDTH-1:0] selected;

  for (genvar p = 0; p < 2; p++) begin : select_g
    logic [MIDDLE:0]            carry;
    logic [MIDDLE-1:0][CHUNK:0] middle;

    assign carry[0]               = chunk_first[p][CHUNK];
    assign selected[p][CHUNK-1:0] = chunk_first[p][CHUNK-1:0];

    for (genvar k = 0; k < MIDDLE; k++) begin : middle_g
      assign middle[k]                         = chunk_middle[p][k][carry[k]];
      assign carry[k+1]                        = middle[k][CHUNK];
      assign selected[p][CHUNK*(k+1) +: CHUNK] = middle[k][CHUNK-1:0];
    end

    assign selected[p][WIDTH-1:WIDTH-TOP] = chunk_top[p][carry[MIDDLE]];
  end

  // Bit b of the sum lies above the result range after the shift by e when
  // b >= e + 23, or e + 9 for a coefficient.
  logic [WIDTH-2:0] range_mask;

  always_comb begin
    for (int b = 0; b < WIDTH - 1; b++) begin
      range_mask[b] = (6'(b) >= {1'b0, chunk_shift} + (chunk_narrow ? 6'd9 : 6'd23));
    end
  end

  logic                 sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic                 sum_narrow;
  logic [4:0]           sum_shift;
  logic [WIDTH-2:0]     sum_range;
  logic [WIDTH-1:0]     sum_real;
  logic [WIDTH-1:0]     sum_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag    <= chunk_tag;
    sum_narrow <= chunk_narrow;
    sum_shift  <= chunk_shift;
    sum_range  <= range_mask;
    sum_real   <= selected[0];
    sum_imag   <= selected[1];
  end

  // ==========================================================================
  // Result stage: rnd(t, e) and saturation
  // ==========================================================================

  // Range check beside the shifter
  logic [23:0] shifted_real;
  logic [23:0] shifted_imag;
  logic [1:0]  outside;
  logic [1:0]  negative;

  assign shifted_real = 24'($signed(sum_real) >>> sum_shift);
  assign shifted_imag = 24'($signed(sum_imag) >>> sum_shift);

  assign negative[0] = sum_real[WIDTH-1];
  assign negative[1] = sum_imag[WIDTH-1];
  assign outside[0]  = ((sum_real[WIDTH-2:0] ^ {(WIDTH-1){negative[0]}}) & sum_range) != '0;
  assign outside[1]  = ((sum_imag[WIDTH-2:0] ^ {(WIDTH-1){negative[1]}}) & sum_range) != '0;

  logic [23:0] high;
  logic [23:0] low;
  logic [23:0] saturated_real;
  logic [23:0] saturated_imag;

  assign high = sum_narrow ? NARROW_MAX : WIDE_MAX;
  assign low  = sum_narrow ? NARROW_MIN : WIDE_MIN;

  assign saturated_real = !outside[0] ? shifted_real : negative[0] ? low : high;
  assign saturated_imag = !outside[1] ? shifted_imag : negative[1] ? low : high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag  <= sum_tag;
    result_data <= {saturated_imag, saturated_real};
  end

endmodule
