// ----------------------------------------------------------------------------
// mrx_lane.v : lane scan netlist with chain 2 cut open
// ----------------------------------------------------------------------------

// Chain 0 holds an inverter, chain 1 a port buffer, chain 3 runs on clk_lane
// behind a clock gate. The SI pin of chain_2_c_reg is left on an undriven
// net, so chain 2 breaks after its second flop.
module mrx_lane (clk_core,
    clk_lane,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input clk_lane;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_gated;
 wire gate_enable;
 wire data;
 wire cut;
 wire scan_chain0_in;
 wire chain_0_a;
 wire chain_0_b;
 wire chain_0_b_inverted;
 wire chain_1_a;
 wire chain_1_b;
 wire chain_1_c;
 wire chain_1_d;
 wire chain_2_a;
 wire chain_2_b;
 wire chain_2_c;
 wire chain_2_d;
 wire chain_3_a;
 wire chain_3_b;

 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_enable));
 ICGx1_ASAP7_75t_R lane_gate (.CLK(clk_lane),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(clk_gated));
 NAND2x1_ASAP7_75t_R data_gate (.A(chain_0_b),
    .B(chain_2_b),
    .Y(data));

 BUFx2_ASAP7_75t_R scan_in_buffer0 (.A(scan_in[0]),
    .Y(scan_chain0_in));
 SDFHx1_ASAP7_75t_R chain_0_a_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(scan_chain0_in),
    .QN(chain_0_a));
 SDFHx1_ASAP7_75t_R chain_0_b_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(chain_0_a),
    .QN(chain_0_b));
 INVx1_ASAP7_75t_R chain_0_inverter (.A(chain_0_b),
    .Y(chain_0_b_inverted));
 SDFHx1_ASAP7_75t_R chain_0_c_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(chain_0_b_inverted),
    .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain_1_a_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain_1_a));
 SDFHx1_ASAP7_75t_R chain_1_b_reg (.CLK(clk_core),
    .D(chain_1_a),
    .SE(scan_en),
    .SI(chain_1_a),
    .QN(chain_1_b));
 SDFHx1_ASAP7_75t_R chain_1_c_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(chain_1_b),
    .QN(chain_1_c));
 SDFHx1_ASAP7_75t_R chain_1_d_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(chain_1_c),
    .QN(chain_1_d));
 BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(chain_1_d),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain_2_a_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain_2_a));
 SDFHx1_ASAP7_75t_R chain_2_b_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(chain_2_a),
    .QN(chain_2_b));
 SDFHx1_ASAP7_75t_R chain_2_c_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(cut),
    .QN(chain_2_c));
 SDFHx1_ASAP7_75t_R chain_2_d_reg (.CLK(clk_core),
    .D(data),
    .SE(scan_en),
    .SI(chain_2_c),
    .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_R chain_3_a_reg (.CLK(clk_gated),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain_3_a));
 SDFHx1_ASAP7_75t_R chain_3_b_reg (.CLK(clk_gated),
    .D(chain_3_a),
    .SE(scan_en),
    .SI(chain_3_a),
    .QN(scan_out[3]));
endmodule
