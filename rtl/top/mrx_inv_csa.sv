// ----------------------------------------------------------------------------
// mrx_inv_csa.sv : carry-save adder tree of full-width rows
// ----------------------------------------------------------------------------

module mrx_inv_csa #(
  parameter int                       WIDTH    = 49,
  parameter int                       IN_ROWS  = 40,
  parameter int                       OUT_ROWS = 2,
  parameter logic [IN_ROWS*WIDTH-1:0] MASK     = '1,
  parameter logic [WIDTH-1:0]         CONSTANT = '0
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // The input ports hide which bits are constant, so MASK marks the bits that
  // can be set and CONSTANT enters as a row of its own inside the tree.
  localparam int EXTRA = (CONSTANT != '0) ? 1 : 0;
  localparam int ROWS  = IN_ROWS + EXTRA;

  // ==========================================================================
  // Tree shape
  // ==========================================================================

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > OUT_ROWS) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST   = rows_at(LEVELS);

  // ==========================================================================
  // Levels of 3:2 compressors
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : level_g
    logic [rows_at(level)-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : input_g
      for (genvar r = 0; r < IN_ROWS; r++) begin : row_g
        assign rows[r] = rows_in[r] & MASK[r*WIDTH +: WIDTH];
      end
      if (EXTRA == 1) begin : constant_g
        assign rows[IN_ROWS] = CONSTANT;
      end
    end else begin : compress_g
      localparam int COUNT  = rows_at(level - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group_g
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a        = level_g[level-1].rows[3*g];
        assign b        = level_g[level-1].rows[3*g+1];
        assign c        = level_g[level-1].rows[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign rows[2*g]   = a ^ b ^ c;
        assign rows[2*g+1] = majority << 1;
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass_g
        assign rows[r-GROUPS] = level_g[level-1].rows[r];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  for (genvar r = 0; r < OUT_ROWS; r++) begin : output_g
    if (r < LAST) begin : used_g
      assign rows_out[r] = level_g[LEVELS].rows[r];
    end else begin : unused_g
      assign rows_out[r] = '0;
    end
  end

endmodule
