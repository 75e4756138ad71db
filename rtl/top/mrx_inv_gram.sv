// ----------------------------------------------------------------------------
// mrx_inv_gram.sv : Gram matrix H^H H plus SIGMA2 per bin
// ----------------------------------------------------------------------------

module mrx_inv_gram #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         two_by_two,
  input  logic [15:0]  sigma2,
  input  logic [383:0] channel,
  output logic         fetched,

  output logic         write,
  output logic         last,
  output logic [1:0]   row,
  output logic [1:0]   column,
  output logic [47:0]  upper,
  output logic [47:0]  lower
);

  // The sum stays below 2^26, so 28 bits hold it and the sat(G >> 4, 24) of
  // the augmented matrix never limits.
  localparam int WIDTH      = 28;
  localparam int DIGITS     = 6;
  localparam int LANE_ROWS  = 2 * DIGITS + 2;
  localparam int ROWS       = LANE_ROWS * LANES;
  localparam int CARRY_SAVE = (LANES == 1) ? 4 : 7;

  // ==========================================================================
  // Partial-product layout
  // ==========================================================================

  // Rows of a lane: digit r of both products at 2r and 2r + 1, then the two
  // last negation bits
  function automatic logic [ROWS*WIDTH-1:0] row_masks();
    logic [ROWS*WIDTH-1:0] masks;
    logic [WIDTH-1:0]      span;
    masks = '0;
    for (int d = 0; d < LANES; d++) begin
      for (int r = 0; r < DIGITS; r++) begin
        span = ((WIDTH'(1) << 13) - WIDTH'(1)) << (2 * r);
        if (r > 0) begin
          span = span | (WIDTH'(1) << (2 * r - 2));
        end
        masks[(LANE_ROWS*d+2*r)*WIDTH +: WIDTH]   = span;
        masks[(LANE_ROWS*d+2*r+1)*WIDTH +: WIDTH] = span;
      end
      masks[(LANE_ROWS*d+2*DIGITS)*WIDTH +: WIDTH]   = WIDTH'(1) << (2 * DIGITS - 2);
      masks[(LANE_ROWS*d+2*DIGITS+1)*WIDTH +: WIDTH] = WIDTH'(1) << (2 * DIGITS - 2);
    end
    return masks;
  endfunction

  // Sign extensions of all rows
  function automatic logic [WIDTH-1:0] extension();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int r = 0; r < DIGITS; r++) begin
      total = total - (WIDTH'(2 * LANES) << (2 * r + 12));
    end
    return total;
  endfunction

  // ==========================================================================
  // Operand fetch over a <= b, antennas j in groups of LANES
  // ==========================================================================

  logic       active;
  logic [1:0] fetch_a;
  logic [1:0] fetch_b;
  logic [1:0] fetch_j;
  logic [1:0] size_last;
  logic       fetch_first;
  logic       fetch_final;
  logic       fetch_done;

  assign size_last   = two_by_two ? 2'd1 : 2'd3;
  assign fetch_first = (fetch_j == 2'd0);
  assign fetch_final = (fetch_j + 2'(LANES - 1) == size_last);
  assign fetch_done  = fetch_final && (fetch_a == size_last) && (fetch_b == size_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (fetch_done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_a <= 2'd0;
      fetch_b <= 2'd0;
      fetch_j <= 2'd0;
    end else if (active) begin
      if (!fetch_final) begin
        fetch_j <= fetch_j + 2'(LANES);
      end else begin
        fetch_j <= 2'd0;
        if (fetch_b != size_last) begin
          fetch_b <= fetch_b + 2'd1;
        end else begin
          fetch_a <= fetch_a + 2'd1;
          fetch_b <= fetch_a + 2'd1;
        end
      end
    end
  end

  assign fetched = active && fetch_done;

  // H[j][i] sits at bits 24(4j + i) + 23 : 24(4j + i)
  logic [LANES-1:0][23:0] fetch_left;
  logic [LANES-1:0][23:0] fetch_right;

  for (genvar d = 0; d < LANES; d++) begin : fetch_g
    logic [1:0] antenna;

    assign antenna        = fetch_j + 2'(d);
    assign fetch_left[d]  = channel[24*{antenna, fetch_a} +: 24];
    assign fetch_right[d] = channel[24*{antenna, fetch_b} +: 24];
  end

  // Booth digits of the left operand, encoded ahead of the register
  logic [LANES-1:0][5:0]  fetch_real_neg;
  logic [LANES-1:0][5:0]  fetch_real_one;
  logic [LANES-1:0][5:0]  fetch_real_two;
  logic [LANES-1:0][5:0]  fetch_imag_neg;
  logic [LANES-1:0][5:0]  fetch_imag_one;
  logic [LANES-1:0][5:0]  fetch_imag_two;

  for (genvar d = 0; d < LANES; d++) begin : encode_g
    mrx_inv_booth_encode #(.WIDTH(12)) u_left_real (
      .value (fetch_left[d][11:0]),
      .neg   (fetch_real_neg[d]),
      .one   (fetch_real_one[d]),
      .two   (fetch_real_two[d])
    );

    mrx_inv_booth_encode #(.WIDTH(12)) u_left_imag (
      .value (fetch_left[d][23:12]),
      .neg   (fetch_imag_neg[d]),
      .one   (fetch_imag_one[d]),
      .two   (fetch_imag_two[d])
    );
  end

  logic                   operand_valid;
  logic                   operand_first;
  logic                   operand_final;
  logic                   operand_diagonal;
  logic [1:0]             operand_a;
  logic [1:0]             operand_b;
  logic [LANES-1:0][5:0]  operand_real_neg;
  logic [LANES-1:0][5:0]  operand_real_one;
  logic [LANES-1:0][5:0]  operand_real_two;
  logic [LANES-1:0][5:0]  operand_imag_neg;
  logic [LANES-1:0][5:0]  operand_imag_one;
  logic [LANES-1:0][5:0]  operand_imag_two;
  logic [LANES-1:0][23:0] operand_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    operand_first    <= fetch_first;
    operand_final    <= fetch_final;
    operand_diagonal <= (fetch_a == fetch_b);
    operand_a        <= fetch_a;
    operand_b        <= fetch_b;
    operand_real_neg <= fetch_real_neg;
    operand_real_one <= fetch_real_one;
    operand_real_two <= fetch_real_two;
    operand_imag_neg <= fetch_imag_neg;
    operand_imag_one <= fetch_imag_one;
    operand_imag_two <= fetch_imag_two;
    operand_right    <= fetch_right;
  end

  // ==========================================================================
  // Products conj(H[j][a]) H[j][b] and first compression
  // ==========================================================================

  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;

  for (genvar d = 0; d < LANES; d++) begin : lane_g
    logic [5:0]                   left_imag_negated;
    logic [DIGITS-1:0][WIDTH-1:0] real_direct;
    logic [DIGITS-1:0][WIDTH-1:0] real_cross;
    logic [DIGITS-1:0][WIDTH-1:0] imag_direct;
    logic [DIGITS-1:0][WIDTH-1:0] imag_cross;
    logic [1:0]                   real_last;
    logic [1:0]                   imag_last;

    assign left_imag_negated = ~operand_imag_neg[d];

    // real: a.I b.I + a.Q b.Q
    mrx_inv_booth_rows #(.MCAND_WIDTH(12), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_real_direct (
      .multiplicand (operand_right[d][11:0]),
      .neg          (operand_real_neg[d]),
      .one          (operand_real_one[d]),
      .two          (operand_real_two[d]),
      .rows         (real_direct),
      .last_neg     (real_last[0])
    );

    mrx_inv_booth_rows #(.MCAND_WIDTH(12), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_real_cross (
      .multiplicand (operand_right[d][23:12]),
      .neg          (operand_imag_neg[d]),
      .one          (operand_imag_one[d]),
      .two          (operand_imag_two[d]),
      .rows         (real_cross),
      .last_neg     (real_last[1])
    );

    // imaginary: a.I b.Q - a.Q b.I
    mrx_inv_booth_rows #(.MCAND_WIDTH(12), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_imag_direct (
      .multiplicand (operand_right[d][23:12]),
      .neg          (operand_real_neg[d]),
      .one          (operand_real_one[d]),
      .two          (operand_real_two[d]),
      .rows         (imag_direct),
      .last_neg     (imag_last[0])
    );

    mrx_inv_booth_rows #(.MCAND_WIDTH(12), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_imag_cross (
      .multiplicand (operand_right[d][11:0]),
      .neg          (left_imag_negated),
      .one          (operand_imag_one[d]),
      .two          (operand_imag_two[d]),
      .rows         (imag_cross),
      .last_neg     (imag_last[1])
    );

    for (genvar r = 0; r < DIGITS; r++) begin : rows_g
      assign real_rows[LANE_ROWS*d+2*r]   = real_direct[r];
      assign real_rows[LANE_ROWS*d+2*r+1] = real_cross[r];
      assign imag_rows[LANE_ROWS*d+2*r]   = imag_direct[r];
      assign imag_rows[LANE_ROWS*d+2*r+1] = imag_cross[r];
    end

    for (genvar p = 0; p < 2; p++) begin : last_g
      assign real_rows[LANE_ROWS*d+2*DIGITS+p] = WIDTH'(real_last[p]) << (2 * DIGITS - 2);
      assign imag_rows[LANE_ROWS*d+2*DIGITS+p] = WIDTH'(imag_last[p]) << (2 * DIGITS - 2);
    end
  end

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
  logic                             product_first;
  logic                             product_final;
  logic                             product_diagonal;
  logic [1:0]                       product_a;
  logic [1:0]                       product_b;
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
    product_first    <= operand_first;
    product_final    <= operand_final;
    product_diagonal <= operand_diagonal;
    product_a        <= operand_a;
    product_b        <= operand_b;
    product_real     <= real_reduced;
    product_imag     <= imag_reduced;
  end

  // ==========================================================================
  // Carry-save accumulation over antennas, SIGMA2 on the diagonal
  // ==========================================================================

  logic [1:0][WIDTH-1:0]              real_saved;
  logic [1:0][WIDTH-1:0]              imag_saved;
  logic [CARRY_SAVE+2:0][WIDTH-1:0]   real_total;
  logic [CARRY_SAVE+2:0][WIDTH-1:0]   imag_total;
  logic [1:0][WIDTH-1:0]              real_next;
  logic [1:0][WIDTH-1:0]              imag_next;

  assign real_total = {(product_first && product_diagonal) ? WIDTH'(sigma2) : WIDTH'(0),
                       product_first ? '0 : real_saved,
                       product_real};
  assign imag_total = {WIDTH'(0),
                       product_first ? '0 : imag_saved,
                       product_imag};

  mrx_inv_csa #(.WIDTH(WIDTH), .IN_ROWS(CARRY_SAVE+3), .OUT_ROWS(2)) u_real_sum (
    .rows_in  (real_total),
    .rows_out (real_next)
  );

  mrx_inv_csa #(.WIDTH(WIDTH), .IN_ROWS(CARRY_SAVE+3), .OUT_ROWS(2)) u_imag_sum (
    .rows_in  (imag_total),
    .rows_out (imag_next)
  );

  logic       saved_done;
  logic [1:0] saved_a;
  logic [1:0] saved_b;
  logic       saved_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_done <= 1'b0;
    end else begin
      saved_done <= product_valid && product_final;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      real_saved <= real_next;
      imag_saved <= imag_next;
    end
    saved_a    <= product_a;
    saved_b    <= product_b;
    saved_last <= product_diagonal && (product_a == size_last);
  end

  // ==========================================================================
  // Gram entry, added in two halves
  // ==========================================================================

  // M[b][a] takes floor(-G.Q / 16), which is not the negative of M[a][b].Q.
  // It is formed as ~floor((G.Q - 1) / 16), with G.Q - 1 compressed from the
  // saved pair and an all-ones row.
  localparam int HALF = WIDTH / 2;

  // Sums G.I, G.Q and G.Q - 1
  logic [2:0][1:0][WIDTH-1:0] saved_pair;

  assign saved_pair[0] = real_saved;
  assign saved_pair[1] = imag_saved;
  assign saved_pair[2] = {(imag_saved[0] | imag_saved[1]) << 1, ~(imag_saved[0] ^ imag_saved[1])};

  logic                            entry_write;
  logic                            entry_last;
  logic [1:0]                      entry_a;
  logic [1:0]                      entry_b;
  logic [2:0][HALF-4:0]            entry_low;
  logic [2:0][1:0][WIDTH-HALF-1:0] entry_high;
  logic [2:0][WIDTH-5:0]           entry_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      entry_last  <= 1'b0;
    end else begin
      entry_write <= saved_done;
      entry_last  <= saved_done && saved_last;
    end
  end

  always_ff @(posedge clk) begin
    entry_a <= saved_a;
    entry_b <= saved_b;
  end

  // Low half with its carry, bits 3:0 dropped by the shift
  for (genvar p = 0; p < 3; p++) begin : half_g
    always_ff @(posedge clk) begin
      entry_low[p]     <= (HALF-3)'(({1'b0, saved_pair[p][0][HALF-1:0]} + {1'b0, saved_pair[p][1][HALF-1:0]}) >> 4);
      entry_high[p][0] <= saved_pair[p][0][WIDTH-1:HALF];
      entry_high[p][1] <= saved_pair[p][1][WIDTH-1:HALF];
    end

    assign entry_sum[p] = {entry_high[p][0] + entry_high[p][1] + (WIDTH-HALF)'(entry_low[p][HALF-4]),
                           entry_low[p][HALF-5:0]};
  end

  // ==========================================================================
  // Entries of the augmented matrix
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      last  <= 1'b0;
    end else begin
      write <= entry_write;
      last  <= entry_last;
    end
  end

  always_ff @(posedge clk) begin
    row    <= entry_a;
    column <= entry_b;
    upper  <= {entry_sum[1], entry_sum[0]};
    lower  <= {~entry_sum[2], entry_sum[0]};
  end

endmodule
