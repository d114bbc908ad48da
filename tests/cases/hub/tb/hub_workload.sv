`timescale 1ns / 1ps

module hub_workload;

  localparam int CYCLES = 20000;

  real  period_ns = 0.675;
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

  // Ports are declared at full width. A reduced netlist takes the low bits
  // of each bus, which are still four random words.
  logic         crypto_phase = 1'b0;
  logic [3:0]   cry_valid, cry_ready;
  logic [255:0] cry_data;
  logic [3:0]   lnk_valid, lnk_ready;
  logic [255:0] lnk_data;
  logic [3:0]   tx_valid, tx_ready;
  logic [255:0] tx_data;

  hub dut (
    .clk, .rst_n, .crypto_phase,
    .cry_valid, .cry_data, .cry_ready,
    .lnk_valid, .lnk_data, .lnk_ready,
    .tx_valid, .tx_data, .tx_ready);

  // random words from every source
  int taken = 0, sent = 0;

  always @(posedge clk) begin
    if (cycle % 2 == 0) crypto_phase <= !crypto_phase;
    tx_ready <= 4'($urandom);
    for (int i = 0; i < 4; i++) begin
      if (!cry_valid[i] || cry_ready[i]) begin
        cry_valid[i] <= rst_n && $urandom_range(9) < 6;
        cry_data[64 * i +: 64] <= {$urandom, $urandom};
      end
      if (!lnk_valid[i] || lnk_ready[i]) begin
        lnk_valid[i] <= rst_n && $urandom_range(9) < 6;
        lnk_data[64 * i +: 64] <= {$urandom, $urandom};
      end
    end
    if (rst_n) begin
      taken += $countones(cry_valid & cry_ready) + $countones(lnk_valid & lnk_ready);
      sent += $countones(tx_valid & tx_ready);
    end
  end

  initial begin
    cry_valid = '0;
    cry_data = '0;
    lnk_valid = '0;
    lnk_data = '0;
    tx_ready = '0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(negedge clk);
    $display("%0d words taken, %0d sent to the links", taken, sent);
    if (taken == 0 || sent == 0) $display("BENCH FAIL: no word crossed the hub");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(10 * CYCLES);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
