// Stitched netlist with one scan enable tied low

module tcu (clk, rst_n, pclk, presetn, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input data_in;
  output data_out;
  wire clk_buffered;
  wire gated_clk;
  wire enable;
  wire core_rst_n;
  wire sync_rst_n;
  wire d0;
  wire q00, q01, q02, q10, q11, q20, q20_inverted, q21, q30, q31, q40;
  wire q50, q51, q60, q70, q71, q80, q81;
  wire scan_in_buffered;

  // Clock tree, a clock gate and a reset synchronizer
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx2_ASAP7_75t_L u_icg (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFASRHQNx1_ASAP7_75t_L u_reset_sync (.CLK(clk), .D(1'b0), .RESETN(rst_n), .SETN(1'b1), .QN(sync_rst_n));
  AO21x1_ASAP7_75t_R u_reset_bypass (.A1(test_mode), .A2(rst_n), .B(sync_rst_n), .Y(core_rst_n));
  AND2x2_ASAP7_75t_R u_data (.A(data_in), .B(core_rst_n), .Y(d0));
  XOR2x2_ASAP7_75t_R u_enable (.A(q00), .B(q11), .Y(enable));
  INVx1_ASAP7_75t_R u_out (.A(q81), .Y(data_out));

  // Chain 0 on the clock buffer, with a buffered scan input
  BUFx2_ASAP7_75t_L scan_in0_buffer (.A(scan_in[0]), .Y(scan_in_buffered));
  SDFHx1_ASAP7_75t_L \u_a/q_reg[0] (.CLK(clk_buffered), .D(d0), .SE(scan_en), .SI(scan_in_buffered), .QN(q00));
  SDFHx1_ASAP7_75t_L \u_a/q_reg[1] (.CLK(clk_buffered), .D(q00), .SE(scan_en), .SI(q00), .QN(q01));
  SDFHx2_ASAP7_75t_R \u_a/q_reg[2] (.CLK(clk_buffered), .D(q01), .SE(scan_en), .SI(q01), .QN(q02));
  assign scan_out[0] = q02;

  // Chain 1 behind the clock gate
  SDFHx1_ASAP7_75t_L u_b0 (.CLK(gated_clk), .D(q02), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_L u_b1 (.CLK(gated_clk), .D(q10), .SE(scan_en), .SI(q10), .QN(q11));
  assign scan_out[1] = q11;

  // Chain 2 with an inverter between its flops
  SDFHx1_ASAP7_75t_L u_c0 (.CLK(clk), .D(q11), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
  INVx1_ASAP7_75t_R u_c_inverter (.A(q20), .Y(q20_inverted));
  SDFHx1_ASAP7_75t_L u_c1 (.CLK(clk), .D(q20), .SE(scan_en), .SI(q20_inverted), .QN(q21));
  assign scan_out[2] = q21;

  // Chain 3 with a buffered scan output
  SDFHx1_ASAP7_75t_L u_d0 (.CLK(clk), .D(q21), .SE(scan_en), .SI(scan_in[3]), .QN(q30));
  SDFHx1_ASAP7_75t_L u_d1 (.CLK(clk), .D(q30), .SE(scan_en), .SI(q30), .QN(q31));
  BUFx2_ASAP7_75t_R scan_out3_buffer (.A(q31), .Y(scan_out[3]));

  // Chains 4 to 7
  SDFHx1_ASAP7_75t_L u_e0 (.CLK(clk), .D(q31), .SE(scan_en), .SI(scan_in[4]), .QN(q40));
  AND2x2_ASAP7_75t_L scan_out4_gate (.A(q40), .B(scan_en), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_SL u_f0 (.CLK(clk), .D(q40), .SE(1'b0), .SI(scan_in[5]), .QN(q50));
  SDFHx1_ASAP7_75t_SL u_f1 (.CLK(clk), .D(q50), .SE(scan_en), .SI(q50), .QN(q51));
  assign scan_out[5] = q51;
  SDFHx1_ASAP7_75t_L u_g0 (.CLK(clk), .D(q51), .SE(scan_en), .SI(scan_in[6]), .QN(q60));
  assign scan_out[6] = q60;
  SDFHx1_ASAP7_75t_L u_h0 (.CLK(clk), .D(q60), .SE(scan_en), .SI(scan_in[7]), .QN(q70));
  SDFHx1_ASAP7_75t_L u_h1 (.CLK(clk), .D(q70), .SE(scan_en), .SI(q70), .QN(q71));
  assign scan_out[7] = q71;

  // Chain 8 on pclk
  SDFHx1_ASAP7_75t_L u_p0 (.CLK(pclk), .D(presetn), .SE(scan_en), .SI(scan_in[8]), .QN(q80));
  SDFHx1_ASAP7_75t_L u_p1 (.CLK(pclk), .D(q80), .SE(scan_en), .SI(q80), .QN(q81));
  assign scan_out[8] = q81;
endmodule
