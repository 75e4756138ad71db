// ----------------------------------------------------------------------------
// mrx_demap.sv : header decode and max-log LLRs
// ----------------------------------------------------------------------------

module mrx_demap (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][35:0] z_data,
  input  logic [3:0]       z_valid,
  input  logic             z_header,
  input  logic             z_apply,
  input  logic             z_link,
  output logic [3:0][39:0] llr_data,
  output logic [3:0]       llr_valid,
  output logic [3:0]       evt_hdr_err
);

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  // Parts of z are saturated to 13 bits first: beyond 4095 every LLR of every
  // modulation is saturated for any scale above 0. Each chain value is kept
  // as a 6-bit low half and an 11-bit high half. The next value's low half
  // is added for both signs of the current one while its high half is still
  // being added, so no carry runs through a whole value in one cycle.
  localparam int unsigned Z_WIDTH     = 18;
  localparam int unsigned CLIP_WIDTH  = 13;
  localparam int unsigned M_WIDTH     = 17;
  localparam int unsigned LOW         = 6;
  localparam int unsigned HIGH        = M_WIDTH - LOW;
  localparam int unsigned K_WIDTH     = 13;

  localparam logic [1:0] QPSK         = 2'd0;
  localparam logic [3:0] HEADER_SCALE = 4'd8;

  // (L / 2) a, the constant of l1
  function automatic logic [8:0] first_constant(input logic [1:0] modulation);
    case (modulation)
      2'd1:    return 9'd324;
      2'd2:    return 9'd316;
      default: return 9'd312;
    endcase
  endfunction

  function automatic logic [CLIP_WIDTH-1:0] clip(input logic [Z_WIDTH-1:0] value);
    if (value[Z_WIDTH-1:CLIP_WIDTH-1] == '0 || value[Z_WIDTH-1:CLIP_WIDTH-1] == '1) begin
      return value[CLIP_WIDTH-1:0];
    end
    return {value[Z_WIDTH-1], {(CLIP_WIDTH-1){~value[Z_WIDTH-1]}}};
  endfunction

  // value * S as a sum row and a carry row
  function automatic logic [2*M_WIDTH-1:0] scale_rows(input logic [CLIP_WIDTH-1:0] value,
                                                      input logic [3:0]            scale);
    logic [M_WIDTH-1:0] row [4];
    logic [M_WIDTH-1:0] sum_1;
    logic [M_WIDTH-1:0] carry_1;
    logic [M_WIDTH-1:0] sum_2;
    logic [M_WIDTH-1:0] carry_2;

    for (int unsigned k = 0; k < 4; k++) begin
      row[k] = scale[k] ? M_WIDTH'($signed(value)) << k : '0;
    end

    sum_1   = row[0] ^ row[1] ^ row[2];
    carry_1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;

    sum_2   = sum_1 ^ carry_1 ^ row[3];
    carry_2 = ((sum_1 & carry_1) | (sum_1 & row[3]) | (carry_1 & row[3])) << 1;

    return {sum_2, carry_2};
  endfunction

  // Low halves of K + value and K - value, each with its carry
  function automatic logic [2*LOW+1:0] fold_low(input logic [LOW-1:0] constant, input logic [LOW-1:0] value);
    logic [LOW:0] plus;
    logic [LOW:0] minus;

    plus  = {1'b0, constant} + {1'b0, value};
    minus = {1'b0, constant} + {1'b0, ~value} + (LOW+1)'(1);
    return {plus, minus};
  endfunction

  // K - |value|, high half added here
  function automatic logic [M_WIDTH-1:0] fold(input logic [K_WIDTH-1:0] constant,
                                              input logic [M_WIDTH-1:0] value,
                                              input logic [2*LOW+1:0]   low);
    logic            negative;
    logic [HIGH-1:0] high;

    negative = value[M_WIDTH-1];
    high     = HIGH'(constant >> LOW)
             + (value[M_WIDTH-1:LOW] ^ {HIGH{~negative}})
             + HIGH'(negative ? low[2*LOW+1] : low[LOW]);
    if (negative) begin
      return {high, low[2*LOW:LOW+1]};
    end
    return {high, low[LOW-1:0]};
  endfunction

  // rnd(value, 9 - q) limited to -15..15
  function automatic logic [4:0] round_limit(input logic [M_WIDTH-1:0] value, input logic [1:0] modulation);
    logic signed [CLIP_WIDTH-1:0] coarse;

    coarse = CLIP_WIDTH'($signed(value) >>> (3'd7 - 3'(modulation)));
    if (coarse >= 29) begin
      return 5'd15;
    end
    if (coarse <= -30) begin
      return -5'sd15;
    end
    return coarse[5:1] + 5'(coarse[0]);
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_stream

    // ------------------------------------------------------------------------
    // Cycle 12: header, stream settings, clip
    // ------------------------------------------------------------------------

    logic [Z_WIDTH-1:0] z_i;
    logic [Z_WIDTH-1:0] z_q;
    logic [15:0]        header;
    logic               header_good;
    logic               apply;
    logic [1:0]         modulation;
    logic [3:0]         scale;
    logic [1:0]         modulation_next;
    logic [3:0]         scale_next;
    logic [1:0]         bin_modulation;
    logic [3:0]         bin_scale;

    assign z_i = z_data[s][Z_WIDTH-1:0];
    assign z_q = z_data[s][2*Z_WIDTH-1:Z_WIDTH];

    // Only bins that are output are decoded, so a header received while the
    // coefficient set is invalid neither applies nor raises HDR_ERR. CHECK
    // alone decides a good header, whatever bits 7:6 hold.
    always_ff @(posedge clk) begin
      if (z_valid[s] && z_header) begin
        header <= {z_q[Z_WIDTH-1], z_i[Z_WIDTH-1], header[15:2]};
      end
    end

    assign header_good = header[15:8] == ~header[7:0];
    assign apply       = z_valid[s] & z_apply;

    always_comb begin
      if (z_link) begin
        modulation_next = QPSK;
        scale_next      = HEADER_SCALE;
      end else if (apply && header_good) begin
        modulation_next = header[1:0];
        scale_next      = header[5:2];
      end else begin
        modulation_next = modulation;
        scale_next      = scale;
      end
    end

    assign bin_modulation = z_header ? QPSK : modulation_next;
    assign bin_scale      = z_header ? HEADER_SCALE : scale_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        modulation     <= QPSK;
        scale          <= HEADER_SCALE;
        evt_hdr_err[s] <= 1'b0;
      end else begin
        modulation     <= modulation_next;
        scale          <= scale_next;
        evt_hdr_err[s] <= apply & ~header_good;
      end
    end

    logic [3:0] scale_3;
    logic [1:0] modulation_3;

    always_ff @(posedge clk) begin
      scale_3      <= bin_scale;
      modulation_3 <= bin_modulation;
    end

    // ------------------------------------------------------------------------
    // Chain constants
    // ------------------------------------------------------------------------

    // K = (L / 2^k) a S for k = 1..3. K1 is formed from the header fields
    // in the cycle the header is applied and loaded in the next one when the
    // header was good, just in time for bin 8 of the header symbol, the first
    // bin that uses it. The bins still in the chain ahead of it are header
    // bins, demapped as QPSK without the chain.
    logic [K_WIDTH-3:0] header_constant_low;
    logic [K_WIDTH-3:0] header_constant_high;
    logic               header_taken;
    logic [K_WIDTH-1:0] constant_1;
    logic [K_WIDTH-1:0] constant_2;
    logic [K_WIDTH-1:0] constant_3;

    always_ff @(posedge clk) begin
      header_constant_low  <= (K_WIDTH-2)'(first_constant(header[1:0])) * (K_WIDTH-2)'(header[3:2]);
      header_constant_high <= (K_WIDTH-2)'(first_constant(header[1:0])) * (K_WIDTH-2)'(header[5:4]);
      if (header_taken) begin
        constant_1 <= {2'd0, header_constant_low} + {header_constant_high, 2'd0};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_taken <= 1'b0;
      end else begin
        header_taken <= apply & header_good;
      end
    end

    assign constant_2 = constant_1 >> 1;
    assign constant_3 = constant_1 >> 2;

    // ------------------------------------------------------------------------
    // Valid and modulation pipeline
    // ------------------------------------------------------------------------

    logic [1:0] modulation_4;
    logic [1:0] modulation_5;
    logic [1:0] modulation_6;
    logic [1:0] modulation_7;
    logic [1:0] modulation_8;
    logic       valid_3;
    logic       valid_4;
    logic       valid_5;
    logic       valid_6;
    logic       valid_7;
    logic       valid_8;
    logic       valid_9;

    always_ff @(posedge clk) begin
      modulation_4 <= modulation_3;
      modulation_5 <= modulation_4;
      modulation_6 <= modulation_5;
      modulation_7 <= modulation_6;
      modulation_8 <= modulation_7;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_3      <= 1'b0;
        valid_4      <= 1'b0;
        valid_5      <= 1'b0;
        valid_6      <= 1'b0;
        valid_7      <= 1'b0;
        valid_8      <= 1'b0;
        valid_9      <= 1'b0;
        llr_valid[s] <= 1'b0;
      end else begin
        valid_3      <= z_valid[s];
        valid_4      <= valid_3;
        valid_5      <= valid_4;
        valid_6      <= valid_5;
        valid_7      <= valid_6;
        valid_8      <= valid_7;
        valid_9      <= valid_8;
        llr_valid[s] <= valid_9;
      end
    end

    // ------------------------------------------------------------------------
    // Cycles 12 to 18 per part: clip, scale, LLR chain and rounding
    // ------------------------------------------------------------------------

    logic [1:0][19:0] llr_part;

    for (genvar part = 0; part < 2; part++) begin : g_part

      // Cycle 12: clip
      logic [CLIP_WIDTH-1:0] clipped;

      always_ff @(posedge clk) begin
        clipped <= clip(z_data[s][Z_WIDTH*part +: Z_WIDTH]);
      end

      // Cycle 13: l0 S as two rows, low half added
      logic [M_WIDTH-1:0] product_sum;
      logic [M_WIDTH-1:0] product_carry;
      logic [LOW:0]       product_low;
      logic [HIGH-1:0]    sum_high;
      logic [HIGH-1:0]    carry_high;

      assign {product_sum, product_carry} = scale_rows(clipped, scale_3);

      always_ff @(posedge clk) begin
        product_low <= {1'b0, product_sum[LOW-1:0]} + {1'b0, product_carry[LOW-1:0]};
        sum_high    <= product_sum[M_WIDTH-1:LOW];
        carry_high  <= product_carry[M_WIDTH-1:LOW];
      end

      // Cycle 14: high half of l0 S, low halves for l1 S
      logic [M_WIDTH-1:0] product;
      logic [2*LOW+1:0]   low_1;

      always_ff @(posedge clk) begin
        product <= {sum_high + carry_high + HIGH'(product_low[LOW]), product_low[LOW-1:0]};
        low_1   <= fold_low(constant_1[LOW-1:0], product_low[LOW-1:0]);
      end

      // Cycle 15: l1 S, LLR 0
      logic [M_WIDTH-1:0] chain_1_next;
      logic [M_WIDTH-1:0] chain_1;
      logic [2*LOW+1:0]   low_2;
      logic [4:0]         llr_6;

      assign chain_1_next = fold(constant_1, product, low_1);

      always_ff @(posedge clk) begin
        chain_1 <= chain_1_next;
        low_2   <= fold_low(constant_2[LOW-1:0], chain_1_next[LOW-1:0]);
        llr_6   <= round_limit(product, modulation_5);
      end

      // Cycle 16: l2 S, LLR 1
      logic [M_WIDTH-1:0] chain_2_next;
      logic [M_WIDTH-1:0] chain_2;
      logic [2*LOW+1:0]   low_3;
      logic [9:0]         llr_7;

      assign chain_2_next = fold(constant_2, chain_1, low_2);

      always_ff @(posedge clk) begin
        chain_2 <= chain_2_next;
        low_3   <= fold_low(constant_3[LOW-1:0], chain_2_next[LOW-1:0]);
        llr_7   <= {round_limit(chain_1, modulation_6), llr_6};
      end

      // Cycle 17: l3 S, LLR 2
      logic [M_WIDTH-1:0] chain_3;
      logic [14:0]        llr_8;

      always_ff @(posedge clk) begin
        chain_3 <= fold(constant_3, chain_2, low_3);
        llr_8   <= {round_limit(chain_2, modulation_7), llr_7};
      end

      // Cycle 18: LLR 3
      assign llr_part[part] = {round_limit(chain_3, modulation_8), llr_8};
    end

    // ------------------------------------------------------------------------
    // Cycle 18: slot order, unused slots and invalid bins zero
    // ------------------------------------------------------------------------

    // Assembled beside the demapper. The output registers sit at the east
    // edge, a full cycle away.
    logic [39:0] llr_word;

    always_ff @(posedge clk) begin
      llr_word <= '0;
      if (rst_n && valid_8) begin
        case (modulation_8)
          2'd0:    llr_word[9:0]  <= {llr_part[1][4:0], llr_part[0][4:0]};
          2'd1:    llr_word[19:0] <= {llr_part[1][9:0], llr_part[0][9:0]};
          2'd2:    llr_word[29:0] <= {llr_part[1][14:0], llr_part[0][14:0]};
          default: llr_word       <= {llr_part[1], llr_part[0]};
        endcase
      end
    end

    // ------------------------------------------------------------------------
    // Cycle 19: output registers
    // ------------------------------------------------------------------------

    // The data clears with its valid in reset, since the port's data must be
    // zero whenever its valid is low.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        llr_data[s] <= '0;
      end else begin
        llr_data[s] <= llr_word;
      end
    end

  end

endmodule
