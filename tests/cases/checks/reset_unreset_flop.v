// Reset case with an unreset abort flop

module tcu (clk, rst_n, pclk, presetn, scan_en, test_mode, lsu_st_ready, cmp_abort, apb_pready, apb_prdata);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input scan_en;
  input test_mode;
  output lsu_st_ready;
  output [1:0] cmp_abort;
  output apb_pready;
  output [31:0] apb_prdata;
  wire ready_next;
  wire ready_n;
  wire abort_n;
  wire pready_n;

  // Reset ready flop
  AND2x2_ASAP7_75t_R u_ready_reset (.A(rst_n), .B(1'b1), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_R u_ready_reg (.CLK(clk), .D(ready_next), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready_out (.A(ready_n), .Y(lsu_st_ready));

  // Abort flop without a reset
  DFFHQNx1_ASAP7_75t_R u_abort_reg (.CLK(clk), .D(abort_n), .QN(abort_n));
  INVx1_ASAP7_75t_R u_abort_out (.A(abort_n), .Y(cmp_abort[0]));
  TIELOx1_ASAP7_75t_R u_abort_tie (.L(cmp_abort[1]));

  // Ready of the APB port, reset by presetn
  DFFASRHQNx1_ASAP7_75t_R u_pready_reg (.CLK(pclk), .D(1'b0), .RESETN(presetn), .SETN(1'b1), .QN(pready_n));
  INVx1_ASAP7_75t_R u_pready_out (.A(pready_n), .Y(apb_pready));

  // Read data without a reset, which is not judged
  DFFHQNx1_ASAP7_75t_R u_prdata_reg (.CLK(pclk), .D(apb_prdata[0]), .QN(apb_prdata[0]));
  TIELOx1_ASAP7_75t_R u_prdata_tie (.L(apb_prdata[31]));
  assign apb_prdata[30:1] = 30'b0;
endmodule
