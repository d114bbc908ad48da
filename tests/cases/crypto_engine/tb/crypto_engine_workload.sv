`timescale 1ns / 1ps

module crypto_engine_workload;

  localparam int CYCLES = 10000;

  real  period_ns = 1.35;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1'b1;
      cycle++;
      #(period_ns / 2) clk = 1'b0;
    end
  end

  // Ports are declared at full width, so a reduced netlist takes the low
  // bits of each word, opcode included.
  logic        in_valid, in_ready;
  logic [63:0] in_data;
  logic        out_valid, out_ready;
  logic [63:0] out_data;
  logic        phase;

  crypto_engine dut (
    .clk, .rst_n,
    .in_valid, .in_data, .in_ready,
    .out_valid, .out_data, .out_ready,
    .phase);

  // random command stream
  int taken = 0, results = 0;

  always @(posedge clk) begin
    out_ready <= $urandom_range(9) != 0;
    if (!in_valid || in_ready) begin
      in_valid <= rst_n && $urandom_range(9) < 8;
      in_data <= {$urandom, $urandom};
    end
    if (rst_n) begin
      taken += in_valid && in_ready;
      results += out_valid && out_ready;
    end
  end

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(negedge clk);
    $display("%0d words taken, %0d results", taken, results);
    if (taken == 0 || results == 0) $display("BENCH FAIL: no result left the engine");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20 * CYCLES);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
