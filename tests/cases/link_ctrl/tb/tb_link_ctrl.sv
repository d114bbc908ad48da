`timescale 1ns / 1ps

module line_model #(
  parameter int LANE_W = 80,
  parameter int DEPTH = 128
) (
  input  logic              clk,
  input  logic              in_valid,
  input  logic [LANE_W-1:0] in_data,
  output logic              out_valid,
  output logic [LANE_W-1:0] out_data
);

  int delay = 3;
  int drop_permille = 0;
  int corrupt_permille = 0;
  int drop_data = 0;
  bit block = 0;
  int dropped = 0;
  int corrupted = 0;

  logic              stage_valid [DEPTH];
  logic [LANE_W-1:0] stage_data [DEPTH];

  initial
    for (int i = 0; i < DEPTH; i++) stage_valid[i] = 1'b0;

  always @(posedge clk) begin
    logic valid;
    logic [LANE_W-1:0] data;

    valid = in_valid;
    data = in_data;
    if (valid) begin
      if (block || $urandom_range(999) < drop_permille) begin
        valid = 1'b0;
        dropped++;
      end else if (drop_data > 0 && data[LANE_W-1 -: 2] == 2'b01) begin
        valid = 1'b0;
        drop_data--;
        dropped++;
      end else if ($urandom_range(999) < corrupt_permille) begin
        data[$urandom_range(LANE_W - 1)] ^= 1'b1;
        corrupted++;
      end
    end

    for (int i = DEPTH - 1; i > 0; i--) begin
      stage_valid[i] <= stage_valid[i-1];
      stage_data[i] <= stage_data[i-1];
    end
    stage_valid[0] <= valid;
    stage_data[0] <= data;
  end

  assign out_valid = stage_valid[delay-1];
  assign out_data = stage_data[delay-1];

  // the delay only changes while the line is idle, so no word is lost or repeated
  task automatic flush();
    for (int i = 0; i < DEPTH; i++) stage_valid[i] = 1'b0;
  endtask

endmodule

module crypto_model #(
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              phase,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  output logic              in_ready
);

  int ready_permille = 800;
  bit check = 1;
  logic [DATA_W-1:0] expected [$];
  int received = 0;
  int errors = 0;

  // a reset of the link discards every word it holds, but the word offered
  // at the assertion may still be taken until cry_valid falls
  task automatic link_reset(input logic offered);
    if (offered === 1'b1)
      while (expected.size() > 1) void'(expected.pop_back());
    else
      expected.delete();
  endtask

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      phase <= !phase;
      in_ready <= $urandom_range(999) < ready_permille;
      if (in_valid && in_ready) begin
        received++;
        if (check) begin
          if (expected.size() == 0) begin
            $display("FAIL %m: word %h received, none expected at %0t", in_data, $time);
            errors++;
          end else begin
            if (in_data !== expected[0]) begin
              $display("FAIL %m: word %0d is %h, expected %h at %0t", received, in_data,
                       expected[0], $time);
              errors++;
            end
            void'(expected.pop_front());
          end
        end
      end
    end

endmodule

module tb_link_ctrl;

  parameter int DATA_W = 64;
  parameter int RX_DEPTH = 16;
  parameter int WINDOW = 128;
  parameter int TIMEOUT = 150;
  parameter int LANE_W = DATA_W + 16;
  localparam int COUNT_W = DATA_W / 4;
  localparam real PERIOD = 10.0;
  localparam real SKEW = 1.0;

  logic clk = 1'b0;
  logic clk_half = 1'b0;
  logic rst_n = 1'b0;
  logic near_rst_n = 1'b1;
  logic near_crypto_rst_n = 1'b0;
  logic far_crypto_rst_n = 1'b0;

  // the crypto clock runs late by SKEW, so a crypto port output that changed
  // on a coincident edge would be seen one edge early
  always #(PERIOD / 2) clk = !clk;
  initial begin
    #(SKEW);
    forever #(PERIOD) clk_half = !clk_half;
  end

  // ports
  logic              near_tx_valid, far_tx_valid;
  logic [DATA_W-1:0] near_tx_data, far_tx_data;
  logic              near_tx_ready, far_tx_ready;
  logic              near_cry_valid, far_cry_valid;
  logic [DATA_W-1:0] near_cry_data, far_cry_data;
  logic              near_cry_ready, far_cry_ready;
  logic              near_phase, far_phase;
  logic              near_hub_valid, far_hub_valid;
  logic [DATA_W-1:0] near_hub_data, far_hub_data;
  logic              near_hub_ready, far_hub_ready;
  logic              near_lane_tx_valid, far_lane_tx_valid;
  logic [LANE_W-1:0] near_lane_tx_data, far_lane_tx_data;
  logic              near_lane_rx_valid, far_lane_rx_valid;
  logic [LANE_W-1:0] near_lane_rx_data, far_lane_rx_data;

  link_ctrl #(.DATA_W(DATA_W), .WINDOW(WINDOW), .RX_DEPTH(RX_DEPTH), .TIMEOUT(TIMEOUT)) near (
    .clk, .rst_n(rst_n && near_rst_n),
    .lane_rx_valid(near_lane_rx_valid), .lane_rx_data(near_lane_rx_data),
    .lane_tx_valid(near_lane_tx_valid), .lane_tx_data(near_lane_tx_data),
    .crypto_phase(near_phase),
    .cry_valid(near_cry_valid), .cry_data(near_cry_data), .cry_ready(near_cry_ready),
    .hub_valid(near_hub_valid), .hub_data(near_hub_data), .hub_ready(near_hub_ready),
    .tx_valid(near_tx_valid), .tx_data(near_tx_data), .tx_ready(near_tx_ready)
  );

  link_ctrl #(.DATA_W(DATA_W), .WINDOW(WINDOW), .RX_DEPTH(RX_DEPTH), .TIMEOUT(TIMEOUT)) far (
    .clk, .rst_n,
    .lane_rx_valid(far_lane_rx_valid), .lane_rx_data(far_lane_rx_data),
    .lane_tx_valid(far_lane_tx_valid), .lane_tx_data(far_lane_tx_data),
    .crypto_phase(far_phase),
    .cry_valid(far_cry_valid), .cry_data(far_cry_data), .cry_ready(far_cry_ready),
    .hub_valid(far_hub_valid), .hub_data(far_hub_data), .hub_ready(far_hub_ready),
    .tx_valid(far_tx_valid), .tx_data(far_tx_data), .tx_ready(far_tx_ready)
  );

  line_model #(.LANE_W(LANE_W)) outbound (
    .clk, .in_valid(near_lane_tx_valid), .in_data(near_lane_tx_data),
    .out_valid(far_lane_rx_valid), .out_data(far_lane_rx_data)
  );

  line_model #(.LANE_W(LANE_W)) inbound (
    .clk, .in_valid(far_lane_tx_valid), .in_data(far_lane_tx_data),
    .out_valid(near_lane_rx_valid), .out_data(near_lane_rx_data)
  );

  crypto_model #(.DATA_W(DATA_W)) near_crypto (
    .clk(clk_half), .rst_n(near_crypto_rst_n), .phase(near_phase),
    .in_valid(near_cry_valid), .in_data(near_cry_data), .in_ready(near_cry_ready)
  );

  crypto_model #(.DATA_W(DATA_W)) far_crypto (
    .clk(clk_half), .rst_n(far_crypto_rst_n), .phase(far_phase),
    .in_valid(far_cry_valid), .in_data(far_cry_data), .in_ready(far_cry_ready)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // hub sources
  int near_tx_permille = 0;
  int far_tx_permille = 0;
  int near_sent = 0;
  int far_sent = 0;
  int burst = 0;

  function automatic logic [DATA_W-1:0] random_word();
    logic [DATA_W-1:0] word;
    for (int i = 0; i < DATA_W; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  initial begin
    near_tx_valid = 1'b0;
    far_tx_valid = 1'b0;
    near_hub_ready = 1'b0;
    far_hub_ready = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;

    if (near_tx_valid && near_tx_ready) begin
      logic [DATA_W-1:0] reference;
      reference = near_tx_data;
`ifdef BAD_WORD
      // check the checker: the reference copy of one word differs in one bit
      if (near_sent == 99) reference[0] = !reference[0];
`endif
      far_crypto.expected.push_back(reference);
      near_sent++;
      if (burst > 0) burst--;
    end
    if (far_tx_valid && far_tx_ready) begin
      near_crypto.expected.push_back(far_tx_data);
      far_sent++;
    end
  end

  always @(negedge clk) begin
    if (!near_tx_valid || near_tx_ready) begin
      near_tx_valid = burst > 0 || $urandom_range(999) < near_tx_permille;
      near_tx_data = random_word();
    end
    if (!far_tx_valid || far_tx_ready) begin
      far_tx_valid = $urandom_range(999) < far_tx_permille;
      far_tx_data = random_word();
    end
    near_hub_ready = $urandom_range(3) != 0;
    far_hub_ready = $urandom_range(3) != 0;
  end

  // hub status
  logic [DATA_W-1:0] near_status = '0, far_status = '0;

  always @(posedge clk) begin
    if (near_hub_valid && near_hub_ready) near_status <= near_hub_data;
    if (far_hub_valid && far_hub_ready) far_status <= far_hub_data;
  end

  function automatic int field(input logic [DATA_W-1:0] status, input int index);
    return int'(status[index*COUNT_W +: COUNT_W]);
  endfunction

  // pointer checks and event counts
  // status counters saturate, so the events are counted here
  int near_passes = 0;
  int near_timeouts = 0;
  int near_poisoned = 0;
  int far_faults = 0;
  int far_naks = 0;
  int near_max_unacked = 0;

  always @(posedge clk) begin
    if (rst_n && near_rst_n) begin
      if (near.unacked != 8'(near.tail - near.head)) fail("near unacked differs from tail - head");
      if (near.backlog != 8'(near.tail - near.send)) fail("near backlog differs from tail - send");
      if (near.backlog > near.unacked || near.unacked > WINDOW) fail("near pointers out of order");
      if (near.rewind == 1'b0 && near.ack_passes_send) near_passes++;
      if (near.timeout) near_timeouts++;
      if (near.d_valid && near.poison) near_poisoned++;
      if (near.unacked > near_max_unacked) near_max_unacked = near.unacked;
    end
    if (rst_n) begin
      if (far.unacked != 8'(far.tail - far.head)) fail("far unacked differs from tail - head");
      if (far.backlog != 8'(far.tail - far.send)) fail("far backlog differs from tail - send");
      if (far_lane_tx_valid && far_lane_tx_data[LANE_W-1 -: 2] == 2'b11) far_naks++;
      if (far.fault_seen) far_faults++;
    end
  end

  // ports stay idle while their logic is in reset, except that cry_valid
  // falls only at the second rising edge after the assertion
  int near_reset_edges = 0;
  int far_reset_edges = 0;

  always @(posedge clk) begin
    if (!near.reset_n && (near_tx_ready || near_hub_valid || near_lane_tx_valid ||
                          near_reset_edges >= 2 && near_cry_valid))
      fail("near port active in reset");
    if (!far.reset_n && (far_tx_ready || far_hub_valid || far_lane_tx_valid ||
                         far_reset_edges >= 2 && far_cry_valid))
      fail("far port active in reset");
    near_reset_edges = near.reset_n ? 0 : near_reset_edges + 1;
    far_reset_edges = far.reset_n ? 0 : far_reset_edges + 1;
  end

  // crypto port outputs change only at rising edges of clk
  realtime last_rise = 0.0;
  bit port_timing = 0;

  always @(posedge clk) last_rise = $realtime;

  initial begin
    repeat (2) @(posedge clk);
    port_timing = 1;
  end

  task automatic off_edge(input string name);
    if (port_timing && $realtime != last_rise)
      fail($sformatf("%s changed %0.1f ns after a rising edge of clk", name, $realtime - last_rise));
  endtask

  always @(near_cry_valid) off_edge("near cry_valid");
  always @(near_cry_data) off_edge("near cry_data");
  always @(far_cry_valid) off_edge("far cry_valid");
  always @(far_cry_data) off_edge("far cry_data");

  // a third link controller whose line input is driven word by word
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;
  localparam logic [1:0] KIND_DATA = 2'b01;
  localparam logic [1:0] KIND_ACK = 2'b10;
  localparam logic [1:0] KIND_NAK = 2'b11;

  logic              lone_rst_n = 1'b0;
  logic              lone_lane_rx_valid = 1'b0;
  logic [LANE_W-1:0] lone_lane_rx_data = '0;
  logic              lone_lane_tx_valid;
  logic [LANE_W-1:0] lone_lane_tx_data;
  logic              lone_phase = 1'b0;
  logic              lone_cry_valid;
  logic [DATA_W-1:0] lone_cry_data;
  logic              lone_cry_ready = 1'b0;
  logic              lone_hub_valid;
  logic [DATA_W-1:0] lone_hub_data;
  logic              lone_tx_valid = 1'b0;
  logic [DATA_W-1:0] lone_tx_data = '0;
  logic              lone_tx_ready;

  link_ctrl #(.DATA_W(DATA_W), .WINDOW(WINDOW), .RX_DEPTH(RX_DEPTH), .TIMEOUT(TIMEOUT)) lone (
    .clk, .rst_n(lone_rst_n),
    .lane_rx_valid(lone_lane_rx_valid), .lane_rx_data(lone_lane_rx_data),
    .lane_tx_valid(lone_lane_tx_valid), .lane_tx_data(lone_lane_tx_data),
    .crypto_phase(lone_phase),
    .cry_valid(lone_cry_valid), .cry_data(lone_cry_data), .cry_ready(lone_cry_ready),
    .hub_valid(lone_hub_valid), .hub_data(lone_hub_data), .hub_ready(1'b1),
    .tx_valid(lone_tx_valid), .tx_data(lone_tx_data), .tx_ready(lone_tx_ready)
  );

  always @(lone_cry_valid) off_edge("lone cry_valid");
  always @(lone_cry_data) off_edge("lone cry_data");

  // its own random numbers, so that the two-link steps see the same sequence
  int lone_seed = 5;

  function automatic logic [DATA_W-1:0] lone_payload();
    logic [DATA_W-1:0] word;
    for (int i = 0; i < DATA_W; i += 32) word[i +: 32] = $random(lone_seed);
    return word;
  endfunction

  // crypto engine model with a fixed in_ready
  bit lone_ready = 1;
  int lone_taken = 0;

  always @(posedge clk_half) begin
    lone_phase <= !lone_phase;
    lone_cry_ready <= lone_ready;
    if (lone_cry_valid && lone_cry_ready) lone_taken++;
  end

  // hub source
  int lone_tx_left = 0;

  always @(posedge clk)
    if (lone_tx_valid && lone_tx_ready) lone_tx_left--;

  always @(negedge clk)
    if (!lone_tx_valid || lone_tx_ready) begin
      lone_tx_valid = lone_tx_left > 0;
      lone_tx_data = lone_payload();
    end

  // status messages, naks and poisoned words sent
  int lone_messages = 0;
  logic [DATA_W-1:0] lone_status = '0;
  int lone_nak_seq [$];
  int lone_poisoned = 0;

  function automatic logic [5:0] line_crc(input logic [1:0] kind, input logic [7:0] seq,
                                          input logic [DATA_W-1:0] payload);
    logic [DATA_W+9:0] message;
    logic [5:0] crc;
    message = {kind, seq, payload};
    crc = '0;
    for (int i = DATA_W + 9; i >= 0; i--)
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ message[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  function automatic logic [LANE_W-1:0] line_word(input logic [1:0] kind, input logic [7:0] seq,
                                                  input logic [DATA_W-1:0] payload);
    return {kind, seq, line_crc(kind, seq, payload), payload};
  endfunction

  function automatic logic [LANE_W-1:0] data_word(input int seq);
    return line_word(KIND_DATA, 8'(seq), lone_payload());
  endfunction

  function automatic logic [LANE_W-1:0] bad_word(input int seq);
    return data_word(seq) ^ (LANE_W'(1) << DATA_W);
  endfunction

  always @(posedge clk) begin
    if (lone_hub_valid) begin
      lone_status <= lone_hub_data;
      lone_messages++;
    end
    if (lone_lane_tx_valid && lone_lane_tx_data[LANE_W-1 -: 2] == KIND_NAK)
      lone_nak_seq.push_back(int'(lone_lane_tx_data[LANE_W-3 -: 8]));
    if (lone_lane_tx_valid && lone_lane_tx_data[DATA_W +: 6] != line_crc(
          lone_lane_tx_data[LANE_W-1 -: 2], lone_lane_tx_data[LANE_W-3 -: 8], lone_lane_tx_data[DATA_W-1:0]))
      lone_poisoned++;
  end

  task automatic lone_drive(input logic valid, input logic [LANE_W-1:0] word);
    @(negedge clk);
    lone_lane_rx_valid = valid;
    lone_lane_rx_data = word;
  endtask

  task automatic lone_idle(input int cycles);
    repeat (cycles) lone_drive(1'b0, '0);
  endtask

  task automatic lone_reset();
    @(negedge clk);
    lone_rst_n = 1'b0;
    lone_tx_left = 0;
    lone_tx_valid = 1'b0;
    lone_ready = 1;
    lone_idle(4);
    lone_rst_n = 1'b1;
    lone_idle(6);
    lone_messages = 0;
    lone_status = '0;
    lone_poisoned = 0;
  endtask

  // two fault events in consecutive cycles count twice
  task automatic lone_faults();
    lone_reset();
    repeat (4) begin
      lone_drive(1'b1, line_word(KIND_ACK, 8'(0 - 9), '0));
      lone_drive(1'b1, line_word(2'b00, 8'($random(lone_seed)), lone_payload()));
      lone_idle(20);
    end
    lone_idle(20);
    if (field(lone_status, 3) != 8)
      fail($sformatf("faults: 4 acknowledges outside the window, each followed by a kind 00 word, give a fault count of %0d, expected 8",
                     field(lone_status, 3)));

    // a replay word that fails parity, with a kind 00 word or an acknowledge
    // outside the window at each distance from the nak that starts the replay
    for (int with_ack = 0; with_ack < 2; with_ack++)
      for (int distance = 1; distance <= 6; distance++) begin
        logic [33:0] flipped;
        string other;
        other = with_ack ? "an acknowledge outside the window" : "a kind 00 word";
        lone_reset();
        lone_tx_left = 4;
        lone_idle(20);
        flipped = lone.bank[0].ram.mem[0];
        flipped[0] = !flipped[0];
        lone.bank[0].ram.mem[0] = flipped;
        lone_drive(1'b1, line_word(KIND_NAK, 8'd0, '0));
        lone_idle(distance - 1);
        if (with_ack) lone_drive(1'b1, line_word(KIND_ACK, 8'(0 - 9), '0));
        else lone_drive(1'b1, line_word(2'b00, 8'($random(lone_seed)), lone_payload()));
        lone_idle(40);
        if (lone_poisoned != 1)
          fail($sformatf("faults: %0d poisoned replay words sent, expected 1", lone_poisoned));
        if (field(lone_status, 3) != 2)
          fail($sformatf("faults: a parity error and %s %0d cycles after the nak give a fault count of %0d, expected 2",
                         other, distance, field(lone_status, 3)));
      end
    $display("consecutive faults: done at cycle %0d", cycle);
  endtask

  // a counter held at its maximum sends no status message
  task automatic lone_saturation();
    int messages_before;

    // the full-size counters are preset through the hierarchy to spare 65,520 words
    lone_reset();
    if (COUNT_MAX > 15) begin
      force lone.crc_errors = COUNT_W'(COUNT_MAX - 15);
      lone_idle(1);
      release lone.crc_errors;
    end
    repeat (15) lone_drive(1'b1, bad_word(0));
    lone_idle(30);
    if (field(lone_status, 0) != COUNT_MAX)
      fail($sformatf("saturation: crc_errors reported as %0d, expected %0d", field(lone_status, 0), COUNT_MAX));
    messages_before = lone_messages;
    repeat (20) begin
      lone_drive(1'b1, bad_word(0));
      lone_idle(29);
    end
    if (lone_messages != messages_before)
      fail($sformatf("saturation: %0d status messages for 20 bad words with crc_errors at %0d, expected none",
                     lone_messages - messages_before, COUNT_MAX));

    // receive buffer filled, then in-order words dropped
    lone_reset();
    lone_ready = 0;
    for (int seq = 0; seq <= RX_DEPTH; seq++) begin
      lone_drive(1'b1, data_word(seq));
      lone_idle(3);
    end
    lone_idle(10);
    if (COUNT_MAX > 15) begin
      force lone.drops = COUNT_W'(COUNT_MAX - 15);
      lone_idle(1);
      release lone.drops;
    end
    repeat (15) lone_drive(1'b1, data_word(RX_DEPTH + 1));
    lone_idle(30);
    if (field(lone_status, 1) != COUNT_MAX)
      fail($sformatf("saturation: drops reported as %0d, expected %0d", field(lone_status, 1), COUNT_MAX));
    messages_before = lone_messages;
    repeat (20) begin
      lone_drive(1'b1, data_word(RX_DEPTH + 1));
      lone_idle(29);
    end
    if (lone_messages != messages_before)
      fail($sformatf("saturation: %0d status messages for 20 dropped words with drops at %0d, expected none",
                     lone_messages - messages_before, COUNT_MAX));
    lone_ready = 1;
    lone_idle(4 * RX_DEPTH + 20);
    $display("saturated counters: done at cycle %0d", cycle);
  endtask

  // one nak for each gap, with the transmit side replaying a full window so
  // that control words wait for their turn
  task automatic lone_one_nak();
    int seq;

    lone_reset();
    lone_tx_left = WINDOW + 1;
    for (int waited = 0; waited < 20 * WINDOW && lone.unacked != WINDOW; waited++) @(posedge clk);
    if (lone.unacked != WINDOW)
      fail($sformatf("one nak per gap: %0d words unacknowledged, expected a full window", lone.unacked));
    seq = 0;
    for (int distance = 0; distance <= 8; distance++) begin
      string sent;
      do @(posedge clk); while (!lone.timeout);
      lone_nak_seq.delete();
      lone_drive(1'b1, data_word(seq));
      lone_drive(1'b1, bad_word(seq + 1));
      lone_drive(1'b1, data_word(seq + 1));
      lone_idle(distance);
      lone_drive(1'b1, data_word(seq + 3));
      lone_idle(30);
      sent = "";
      foreach (lone_nak_seq[i]) sent = {sent, $sformatf(" %0d", lone_nak_seq[i])};
      if (lone_nak_seq.size() != 1 || lone_nak_seq[0] != (seq + 2) % 256)
        fail($sformatf("one nak per gap, d = %0d: naks sent%s, expected one nak %0d",
                       distance, sent, (seq + 2) % 256));
      lone_drive(1'b1, data_word(seq + 2));
      lone_drive(1'b1, data_word(seq + 3));
      lone_idle(10);
      seq += 4;
    end
    $display("one nak per gap: done at cycle %0d", cycle);
  endtask

  // reset asserted between rising edges while cry_valid is high
  task automatic lone_reset_crossing();
    lone_reset();
    lone_ready = 0;
    lone_tx_left = 40;
    for (int seq = 0; seq < 3; seq++) begin
      lone_drive(1'b1, data_word(seq));
      lone_idle(1);
    end
    lone_idle(10);
    fork
      for (int seq = 3; seq < 8; seq++) begin
        lone_drive(1'b1, data_word(seq));
        lone_idle(1);
      end
      begin
        repeat (3) @(posedge clk);
        #3;
        if (lone_cry_valid !== 1'b1) fail("reset crossing: cry_valid low before the reset");
        lone_rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        if (lone_cry_valid !== 1'b0)
          fail("reset crossing: cry_valid still high after the second rising edge in reset");
      end
    join
    lone_idle(6);
    lone_rst_n = 1'b1;
    lone_ready = 1;
    lone_idle(20);
    $display("reset crossing: done at cycle %0d", cycle);
  endtask

  bit lone_done = 0;

  initial begin
    lone_idle(4);
    lone_faults();
    lone_saturation();
    lone_one_nak();
    lone_reset_crossing();
    lone_done = 1;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_loss(input int drop, input int corrupt);
    outbound.drop_permille = drop;
    outbound.corrupt_permille = corrupt;
    inbound.drop_permille = drop;
    inbound.corrupt_permille = corrupt;
  endtask

  task automatic drain(input string phase, input int limit);
    int waited;
    near_tx_permille = 0;
    far_tx_permille = 0;
    waited = 0;
    while ((near_crypto.expected.size() != 0 || far_crypto.expected.size() != 0
            || near_tx_valid || far_tx_valid || near.unacked != 0 || far.unacked != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit)
      fail($sformatf("%s: %0d and %0d words still undelivered after %0d cycles", phase,
                     far_crypto.expected.size(), near_crypto.expected.size(), limit));
    else
      $display("%s: drained in %0d cycles, %0d and %0d words sent so far", phase, waited,
               near_sent, far_sent);
  endtask

  // words in flight are lost when both links reset, and the reset outlasts
  // the line so no word from before it arrives after it
  task automatic reset_links(input int line_delay);
    @(negedge clk);
    #1 rst_n = 1'b0;
    near_crypto.link_reset(near_cry_valid);
    far_crypto.link_reset(far_cry_valid);
    run(2);
    #(SKEW + 1);
    near_crypto.expected.delete();
    far_crypto.expected.delete();
    run(line_delay + 6);
    outbound.delay = line_delay;
    inbound.delay = line_delay;
    outbound.flush();
    inbound.flush();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // first access right after reset
    near_tx_permille = 1000;
    far_tx_permille = 1000;
    run(10);
    @(negedge clk);
    near_crypto_rst_n = 1'b1;
    far_crypto_rst_n = 1'b1;
    rst_n = 1'b1;
    run(2000);
    drain("first cycle after reset, clean line", 2000);

    // lossy line, random traffic
    set_loss(20, 20);
    near_tx_permille = 400;
    far_tx_permille = 400;
    run(12000);
    set_loss(0, 0);
    drain("lossy line", 4 * TIMEOUT + 2000);
    if (field(near_status, 0) == 0 || field(far_status, 2) == 0)
      fail("lossy line: status shows no crc error or no replay");

    // last word of a burst lost, only the timeout recovers it
    run(50);
    outbound.drop_data = 1;
    begin
      int timeouts_before;
      timeouts_before = near_timeouts;
      burst = 1;
      run(3);
      drain("lost last word", TIMEOUT + 200);
      if (near_timeouts == timeouts_before) fail("lost last word: no timeout replay");
    end

    // full window, first word dropped, acknowledges blocked
    inbound.block = 1;
    outbound.drop_data = 1;
    burst = WINDOW + 4;
    begin
      int naks_before;
      naks_before = far_naks;
      run(4 * WINDOW + 100);
      if (near.unacked != WINDOW) fail($sformatf("full window: %0d unacknowledged", near.unacked));
      if (far_naks == naks_before) fail("full window: no nak for words ahead of the gap");
      inbound.block = 0;
      drain("full window", 4 * TIMEOUT + 4 * WINDOW + 1000);
    end

    // reset in mid-traffic, then a line longer than the timeout so that
    // acknowledges pass replays in progress
    near_tx_permille = 500;
    far_tx_permille = 500;
    run(3000);
    reset_links(TIMEOUT / 2 + 20);
    near_tx_permille = 300;
    far_tx_permille = 300;
    run(6000);
    drain("long line", 8 * TIMEOUT + 4000);
    if (near_passes == 0) fail("long line: no acknowledge passed a replay");

    reset_links(3);
    set_loss(10, 10);

    // crypto reset alone in mid-traffic
    near_tx_permille = 400;
    far_tx_permille = 400;
    run(2000);
    @(posedge clk_half);
    #3 near_crypto_rst_n = 1'b0;
    run(500);
    #3 near_crypto_rst_n = 1'b1;
    run(3000);
    set_loss(0, 0);
    drain("crypto reset alone", 4 * TIMEOUT + 2000);

    // one end reset alone: the far end sees acknowledges outside its window
    near_tx_permille = 0;
    far_tx_permille = 400;
    run(500);
    near_crypto.check = 0;
    far_crypto.check = 0;
    begin
      int faults_before;
      faults_before = far_faults;
      @(negedge clk);
      near_rst_n = 1'b0;
      run(20);
      near_rst_n = 1'b1;
      far_tx_permille = 0;
      run(4 * TIMEOUT);
      if (far_faults == faults_before || far_status[DATA_W-1 -: COUNT_W] == '0)
        fail("one end reset: far end reports no fault");
    end
    reset_links(3);
    near_crypto.check = 1;
    far_crypto.check = 1;
    near_tx_permille = 400;
    far_tx_permille = 400;
    run(2000);
    drain("after one end reset", 2000);

    // replay buffer parity error: the word goes out with a bad crc and is never delivered
    inbound.block = 1;
    outbound.drop_data = 4;
    burst = 4;
    run(40);
    begin
      int poisoned_before, received_before;
      logic [33:0] flipped;
      poisoned_before = near_poisoned;
      received_before = far_crypto.received;
      flipped = near.bank[0].ram.mem[near.head];
      flipped[0] = !flipped[0];
      near.bank[0].ram.mem[near.head] = flipped;
      inbound.block = 0;
      run(4 * TIMEOUT);
      if (near_poisoned == poisoned_before) fail("parity: no word poisoned");
      if (far_crypto.received != received_before) fail("parity: words delivered past a bad one");
    end
    reset_links(3);
    far_crypto.check = 1;
    near_tx_permille = 400;
    far_tx_permille = 400;
    run(2000);
    drain("after parity error", 2000);

    wait (lone_done);
    errors += near_crypto.errors + far_crypto.errors;
    $display("sent %0d and %0d words, line dropped %0d and corrupted %0d, far sent %0d naks,",
             near_sent, far_sent, outbound.dropped + inbound.dropped,
             outbound.corrupted + inbound.corrupted, far_naks);
    $display("acknowledges passed a replay %0d times, most unacknowledged %0d", near_passes,
             near_max_unacked);
    if (errors == 0) $display("PASS");
    else $fatal(1, "%0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $fatal(1, "FAIL: simulation ran out of time at cycle %0d", cycle);
  end

endmodule
