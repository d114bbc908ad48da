`timescale 1ps/100fs

module chip_b_tb;
  import speck_model::*;

  parameter int DATA_W       = 64;
  parameter int CLK_PERIOD   = 700;
  parameter int REF_PERIOD   = 1000;
  parameter int SEED         = 1;
  parameter int LIMIT_CYCLES = 60000;

  localparam int LANE_W  = DATA_W + 16;
  localparam int NLINK   = 6;
  localparam int NCRYPTO = 3;
  localparam int NSRC    = NCRYPTO + NLINK;
  localparam int SLOTS   = 1024;

  // links 0 to NCRYPTO-1 feed a crypto engine, the others are direct
  localparam int DIRECT_PROBE  = 4;
  localparam int DIRECT_BUDGET = 12;
  localparam int NOISE_GAP     = 40;

  // scoreboard streams
  localparam int RESULT_BASE = 0;
  localparam int HUB_BASE    = RESULT_BASE + NCRYPTO;
  localparam int LANE_BASE   = HUB_BASE + NLINK * NSRC;
  localparam int QUEUES      = LANE_BASE + NCRYPTO;

  // mode and clocks
  // the clock that is not selected runs at an unrelated period, so a root
  // mux that passes it shows up as a wrong main period
  bit     ref_mode;
  int     main_period;
  integer seed;
  logic   clk = 1'b0;
  logic   ref_clk = 1'b0;
  logic   clk_sel;

  initial begin
    ref_mode = $test$plusargs("ref");
    if (!$value$plusargs("seed=%d", seed))
      seed = SEED + (ref_mode ? 1000 : 0);
    clk_sel = ref_mode;
    main_period = ref_mode ? REF_PERIOD : CLK_PERIOD;
  end

  always #(ref_mode ? 1300 / 2 : CLK_PERIOD / 2.0) clk = !clk;
  always #(ref_mode ? REF_PERIOD / 2.0 : 1300 / 2) ref_clk = !ref_clk;

  // device under test
  logic                    rst_n;
  logic                    rst_half_n;
  logic [NLINK-1:0]        lane_rx_valid;
  logic [NLINK*LANE_W-1:0] lane_rx_data;
  logic [NLINK-1:0]        lane_tx_valid;
  logic [NLINK*LANE_W-1:0] lane_tx_data;

  // the resets start unknown, so that their first fall is an edge for the
  // asynchronous clears
  initial begin
    rst_n = 1'bx;
    rst_half_n = 1'bx;
    #1;
    rst_n = 1'b0;
    rst_half_n = 1'b0;
  end

  chip_b #(.DATA_W(DATA_W)) dut (
    .clk          (clk),
    .ref_clk      (ref_clk),
    .clk_sel      (clk_sel),
    .rst_n        (rst_n),
    .rst_half_n   (rst_half_n),
    .lane_rx_valid(lane_rx_valid),
    .lane_rx_data (lane_rx_data),
    .lane_tx_valid(lane_tx_valid),
    .lane_tx_data (lane_tx_data)
  );

`ifdef CHIP_B_FAULT_LATE_OFFER
  logic              late_valid = 1'b0;
  logic [DATA_W-1:0] late_data;

  always @(posedge dut.u_hub.clk) begin
    late_valid <= dut.u_hub.tx_valid[4];
    late_data <= dut.u_hub.tx_data[4*DATA_W +: DATA_W];
  end

  initial begin
    force dut.u_link4.tx_valid = late_valid;
    force dut.u_link4.tx_data = late_data;
  end
`endif

  // partition ports
`define ALL_LINKS(port) {dut.u_link5.port, dut.u_link4.port, dut.u_link3.port, \
                         dut.u_link2.port, dut.u_link1.port, dut.u_link0.port}
`define ALL_CRYPTO(port) {dut.u_crypto2.port, dut.u_crypto1.port, dut.u_crypto0.port}

  wire                      main_clk = dut.u_hub.clk;
  wire                      half_clk = dut.u_crypto0.clk;
  wire [NLINK-1:0]          link_clk = `ALL_LINKS(clk);
  wire [NCRYPTO-1:0]        crypto_clk = `ALL_CRYPTO(clk);
  wire [NCRYPTO-1:0]        phase = `ALL_CRYPTO(phase);
  wire [NCRYPTO-1:0]        in_valid = `ALL_CRYPTO(in_valid);
  wire [NCRYPTO-1:0]        in_ready = `ALL_CRYPTO(in_ready);
  wire [NCRYPTO*DATA_W-1:0] in_data = `ALL_CRYPTO(in_data);
  wire [NCRYPTO-1:0]        out_valid = `ALL_CRYPTO(out_valid);
  wire [NCRYPTO-1:0]        out_ready = `ALL_CRYPTO(out_ready);
  wire [NCRYPTO*DATA_W-1:0] out_data = `ALL_CRYPTO(out_data);
  wire [NLINK-1:0]          cry_valid = `ALL_LINKS(cry_valid);
  wire [NLINK*DATA_W-1:0]   cry_data = `ALL_LINKS(cry_data);
  wire [NLINK-1:0]          cry_ready = `ALL_LINKS(cry_ready);
  wire [NLINK-1:0]          hub_valid = `ALL_LINKS(hub_valid);
  wire [NLINK*DATA_W-1:0]   hub_data = `ALL_LINKS(hub_data);
  wire [NLINK-1:0]          hub_ready = `ALL_LINKS(hub_ready);
  wire [NLINK-1:0]          tx_valid = `ALL_LINKS(tx_valid);
  wire [NLINK*DATA_W-1:0]   tx_data = `ALL_LINKS(tx_data);
  wire [NLINK-1:0]          tx_ready = `ALL_LINKS(tx_ready);
  wire [NLINK-1:0]          link_phase = `ALL_LINKS(crypto_phase);
  wire                      hub_phase = dut.u_hub.crypto_phase;
  wire [NLINK-1:0]          hub_lnk_valid = dut.u_hub.lnk_valid;
  wire [NLINK-1:0]          hub_lnk_ready = dut.u_hub.lnk_ready;
  wire [NLINK*DATA_W-1:0]   hub_lnk_data = dut.u_hub.lnk_data;
  wire [NLINK-1:0]          hub_tx_valid = dut.u_hub.tx_valid;
  wire [NLINK-1:0]          hub_tx_ready = dut.u_hub.tx_ready;
  wire [NLINK*DATA_W-1:0]   hub_tx_data = dut.u_hub.tx_data;
  wire [NCRYPTO-1:0]        hub_cry_valid = dut.u_hub.cry_valid;
  wire [NCRYPTO-1:0]        hub_cry_ready = dut.u_hub.cry_ready;
  wire [NCRYPTO*DATA_W-1:0] hub_cry_data = dut.u_hub.cry_data;

`undef ALL_LINKS
`undef ALL_CRYPTO

  // configuration read from the partitions
  int chan_w, word_w, key_words, ctr_w, rx_depth;

  initial begin
    chan_w    = dut.u_hub.u_hub.CHAN_W;
    word_w    = dut.u_crypto0.WORD_W;
    key_words = dut.u_crypto0.KEY_WORDS;
    ctr_w     = dut.u_crypto0.CTR_W;
    rx_depth  = dut.u_link3.RX_DEPTH;
  end

  `include "scoreboard.svh"

  // traffic seen since the last reset of either domain, per path
  int   crypto_in_since [NCRYPTO];
  int   crypto_out_since [NCRYPTO];
  int   status_since [NLINK];
  int   line_since [NLINK];
  int   intervals_checked = 0;

  // port monitors
  int   first_after_main [NCRYPTO];
  int   first_after_half [2*NCRYPTO];
  int   half_releases = 0;
  bit   watch_main;
  int   release_cycle;

  logic [NLINK-1:0]   lane_at_main_release;
  logic [NCRYPTO-1:0] result_at_main_release;
  logic [NCRYPTO-1:0] offer_at_half_release [2];

  // an edge caused by the reset itself is not a transfer, since the engine
  // clears its buffers at that instant
  for (genvar i = 0; i < NCRYPTO; i++) begin : crypto_port
    always @(posedge crypto_clk[i]) begin
      if (in_valid[i] && in_ready[i] && rst_half_n) begin
        int position;
        crypto_accept(i, in_data[i*DATA_W +: DATA_W]);
        crypto_in_since[i]++;
        position = find(LANE_BASE + i, in_data[i*DATA_W +: DATA_W]);
        if (position < 0) begin
          error($sformatf("crypto %0d took %h from link %0d: %s", i, in_data[i*DATA_W +: DATA_W], i,
                          diagnose(LANE_BASE + i, in_data[i*DATA_W +: DATA_W])));
          resync(LANE_BASE + i, in_data[i*DATA_W +: DATA_W]);
        end else
          take(LANE_BASE + i, position);
        if (half_releases > 0 && first_after_half[(half_releases-1)*NCRYPTO+i] < 0)
          first_after_half[(half_releases-1)*NCRYPTO+i] = cycle - release_cycle;
      end
      if (out_valid[i] && out_ready[i] && rst_half_n) begin
        int position;
        crypto_out_since[i]++;
        position = find(RESULT_BASE + i, out_data[i*DATA_W +: DATA_W]);
        if (queue_size(RESULT_BASE + i) == 0)
          error($sformatf("crypto %0d gave %h, expected no result", i, out_data[i*DATA_W +: DATA_W]));
        else begin
          if (position != head[RESULT_BASE + i])
            error($sformatf("crypto %0d gave %h, expected %h", i, out_data[i*DATA_W +: DATA_W],
                            store_word[(RESULT_BASE + i) * SLOTS + head[RESULT_BASE + i] % SLOTS]));
          take(RESULT_BASE + i, head[RESULT_BASE + i]);
        end
        hub_accept(i, out_data[i*DATA_W +: DATA_W]);
        if (watch_main && first_after_main[i] < 0)
          first_after_main[i] = cycle - release_cycle;
      end
    end
  end

  // status messages carry four saturating counters, faults in the top
  // quarter and crc errors in the bottom one. A fault never happens with a
  // well-behaved peer, and no counter goes back except at a reset. A direct
  // link must never drop a word, since its peer sends no more than its
  // receive buffer holds between two resets.
  localparam int COUNT_W = DATA_W / 4;

  logic [DATA_W-1:0] last_status [NLINK];
  int                status_words [NLINK];
  int                spoiled_before [NLINK];

  for (genvar l = 0; l < NLINK; l++) begin : link_port
    always @(posedge link_clk[l])
      if (hub_valid[l] && hub_ready[l]) begin
        logic [DATA_W-1:0] status;
        status = hub_data[l*DATA_W +: DATA_W];
        status_words[l]++;
        status_since[l]++;
        if (status[3*COUNT_W +: COUNT_W] != 0)
          error($sformatf("link %0d reports %0d protocol faults", l, status[3*COUNT_W +: COUNT_W]));
        if (l >= NCRYPTO && status[COUNT_W +: COUNT_W] != 0)
          error($sformatf("direct link %0d reports %0d dropped words", l, status[COUNT_W +: COUNT_W]));
        for (int field = 0; field < 4; field++)
          if (status[field*COUNT_W +: COUNT_W] < last_status[l][field*COUNT_W +: COUNT_W])
            error($sformatf("status counter %0d of link %0d went back from %0d to %0d", field, l,
                            last_status[l][field*COUNT_W +: COUNT_W], status[field*COUNT_W +: COUNT_W]));
        last_status[l] = status;
        hub_accept(NCRYPTO + l, status);
      end
  end

  // clock checks
  // a power-on reset needs a few clock edges before the ports settle, so
  // the port checks start after them
  bit      settled = 1'b0;

  always @(posedge main_clk)
    if (cycle == 4)
      settled <= 1'b1;

  // both ends of each crossing see the same signals, and a direct link
  // sees its tie-offs; each miswired link is reported once
  logic [NLINK-1:0] miswired = '0;

  always @(negedge main_clk)
    for (int l = 0; l < NLINK; l++)
      if (!miswired[l] && (
          hub_valid[l] !== hub_lnk_valid[l] || hub_ready[l] !== hub_lnk_ready[l] ||
          hub_data[l*DATA_W +: DATA_W] !== hub_lnk_data[l*DATA_W +: DATA_W] ||
          tx_valid[l] !== hub_tx_valid[l] || tx_ready[l] !== hub_tx_ready[l] ||
          tx_data[l*DATA_W +: DATA_W] !== hub_tx_data[l*DATA_W +: DATA_W] ||
          (l < NCRYPTO && (
             out_valid[l] !== hub_cry_valid[l] || out_ready[l] !== hub_cry_ready[l] ||
             out_data[l*DATA_W +: DATA_W] !== hub_cry_data[l*DATA_W +: DATA_W] ||
             cry_valid[l] !== in_valid[l] || cry_ready[l] !== in_ready[l] ||
             cry_data[l*DATA_W +: DATA_W] !== in_data[l*DATA_W +: DATA_W] ||
             link_phase[l] !== phase[l])) ||
          (l >= NCRYPTO && settled && (link_phase[l] !== 1'b0 || cry_ready[l] !== 1'b0)) ||
          hub_phase !== phase[0])) begin
        miswired[l] = 1'b1;
        if (l < NCRYPTO)
          error($sformatf("link %0d, crypto %0d and the hub are not wired straight to each other", l, l));
        else
          error($sformatf("direct link %0d is not wired straight to the hub or not tied off", l));
      end

  `include "clock_checks.svh"

  always @(posedge main_clk)
    if (settled && cry_valid[NLINK-1:NCRYPTO] !== '0)
      error($sformatf("a direct link offers a word on its crypto port: cry_valid %b", cry_valid));

  // outputs towards a crypto engine never change at a coincident edge, and
  // the values are compared half a cycle after each main edge
  logic [NCRYPTO-1:0]        last_cry_valid, last_hub_ready_to_crypto;
  logic [NCRYPTO*DATA_W-1:0] last_cry_data;
  bit                        edge_was_coincident;
  bit                        reset_moved;
  int                        rule_checks = 0;
  int                        rule_breaks [2*NCRYPTO];

  // only the first break of each port is an error, so that data errors
  // still show before the error limit
  task automatic break_rule(input int port, input string message);
    if (rule_breaks[port] == 0)
      error(message);
    rule_breaks[port]++;
  endtask

  always @(negedge rst_n or negedge rst_half_n)
    reset_moved = 1'b1;

  always @(negedge main_clk) begin
    edge_was_coincident = last_half_rise == last_main_rise;
    if (edge_was_coincident && !reset_moved && rst_n && rst_half_n) begin
      rule_checks++;
      for (int l = 0; l < NCRYPTO; l++)
        if (cry_valid[l] !== last_cry_valid[l] ||
            cry_valid[l] && last_cry_valid[l] && cry_data[l*DATA_W +: DATA_W] !== last_cry_data[l*DATA_W +: DATA_W])
          break_rule(l, $sformatf("link %0d changed cry_valid or cry_data at a coincident edge", l));
      for (int i = 0; i < NCRYPTO; i++)
        if (dut.u_hub.cry_ready[i] !== last_hub_ready_to_crypto[i])
          break_rule(NCRYPTO + i, $sformatf("the hub changed cry_ready[%0d] at a coincident edge", i));
    end
    last_cry_valid = cry_valid[NCRYPTO-1:0];
    last_cry_data = cry_data[NCRYPTO*DATA_W-1:0];
    last_hub_ready_to_crypto = dut.u_hub.cry_ready;
    reset_moved = 1'b0;
  end

  // line peers and their traffic
  logic [NLINK-1:0] generate_on;
  logic [NLINK-1:0] rekey;
  bit               spoil_on = 1'b0;
  event             start_setup;
  int               peer_errors [NLINK];
  int               spoiled_out [NLINK];
  int               spoiled_in [NLINK];
  int               peer_rewinds [NLINK];
  int               peer_timeouts [NLINK];
  int               peer_unacked [NLINK];
  int               unplanned [NLINK];
  int               direct_wanted [NLINK];
  int               direct_sent [NLINK];
  int               direct_total [NLINK];

  for (genvar l = 0; l < NLINK; l++) begin : lane
    logic              push_valid;
    logic [DATA_W-1:0] push_data;
    logic              push_ready;
    logic              sent_valid;
    logic [DATA_W-1:0] sent_data;
    logic              got_valid;
    logic [DATA_W-1:0] got_data;
    logic              peer_valid;
    logic [LANE_W-1:0] peer_data;
    logic              noise_valid = 1'b0;
    logic [LANE_W-1:0] noise_data;
    int                noise_words = 0;

    line_peer #(.DATA_W(DATA_W), .SEED(SEED * 7 + l)) peer (
      .clk        (link_clk[l]),
      .link_rst_n (rst_n),
      .spoil_on   (spoil_on),
      .rx_valid   (lane_tx_valid[l]),
      .rx_data    (lane_tx_data[l*LANE_W +: LANE_W]),
      .tx_valid   (peer_valid),
      .tx_data    (peer_data),
      .push_valid (push_valid),
      .push_data  (push_data),
      .push_ready (push_ready),
      .sent_valid (sent_valid),
      .sent_data  (sent_data),
      .got_valid  (got_valid),
      .got_data   (got_data)
    );

    // a direct link receives too few words for spoiled ones to make it
    // report status, so while the line is noisy a word with a bad crc is
    // also put into some idle slots of its lane
    assign lane_rx_valid[l] = peer_valid || noise_valid;
    assign lane_rx_data[l*LANE_W +: LANE_W] = peer_valid ? peer_data : noise_data;

    if (l >= NCRYPTO) begin : noise
      always @(posedge link_clk[l]) begin
        if (noise_valid && !peer_valid)
          noise_words++;
        noise_valid <= spoil_on && rst_n && $unsigned($random(seed)) % NOISE_GAP == 0;
        noise_data <= peer.lane_word(2'b01, 8'($random(seed)), DATA_W'({$random(seed), $random(seed)})) ^
                      (LANE_W'(1) << DATA_W);
      end
    end

    always @(posedge link_clk[l]) begin
      peer_errors[l] = peer.errors;
      spoiled_out[l] = peer.spoiled_out + noise_words;
      spoiled_in[l] = peer.spoiled_in;
      peer_rewinds[l] = peer.rewinds;
      peer_timeouts[l] = peer.timeouts;
      peer_unacked[l] = int'(8'(peer.tail - peer.head));
      if (sent_valid && l < NCRYPTO)
        push(LANE_BASE + l, sent_data, 1'b1);
      if (sent_valid && l >= NCRYPTO) begin
        direct_sent[l]++;
        direct_total[l]++;
        if (direct_sent[l] > rx_depth)
          error($sformatf("peer %0d sent %0d words since the last reset, more than direct link %0d holds",
                          l, direct_sent[l], l));
      end
      if (got_valid) begin
        line_deliver(l, got_data);
        line_since[l]++;
      end
    end

    if (l < NCRYPTO) begin : command
      `include "command_stream.svh"
    end else begin : probe
      // a direct link keeps what it receives in its receive buffer, so its
      // peer sends a few words queued at each reset and a trickle after
      // them, never more than the buffer holds between two resets
      always @(posedge link_clk[l]) begin
        if (push_valid && push_ready)
          direct_wanted[l]--;
        if (generate_on[l] && $unsigned($random(seed)) % 150 == 0 &&
            direct_sent[l] + direct_wanted[l] + peer.backlog_tail - peer.backlog_head < DIRECT_BUDGET)
          direct_wanted[l]++;
        push_valid <= direct_wanted[l] > 0;
        push_data <= DATA_W'({$random(seed), $random(seed)});
        unplanned[l] = direct_wanted[l] + peer.backlog_tail - peer.backlog_head;
      end
    end
  end

  // per reset interval, every path must have carried traffic
  task automatic check_interval(input string name);
    intervals_checked++;
    for (int i = 0; i < NCRYPTO; i++)
      if (crypto_in_since[i] == 0 || crypto_out_since[i] == 0)
        error($sformatf("test too weak: crypto %0d idle %s", i, name));
    for (int l = 0; l < NLINK; l++)
      if (status_since[l] == 0 || line_since[l] == 0)
        error($sformatf("test too weak: link %0d sent %0d status words and its line got %0d words %s",
                        l, status_since[l], line_since[l], name));
    for (int i = 0; i < NCRYPTO; i++) begin
      crypto_in_since[i] = 0;
      crypto_out_since[i] = 0;
    end
    for (int l = 0; l < NLINK; l++) begin
      status_since[l] = 0;
      line_since[l] = 0;
    end
  endtask

  // sequence
  task automatic finish_run();
    int lost_hub, lost_crypto, lost_lane;

    for (int l = 0; l < NLINK; l++) begin
      errors += peer_errors[l];
      if (errors < 30 && last_status[l][0 +: COUNT_W] != spoiled_out[l] - spoiled_before[l])
        error($sformatf("link %0d reports %0d crc errors since its reset, the peer spoiled %0d words",
                        l, last_status[l][0 +: COUNT_W], spoiled_out[l] - spoiled_before[l]));
      if (errors < 30 && l >= NCRYPTO && peer_unacked[l] != 0)
        error($sformatf("direct link %0d never acknowledged %0d words", l, peer_unacked[l]));
    end
    lost_crypto = pending_firm(RESULT_BASE, NCRYPTO);
    lost_hub = pending_firm(HUB_BASE, NLINK * NSRC);
    lost_lane = pending_firm(LANE_BASE, NCRYPTO);
    if (errors < 30) begin
      if (lost_crypto != 0)
        error($sformatf("%0d crypto results expected but never given", lost_crypto));
      if (lost_hub != 0)
        error($sformatf("%0d words taken by the hub never reached a line", lost_hub));
      if (lost_lane != 0)
        error($sformatf("%0d words sent on a line never left its link", lost_lane));
    end

    if (ref_mode)
      $display("mode ref, main period %0d ps from ref_clk", main_period);
    else
      $display("mode func, main period %0d ps from clk", main_period);
    $display("%0d main cycles, %0d coincident edges, %0d port rule checks", cycle, coincident_rises, rule_checks);
    for (int port = 0; port < 2 * NCRYPTO; port++)
      if (rule_breaks[port] != 0)
        $display("%s %0d changed at %0d coincident edges", port < NCRYPTO ? "cry_valid or cry_data of link" :
                 "cry_ready of hub port", port % NCRYPTO, rule_breaks[port]);
    for (int i = 0; i < NCRYPTO; i++)
      $display("crypto %0d: %0d words in, first transfers %0d and %0d cycles after the half-rate releases",
               i, words_to_crypto[i], first_after_half[i], first_after_half[NCRYPTO+i]);
    for (int s = 0; s < NSRC; s++)
      if (s < NCRYPTO)
        $display("hub source %0d: %0d words taken, first %0d cycles after the main release",
                 s, hub_words[s], first_after_main[s]);
      else
        $display("hub source %0d: %0d words taken", s, hub_words[s]);
    for (int l = 0; l < NLINK; l++)
      $display("line %0d: %0d words received, %0d status messages sent, %0d and %0d words spoiled out and in, %0d naks and %0d time-outs taken",
               l, line_words[l], status_words[l], spoiled_out[l], spoiled_in[l], peer_rewinds[l], peer_timeouts[l]);
    for (int l = NCRYPTO; l < NLINK; l++)
      $display("direct link %0d: %0d words taken from its line, %0d unacknowledged", l, direct_total[l],
               peer_unacked[l]);
    $display("%0d results expected, %0d unchecked after a reset, %0d discarded by reset, %0d offered to the hub at a reset",
             results_expected, results_unchecked, results_discarded, results_offered);
    $display("%0d words through the hub, %0d lost where a reset allowed it", hub_delivered, lost_legally);
    $display("first cycle after the main release: lanes %b carry a word, crypto engines %b offer a result",
             lane_at_main_release, result_at_main_release);
    $display("first cycle after the half-rate releases: links %b and %b offer a word",
             offer_at_half_release[0], offer_at_half_release[1]);

    // every path carried traffic after every reset
    if (errors == 0) begin
      for (int i = 0; i < NCRYPTO; i++)
        if (first_after_main[i] < 0 || first_after_half[i] < 0 || first_after_half[NCRYPTO+i] < 0)
          error($sformatf("test too weak: path through link %0d and crypto %0d idle after a reset", i, i));
      if (intervals_checked != 4)
        error($sformatf("test too weak: %0d of 4 reset intervals checked", intervals_checked));
      if (results_discarded == 0 || lost_legally == 0 || lane_at_main_release !== '1 ||
          offer_at_half_release[0] === '0 || offer_at_half_release[1] === '0)
        error("test too weak: the resets found no traffic in flight");
    end

    if (errors != 0) begin
      $display("FAIL chip_b: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS chip_b");
    $finish;
  endtask

  task automatic source_edges(input int count);
    repeat (count)
      if (ref_mode)
        @(posedge ref_clk);
      else
        @(posedge clk);
  endtask

  // the resets are released just after a source clock edge, since the
  // board releases them synchronously to that clock
  task automatic release_resets(input bit main, input bit half);
    source_edges(1);
    #(main_period / 10);
    if (main) rst_n = 1'b1;
    if (half) rst_half_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic queue_probes();
    for (int l = NCRYPTO; l < NLINK; l++) begin
      direct_sent[l] = 0;
      direct_wanted[l] += DIRECT_PROBE;
    end
  endtask

  function automatic int words_unsent();
    words_unsent = 0;
    for (int l = 0; l < NLINK; l++)
      words_unsent += unplanned[l];
  endfunction

  // a run that has failed stops once the lanes are quiet, since a lost word
  // would hold it for the whole limit
  task automatic wait_drained(input int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < 200 && waited < limit) begin
      @(posedge main_clk);
      waited++;
      if ((pending_firm(0, QUEUES) == 0 || errors > 0) && lane_tx_valid === '0 && lane_rx_valid === '0 &&
          words_unsent() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  initial begin
    generate_on = '0;
    rekey = '0;
    watch_main = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      head[q] = 0;
      tail[q] = 0;
    end
    for (int e = 0; e < NCRYPTO; e++) begin
      parse_state[e] = IDLE_STATE;
      recent_kind[e*2] = HEADER_WORD;
      recent_kind[e*2+1] = HEADER_WORD;
      words_to_crypto[e] = 0;
      first_after_half[e] = -1;
      first_after_half[NCRYPTO+e] = -1;
      first_after_main[e] = -1;
      crypto_in_since[e] = 0;
      crypto_out_since[e] = 0;
    end
    for (int k = 0; k < NCRYPTO * 64; k++)
      key_known[k] = 1'b0;
    for (int c = 0; c < NCRYPTO * 256; c++)
      context_known[c] = 1'b0;
    for (int port = 0; port < 2 * NCRYPTO; port++)
      rule_breaks[port] = 0;
    for (int s = 0; s < NSRC; s++)
      hub_words[s] = 0;
    for (int l = 0; l < NLINK; l++) begin
      line_words[l] = 0;
      last_status[l] = '0;
      status_words[l] = 0;
      status_since[l] = 0;
      line_since[l] = 0;
      spoiled_before[l] = 0;
      peer_errors[l] = 0;
      spoiled_out[l] = 0;
      peer_unacked[l] = 0;
      unplanned[l] = 0;
      direct_wanted[l] = 0;
      direct_sent[l] = 0;
      direct_total[l] = 0;
    end
    #1;

    // serial numbers sit in bits 61:32, which only the full size leaves free
    if (DATA_W != 64 || ctr_w > 28) begin
      error("the testbench needs 64-bit words and counters of at most 28 bits");
      finish_run();
    end

    if (self_test(word_w, key_words) != 1) begin
      error($sformatf("the Speck model fails or has no test vector for %0d-bit words and %0d key words",
                      word_w, key_words));
      finish_run();
    end

    // power-on reset with setup and probe words queued, so the lanes carry
    // words from the first cycle after the release
    -> start_setup;
    queue_probes();
    source_edges(8);
    release_resets(1, 1);
    wait_drained(4000);

    // traffic on a noisy line, then the main domain reset alone, with a
    // clean line around the reset so that the crc error count stays exact
    generate_on = '1;
    spoil_on = 1'b1;
    repeat (600) @(posedge main_clk);
    spoil_on = 1'b0;
    repeat (20) @(posedge main_clk);
    #(main_period / 3) rst_n = 1'b0;
    check_interval("after the power-on reset");
    for (int l = 0; l < NLINK; l++) begin
      last_status[l] = '0;
      spoiled_before[l] = spoiled_out[l];
    end
    make_lossable(HUB_BASE, NLINK * NSRC);
    make_lossable(LANE_BASE, NCRYPTO);
    queue_probes();
    repeat (6) @(posedge main_clk);
    watch_main = 1'b1;
    release_resets(1, 0);
    @(posedge main_clk);
    @(posedge main_clk);
    lane_at_main_release = lane_rx_valid;
    result_at_main_release = out_valid;
    repeat (10) @(posedge main_clk);
    spoil_on = 1'b1;
    repeat (600) @(posedge main_clk);

    // the half-rate domain reset alone, once in each half of its cycle
    for (int half = 0; half < 2; half++) begin
      @(posedge half_clk);
      if (half == 1)
        @(posedge main_clk);
      #(main_period / 3) rst_half_n = 1'b0;
      check_interval(half == 0 ? "after the main reset" : "after the first half-rate reset");
      for (int e = 0; e < NCRYPTO; e++)
        crypto_reset_model(e);
      rekey[NCRYPTO-1:0] = '1;
      repeat (5 + half) @(posedge main_clk);
      release_resets(0, 1);
      half_releases++;
      @(posedge main_clk);
      offer_at_half_release[half] = cry_valid[NCRYPTO-1:0];
      repeat (500) @(posedge main_clk);
    end

    // drain
    generate_on = '0;
    spoil_on = 1'b0;
    wait_drained(LIMIT_CYCLES / 2);
    check_interval("after the second half-rate reset");
    finish_run();
  end

  initial begin
    wait (cycle >= LIMIT_CYCLES);
    error("time-out");
    finish_run();
  end

endmodule
