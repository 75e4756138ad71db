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
  localparam int unsigned ROWS   = DIGITS + 4;
  localparam int unsigned LEVELS = 5;
  localparam int unsigned WIDTH  = 36;
  localparam int unsigned LOW    = 18;
  localparam int unsigned SHIFT  = 12;

  // Sign extension constants of both products' Booth rows, modulo 2^WIDTH
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-(64'd2 << PART) * ((4 ** DIGITS - 1) / 3));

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
  // takes y.Q g.I in cycle 7, and adds -y.I g.Q and the sum of the symbol's
  // earlier pilots in cycle 8. The operand registers take the second
  // product's factors at the end of cycle 7, in place of the next bin, which
  // is no pilot. The multiplier is stored as Booth digits.
  logic [PART-1:0]   y_i_held;
  logic [PART-1:0]   g_q_held;
  logic [PART-1:0]   multiplicand;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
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
      digit_negative_next[k] = multiplier[2*k+2] ^ take_in;
    end
  end

  always_ff @(posedge clk) begin
    y_i_held       <= derot_data[PART-1:0];
    g_q_held       <= expected[2*PART-1:PART];
    multiplicand   <= take_in ? y_i_held : derot_data[2*PART-1:PART];
    digit_one      <= digit_one_next;
    digit_two      <= digit_two_next;
    digit_negative <= digit_negative_next;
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
  logic             second;
  logic [WIDTH-1:0] acc;
  logic             acc_empty;
  logic [WIDTH-1:0] partial [ROWS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] sum_reduced;
  logic [WIDTH-1:0] carry_reduced;
  logic             take_reduced;
  logic             last_reduced;
  logic             clear_reduced;

  assign second = take_reduced;

  // Radix-4 Booth rows, each 15 bits with an inverted sign bit. The sum and
  // carry rows are zero in cycle 7, because their registers keep the tree's
  // result only in cycles 7 and 8.
  always_comb begin
    logic [PART:0] magnitude;
    logic [PART:0] row;

    for (int unsigned r = 0; r < ROWS; r++) begin
      partial[r] = '0;
    end

    for (int unsigned k = 0; k < DIGITS; k++) begin
      magnitude = ({(PART+1){digit_one[k]}} & {multiplicand[PART-1], multiplicand})
                | ({(PART+1){digit_two[k]}} & {multiplicand, 1'b0});
      row       = magnitude ^ {(PART+1){digit_negative[k]}};

      partial[k][2*k +: PART+1] = {~row[PART], row[PART-1:0]};
      partial[DIGITS][2*k]      = digit_negative[k];
    end

    partial[DIGITS]   = partial[DIGITS] | (CORRECTION & {WIDTH{second}});
    partial[DIGITS+1] = sum_reduced;
    partial[DIGITS+2] = carry_reduced;
    partial[DIGITS+3] = (second && !acc_empty) ? acc : '0;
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
    if (take_in || take_reduced) begin
      sum_reduced   <= tree_sum;
      carry_reduced <= tree_carry;
    end else begin
      sum_reduced   <= '0;
      carry_reduced <= '0;
    end
  end

  // The sum restarts from zero after the last pilot and while the stage is
  // disabled. The flag changes when the sum is read, in cycle 8.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_reduced  <= 1'b0;
      last_reduced  <= 1'b0;
      clear_reduced <= 1'b1;
      acc_empty     <= 1'b1;
    end else begin
      take_reduced  <= take_in;
      last_reduced  <= last_in;
      clear_reduced <= clear_in;
      if (clear_reduced) begin
        acc_empty <= 1'b1;
      end else if (second) begin
        acc_empty <= last_reduced;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 9: low half of the sum
  // --------------------------------------------------------------------------

  logic [LOW-1:0]       sum_low;
  logic                 low_carry;
  logic [WIDTH-LOW-1:0] sum_high;
  logic [WIDTH-LOW-1:0] carry_high;
  logic                 take_sum;
  logic                 last_sum;
  logic                 take_high;
  logic                 last_high;

  always_ff @(posedge clk) begin
    {low_carry, sum_low} <= sum_reduced[LOW-1:0] + carry_reduced[LOW-1:0];
    sum_high             <= sum_reduced[WIDTH-1:LOW];
    carry_high           <= carry_reduced[WIDTH-1:LOW];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_sum  <= 1'b0;
      last_sum  <= 1'b0;
      take_high <= 1'b0;
      last_high <= 1'b0;
    end else begin
      take_sum  <= take_reduced;
      last_sum  <= last_reduced;
      take_high <= take_sum;
      last_high <= last_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 10: high half, scaling and saturation
  // --------------------------------------------------------------------------

  logic [WIDTH-LOW-1:0] high_next;
  logic                 high_fits;

  assign high_next = sum_high + carry_high + {{(WIDTH-LOW-1){1'b0}}, low_carry};
  assign high_fits = (high_next[WIDTH-LOW-1:SHIFT+15-LOW] == '0) || (high_next[WIDTH-LOW-1:SHIFT+15-LOW] == '1);

  always_ff @(posedge clk) begin
    if (take_high) begin
      acc <= {high_next, sum_low};
    end
  end

  // The error is zero whenever it is not valid
  always_ff @(posedge clk) begin
    if (!rst_n || !(take_high && last_high)) begin
      perr_data <= '0;
    end else if (high_fits) begin
      perr_data <= {high_next[SHIFT+15-LOW:0], sum_low[LOW-1:SHIFT]};
    end else begin
      perr_data <= {high_next[WIDTH-LOW-1], {15{~high_next[WIDTH-LOW-1]}}};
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
