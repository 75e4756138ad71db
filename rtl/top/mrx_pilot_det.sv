// ----------------------------------------------------------------------------
// mrx_pilot_det.sv : pilot phase error of one lane
// ----------------------------------------------------------------------------

module mrx_pilot_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] derot_data,
  input  logic        derot_valid,
  input  logic [27:0] expected,
  input  logic        pilot,
  input  logic        pilot_last,
  input  logic        enable,
  output logic [15:0] perr_data,
  output logic        perr_valid
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int unsigned PART   = 14;
  localparam int unsigned DIGITS = PART / 2;
  localparam int unsigned ROWS   = DIGITS + 2;
  localparam int unsigned LEVELS = 4;
  localparam int unsigned WIDTH  = 36;
  localparam int unsigned BLOCK  = 9;
  localparam int unsigned SHIFT  = 12;

  // Sign extension constants of both products' Booth rows, modulo 2^WIDTH
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-(64'd4 << PART) * ((4 ** DIGITS - 1) / 3));

  function automatic int unsigned rows_left(input int unsigned level);
    int unsigned count;
    count = ROWS;
    for (int unsigned step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle 6: input registers
  // --------------------------------------------------------------------------

  // Pilots are at least four bins apart, because the spacing is clamped to 4
  // and consecutive symbols' pilots are further apart. One tree therefore
  // takes y.Q g.I and the sum of the symbol's earlier pilots in cycle 7, and
  // adds -y.I g.Q in cycle 8. The operand registers take the second
  // product's factors at the end of cycle 7, in place of the next bin, which
  // is no pilot. The multiplier is stored as Booth digits.
  //
  // Negative digits take their own multiplicand: the complement of y.Q,
  // which needs a +1, or y.I, where positive digits take -y.I. The second
  // product thus has no +1 terms, which leaves the tree nine rows and four
  // adder levels. Its multiplicands have their own registers to keep the
  // negation off the input path.
  logic [PART-1:0]   y_i_held;
  logic [PART-1:0]   g_q_held;
  logic [PART:0]     positive;
  logic [PART:0]     positive_second;
  logic [PART:0]     negative_second;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] first_positive;
  logic [DIGITS-1:0] first_negative;
  logic [DIGITS-1:0] second_positive;
  logic [DIGITS-1:0] second_negative;
  logic [DIGITS-1:0] digit_one_next;
  logic [DIGITS-1:0] digit_two_next;
  logic [DIGITS-1:0] digit_negative_next;
  logic              take_in;
  logic              last_in;
  logic              clear_in;

  always_comb begin
    logic [PART:0] multiplier;

    multiplier = take_in ? {g_q_held, 1'b0} : {expected[PART-1:0], 1'b0};
    for (int unsigned k = 0; k < DIGITS; k++) begin
      digit_one_next[k]      = multiplier[2*k+1] ^ multiplier[2*k];
      digit_two_next[k]      = (multiplier[2*k+2] & ~multiplier[2*k+1] & ~multiplier[2*k])
                             | (~multiplier[2*k+2] & multiplier[2*k+1] & multiplier[2*k]);
      digit_negative_next[k] = multiplier[2*k+2];
    end
  end

  always_ff @(posedge clk) begin
    y_i_held        <= derot_data[PART-1:0];
    g_q_held        <= expected[2*PART-1:PART];
    digit_one       <= digit_one_next;
    digit_two       <= digit_two_next;
    first_positive  <= ~digit_negative_next & {DIGITS{~take_in}};
    first_negative  <= digit_negative_next & {DIGITS{~take_in}};
    second_positive <= ~digit_negative_next & {DIGITS{take_in}};
    second_negative <= digit_negative_next & {DIGITS{take_in}};
    positive        <= {derot_data[2*PART-1], derot_data[2*PART-1:PART]};
    positive_second <= -{y_i_held[PART-1], y_i_held};
    negative_second <= {y_i_held[PART-1], y_i_held};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_in  <= 1'b0;
      last_in  <= 1'b0;
      clear_in <= 1'b1;
    end else begin
      take_in  <= derot_valid & pilot & enable;
      last_in  <= derot_valid & pilot & pilot_last & enable;
      clear_in <= ~enable;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 7 and 8: both products and the sum through one Booth tree
  // --------------------------------------------------------------------------

  // The tree is as wide as the sum, so its rows need no sign extension
  logic              second;
  logic [DIGITS-1:0] digit_invert;
  logic [WIDTH-1:0]  acc;
  logic              acc_empty;
  logic [WIDTH-1:0]  partial [ROWS];
  logic [WIDTH-1:0]  tree_sum;
  logic [WIDTH-1:0]  tree_carry;
  logic [WIDTH-1:0]  sum_reduced;
  logic [WIDTH-1:0]  carry_reduced;
  logic              take_reduced;
  logic              last_reduced;

  assign second = take_reduced;

  // Radix-4 Booth rows, each 16 bits with an inverted sign bit. The +1 of a
  // complemented row sits two places below the next row, or in row DIGITS
  // for the last one.
  assign digit_invert = first_negative & (digit_one | digit_two);

  always_comb begin
    logic [PART:0]   factor;
    logic [PART+1:0] row;

    for (int unsigned r = 0; r < ROWS; r++) begin
      partial[r] = '0;
    end

    for (int unsigned k = 0; k < DIGITS; k++) begin
      factor = ({(PART+1){first_positive[k]}} & positive)
             | ({(PART+1){first_negative[k]}} & ~positive)
             | ({(PART+1){second_positive[k]}} & positive_second)
             | ({(PART+1){second_negative[k]}} & negative_second);
      row    = ({(PART+2){digit_one[k]}} & {factor[PART], factor})
             | ({(PART+2){digit_two[k]}} & {factor, digit_invert[k]});

      partial[k][2*k +: PART+2] = {~row[PART+1], row[PART:0]};
      if (k + 1 < DIGITS) begin
        partial[k+1][2*k] = digit_invert[k];
      end
    end

    if (second) begin
      partial[DIGITS]   = sum_reduced;
      partial[DIGITS+1] = carry_reduced;
    end else begin
      partial[DIGITS]               = CORRECTION;
      partial[DIGITS][2*(DIGITS-1)] = digit_invert[DIGITS-1];
      partial[DIGITS+1]             = acc_empty ? '0 : acc;
    end
  end

  always_comb begin
    logic [WIDTH-1:0] level_rows [ROWS];
    logic [WIDTH-1:0] next_rows  [ROWS];
    logic [WIDTH-1:0] half;

    for (int unsigned r = 0; r < ROWS; r++) begin
      level_rows[r] = partial[r];
    end

    for (int unsigned level = 0; level < LEVELS; level++) begin
      for (int unsigned r = 0; r < ROWS; r++) begin
        next_rows[r] = level_rows[r];
      end
      for (int unsigned group = 0; group < ROWS / 3; group++) begin
        if (group < rows_left(level) / 3) begin
          half                 = level_rows[3*group] ^ level_rows[3*group+1];
          next_rows[2*group]   = half ^ level_rows[3*group+2];
          next_rows[2*group+1] = ((level_rows[3*group] & level_rows[3*group+1]) | (half & level_rows[3*group+2])) << 1;
        end
      end
      for (int unsigned rest = 0; rest < 2; rest++) begin
        if (rest < rows_left(level) % 3) begin
          next_rows[2*(rows_left(level)/3)+rest] = level_rows[3*(rows_left(level)/3)+rest];
        end
      end
      for (int unsigned r = 0; r < ROWS; r++) begin
        level_rows[r] = next_rows[r];
      end
    end

    tree_sum   = level_rows[0];
    tree_carry = level_rows[1];
  end

  always_ff @(posedge clk) begin
    sum_reduced   <= tree_sum;
    carry_reduced <= tree_carry;
  end

  // The sum restarts from zero after the last pilot and while the stage is
  // disabled. The flag changes when the sum is read, in cycle 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_reduced <= 1'b0;
      last_reduced <= 1'b0;
      acc_empty    <= 1'b1;
    end else begin
      take_reduced <= take_in;
      last_reduced <= last_in;
      if (clear_in) begin
        acc_empty <= 1'b1;
      end else if (take_in) begin
        acc_empty <= last_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 9: block sums for either carry in
  // --------------------------------------------------------------------------

  // Block 3 holds bits 35:27, so it alone decides the saturation
  logic [BLOCK:0]        block_0_sum;
  logic [1:0][BLOCK:0]   block_1_sum;
  logic [1:0][BLOCK:0]   block_2_sum;
  logic [1:0][BLOCK-1:0] block_3_sum;
  logic [1:0][BLOCK-1:0] block_3_next;
  logic [1:0]            block_3_fits;
  logic                  take_sum;
  logic                  last_sum;

  always_comb begin
    for (int unsigned carry = 0; carry < 2; carry++) begin
      block_3_next[carry] = sum_reduced[3*BLOCK +: BLOCK] + carry_reduced[3*BLOCK +: BLOCK] + BLOCK'(carry);
    end
  end

  always_ff @(posedge clk) begin
    block_0_sum <= {1'b0, sum_reduced[BLOCK-1:0]} + {1'b0, carry_reduced[BLOCK-1:0]};
    for (int unsigned carry = 0; carry < 2; carry++) begin
      block_1_sum[carry]  <= {1'b0, sum_reduced[BLOCK +: BLOCK]} + {1'b0, carry_reduced[BLOCK +: BLOCK]} + (BLOCK+1)'(carry);
      block_2_sum[carry]  <= {1'b0, sum_reduced[2*BLOCK +: BLOCK]} + {1'b0, carry_reduced[2*BLOCK +: BLOCK]} + (BLOCK+1)'(carry);
      block_3_sum[carry]  <= block_3_next[carry];
      block_3_fits[carry] <= block_3_next[carry] == '0 || block_3_next[carry] == '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_sum <= 1'b0;
      last_sum <= 1'b0;
    end else begin
      take_sum <= take_reduced;
      last_sum <= last_reduced;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 10: block carries, saturation and output
  // --------------------------------------------------------------------------

  logic [BLOCK:0]   block_1;
  logic [BLOCK:0]   block_2;
  logic [BLOCK-1:0] block_3;
  logic [WIDTH-1:0] total;
  logic             total_fits;
  logic             take_high;
  logic             last_high;

  assign block_1    = block_0_sum[BLOCK] ? block_1_sum[1] : block_1_sum[0];
  assign block_2    = block_1[BLOCK] ? block_2_sum[1] : block_2_sum[0];
  assign block_3    = block_2[BLOCK] ? block_3_sum[1] : block_3_sum[0];
  assign total_fits = block_2[BLOCK] ? block_3_fits[1] : block_3_fits[0];
  assign total      = {block_3, block_2[BLOCK-1:0], block_1[BLOCK-1:0], block_0_sum[BLOCK-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_high <= 1'b0;
      last_high <= 1'b0;
    end else begin
      take_high <= take_sum;
      last_high <= last_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (take_high) begin
      acc <= total;
    end
  end

  // The error is zero whenever it is not valid
  always_ff @(posedge clk) begin
    if (!rst_n || !(take_high && last_high)) begin
      perr_data <= '0;
    end else if (total_fits) begin
      perr_data <= total[SHIFT+15:SHIFT];
    end else begin
      perr_data <= {total[WIDTH-1], {15{~total[WIDTH-1]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_valid <= 1'b0;
    end else begin
      perr_valid <= take_high & last_high;
    end
  end

endmodule
