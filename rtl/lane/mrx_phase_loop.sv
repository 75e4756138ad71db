// ----------------------------------------------------------------------------
// mrx_phase_loop.sv : proportional and integral steps of the phase loop
// ----------------------------------------------------------------------------

module mrx_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loop_en,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [15:0] perr_data,
  input  logic        perr_valid,
  output logic [23:0] phase_step,
  output logic [23:0] freq_step
);

  logic signed [23:0] error_scaled;

  assign error_scaled = {perr_data, 8'd0};

  // Steps are zero in every cycle without a taken error
  always_ff @(posedge clk) begin
    if (!rst_n || !perr_valid || !loop_en) begin
      phase_step <= 24'd0;
      freq_step  <= 24'd0;
    end else begin
      phase_step <= error_scaled >>> kp_shift;
      freq_step  <= error_scaled >>> ki_shift;
    end
  end

endmodule
