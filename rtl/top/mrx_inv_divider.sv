// ----------------------------------------------------------------------------
// mrx_inv_divider.sv : pivot normalization and 16-bit reciprocal
// ----------------------------------------------------------------------------

module mrx_inv_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] diagonal,
  output logic        idle,

  output logic        ready,
  output logic [15:0] reciprocal,
  output logic [4:0]  exponent
);

  typedef enum logic [2:0] {
    IDLE,
    LOCATE,
    NORMALIZE,
    TRIPLE,
    DIVIDE,
    READY
  } state_t;

  state_t      state;
  logic [2:0]  iteration;
  logic [23:0] divisor_raw;
  logic [4:0]  divisor_exponent;
  logic [15:0] divisor;
  logic [17:0] divisor_triple;
  logic [17:0] remainder;
  logic [15:0] quotient;

  // ==========================================================================
  // d = max(M[i][i].I, 1), e = floor(log2 d)
  // ==========================================================================

  // Clamp and leading one
  logic        below_one;
  logic [4:0]  leading;

  assign below_one = ($signed(divisor_raw) < 24'sd1);

  mrx_inv_leading_one u_leading (
    .value    (divisor_raw[23:1]),
    .position (leading)
  );

  // ==========================================================================
  // Mantissa m in [2^15, 2^16)
  // ==========================================================================

  // Shifting the leading one to bit 23 and dropping eight bits gives both the
  // right shift for e >= 15 and the left shift below.
  logic [15:0] mantissa;

  assign mantissa = 16'((divisor_raw << (5'd23 - divisor_exponent)) >> 8);

  // ==========================================================================
  // Two quotient bits per cycle
  // ==========================================================================

  // The remainder r stays below 4m, so each digit floor(r / m) is 0 to 3 and
  // the three trial subtractions run side by side. A taken difference is
  // below m, so its low 16 bits are the whole new remainder. The first digit
  // is floor(2^16 / m), the top two bits of floor(2^30 / m).
  logic [17:0] divisor_double;
  logic        take_one;
  logic        take_two;
  logic        take_three;
  logic [15:0] less_one;
  logic [15:0] less_two;
  logic [15:0] less_three;
  logic [1:0]  digit;
  logic [15:0] left;

  assign divisor_double = {1'b0, divisor, 1'b0};

  assign take_one   = (remainder >= {2'b00, divisor});
  assign take_two   = (remainder >= divisor_double);
  assign take_three = (remainder >= divisor_triple);

  assign less_one   = remainder[15:0] - divisor;
  assign less_two   = remainder[15:0] - divisor_double[15:0];
  assign less_three = remainder[15:0] - divisor_triple[15:0];

  assign digit = take_three ? 2'd3 : take_two ? 2'd2 : take_one ? 2'd1 : 2'd0;
  assign left  = take_three ? less_three
               : take_two   ? less_two
               : take_one   ? less_one
               :              remainder[15:0];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOCATE;
          end
        end
        LOCATE: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          state <= TRIPLE;
        end
        TRIPLE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (iteration == 3'd7) begin
            state <= READY;
          end
        end
        READY: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        divisor_raw <= diagonal;
      end
      LOCATE: begin
        divisor_raw      <= below_one ? 24'd1 : divisor_raw;
        divisor_exponent <= below_one ? 5'd0 : leading;
      end
      NORMALIZE: begin
        divisor <= mantissa;
      end
      TRIPLE: begin
        divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        remainder      <= 18'h1_0000;
        iteration      <= 3'd0;
      end
      DIVIDE: begin
        remainder <= {left, 2'b00};
        quotient  <= {quotient[13:0], digit};
        iteration <= iteration + 3'd1;
      end
      default: begin
      end
    endcase
  end

  assign idle       = (state == IDLE);
  assign ready      = (state == READY);
  assign reciprocal = quotient;
  assign exponent   = divisor_exponent;

endmodule
