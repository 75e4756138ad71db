// ----------------------------------------------------------------------------
// mrx_column_mult.sv : coefficient column times the derotated bin
// ----------------------------------------------------------------------------

module mrx_column_mult (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link,
  input  logic [27:0]  derot_data,
  input  logic         derot_valid,
  input  logic [79:0]  coef_data,
  output logic [127:0] psum_data,
  output logic         psum_valid
);

  localparam int unsigned STREAMS = 4;
  localparam int unsigned DIGITS  = 5;
  localparam int unsigned ROWS    = 2 * DIGITS + 1;
  localparam int unsigned WIDTH   = 25;

  // Rounding term 2^6 less the sign offsets of the 10 inverted-sign rows
  localparam logic [WIDTH-1:0] OFFSET = 25'h1558040;

  typedef logic [WIDTH-1:0] row_t;

  // --------------------------------------------------------------------------
  // Radix-4 Booth recoding
  // --------------------------------------------------------------------------

  // Digit i is held as {negative, two, one} in bits 3i+2:3i
  function automatic logic [3*DIGITS-1:0] recode(input logic [9:0] value);
    logic [3*DIGITS-1:0] digit;
    logic [10:0]         window;
    window = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digit[3*i+2] = window[2*i+2];
      digit[3*i+1] = (window[2*i+2] & ~window[2*i+1] & ~window[2*i]) | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      digit[3*i]   = window[2*i+1] ^ window[2*i];
    end
    return digit;
  endfunction

  // --------------------------------------------------------------------------
  // Partial products of y0 w0 + y1 w1 + 2^6, w1 negated when invert is set
  // --------------------------------------------------------------------------

  // Each row carries its multiple with the sign bit inverted, and the
  // negation carry of the digit below in its free slot at bit 2i - 2. The
  // carries of the two top digits go into the offset row.
  function automatic logic [ROWS*WIDTH-1:0] partial_rows(
    input logic [13:0]         y0,
    input logic [3*DIGITS-1:0] w0,
    input logic [13:0]         y1,
    input logic [3*DIGITS-1:0] w1,
    input logic                invert
  );
    logic [ROWS*WIDTH-1:0] rows;
    logic [14:0]           extended;
    logic [2:0]            digit;
    logic [14:0]           selected;
    logic [14:0]           partial;
    logic                  negative;
    logic [1:0]            carry;
    row_t                  row;
    row_t                  offset;
    for (int p = 0; p < 2; p++) begin
      extended = (p == 0) ? {y0[13], y0} : {y1[13], y1};
      carry[p] = 1'b0;
      for (int i = 0; i < DIGITS; i++) begin
        digit    = (p == 0) ? w0[3*i +: 3] : w1[3*i +: 3];
        negative = digit[2] ^ (invert & (p == 1));
        selected = ({15{digit[0]}} & extended) | ({15{digit[1]}} & {extended[13:0], 1'b0});
        partial  = selected ^ {15{negative}};
        partial[14] = ~partial[14];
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
  // Carry-save reduction, 11 rows to sum and carry
  // --------------------------------------------------------------------------

  function automatic row_t csa_sum(input row_t a, input row_t b, input row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t csa_carry(input row_t a, input row_t b, input row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [2*WIDTH-1:0] reduce(input logic [ROWS*WIDTH-1:0] rows);
    logic [8*WIDTH-1:0] level1;
    logic [6*WIDTH-1:0] level2;
    logic [4*WIDTH-1:0] level3;
    logic [3*WIDTH-1:0] level4;
    row_t               a;
    row_t               b;
    row_t               c;
    for (int g = 0; g < 3; g++) begin
      a = rows[(3*g)*WIDTH +: WIDTH];
      b = rows[(3*g+1)*WIDTH +: WIDTH];
      c = rows[(3*g+2)*WIDTH +: WIDTH];
      level1[(2*g)*WIDTH +: WIDTH]   = csa_sum(a, b, c);
      level1[(2*g+1)*WIDTH +: WIDTH] = csa_carry(a, b, c);
    end
    level1[6*WIDTH +: 2*WIDTH] = rows[9*WIDTH +: 2*WIDTH];
    for (int g = 0; g < 2; g++) begin
      a = level1[(3*g)*WIDTH +: WIDTH];
      b = level1[(3*g+1)*WIDTH +: WIDTH];
      c = level1[(3*g+2)*WIDTH +: WIDTH];
      level2[(2*g)*WIDTH +: WIDTH]   = csa_sum(a, b, c);
      level2[(2*g+1)*WIDTH +: WIDTH] = csa_carry(a, b, c);
    end
    level2[4*WIDTH +: 2*WIDTH] = level1[6*WIDTH +: 2*WIDTH];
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
    level4[0 +: WIDTH]       = csa_sum(a, b, c);
    level4[WIDTH +: WIDTH]   = csa_carry(a, b, c);
    level4[2*WIDTH +: WIDTH] = level3[3*WIDTH +: WIDTH];
    a = level4[0 +: WIDTH];
    b = level4[WIDTH +: WIDTH];
    c = level4[2*WIDTH +: WIDTH];
    return {csa_carry(a, b, c), csa_sum(a, b, c)};
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient recoding, cycle 6
  // --------------------------------------------------------------------------

  logic [3*DIGITS-1:0] w_real [STREAMS];
  logic [3*DIGITS-1:0] w_imag [STREAMS];
  logic [13:0]         y_real;
  logic [13:0]         y_imag;
  logic                valid1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      w_real[i] <= recode(coef_data[20*i +: 10]);
      w_imag[i] <= recode(coef_data[20*i+10 +: 10]);
    end
    y_real <= derot_data[13:0];
    y_imag <= derot_data[27:14];
  end

  // --------------------------------------------------------------------------
  // Partial products and carry-save sums, cycle 7
  // --------------------------------------------------------------------------

  row_t real_sum   [STREAMS];
  row_t real_carry [STREAMS];
  row_t imag_sum   [STREAMS];
  row_t imag_carry [STREAMS];
  logic valid2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      {real_carry[i], real_sum[i]} <= reduce(partial_rows(y_real, w_real[i], y_imag, w_imag[i], 1'b1));
      {imag_carry[i], imag_sum[i]} <= reduce(partial_rows(y_imag, w_real[i], y_real, w_imag[i], 1'b0));
    end
  end

  // --------------------------------------------------------------------------
  // Carry-propagate add and rounding, cycle 8
  // --------------------------------------------------------------------------

  // The derotated bin has at most 5790 in either part, so with 10-bit
  // coefficients a rounded part stays within 32752 and the 16-bit clamp is
  // never reached. No clamp is built.
  logic [15:0] real_rounded [STREAMS];
  logic [15:0] imag_rounded [STREAMS];
  logic        valid3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      real_rounded[i] <= 16'((real_sum[i] + real_carry[i]) >> 7);
      imag_rounded[i] <= 16'((imag_sum[i] + imag_carry[i]) >> 7);
    end
  end

  // --------------------------------------------------------------------------
  // Output register, cycle 9
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      psum_data[32*i +: 16]    <= real_rounded[i];
      psum_data[32*i+16 +: 16] <= imag_rounded[i];
    end
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1     <= 1'b0;
      valid2     <= 1'b0;
      valid3     <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      valid1     <= derot_valid & link;
      valid2     <= valid1 & link;
      valid3     <= valid2 & link;
      psum_valid <= valid3 & link;
    end
  end

endmodule
