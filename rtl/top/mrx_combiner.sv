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

  for (genvar stream = 0; stream < 4; stream++) begin : g_sum
    for (genvar part = 0; part < 2; part++) begin : g_part
      always_ff @(posedge clk) begin
        z_data[stream][18*part +: 18] <= 18'($signed(psum[0][32*stream+16*part +: 16]))
                                       + 18'($signed(psum[1][32*stream+16*part +: 16]))
                                       + 18'($signed(psum[2][32*stream+16*part +: 16]))
                                       + 18'($signed(psum[3][32*stream+16*part +: 16]));
      end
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
