// ----------------------------------------------------------------------------
// mrx_inv_slot.sv : one bin's augmented matrix and elimination order
// ----------------------------------------------------------------------------

module mrx_inv_slot #(
  parameter int INV_MACS = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           two_by_two,

  input  logic                           load_start,
  input  logic [3:0][3:0][47:0]          right_half,
  input  logic                           gram_write,
  input  logic                           gram_last,
  input  logic [1:0]                     gram_row,
  input  logic [1:0]                     gram_column,
  input  logic [47:0]                    gram_upper,
  input  logic [47:0]                    gram_lower,

  output logic                           issue_ready,
  input  logic                           issue_grant,
  output logic [INV_MACS-1:0]            op_valid,
  output logic [1:0]                     op_row,
  output logic [INV_MACS-1:0][2:0]       op_column,
  output logic [INV_MACS-1:0]            op_final,
  output logic [INV_MACS-1:0][47:0]      op_entry,
  output logic [INV_MACS-1:0][47:0]      op_pivot_entry,
  output logic [2:0][11:0]               digit_neg,
  output logic [2:0][11:0]               digit_one,
  output logic [2:0][11:0]               digit_two,
  output logic [4:0]                     shift,
  output logic                           narrow,

  input  logic [INV_MACS-1:0]            result_valid,
  input  logic [INV_MACS-1:0][1:0]       result_row,
  input  logic [INV_MACS-1:0][2:0]       result_column,
  input  logic [INV_MACS-1:0]            result_final,
  input  logic [INV_MACS-1:0][47:0]      result_data,

  output logic                           free,
  output logic                           done,
  input  logic                           written,
  output logic [319:0]                   coefficients
);

  // Columns 0..n-1 hold the left half and columns 4..3+n the right half, so
  // W[i][j] is always in column 4 + j. With two datapaths, datapath d serves
  // the columns of parity d and has its own read and write port.

  // A row starts only when no write to its own row or to the pivot row is in
  // flight. Within a row every column is read and written once, so the ops
  // of a row need no further check.

  typedef enum logic [1:0] {
    FREE,
    LOAD,
    COMPUTE,
    DONE
  } state_t;

  state_t                      state;
  logic [3:0][7:0][47:0]       entry;
  logic [3:0][7:0]             pending;
  logic [3:0]                  diagonal_final;

  logic [1:0]                  step;
  logic [1:0]                  row;
  logic                        solving;
  logic [1:0]                  solve_index;
  logic                        issued_all;
  logic                        prepared;
  logic [INV_MACS-1:0][2:0]    column;
  logic [INV_MACS-1:0]         column_valid;
  logic [INV_MACS-1:0][2:0]    read_column;

  logic [1:0]                  size_last;
  logic [3:0]                  column_last;

  assign size_last   = two_by_two ? 2'd1 : 2'd3;
  assign column_last = two_by_two ? 4'd5 : 4'd7;

  // ==========================================================================
  // Column order of a row
  // ==========================================================================

  function automatic logic [2:0] first_column(input logic [1:0] pass_step, input logic parity);
    logic [2:0] logical;
    logical = {1'b0, pass_step} + 3'd1;
    if (INV_MACS == 2 && logical[0] != parity) begin
      logical = logical + 3'd1;
    end
    if (logical > {1'b0, size_last}) begin
      logical = logical + {1'b0, 2'd3 - size_last};
    end
    return logical;
  endfunction

  // Column k while no row is prepared, through the port of its parity
  function automatic logic [2:0] resting_column(input logic [1:0] pass_step, input logic parity);
    logic [2:0] resting;
    resting = {1'b0, pass_step};
    if (INV_MACS == 2) begin
      resting[0] = parity;
    end
    return resting;
  endfunction

  function automatic logic [3:0] next_column(input logic [2:0] current);
    logic [3:0] following;
    following = {1'b0, current} + 4'(INV_MACS);
    if (following > {2'b00, size_last} && following < 4'd4) begin
      following = following + {2'b00, 2'd3 - size_last};
    end
    return following;
  endfunction

  logic [INV_MACS-1:0] scaling;
  logic [INV_MACS-1:0] zero_pivot;

  // A row above the pivot also takes t = p M[i][i] on its diagonal, M[k][i]
  // being zero by then, so that its divisor carries every later pivot factor
  // like the rest of the row.
  for (genvar d = 0; d < INV_MACS; d++) begin : kind_g
    assign scaling[d]    = !solving && (column[d] == {1'b0, row}) && (row < step);
    assign zero_pivot[d] = solving || scaling[d];
    assign op_final[d]   = !solving && (column[d] == {1'b0, row})
                           && ((row == size_last) ? (step == size_last - 2'd1) : (step == size_last));
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  logic [INV_MACS-1:0][47:0] pivot_read;

  for (genvar d = 0; d < INV_MACS; d++) begin : read_g
    logic [3:0][47:0] column_entries;

    for (genvar r = 0; r < 4; r++) begin : row_g
      assign column_entries[r] = entry[r][read_column[d]];
    end

    assign op_entry[d]       = column_entries[row];
    assign pivot_read[d]     = column_entries[step];
    assign op_pivot_entry[d] = zero_pivot[d] ? '0 : pivot_read[d];
  end

  // Factor through the port of column k
  logic [47:0] factor_read;

  if (INV_MACS == 2) begin : factor_two_g
    assign factor_read = step[0] ? op_entry[1] : op_entry[0];
  end else begin : factor_one_g
    assign factor_read = op_entry[0];
  end

  // Diagonal read, p = max(M[k][k].I, 1)
  logic [3:0][23:0] diagonal_entries;
  logic [23:0]      pivot_clamped;

  for (genvar r = 0; r < 4; r++) begin : diagonal_g
    assign diagonal_entries[r] = entry[r][r][23:0];
  end

  assign pivot_clamped = ($signed(diagonal_entries[step]) < 24'sd1) ? 24'd1 : diagonal_entries[step];

  // ==========================================================================
  // Reciprocals
  // ==========================================================================

  logic [3:0]       solve_ready;
  logic [3:0][15:0] solve_pivot;
  logic [3:0][4:0]  solve_exponent;

  // Rows are divided in the order n-1, 0, 1 .. n-2, taken in turn by the
  // INV_MACS dividers. Each reciprocal waits in its row's place, so a divider
  // moves on as soon as its next diagonal is final.
  logic [INV_MACS-1:0]       divider_ready;
  logic [INV_MACS-1:0][1:0]  dividing_row;
  logic [INV_MACS-1:0][15:0] reciprocal;
  logic [INV_MACS-1:0][4:0]  reciprocal_exponent;

  for (genvar v = 0; v < INV_MACS; v++) begin : divide_g
    logic [2:0] position;
    logic [1:0] divide_row;
    logic       divider_idle;
    logic       divider_start;

    assign divider_start = (state == COMPUTE) && divider_idle && (position <= {1'b0, size_last})
                           && diagonal_final[divide_row];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position   <= 3'(v);
        divide_row <= 2'd0;
      end else if (load_start) begin
        position   <= 3'(v);
        divide_row <= (v == 0) ? size_last : 2'(v - 1);
      end else if (divider_start) begin
        position   <= position + 3'(INV_MACS);
        divide_row <= 2'(position + 3'(INV_MACS - 1));
      end
    end

    always_ff @(posedge clk) begin
      if (divider_start) begin
        dividing_row[v] <= divide_row;
      end
    end

    mrx_inv_divider u_divider (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (divider_start),
      .diagonal   (diagonal_entries[divide_row]),
      .idle       (divider_idle),
      .ready      (divider_ready[v]),
      .reciprocal (reciprocal[v]),
      .exponent   (reciprocal_exponent[v])
    );
  end

  for (genvar r = 0; r < 4; r++) begin : solve_g
    logic [INV_MACS-1:0] arriving;

    for (genvar v = 0; v < INV_MACS; v++) begin : arriving_g
      assign arriving[v] = divider_ready[v] && dividing_row[v] == 2'(r);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        solve_ready[r] <= 1'b0;
      end else if (load_start) begin
        solve_ready[r] <= 1'b0;
      end else if (arriving != '0) begin
        solve_ready[r] <= 1'b1;
      end
    end

    if (INV_MACS == 2) begin : two_g
      always_ff @(posedge clk) begin
        if (arriving[1]) begin
          solve_pivot[r]    <= reciprocal[1];
          solve_exponent[r] <= reciprocal_exponent[1];
        end else if (arriving[0]) begin
          solve_pivot[r]    <= reciprocal[0];
          solve_exponent[r] <= reciprocal_exponent[0];
        end
      end
    end else begin : one_g
      always_ff @(posedge clk) begin
        if (arriving[0]) begin
          solve_pivot[r]    <= reciprocal[0];
          solve_exponent[r] <= reciprocal_exponent[0];
        end
      end
    end
  end

  // ==========================================================================
  // Row preparation and issue
  // ==========================================================================

  logic                     prepare;
  logic [INV_MACS-1:0]      advanced_valid;
  logic [INV_MACS-1:0][3:0] advanced;
  logic [INV_MACS-1:0][2:0] advanced_column;
  logic [INV_MACS-1:0][2:0] opening;
  logic                     row_end;
  logic [1:0]               row_following;

  assign prepare = (state == COMPUTE) && !prepared && !issued_all && (pending[row] == '0)
                   && (solving ? solve_ready[row] : (pending[step] == '0));

  // First column of a row
  for (genvar d = 0; d < INV_MACS; d++) begin : opening_g
    logic [2:0] regular;
    logic       diagonal_first;

    assign regular        = first_column(step, 1'(d));
    assign diagonal_first = (row < step) && (INV_MACS == 1 || row[0] == 1'(d));
    assign opening[d]     = solving ? 3'(4 + d) : diagonal_first ? {1'b0, row} : regular;
  end

  for (genvar d = 0; d < INV_MACS; d++) begin : issue_g
    assign advanced[d]       = scaling[d] ? {1'b0, first_column(step, 1'(d))} : next_column(column[d]);
    assign advanced_valid[d] = column_valid[d] && (advanced[d] <= column_last);
    assign advanced_column[d] = advanced[d][2:0];
  end

  assign issue_ready   = (state == COMPUTE) && prepared;
  assign row_end       = (advanced_valid == '0);
  assign row_following = two_by_two ? {1'b0, ~row[0]} : row + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared     <= 1'b0;
      issued_all   <= 1'b0;
      solving      <= 1'b0;
      step         <= 2'd0;
      row          <= 2'd0;
      solve_index  <= 2'd0;
      column_valid <= '0;
    end else if (load_start) begin
      prepared     <= 1'b0;
      issued_all   <= 1'b0;
      solving      <= 1'b0;
      step         <= 2'd0;
      row          <= 2'd1;
      solve_index  <= 2'd0;
      column_valid <= '0;
    end else if (prepare) begin
      prepared     <= 1'b1;
      column_valid <= '1;
      column       <= opening;
    end else if (issue_grant) begin
      column_valid <= advanced_valid;
      column       <= advanced_column;
      if (row_end) begin
        prepared <= 1'b0;
        if (solving) begin
          if (solve_index == size_last) begin
            issued_all <= 1'b1;
          end else begin
            solve_index <= solve_index + 2'd1;
            row         <= solve_index;
          end
        end else if (row_following != step) begin
          row <= row_following;
        end else if (step == size_last) begin
          solving <= 1'b1;
          row     <= size_last;
        end else begin
          step <= step + 2'd1;
          row  <= two_by_two ? 2'd0 : step + 2'd2;
        end
      end
    end
  end

  // The read column has a register of its own, so that the entry reads do
  // not wait on the prepared flag.
  logic step_advance;

  assign step_advance = !solving && (row_following == step) && (step != size_last);

  for (genvar d = 0; d < INV_MACS; d++) begin : read_column_g
    always_ff @(posedge clk) begin
      if (!rst_n || load_start) begin
        read_column[d] <= resting_column(2'd0, 1'(d));
      end else if (prepare) begin
        read_column[d] <= opening[d];
      end else if (issue_grant && !row_end) begin
        read_column[d] <= advanced_column[d];
      end else if (issue_grant) begin
        read_column[d] <= resting_column(step_advance ? step + 2'd1 : step, 1'(d));
      end
    end
  end

  assign op_valid  = column_valid;
  assign op_row    = row;
  assign op_column = column;

  // ==========================================================================
  // Pivot, factor and rounding shift of the prepared row
  // ==========================================================================

  logic [23:0] pivot;
  logic [47:0] factor;
  logic [4:0]  solve_shift;
  logic [4:0]  pivot_exponent;

  // These load in every cycle until a row is prepared, which leaves the
  // values of the prepare cycle and keeps prepare off their enables.
  always_ff @(posedge clk) begin
    if (!prepared) begin
      if (solving) begin
        pivot       <= {8'd0, solve_pivot[row]};
        solve_shift <= solve_exponent[row] + 5'd8;
        narrow      <= 1'b1;
      end else begin
        pivot       <= pivot_clamped;
        factor      <= factor_read;
        narrow      <= 1'b0;
      end
    end
  end

  // e = floor(log2 p) while eliminating, 8 + e of the diagonal while solving
  mrx_inv_leading_one u_leading (
    .value    (pivot[23:1]),
    .position (pivot_exponent)
  );

  assign shift = narrow ? solve_shift : pivot_exponent;

  mrx_inv_booth_encode #(.WIDTH(24)) u_pivot_digits (
    .value (pivot),
    .neg   (digit_neg[0]),
    .one   (digit_one[0]),
    .two   (digit_two[0])
  );

  mrx_inv_booth_encode #(.WIDTH(24)) u_factor_real_digits (
    .value (factor[23:0]),
    .neg   (digit_neg[1]),
    .one   (digit_one[1]),
    .two   (digit_two[1])
  );

  mrx_inv_booth_encode #(.WIDTH(24)) u_factor_imag_digits (
    .value (factor[47:24]),
    .neg   (digit_neg[2]),
    .one   (digit_one[2]),
    .two   (digit_two[2])
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  for (genvar r = 0; r < 4; r++) begin : pending_row_g
    for (genvar c = 0; c < 8; c++) begin : pending_column_g
      localparam int PORT = c % INV_MACS;

      logic issued;
      logic returned;

      assign issued   = issue_grant && column_valid[PORT] && row == 2'(r) && column[PORT] == 3'(c);
      assign returned = result_valid[PORT] && result_row[PORT] == 2'(r) && result_column[PORT] == 3'(c);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[r][c] <= 1'b0;
        end else if (issued) begin
          pending[r][c] <= 1'b1;
        end else if (returned) begin
          pending[r][c] <= 1'b0;
        end
      end
    end

    // Final diagonal writes
    localparam int DIAGONAL_PORT = r % INV_MACS;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        diagonal_final[r] <= 1'b0;
      end else if (load_start) begin
        diagonal_final[r] <= 1'b0;
      end else if (result_valid[DIAGONAL_PORT] && result_final[DIAGONAL_PORT]
                   && result_row[DIAGONAL_PORT] == 2'(r)) begin
        diagonal_final[r] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Matrix storage
  // ==========================================================================

  // The imaginary part of a diagonal entry is never read, so it is not kept.
  // Every write source is one-hot per entry: a slot is loaded or computed,
  // never both.
  for (genvar r = 0; r < 4; r++) begin : store_row_g
    for (genvar c = 0; c < 8; c++) begin : store_column_g
      localparam int PORT  = c % INV_MACS;
      localparam int WIDTH = (r == c) ? 24 : 48;

      logic             take_result;
      logic             take_load;
      logic             keep;
      logic [WIDTH-1:0] load_value;
      logic [WIDTH-1:0] value;

      assign take_result = result_valid[PORT] && result_row[PORT] == 2'(r) && result_column[PORT] == 3'(c);

      if (c >= 4) begin : right_g
        assign take_load  = load_start;
        assign load_value = right_half[r][c-4];
      end else if (r < c) begin : upper_g
        assign take_load  = gram_write && gram_row == 2'(r) && gram_column == 2'(c);
        assign load_value = gram_upper;
      end else if (r > c) begin : lower_g
        assign take_load  = gram_write && gram_row == 2'(c) && gram_column == 2'(r);
        assign load_value = gram_lower;
      end else begin : diagonal_g
        assign take_load  = gram_write && gram_row == 2'(r) && gram_column == 2'(c);
        assign load_value = gram_upper[23:0];
      end

      assign keep = !take_result && !take_load;

      always_ff @(posedge clk) begin
        value <= ({WIDTH{take_result}} & result_data[PORT][WIDTH-1:0])
                 | ({WIDTH{take_load}} & load_value)
                 | ({WIDTH{keep}} & value);
      end

      assign entry[r][c] = 48'(value);
    end
  end

  // ==========================================================================
  // Slot state and coefficient set
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else begin
      case (state)
        FREE: begin
          if (load_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (gram_last) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          if (issued_all && pending == '0) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (written) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  assign free = (state == FREE);
  assign done = (state == DONE);

  for (genvar i = 0; i < 4; i++) begin : coefficient_row_g
    for (genvar j = 0; j < 4; j++) begin : coefficient_column_g
      assign coefficients[80*j+20*i +: 20] = {entry[i][4+j][33:24], entry[i][4+j][9:0]};
    end
  end

endmodule
