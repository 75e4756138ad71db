// ----------------------------------------------------------------------------
// mrx_inv_engine.sv : regularized MMSE coefficient engine
// ----------------------------------------------------------------------------

module mrx_inv_engine #(
  parameter int INV_MACS = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pass_req,
  input  logic         mode_2x2,
  input  logic [15:0]  sigma2,
  output logic         busy,
  output logic         pass_start,
  output logic         pass_done,

  output logic         rd_req,
  output logic [8:0]   rd_bin,
  input  logic         rd_valid,
  input  logic [383:0] rd_data,

  output logic         wr_req,
  output logic [8:0]   wr_bin,
  output logic [319:0] wr_data,
  input  logic         wr_ack
);

  // Two bins are in flight, bin b in slot b mod 2. The slots share the
  // datapaths cycle by cycle, which hides the datapath latency and the
  // reciprocals of one bin behind the elimination of the other.

  localparam int TAG_WIDTH = 7;

  // ==========================================================================
  // Pass queue
  // ==========================================================================

  logic        running;
  logic        queued;
  logic        begin_pass;
  logic        finish;
  logic        two_by_two;
  logic [15:0] noise;

  assign begin_pass = !running && queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      queued     <= 1'b0;
      pass_start <= 1'b0;
      pass_done  <= 1'b0;
    end else begin
      queued     <= (queued && !begin_pass) || pass_req;
      pass_start <= begin_pass;
      pass_done  <= finish;
      if (begin_pass) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      two_by_two <= mode_2x2;
      noise      <= sigma2;
    end
  end

  // Busy holds through pass_done, so that the status word in which it falls
  // already counts the pass.
  assign busy = running || queued || pass_done;

  // ==========================================================================
  // Channel reads
  // ==========================================================================

  logic [9:0]   read_bin;
  logic         channel_full;
  logic [383:0] channel;
  logic         gram_fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bin     <= 10'd0;
      channel_full <= 1'b0;
    end else if (begin_pass) begin
      read_bin     <= 10'd0;
      channel_full <= 1'b0;
    end else if (rd_valid) begin
      read_bin     <= read_bin + 10'd1;
      channel_full <= 1'b1;
    end else if (gram_fetched) begin
      channel_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      channel <= rd_data;
    end
  end

  assign rd_req = running && !channel_full && !read_bin[9];
  assign rd_bin = read_bin[8:0];

  // ==========================================================================
  // Slot loading and Gram matrix
  // ==========================================================================

  logic [1:0]  slot_free;
  logic [1:0]  slot_done;
  logic [1:0]  slot_load;
  logic [1:0]  slot_written;
  logic        load_go;
  logic        load_slot;
  logic        gram_busy;
  logic        gram_slot;
  logic        gram_write;
  logic        gram_last;
  logic [1:0]  gram_row;
  logic [1:0]  gram_column;
  logic [47:0] gram_upper;
  logic [47:0] gram_lower;

  assign load_go = running && channel_full && !gram_busy && slot_free[load_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot <= 1'b0;
      gram_busy <= 1'b0;
    end else if (begin_pass) begin
      load_slot <= 1'b0;
      gram_busy <= 1'b0;
    end else if (load_go) begin
      load_slot <= !load_slot;
      gram_busy <= 1'b1;
    end else if (gram_last) begin
      gram_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      gram_slot <= load_slot;
    end
  end

  assign slot_load[0] = load_go && !load_slot;
  assign slot_load[1] = load_go && load_slot;

  // Right half conj(H[j][a]) * 16
  logic [3:0][3:0][47:0] right_half;

  for (genvar a = 0; a < 4; a++) begin : right_row_g
    for (genvar j = 0; j < 4; j++) begin : right_column_g
      logic [11:0] channel_real;
      logic [11:0] channel_imag;
      logic [23:0] scaled_real;
      logic [23:0] scaled_imag;

      assign channel_real     = channel[24*(4*j+a) +: 12];
      assign channel_imag     = channel[24*(4*j+a)+12 +: 12];
      assign scaled_real      = {{8{channel_real[11]}}, channel_real, 4'd0};
      assign scaled_imag      = {{8{channel_imag[11]}}, channel_imag, 4'd0};
      assign right_half[a][j] = {-scaled_imag, scaled_real};
    end
  end

  mrx_inv_gram #(.LANES(INV_MACS)) u_gram (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (load_go),
    .two_by_two (two_by_two),
    .sigma2     (noise),
    .channel    (channel),
    .fetched    (gram_fetched),
    .write      (gram_write),
    .last       (gram_last),
    .row        (gram_row),
    .column     (gram_column),
    .upper      (gram_upper),
    .lower      (gram_lower)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [1:0]                         slot_ready;
  logic [1:0]                         slot_grant;
  logic [1:0][INV_MACS-1:0]           slot_op_valid;
  logic [1:0][1:0]                    slot_op_row;
  logic [1:0][INV_MACS-1:0][2:0]      slot_op_column;
  logic [1:0][INV_MACS-1:0]           slot_op_final;
  logic [1:0][INV_MACS-1:0][47:0]     slot_op_entry;
  logic [1:0][INV_MACS-1:0][47:0]     slot_op_pivot;
  logic [1:0][2:0][11:0]              slot_neg;
  logic [1:0][2:0][11:0]              slot_one;
  logic [1:0][2:0][11:0]              slot_two;
  logic [1:0][4:0]                    slot_shift;
  logic [1:0]                         slot_narrow;
  logic [1:0][319:0]                  slot_coefficients;

  logic [INV_MACS-1:0]                result_valid;
  logic [INV_MACS-1:0][TAG_WIDTH-1:0] result_tag;
  logic [INV_MACS-1:0][47:0]          result_data;
  logic [INV_MACS-1:0][1:0]           result_row;
  logic [INV_MACS-1:0][2:0]           result_column;
  logic [INV_MACS-1:0]                result_final;
  logic [INV_MACS-1:0]                result_slot;

  // Tag of an op: slot, row, column, last write of a diagonal entry
  for (genvar d = 0; d < INV_MACS; d++) begin : result_g
    assign result_slot[d]   = result_tag[d][6];
    assign result_row[d]    = result_tag[d][5:4];
    assign result_column[d] = result_tag[d][3:1];
    assign result_final[d]  = result_tag[d][0];
  end

  for (genvar s = 0; s < 2; s++) begin : slot_g
    logic [INV_MACS-1:0] own_result;

    assign own_result = result_valid & (s == 1 ? result_slot : ~result_slot);

    mrx_inv_slot #(.INV_MACS(INV_MACS)) u_slot (
      .clk            (clk),
      .rst_n          (rst_n),
      .two_by_two     (two_by_two),
      .load_start     (slot_load[s]),
      .right_half     (right_half),
      .gram_write     (gram_write && gram_slot == 1'(s)),
      .gram_last      (gram_last && gram_slot == 1'(s)),
      .gram_row       (gram_row),
      .gram_column    (gram_column),
      .gram_upper     (gram_upper),
      .gram_lower     (gram_lower),
      .issue_ready    (slot_ready[s]),
      .issue_grant    (slot_grant[s]),
      .op_valid       (slot_op_valid[s]),
      .op_row         (slot_op_row[s]),
      .op_column      (slot_op_column[s]),
      .op_final       (slot_op_final[s]),
      .op_entry       (slot_op_entry[s]),
      .op_pivot_entry (slot_op_pivot[s]),
      .digit_neg      (slot_neg[s]),
      .digit_one      (slot_one[s]),
      .digit_two      (slot_two[s]),
      .shift          (slot_shift[s]),
      .narrow         (slot_narrow[s]),
      .result_valid   (own_result),
      .result_row     (result_row),
      .result_column  (result_column),
      .result_final   (result_final),
      .result_data    (result_data),
      .free           (slot_free[s]),
      .done           (slot_done[s]),
      .written        (slot_written[s]),
      .coefficients   (slot_coefficients[s])
    );
  end

  // ==========================================================================
  // Issue, alternating between ready slots
  // ==========================================================================

  logic favor;
  logic chosen;

  assign chosen        = slot_ready[1] && (!slot_ready[0] || favor);
  assign slot_grant[0] = slot_ready[0] && !chosen;
  assign slot_grant[1] = chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (slot_grant != 2'b00) begin
      favor <= !chosen;
    end
  end

  // ==========================================================================
  // Datapaths
  // ==========================================================================

  logic [INV_MACS-1:0]       chosen_valid;
  logic [1:0]                chosen_row;
  logic [INV_MACS-1:0][2:0]  chosen_column;
  logic [INV_MACS-1:0]       chosen_final;
  logic [INV_MACS-1:0][47:0] chosen_entry;
  logic [INV_MACS-1:0][47:0] chosen_pivot;
  logic [2:0][11:0]          chosen_neg;
  logic [2:0][11:0]          chosen_one;
  logic [2:0][11:0]          chosen_two;
  logic [4:0]                chosen_shift;
  logic                      chosen_narrow;

  assign chosen_valid  = chosen ? slot_op_valid[1]  : slot_op_valid[0];
  assign chosen_row    = chosen ? slot_op_row[1]    : slot_op_row[0];
  assign chosen_column = chosen ? slot_op_column[1] : slot_op_column[0];
  assign chosen_final  = chosen ? slot_op_final[1]  : slot_op_final[0];
  assign chosen_entry  = chosen ? slot_op_entry[1]  : slot_op_entry[0];
  assign chosen_pivot  = chosen ? slot_op_pivot[1]  : slot_op_pivot[0];
  assign chosen_neg    = chosen ? slot_neg[1]       : slot_neg[0];
  assign chosen_one    = chosen ? slot_one[1]       : slot_one[0];
  assign chosen_two    = chosen ? slot_two[1]       : slot_two[0];
  assign chosen_shift  = chosen ? slot_shift[1]     : slot_shift[0];
  assign chosen_narrow = chosen ? slot_narrow[1]    : slot_narrow[0];

  for (genvar d = 0; d < INV_MACS; d++) begin : datapath_g
    logic                 issue_valid;
    logic [TAG_WIDTH-1:0] issue_tag;

    assign issue_valid = (slot_grant != 2'b00) && chosen_valid[d];
    assign issue_tag   = {chosen, chosen_row, chosen_column[d], chosen_final[d]};

    mrx_inv_datapath #(.TAG_WIDTH(TAG_WIDTH)) u_datapath (
      .clk               (clk),
      .rst_n             (rst_n),
      .issue_valid       (issue_valid),
      .issue_tag         (issue_tag),
      .issue_narrow      (chosen_narrow),
      .issue_shift       (chosen_shift),
      .issue_entry       (chosen_entry[d]),
      .issue_pivot_entry (chosen_pivot[d]),
      .issue_neg         (chosen_neg),
      .issue_one         (chosen_one),
      .issue_two         (chosen_two),
      .result_valid      (result_valid[d]),
      .result_tag        (result_tag[d]),
      .result_data       (result_data[d])
    );
  end

  // ==========================================================================
  // Coefficient writes in bin order
  // ==========================================================================

  logic [8:0] write_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bin <= 9'd0;
    end else if (begin_pass) begin
      write_bin <= 9'd0;
    end else if (wr_ack) begin
      write_bin <= write_bin + 9'd1;
    end
  end

  // In 2x2 mode the right half outside the corner is loaded but never
  // computed, so those coefficients are forced to zero here.
  logic [319:0] written_set;

  assign written_set = write_bin[0] ? slot_coefficients[1] : slot_coefficients[0];

  for (genvar i = 0; i < 4; i++) begin : write_row_g
    for (genvar j = 0; j < 4; j++) begin : write_column_g
      if (i >= 2 || j >= 2) begin : outside_g
        assign wr_data[80*j+20*i +: 20] = two_by_two ? '0 : written_set[80*j+20*i +: 20];
      end else begin : corner_g
        assign wr_data[80*j+20*i +: 20] = written_set[80*j+20*i +: 20];
      end
    end
  end

  assign wr_req          = running && slot_done[write_bin[0]];
  assign wr_bin          = write_bin;
  assign slot_written[0] = wr_ack && !write_bin[0];
  assign slot_written[1] = wr_ack && write_bin[0];
  assign finish          = wr_ack && (write_bin == 9'd511);

endmodule
