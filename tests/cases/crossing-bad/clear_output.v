module clear_output (clk, rst_n, valid_in, data_in, cry_ready, cry_valid, cry_data);
  input clk;
  input rst_n;
  input valid_in;
  input data_in;
  input cry_ready;
  output cry_valid;
  output cry_data;

  wire one, sync0_n, sync0, sync1_n, run, valid_n, data_n, first_n, second_n;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R sync0_reg (.CLK(clk), .D(one), .QN(sync0_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R sync0_inv (.A(sync0_n), .Y(sync0));
  DFFASRHQNx1_ASAP7_75t_R sync1_reg (.CLK(clk), .D(sync0), .QN(sync1_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R sync1_inv (.A(sync1_n), .Y(run));

  // the valid register is cleared by the synchronizer, the data register has no reset
  DFFASRHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_in), .QN(valid_n), .RESETN(run), .SETN(one));
  INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(cry_valid));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(data_in), .QN(data_n));
  INVx1_ASAP7_75t_R data_inv (.A(data_n), .Y(cry_data));

  // the ready input is taken in two registers
  DFFHQNx1_ASAP7_75t_R ready_first_reg (.CLK(clk), .D(cry_ready), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R ready_second_reg (.CLK(clk), .D(cry_ready), .QN(second_n));
endmodule
