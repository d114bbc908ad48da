module one_stage (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire one, sync0_n, run, q_n;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R sync0_reg (.CLK(clk), .D(one), .QN(sync0_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R sync0_inv (.A(sync0_n), .Y(run));
  DFFASRHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(d), .QN(q_n), .RESETN(run), .SETN(one));
  INVx1_ASAP7_75t_R q_inv (.A(q_n), .Y(q));
endmodule
