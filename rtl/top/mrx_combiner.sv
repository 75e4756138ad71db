// ----------------------------------------------------------------------------
// mrx_combiner.sv : sum of the lanes' partial sums per stream
// ----------------------------------------------------------------------------

module mrx_combiner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][127:0] psum_data,
  input  logic [3:0]        psum_valid,
  input  logic              meta_out,
  input  logic              meta_header,
  input  logic              meta_apply,
  input  logic              meta_link,
  input  logic [3:0]        lane_mask,
  input  logic [3:0]        stream_mask,
  output logic [3:0][35:0]  z_data,
  output logic [3:0]        z_valid,
  output logic              z_header,
  output logic              z_apply,
  output logic              z_link
);

  // --------------------------------------------------------------------------
  // Cycle 10: boundary registers
  // --------------------------------------------------------------------------

  // Only lanes 2 and 3 are ever inactive, in 2x2 mode, where streams 2 and 3
  // are silent. Those lanes' sums are therefore masked for streams 0 and 1
  // only.
  logic [3:0][127:0] psum;
  logic              bin_valid;
  logic [3:0]        stream_valid;
  logic              header;
  logic              apply;
  logic              link;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      if (lane >= 2 && stream < 2) begin : g_masked
        always_ff @(posedge clk) begin
          psum[lane][32*stream +: 32] <= psum_data[lane][32*stream +: 32] & {32{lane_mask[lane]}};
        end
      end else begin : g_open
        always_ff @(posedge clk) begin
          psum[lane][32*stream +: 32] <= psum_data[lane][32*stream +: 32];
        end
      end
    end
  end

  // A bin is output only when every active lane has delivered it
  assign bin_valid = meta_out & (&(psum_valid | ~lane_mask));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
      header       <= 1'b0;
      apply        <= 1'b0;
      link         <= 1'b0;
    end else begin
      stream_valid <= stream_mask & {4{bin_valid}};
      header       <= meta_header;
      apply        <= meta_apply;
      link         <= meta_link;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 11: four-input sums, 18 bits without saturation
  // --------------------------------------------------------------------------

  // The four parts are reduced to two rows and added in 6-bit blocks, the
  // upper two for either carry in. The blocks are selected after the
  // registers, in the demapper's clip cycle, because an 18-bit carry does not
  // fit in this one.
  localparam int unsigned Z_WIDTH = 18;
  localparam int unsigned BLOCK   = 6;

  function automatic logic [2*Z_WIDTH-1:0] compress(input logic [3:0][15:0] parts);
    logic [Z_WIDTH-1:0] row [4];
    logic [Z_WIDTH-1:0] sum_1;
    logic [Z_WIDTH-1:0] carry_1;
    logic [Z_WIDTH-1:0] sum_2;
    logic [Z_WIDTH-1:0] carry_2;

    for (int unsigned lane = 0; lane < 4; lane++) begin
      row[lane] = Z_WIDTH'($signed(parts[lane]));
    end

    sum_1   = row[0] ^ row[1] ^ row[2];
    carry_1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;

    sum_2   = sum_1 ^ carry_1 ^ row[3];
    carry_2 = ((sum_1 & carry_1) | (sum_1 & row[3]) | (carry_1 & row[3])) << 1;

    return {sum_2, carry_2};
  endfunction

  for (genvar stream = 0; stream < 4; stream++) begin : g_sum
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [3:0][15:0]      parts;
      logic [Z_WIDTH-1:0]    sum_row;
      logic [Z_WIDTH-1:0]    carry_row;
      logic [BLOCK:0]        low_next;
      logic [1:0][BLOCK:0]   middle_next;
      logic [1:0][BLOCK-1:0] high_next;
      logic [BLOCK-1:0]      low;
      logic [1:0][BLOCK-1:0] middle;
      logic [1:0][BLOCK-1:0] high;
      logic                  carry_6;
      logic                  carry_12;

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign parts[lane] = psum[lane][32*stream+16*part +: 16];
      end

      assign {sum_row, carry_row} = compress(parts);

      assign low_next       = {1'b0, sum_row[BLOCK-1:0]} + {1'b0, carry_row[BLOCK-1:0]};
      assign middle_next[0] = {1'b0, sum_row[BLOCK +: BLOCK]} + {1'b0, carry_row[BLOCK +: BLOCK]};
      assign middle_next[1] = {1'b0, sum_row[BLOCK +: BLOCK]} + {1'b0, carry_row[BLOCK +: BLOCK]} + (BLOCK+1)'(1);
      assign high_next[0]   = sum_row[2*BLOCK +: BLOCK] + carry_row[2*BLOCK +: BLOCK];
      assign high_next[1]   = sum_row[2*BLOCK +: BLOCK] + carry_row[2*BLOCK +: BLOCK] + BLOCK'(1);

      always_ff @(posedge clk) begin
        low      <= low_next[BLOCK-1:0];
        carry_6  <= low_next[BLOCK];
        carry_12 <= low_next[BLOCK] ? middle_next[1][BLOCK] : middle_next[0][BLOCK];
        middle   <= {middle_next[1][BLOCK-1:0], middle_next[0][BLOCK-1:0]};
        high     <= high_next;
      end

      assign z_data[stream][Z_WIDTH*part +: Z_WIDTH] = {carry_12 ? high[1] : high[0], carry_6 ? middle[1] : middle[0], low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid  <= '0;
      z_header <= 1'b0;
      z_apply  <= 1'b0;
      z_link   <= 1'b0;
    end else begin
      z_valid  <= stream_valid;
      z_header <= header;
      z_apply  <= apply;
      z_link   <= link;
    end
  end

endmodule
