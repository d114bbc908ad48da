`timescale 1ns / 1ps

module link_ctrl_workload;

  localparam int CYCLES = 20000;
  localparam int LOOP = 4;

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
  // of each input, and every output bit it lacks reads as zero.
  logic        lane_tx_valid;
  logic [79:0] lane_tx_data;
  logic        cry_valid, cry_ready;
  logic [63:0] cry_data;
  logic        hub_valid, hub_ready;
  logic [63:0] hub_data;
  logic        tx_valid, tx_ready;
  logic [63:0] tx_data;
  logic        crypto_phase = 1'b0;

  // lane looped back to its own receiver
  logic        loop_valid [LOOP];
  logic [79:0] loop_data [LOOP];

  link_ctrl dut (
    .clk, .rst_n,
    .lane_rx_valid(loop_valid[LOOP - 1]), .lane_rx_data(loop_data[LOOP - 1]),
    .lane_tx_valid, .lane_tx_data,
    .crypto_phase,
    .cry_valid, .cry_data, .cry_ready,
    .hub_valid, .hub_data, .hub_ready,
    .tx_valid, .tx_data, .tx_ready);

  always @(posedge clk) begin
    loop_valid[0] <= rst_n && lane_tx_valid;
    loop_data[0] <= lane_tx_data;
    for (int i = 1; i < LOOP; i++) begin
      loop_valid[i] <= loop_valid[i - 1];
      loop_data[i] <= loop_data[i - 1];
    end
  end

  // traffic
  int sent = 0, offered = 0, status = 0;

  always @(posedge clk) begin
    if (cycle % 2 == 0) crypto_phase <= !crypto_phase;
    cry_ready <= $urandom_range(3) != 0;
    hub_ready <= $urandom_range(3) != 0;
    if (!tx_valid || tx_ready) begin
      tx_valid <= rst_n && $urandom_range(9) < 7;
      tx_data <= {$urandom, $urandom};
    end
    if (rst_n) begin
      sent += tx_valid && tx_ready;
      offered += cry_valid;
      status += hub_valid && hub_ready;
    end
  end

  initial begin
    for (int i = 0; i < LOOP; i++) loop_valid[i] = 1'b0;
    tx_valid = 1'b0;
    tx_data = '0;
    cry_ready = 1'b0;
    hub_ready = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(negedge clk);
    $display("%0d words sent, crypto port valid in %0d cycles, %0d status words", sent, offered, status);
    if (sent == 0 || offered == 0) $display("BENCH FAIL: no word went round the loop");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(10 * CYCLES);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
