module data_pin (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire rst_buf, one, sync0_n, sync0, sync1_n, run, q_n;

  BUFx2_ASAP7_75t_R rst_buffer (.A(rst_n), .Y(rst_buf));
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R sync0_reg (.CLK(clk), .D(one), .QN(sync0_n), .RESETN(rst_buf), .SETN(one));
  INVx1_ASAP7_75t_R sync0_inv (.A(sync0_n), .Y(sync0));
  DFFASRHQNx1_ASAP7_75t_R sync1_reg (.CLK(clk), .D(sync0), .QN(sync1_n), .RESETN(rst_buf), .SETN(one));
  INVx1_ASAP7_75t_R sync1_inv (.A(sync1_n), .Y(run));

  // the register takes the raw reset as data, next to the synchronizer
  DFFASRHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(rst_buf), .QN(q_n), .RESETN(run), .SETN(one));
  INVx1_ASAP7_75t_R q_inv (.A(q_n), .Y(q));
endmodule
