`timescale 1ns / 1ps

module chip_a_workload;

  localparam int CYCLES = 10000;

  // func mode: clk drives the main clock, ref_clk runs at its own period
  real  period_ns = 0.675;
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic clk_sel = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1'b1;
      cycle++;
      #(period_ns / 2) clk = 1'b0;
    end
  end

  always #0.5 ref_clk = !ref_clk;

  // The lanes are declared at full width. A reduced netlist takes the low
  // bits, which are still four random lane words.
  logic         rst_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic [3:0]   lane_rx_valid;
  logic [319:0] lane_rx_data;
  logic [3:0]   lane_tx_valid;
  logic [319:0] lane_tx_data;

  chip_a dut (
    .clk, .ref_clk, .clk_sel, .rst_n, .rst_half_n,
    .lane_rx_valid, .lane_rx_data,
    .lane_tx_valid, .lane_tx_data);

  // random lane words
  // Their CRC is mostly wrong, so the links count errors and send status
  // words through the hub and back out on the lanes.
  int received = 0, sent = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) lane_rx_valid[i] <= rst_n && $urandom_range(9) < 5;
    for (int i = 0; i < 10; i++) lane_rx_data[32 * i +: 32] <= $urandom;
    if (rst_n) begin
      received += $countones(lane_rx_valid);
      sent += $countones(lane_tx_valid);
    end
  end

  initial begin
    lane_rx_valid = '0;
    lane_rx_data = '0;
    repeat (10) @(negedge clk);
    rst_half_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(negedge clk);
    $display("%0d lane words in, %0d out", received, sent);
    if (sent == 0) $display("BENCH FAIL: no word left on a lane");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(10 * CYCLES);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
