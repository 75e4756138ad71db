// ----------------------------------------------------------------------------
// mrx_derotator.sv : complex multiply by the conjugate phasor
// ----------------------------------------------------------------------------

module mrx_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link,
  input  logic        bin_valid,
  input  logic [23:0] bin_data,
  input  logic [11:0] cosine,
  input  logic [11:0] sine,
  output logic [27:0] derot_data,
  output logic        derot_valid
);

  localparam int unsigned DIGITS = 6;
  localparam int unsigned ROWS   = 2 * DIGITS + 1;
  localparam int unsigned WIDTH  = 24;

  // Rounding term 2^9 less the sign offsets of the 12 inverted-sign rows
  localparam logic [WIDTH-1:0] OFFSET = 24'h556200;

  typedef logic [WIDTH-1:0] row_t;

  // --------------------------------------------------------------------------
  // Radix-4 Booth recoding
  // --------------------------------------------------------------------------

  // Digit i is held as {negative, two, one} in bits 3i+2:3i
  function automatic logic [3*DIGITS-1:0] recode(input logic [11:0] value);
    logic [3*DIGITS-1:0] digit;
    logic [12:0]         window;
    window = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digit[3*i+2] = window[2*i+2];
      digit[3*i+1] = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      digit[3*i]   = window[2*i+1] ^ window[2*i];
    end
    return digit;
  endfunction

  // --------------------------------------------------------------------------
  // Partial products of x0 c0 + x1 c1 + 2^9, c1 negated when invert is set
  // --------------------------------------------------------------------------

  // Each row carries its multiple with the sign bit inverted, and the
  // negation carry of the digit below in its free slot at bit 2i - 2. The
  // carries of the two top digits go into the offset row.
  function automatic logic [ROWS*WIDTH-1:0] partial_rows(
    input logic [11:0]         x0,
    input logic [3*DIGITS-1:0] c0,
    input logic [11:0]         x1,
    input logic [3*DIGITS-1:0] c1,
    input logic                invert
  );
    logic [ROWS*WIDTH-1:0] rows;
    logic [12:0]           extended;
    logic [2:0]            digit;
    logic [12:0]           selected;
    logic [12:0]           partial;
    logic                  negative;
    logic [1:0]            carry;
    row_t                  row;
    row_t                  offset;
    for (int p = 0; p < 2; p++) begin
      extended = (p == 0) ? {x0[11], x0} : {x1[11], x1};
      carry[p] = 1'b0;
      for (int i = 0; i < DIGITS; i++) begin
        digit    = (p == 0) ? c0[3*i +: 3] : c1[3*i +: 3];
        negative = digit[2] ^ (invert & (p == 1));
        selected = ({13{digit[0]}} & extended) | ({13{digit[1]}} & {extended[11:0], 1'b0});
        partial  = selected ^ {13{negative}};
        partial[12] = ~partial[12];
        row = row_t'(partial) << (2 * i);
        if (i > 0) begin
          row[2*i-2] = carry[p];
        end
        rows[(p*DIGITS+i)*WIDTH +: WIDTH] = row;
        carry[p] = negative;
      end
    end
    offset = OFFSET;
    offset[2*DIGITS-2] = carry[0] ^ carry[1];
    offset[2*DIGITS-1] = carry[0] & carry[1];
    rows[(ROWS-1)*WIDTH +: WIDTH] = offset;
    return rows;
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save reduction, 13 rows to sum and carry
  // --------------------------------------------------------------------------

  function automatic row_t csa_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t csa_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [2*WIDTH-1:0] reduce(input logic [ROWS*WIDTH-1:0] rows);
    logic [9*WIDTH-1:0] level1;
    logic [6*WIDTH-1:0] level2;
    logic [4*WIDTH-1:0] level3;
    logic [3*WIDTH-1:0] level4;
    row_t               a;
    row_t               b;
    row_t               c;
    for (int g = 0; g < 4; g++) begin
      a = rows[(3*g)*WIDTH +: WIDTH];
      b = rows[(3*g+1)*WIDTH +: WIDTH];
      c = rows[(3*g+2)*WIDTH +: WIDTH];
      level1[(2*g)*WIDTH +: WIDTH]   = csa_sum(a, b, c);
      level1[(2*g+1)*WIDTH +: WIDTH] = csa_carry(a, b, c);
    end
    level1[8*WIDTH +: WIDTH] = rows[12*WIDTH +: WIDTH];
    for (int g = 0; g < 3; g++) begin
      a = level1[(3*g)*WIDTH +: WIDTH];
      b = level1[(3*g+1)*WIDTH +: WIDTH];
      c = level1[(3*g+2)*WIDTH +: WIDTH];
      level2[(2*g)*WIDTH +: WIDTH]   = csa_sum(a, b, c);
      level2[(2*g+1)*WIDTH +: WIDTH] = csa_carry(a, b, c);
    end
    for (int g = 0; g < 2; g++) begin
      a = level2[(3*g)*WIDTH +: WIDTH];
      b = level2[(3*g+1)*WIDTH +: WIDTH];
      c = level2[(3*g+2)*WIDTH +: WIDTH];
      level3[(2*g)*WIDTH +: WIDTH]   = csa_sum(a, b, c);
      level3[(2*g+1)*WIDTH +: WIDTH] = csa_carry(a, b, c);
    end
    a = level3[0 +: WIDTH];
    b = level3[WIDTH +: WIDTH];
    c = level3[2*WIDTH +: WIDTH];
    level4[0 +: WIDTH]     = csa_sum(a, b, c);
    level4[WIDTH +: WIDTH] = csa_carry(a, b, c);
    level4[2*WIDTH +: WIDTH] = level3[3*WIDTH +: WIDTH];
    a = level4[0 +: WIDTH];
    b = level4[WIDTH +: WIDTH];
    c = level4[2*WIDTH +: WIDTH];
    return {csa_carry(a, b, c), csa_sum(a, b, c)};
  endfunction

  // --------------------------------------------------------------------------
  // Phasor recoding, cycle 2
  // --------------------------------------------------------------------------

  logic [3*DIGITS-1:0] cosine_digit;
  logic [3*DIGITS-1:0] sine_digit;
  logic [11:0]         x_real;
  logic [11:0]         x_imag;
  logic                valid1;

  always_ff @(posedge clk) begin
    cosine_digit <= recode(cosine);
    sine_digit   <= recode(sine);
    x_real       <= bin_data[11:0];
    x_imag       <= bin_data[23:12];
  end

  // --------------------------------------------------------------------------
  // Partial products and carry-save sum, cycle 3
  // --------------------------------------------------------------------------

  row_t real_sum;
  row_t real_carry;
  row_t imag_sum;
  row_t imag_carry;
  logic valid2;

  always_ff @(posedge clk) begin
    {real_carry, real_sum} <= reduce(partial_rows(x_real, cosine_digit, x_imag, sine_digit, 1'b0));
    {imag_carry, imag_sum} <= reduce(partial_rows(x_imag, cosine_digit, x_real, sine_digit, 1'b1));
  end

  // --------------------------------------------------------------------------
  // Carry-propagate add and rounding, cycle 4
  // --------------------------------------------------------------------------

  // A 12-bit bin is at most 2048 sqrt(2) in magnitude and the phasor about
  // 2047, so each part is at most 5790 after the shift. The 14-bit result
  // never saturates, and no clamp is built.
  logic [13:0] y_real;
  logic [13:0] y_imag;
  logic        valid3;

  always_ff @(posedge clk) begin
    y_real <= 14'((real_sum + real_carry) >> 10);
    y_imag <= 14'((imag_sum + imag_carry) >> 10);
  end

  // --------------------------------------------------------------------------
  // Output register, cycle 5
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    derot_data <= {y_imag, y_real};
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1      <= 1'b0;
      valid2      <= 1'b0;
      valid3      <= 1'b0;
      derot_valid <= 1'b0;
    end else begin
      valid1      <= bin_valid & link;
      valid2      <= valid1 & link;
      valid3      <= valid2 & link;
      derot_valid <= valid3 & link;
    end
  end

endmodule
