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

  // Every bin is scaled by S * 2^(q-1) instead of S, which moves the rounding
  // of every modulation to bit 8 and keeps one shifter per part instead of
  // one per LLR. Parts of z are saturated to 13 bits first: beyond 4095 every
  // LLR of every modulation is saturated for any scale above 0.
  localparam int unsigned Z_WIDTH     = 18;
  localparam int unsigned CLIP_WIDTH  = 13;
  localparam int unsigned P_WIDTH     = 17;
  localparam int unsigned M_WIDTH     = 20;
  localparam int unsigned B_WIDTH     = 14;

  localparam logic [1:0] QPSK         = 2'd0;
  localparam logic [3:0] HEADER_SCALE = 4'd8;

  // Level spacing a times 2^q, the last chain constant of each modulation
  function automatic logic [9:0] spacing(input logic [1:0] modulation);
    case (modulation)
      2'd1:    return 10'd648;
      2'd2:    return 10'd632;
      default: return 10'd624;
    endcase
  endfunction

  function automatic logic [CLIP_WIDTH-1:0] clip(input logic [Z_WIDTH-1:0] value);
    if (value[Z_WIDTH-1:CLIP_WIDTH-1] == '0 || value[Z_WIDTH-1:CLIP_WIDTH-1] == '1) begin
      return value[CLIP_WIDTH-1:0];
    end
    return {value[Z_WIDTH-1], {(CLIP_WIDTH-1){~value[Z_WIDTH-1]}}};
  endfunction

  // value * S * 2^(q-1), the product as four shifted terms
  function automatic logic [M_WIDTH-1:0] scale_part(input logic [CLIP_WIDTH-1:0] value,
                                                    input logic [3:0]            scale,
                                                    input logic [1:0]            modulation);
    logic [P_WIDTH-1:0] wide;
    logic [P_WIDTH-1:0] product;

    wide    = {{(P_WIDTH-CLIP_WIDTH){value[CLIP_WIDTH-1]}}, value};
    product = (scale[0] ? wide : '0)
            + (scale[1] ? wide << 1 : '0)
            + (scale[2] ? wide << 2 : '0)
            + (scale[3] ? wide << 3 : '0);
    return {{(M_WIDTH-P_WIDTH){product[P_WIDTH-1]}}, product} << modulation;
  endfunction

  // rnd(value, 8) limited to -15..15, from coarse = value >> 7
  function automatic logic [4:0] round_limit(input logic signed [M_WIDTH-8:0] coarse);
    if (coarse >= 29) begin
      return 5'd15;
    end
    if (coarse <= -30) begin
      return -5'sd15;
    end
    return coarse[5:1] + 5'(coarse[0]);
  endfunction

  // K - |value|
  function automatic logic [M_WIDTH-1:0] fold(input logic [M_WIDTH-1:0] constant, input logic [M_WIDTH-1:0] value);
    return constant + (value ^ {M_WIDTH{~value[M_WIDTH-1]}}) + {{(M_WIDTH-1){1'b0}}, ~value[M_WIDTH-1]};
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

    logic [CLIP_WIDTH-1:0] clipped_i;
    logic [CLIP_WIDTH-1:0] clipped_q;
    logic [3:0]            scale_3;
    logic [1:0]            modulation_3;
    logic                  valid_3;

    always_ff @(posedge clk) begin
      clipped_i    <= clip(z_i);
      clipped_q    <= clip(z_q);
      scale_3      <= bin_scale;
      modulation_3 <= bin_modulation;
    end

    // ------------------------------------------------------------------------
    // Cycle 13: scaled part, chain base
    // ------------------------------------------------------------------------

    // The chain constants (L / 2^k) a S 2^(q-1), k = 1..3, follow the
    // stream's settings one cycle late. The first bin that uses new ones is
    // bin 8 of the header symbol, which reaches the chain two cycles after
    // the settings change, and the bins still in the chain ahead of it are
    // header bins, demapped as QPSK without the chain.
    logic [M_WIDTH-1:0] scaled_i;
    logic [M_WIDTH-1:0] scaled_q;
    logic [B_WIDTH-1:0] base;
    logic [B_WIDTH+1:0] constant_1;
    logic [B_WIDTH:0]   constant_2;
    logic [B_WIDTH-1:0] constant_3;
    logic [1:0]         modulation_4;
    logic               valid_4;

    assign base = spacing(modulation) * scale;

    always_ff @(posedge clk) begin
      case (modulation)
        2'd3:    constant_1 <= {base, 2'd0};
        2'd2:    constant_1 <= {1'b0, base, 1'b0};
        default: constant_1 <= {2'd0, base};
      endcase
      if (modulation == 2'd3) begin
        constant_2 <= {base, 1'b0};
      end else begin
        constant_2 <= {1'b0, base};
      end
      constant_3 <= base;
    end

    always_ff @(posedge clk) begin
      scaled_i     <= scale_part(clipped_i, scale_3, modulation_3);
      scaled_q     <= scale_part(clipped_q, scale_3, modulation_3);
      modulation_4 <= modulation_3;
    end

    // ------------------------------------------------------------------------
    // Cycles 14 to 16: LLR chain and rounding
    // ------------------------------------------------------------------------

    logic [M_WIDTH-1:0] chain_1_i;
    logic [M_WIDTH-1:0] chain_1_q;
    logic [4:0]         llr_i_0;
    logic [4:0]         llr_q_0;
    logic [1:0]         modulation_5;
    logic               valid_5;

    always_ff @(posedge clk) begin
      chain_1_i    <= fold(M_WIDTH'(constant_1), scaled_i);
      chain_1_q    <= fold(M_WIDTH'(constant_1), scaled_q);
      llr_i_0      <= round_limit(scaled_i[M_WIDTH-1:7]);
      llr_q_0      <= round_limit(scaled_q[M_WIDTH-1:7]);
      modulation_5 <= modulation_4;
    end

    logic [M_WIDTH-1:0] chain_2_i;
    logic [M_WIDTH-1:0] chain_2_q;
    logic [4:0]         llr_i_1;
    logic [4:0]         llr_q_1;
    logic [4:0]         llr_i_0_6;
    logic [4:0]         llr_q_0_6;
    logic [1:0]         modulation_6;
    logic               valid_6;

    always_ff @(posedge clk) begin
      chain_2_i    <= fold(M_WIDTH'(constant_2), chain_1_i);
      chain_2_q    <= fold(M_WIDTH'(constant_2), chain_1_q);
      llr_i_1      <= round_limit(chain_1_i[M_WIDTH-1:7]);
      llr_q_1      <= round_limit(chain_1_q[M_WIDTH-1:7]);
      llr_i_0_6    <= llr_i_0;
      llr_q_0_6    <= llr_q_0;
      modulation_6 <= modulation_5;
    end

    // Only bits 19:7 of the last chain value are kept, which is all that its
    // rounding reads.
    // verilator lint_off UNUSEDSIGNAL
    logic [M_WIDTH-1:0] fold_3_i;
    logic [M_WIDTH-1:0] fold_3_q;
    // verilator lint_on UNUSEDSIGNAL
    logic [M_WIDTH-8:0] chain_3_i;
    logic [M_WIDTH-8:0] chain_3_q;
    logic [14:0]        llr_i_7;
    logic [14:0]        llr_q_7;
    logic [1:0]         modulation_7;
    logic               valid_7;

    assign fold_3_i = fold(M_WIDTH'(constant_3), chain_2_i);
    assign fold_3_q = fold(M_WIDTH'(constant_3), chain_2_q);

    always_ff @(posedge clk) begin
      chain_3_i    <= fold_3_i[M_WIDTH-1:7];
      chain_3_q    <= fold_3_q[M_WIDTH-1:7];
      llr_i_7      <= {round_limit(chain_2_i[M_WIDTH-1:7]), llr_i_1, llr_i_0_6};
      llr_q_7      <= {round_limit(chain_2_q[M_WIDTH-1:7]), llr_q_1, llr_q_0_6};
      modulation_7 <= modulation_6;
    end

    // ------------------------------------------------------------------------
    // Cycle 17: last LLR
    // ------------------------------------------------------------------------

    logic [19:0] llr_i_8;
    logic [19:0] llr_q_8;
    logic [1:0]  modulation_8;
    logic        valid_8;

    always_ff @(posedge clk) begin
      llr_i_8      <= {round_limit(chain_3_i), llr_i_7};
      llr_q_8      <= {round_limit(chain_3_q), llr_q_7};
      modulation_8 <= modulation_7;
    end

    // ------------------------------------------------------------------------
    // Cycle 18: slot order, unused slots and invalid bins zero
    // ------------------------------------------------------------------------

    // Assembled beside the demapper. The output registers sit at the east
    // edge, a full cycle away.
    logic [39:0] llr_word;
    logic        valid_9;

    always_ff @(posedge clk) begin
      llr_word <= '0;
      if (valid_8) begin
        case (modulation_8)
          2'd0:    llr_word[9:0]  <= {llr_q_8[4:0], llr_i_8[4:0]};
          2'd1:    llr_word[19:0] <= {llr_q_8[9:0], llr_i_8[9:0]};
          2'd2:    llr_word[29:0] <= {llr_q_8[14:0], llr_i_8[14:0]};
          default: llr_word       <= {llr_q_8, llr_i_8};
        endcase
      end
    end

    // ------------------------------------------------------------------------
    // Cycle 19: output registers
    // ------------------------------------------------------------------------

    // The data registers need no reset: invalid bins carry zeros, so they
    // clear within two cycles of a reset with the clock running.
    always_ff @(posedge clk) begin
      llr_data[s] <= llr_word;
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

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

  end

endmodule
