// ----------------------------------------------------------------------------
// mrx_lane.sv : lane partition, one receive antenna
// ----------------------------------------------------------------------------

module mrx_lane (
  input  logic         clk_lane,
  input  logic         rst_lane_n,
  input  logic [47:0]  lane_data,
  input  logic         lane_valid,
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic [5:0]   fifo_level,
  output logic         fifo_start,
  input  logic         fifo_pop,
  input  logic         fifo_frame,
  input  logic [79:0]  coef_data,
  output logic [27:0]  derot_data,
  output logic         derot_valid,
  output logic [127:0] psum_data,
  output logic         psum_valid,
  input  logic [15:0]  perr_data,
  input  logic         perr_valid,
  input  logic         cfg_link,
  input  logic [7:0]   cfg_frame_gap,
  input  logic         cfg_loop_en,
  input  logic [3:0]   cfg_kp_shift,
  input  logic [3:0]   cfg_ki_shift,
  output logic         sts_overflow,
  output logic         sts_align_err,
  output logic         sts_lane_reset,
  // Connected when the scan chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Core input registers
  // --------------------------------------------------------------------------

  logic        core_rst_q;
  logic        pop_q;
  logic        frame_q;
  logic        link_q;
  logic [7:0]  frame_gap_q;
  logic        loop_en_q;
  logic [3:0]  kp_shift_q;
  logic [3:0]  ki_shift_q;
  logic [15:0] perr_data_q;
  logic        perr_valid_q;
  logic [79:0] coef_q;

  always_ff @(posedge clk_core) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_q) begin
      pop_q        <= 1'b0;
      link_q       <= 1'b0;
      loop_en_q    <= 1'b0;
      perr_valid_q <= 1'b0;
    end else begin
      pop_q        <= fifo_pop;
      link_q       <= cfg_link;
      loop_en_q    <= cfg_loop_en;
      perr_valid_q <= perr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    frame_q     <= fifo_frame;
    frame_gap_q <= cfg_frame_gap;
    kp_shift_q  <= cfg_kp_shift;
    ki_shift_q  <= cfg_ki_shift;
    perr_data_q <= perr_data;
    coef_q      <= coef_data;
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic [23:0] bin_data;
  logic        bin_valid;

  mrx_lane_fifo u_fifo (
    .clk_lane   (clk_lane),
    .rst_lane_n (rst_lane_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .scan_en    (scan_en),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_q),
    .link       (link_q),
    .frame_gap  (frame_gap_q),
    .pop        (pop_q),
    .frame      (frame_q),
    .level      (fifo_level),
    .start      (fifo_start),
    .bin_data   (bin_data),
    .bin_valid  (bin_valid),
    .overflow   (sts_overflow),
    .align_err  (sts_align_err),
    .lane_reset (sts_lane_reset)
  );

  // --------------------------------------------------------------------------
  // Phase loop and NCO
  // --------------------------------------------------------------------------

  logic        pop_taken;
  logic [23:0] phase_step;
  logic [23:0] freq_step;
  logic [11:0] cosine;
  logic [11:0] sine;

  assign pop_taken = pop_q & link_q;

  mrx_phase_loop u_phase_loop (
    .clk        (clk_core),
    .rst_n      (core_rst_q),
    .loop_en    (loop_en_q),
    .kp_shift   (kp_shift_q),
    .ki_shift   (ki_shift_q),
    .perr_data  (perr_data_q),
    .perr_valid (perr_valid_q),
    .phase_step (phase_step),
    .freq_step  (freq_step)
  );

  mrx_nco u_nco (
    .clk        (clk_core),
    .rst_n      (core_rst_q),
    .link       (link_q),
    .advance    (pop_taken),
    .phase_step (phase_step),
    .freq_step  (freq_step),
    .cosine     (cosine),
    .sine       (sine)
  );

  // --------------------------------------------------------------------------
  // Derotator and column multiply
  // --------------------------------------------------------------------------

  mrx_derotator u_derotator (
    .clk         (clk_core),
    .rst_n       (core_rst_q),
    .link        (link_q),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .cosine      (cosine),
    .sine        (sine),
    .derot_data  (derot_data),
    .derot_valid (derot_valid)
  );

  mrx_column_mult u_column_mult (
    .clk         (clk_core),
    .rst_n       (core_rst_q),
    .link        (link_q),
    .derot_data  (derot_data),
    .derot_valid (derot_valid),
    .coef_data   (coef_q),
    .psum_data   (psum_data),
    .psum_valid  (psum_valid)
  );

  assign scan_out = 4'd0;

endmodule
