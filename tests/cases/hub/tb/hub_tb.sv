`timescale 1ns/1ps

module hub_tb;

  parameter int DATA_W    = 64;
  parameter int CHAN_W    = 8;
  parameter int OUT_DEPTH = 4;
  parameter int SEED      = 1;
  parameter int WORDS     = 300;

  localparam int NLINK    = 4;
  localparam int NCRYPTO  = 4;
  localparam int NSRC     = NLINK + NCRYPTO;
  localparam int LINK_W   = 2;
  localparam int PAYLOAD  = DATA_W - 1 - CHAN_W;
  localparam int CHANNELS = 1 << CHAN_W;
  localparam int SEQ_W    = PAYLOAD - 3 > 16 ? 16 : PAYLOAD - 3;
  localparam int SLOTS    = 128;

  localparam int IDLE    = 0;
  localparam int CONFIG  = 1;
  localparam int TRAFFIC = 2;

  localparam int ALWAYS  = 0;
  localparam int RANDOM  = 1;
  localparam int STALLED = 2;

  // clocks
  // the divided clock is toggled in the same step as the main clock, so a
  // model on either clock samples the values from before a coincident edge
  logic clk = 1'b0;
  logic clk_half = 1'b0;
  int   cycle = 0;

  always begin
    #5 clk = 1'b1;
    clk_half = !clk_half;
    cycle++;
    #5 clk = 1'b0;
  end

  // device under test
  logic                      rst_n;
  logic [NCRYPTO-1:0]        crypto_rst_n;
  logic [NCRYPTO-1:0]        phase;
  logic [NCRYPTO-1:0]        cry_valid;
  logic [NCRYPTO*DATA_W-1:0] cry_data;
  logic [NCRYPTO-1:0]        cry_ready;
  logic [NLINK-1:0]          lnk_valid;
  logic [NLINK*DATA_W-1:0]   lnk_data;
  logic [NLINK-1:0]          lnk_ready;
  logic [NLINK-1:0]          tx_valid;
  logic [NLINK*DATA_W-1:0]   tx_data;
  logic [NLINK-1:0]          tx_ready;

  hub #(
    .DATA_W   (DATA_W),
    .NLINK    (NLINK),
    .NCRYPTO  (NCRYPTO),
    .CHAN_W   (CHAN_W),
    .OUT_DEPTH(OUT_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .crypto_phase(phase[0]),
    .cry_valid   (cry_valid),
    .cry_data    (cry_data),
    .cry_ready   (cry_ready),
    .lnk_valid   (lnk_valid),
    .lnk_data    (lnk_data),
    .lnk_ready   (lnk_ready),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_ready    (tx_ready)
  );

  // reference model
  integer              seed;
  int                  errors = 0;
  logic [CHANNELS-1:0] model_set;
  logic [LINK_W-1:0]   model_link [CHANNELS];
  logic [CHAN_W-1:0]   model_out [CHANNELS];
  logic [DATA_W-1:0]   expected [NLINK*NSRC*SLOTS];
  int                  taken_at [NLINK*NSRC*SLOTS];
  int                  head [NLINK*NSRC];
  int                  tail [NLINK*NSRC];
  int                  serial [NSRC];
  int                  accepted [NSRC];
  int                  delivered [NLINK];
  int                  route_writes = 0;
  int                  routed = 0;
  int                  defaulted = 0;
  int                  discarded = 0;
  int                  stalls = 0;
  int                  fastest = 1 << 30;

  function automatic int unsigned pick(input int unsigned range);
    pick = $unsigned($random(seed)) % range;
  endfunction

  function automatic int own_channel(input int source);
    own_channel = source + NSRC * pick(CHANNELS / NSRC);
  endfunction

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "FAIL: too many errors");
  endtask

  task automatic data_word(input int source, input int channel, output logic [DATA_W-1:0] word);
    word = DATA_W'({$random(seed), $random(seed)});
    word[DATA_W-2 -: CHAN_W] = CHAN_W'(channel);
    word[PAYLOAD-1 -: 3] = 3'(source);
    word[PAYLOAD-4 -: SEQ_W] = SEQ_W'(serial[source]);
    serial[source]++;
    if (source >= NCRYPTO)
      word[DATA_W-1] = 1'b0;
  endtask

  task automatic route_word(input int source, input int channel, output logic [DATA_W-1:0] word);
    data_word(source, channel, word);
    word[DATA_W-1] = 1'b1;
    word[0] = pick(8) != 0;
    word[LINK_W:1] = LINK_W'(pick(NLINK));
    word[LINK_W+CHAN_W:LINK_W+1] = CHAN_W'(pick(CHANNELS));
  endtask

  task automatic accept(input int source, input logic [DATA_W-1:0] word);
    logic [CHAN_W-1:0] channel;
    int                link;
    int                queue;

    channel = word[DATA_W-2 -: CHAN_W];
    accepted[source]++;
    if (source >= NCRYPTO && word[DATA_W-1]) begin
      model_set[channel]  = word[0];
      model_link[channel] = word[LINK_W:1];
      model_out[channel]  = word[LINK_W+CHAN_W:LINK_W+1];
      route_writes++;
    end else begin
      link  = model_set[channel] ? int'(model_link[channel]) : int'(channel) % NLINK;
      queue = link * NSRC + source;
      if (tail[queue] - head[queue] >= SLOTS)
        error($sformatf("expected queue of tx %0d, source %0d overflows", link, source));
      expected[queue*SLOTS + tail[queue] % SLOTS] =
        {1'b0, model_set[channel] ? model_out[channel] : channel, word[PAYLOAD-1:0]};
      taken_at[queue*SLOTS + tail[queue] % SLOTS] = cycle;
      tail[queue]++;
      if (model_set[channel])
        routed++;
      else
        defaulted++;
    end
  endtask

  task automatic deliver(input int link, input logic [DATA_W-1:0] word);
    int source;
    int queue;

    source = int'(word[PAYLOAD-1 -: 3]);
    delivered[link]++;
    if (word[DATA_W-1] !== 1'b0 || source >= NSRC) begin
      error($sformatf("tx %0d delivered a malformed word %h", link, word));
      return;
    end
    queue = link * NSRC + source;
    if (head[queue] == tail[queue])
      error($sformatf("tx %0d delivered %h from source %0d, none expected (duplicate or misrouted)",
                      link, word, source));
    else begin
      if (expected[queue*SLOTS + head[queue] % SLOTS] !== word)
        error($sformatf("tx %0d delivered %h from source %0d, expected %h",
                        link, word, source, expected[queue*SLOTS + head[queue] % SLOTS]));
      if (cycle - taken_at[queue*SLOTS + head[queue] % SLOTS] < fastest)
        fastest = cycle - taken_at[queue*SLOTS + head[queue] % SLOTS];
      head[queue]++;
    end
  endtask

  // a reset of the hub discards what it holds, so the words still expected
  // leave the model together with the route table
  task automatic hub_reset_model();
    for (int q = 0; q < NLINK * NSRC; q++) begin
      discarded += tail[q] - head[q];
      head[q] = tail[q];
    end
    model_set = '0;
  endtask

  // crypto engines on the divided clock
  int crypto_mode = IDLE;
  int crypto_left [NCRYPTO];

  for (genvar i = 0; i < NCRYPTO; i++) begin : crypto_model
    logic [DATA_W-1:0] word;
    logic              released;

    // a word is offered at the first edge after the engine leaves reset
    always @(posedge clk_half or negedge crypto_rst_n[i])
      if (!crypto_rst_n[i]) begin
        phase[i]     <= 1'b0;
        cry_valid[i] <= 1'b0;
        released     <= 1'b1;
      end else begin
        phase[i] <= !phase[i];
        released <= 1'b0;
        if (cry_valid[i] && cry_ready[i])
          accept(i, cry_data[i*DATA_W +: DATA_W]);
        if (!cry_valid[i] || cry_ready[i]) begin
          if (crypto_mode == TRAFFIC && crypto_left[i] > 0 && (released || pick(10) < 8)) begin
            data_word(i, own_channel(i), word);
            cry_valid[i] <= 1'b1;
            cry_data[i*DATA_W +: DATA_W] <= word;
            crypto_left[i]--;
          end else
            cry_valid[i] <= 1'b0;
        end
      end
  end

  // link controllers
  int link_mode [NLINK];
  int link_left [NLINK];

  for (genvar l = 0; l < NLINK; l++) begin : link_model
    localparam int SOURCE = NCRYPTO + l;
    logic [DATA_W-1:0] word;

    always @(posedge clk) begin
      if (lnk_valid[l] && lnk_ready[l]) begin
        accept(SOURCE, lnk_data[l*DATA_W +: DATA_W]);
        lnk_valid[l] <= 1'b0;
      end
      if ((!lnk_valid[l] || lnk_ready[l]) && link_left[l] > 0 && pick(2) == 0) begin
        if (link_mode[l] == CONFIG)
          route_word(SOURCE, l + NLINK * pick(NCRYPTO / NLINK) + NSRC * pick(CHANNELS / NSRC), word);
        else if (link_mode[l] == TRAFFIC && pick(10) == 0)
          route_word(SOURCE, own_channel(SOURCE), word);
        else
          data_word(SOURCE, own_channel(SOURCE), word);
        if (link_mode[l] != IDLE) begin
          lnk_valid[l] <= 1'b1;
          lnk_data[l*DATA_W +: DATA_W] <= word;
          link_left[l]--;
        end
      end
    end
  end

  // transmit side with backpressure
  int tx_mode [NLINK];

  for (genvar k = 0; k < NLINK; k++) begin : tx_model
    logic             was_waiting = 1'b0;
    logic [DATA_W-1:0] waiting_word;

    always @(posedge clk) begin
      if (rst_n && was_waiting &&
          (tx_valid[k] !== 1'b1 || tx_data[k*DATA_W +: DATA_W] !== waiting_word))
        error($sformatf("tx %0d dropped or changed a word before it was taken", k));
      if (tx_valid[k] && tx_ready[k])
        deliver(k, tx_data[k*DATA_W +: DATA_W]);
      was_waiting  <= rst_n && tx_valid[k] && !tx_ready[k];
      waiting_word <= tx_data[k*DATA_W +: DATA_W];
      tx_ready[k]  <= tx_mode[k] == ALWAYS || (tx_mode[k] == RANDOM && pick(10) < 6);
    end
  end

  // port rules
  logic [NCRYPTO-1:0] ready_before;
  logic               coincident_before;
  logic               reset_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (lnk_ready !== '0 || cry_ready !== '0 || tx_valid !== '0)
        error("a port is open while the hub is in reset");
    end else if ((^{lnk_ready, cry_ready, tx_valid}) === 1'bx)
      error($sformatf("unknown value on a control output: lnk_ready %b cry_ready %b tx_valid %b", lnk_ready, cry_ready, tx_valid));

    // cry_ready may change only at the edge after a coincident edge
    if (rst_n && !reset_before && cry_ready !== ready_before && coincident_before)
      error($sformatf("cry_ready changed at a coincident edge (%b to %b)", ready_before, cry_ready));
    ready_before      <= cry_ready;
    coincident_before <= clk_half;
    reset_before      <= !rst_n;

    if (rst_n && !dut.advance)
      stalls++;
  end

  // cry_ready changes only at rising edges of clk, except that it falls at
  // once when rst_n asserts
  realtime last_rise = 0.0;
  realtime last_reset = 0.0;
  bit      port_timing = 1'b0;

  always @(posedge clk) last_rise = $realtime;
  always @(negedge rst_n) last_reset = $realtime;

  initial begin
    repeat (2) @(posedge clk);
    port_timing = 1'b1;
  end

  always @(cry_ready)
    if (port_timing && $realtime != last_rise && !(cry_ready === '0 && !rst_n && $realtime == last_reset))
      error($sformatf("cry_ready changed to %b %0.1f ns after a rising edge of clk", cry_ready, $realtime - last_rise));

  // round-robin bound
  int passed_over [NSRC];
  int most_passed = 0;

  always @(posedge clk)
    for (int s = 0; s < NSRC; s++)
      if (!rst_n || !dut.request[s] || dut.grant[s])
        passed_over[s] = 0;
      else if (dut.grant != '0) begin
        passed_over[s]++;
        if (passed_over[s] > most_passed)
          most_passed = passed_over[s];
        if (passed_over[s] > NSRC - 1)
          error($sformatf("source %0d passed over %0d times", s, passed_over[s]));
      end

  // sequence
  function automatic int words_left();
    words_left = 0;
    for (int l = 0; l < NLINK; l++)
      words_left += link_left[l];
    for (int s = 0; s < NCRYPTO; s++)
      words_left += crypto_left[s];
  endfunction

  task automatic wait_idle();
    while (lnk_valid !== '0 || cry_valid !== '0 || words_left() != 0)
      @(posedge clk);
  endtask

  task automatic release_with_route(input int offset);
    logic [DATA_W-1:0] word;
    int                first;

    // a route write is offered from the first cycle after release
    route_word(NCRYPTO, own_channel(NCRYPTO), word);
    word[0] = 1'b1;
    #(offset);
    rst_n = 1'b1;
    lnk_valid[0] = 1'b1;
    lnk_data[0 +: DATA_W] = word;
    first = cycle;
    while (!(lnk_valid[0] && lnk_ready[0]))
      @(posedge clk);
    if (cycle - first != 3)
      error($sformatf("first link word taken %0d edges after release, expected 3", cycle - first));
  endtask

  task automatic traffic(input int words);
    for (int s = 0; s < NCRYPTO; s++)
      crypto_left[s] = words;
    for (int l = 0; l < NLINK; l++) begin
      link_left[l] = words;
      link_mode[l] = TRAFFIC;
      tx_mode[l]   = RANDOM;
    end
    crypto_mode = TRAFFIC;
  endtask

  initial begin
    seed = SEED;
    model_set = '0;
    rst_n = 1'b0;
    crypto_rst_n = '0;
    lnk_valid = '0;
    lnk_data = '0;
    tx_ready = '0;
    for (int s = 0; s < NSRC; s++) begin
      serial[s] = 0;
      accepted[s] = 0;
    end
    for (int q = 0; q < NLINK * NSRC; q++) begin
      head[q] = 0;
      tail[q] = 0;
    end
    for (int l = 0; l < NLINK; l++) begin
      link_mode[l] = IDLE;
      link_left[l] = 0;
      tx_mode[l] = ALWAYS;
      delivered[l] = 0;
    end
    for (int s = 0; s < NCRYPTO; s++)
      crypto_left[s] = 0;

    // power-on reset, access in the first cycle after release
    repeat (3) @(posedge clk);
    #2 crypto_rst_n = '1;
    repeat (3) @(posedge clk);
    release_with_route(3);
    @(posedge clk);

    // route table for the crypto channels
    for (int l = 0; l < NLINK; l++) begin
      link_mode[l] = CONFIG;
      link_left[l] = 2 * CHANNELS / NLINK;
    end
    wait_idle();
    repeat (20) @(posedge clk);

    // traffic with backpressure and one stalled link
    traffic(WORDS);
    repeat (400) @(posedge clk);
    tx_mode[2] = STALLED;
    repeat (150) @(posedge clk);
    tx_mode[2] = RANDOM;

    // the crypto engine that drives the phase is reset alone, once in each
    // half of the divided cycle, while its phase is high so that the reset
    // moves it
    for (int half = 0; half < 2; half++) begin
      @(posedge clk_half);
      while (phase[0] !== 1'b0)
        @(posedge clk_half);
      if (half == 1)
        @(posedge clk);
      #3 crypto_rst_n[0] = 1'b0;
      repeat (7 + half) @(posedge clk);
      #4 crypto_rst_n[0] = 1'b1;
      repeat (30) @(posedge clk);
    end

    // the whole crypto domain is reset
    for (int c = 0; c < NCRYPTO; c++)
      crypto_left[c] += 20;
    @(posedge clk);
    #6 crypto_rst_n = '0;
    repeat (5) @(posedge clk);
    #2 crypto_rst_n = '1;
    wait_idle();

    // hub reset in mid-traffic
    traffic(WORDS);
    repeat (200) @(posedge clk);
    link_mode[0] = IDLE;
    while (lnk_valid[0])
      @(posedge clk);
    #4 rst_n = 1'b0;
    hub_reset_model();
    repeat (4) @(posedge clk);
    release_with_route(2);
    link_mode[0] = TRAFFIC;
    wait_idle();

    // drain
    for (int l = 0; l < NLINK; l++)
      tx_mode[l] = ALWAYS;
    repeat (100) @(posedge clk);

    for (int l = 0; l < NLINK; l++)
      for (int s = 0; s < NSRC; s++)
        if (tail[l*NSRC+s] != head[l*NSRC+s])
          error($sformatf("tx %0d never delivered %0d words from source %0d",
                          l, tail[l*NSRC+s] - head[l*NSRC+s], s));
    if (routed == 0 || defaulted == 0 || stalls == 0 || discarded == 0)
      error($sformatf("test too weak: %0d routed, %0d default, %0d stall cycles, %0d discarded",
                      routed, defaulted, stalls, discarded));

    for (int s = 0; s < NSRC; s++)
      $display("source %0d: %0d words accepted", s, accepted[s]);
    for (int l = 0; l < NLINK; l++)
      $display("tx %0d: %0d words delivered", l, delivered[l]);
    $display("%0d route writes, %0d words by table, %0d by default route, %0d discarded by reset, %0d stall cycles, %0d cycles",
             route_writes, routed, defaulted, discarded, stalls, cycle);
    $display("a waiting source was passed over at most %0d times", most_passed);
    $display("shortest latency from input to tx transfer %0d cycles", fastest);

    // hub reset between edges while cry_ready is high. cry_ready falls at
    // once, so no engine completes a transfer after the assertion
    traffic(WORDS / 3);
    repeat (100) @(posedge clk);
    link_mode[0] = IDLE;
    while (lnk_valid[0])
      @(posedge clk);
    begin
      int waited;
      int discarded_before;
      discarded_before = discarded;
      waited = 0;
      do begin
        @(posedge clk);
        #3;
        waited++;
      end while (cry_ready === '0 && waited < 200);
      if (cry_ready === '0)
        error("reset crossing: cry_ready never high in traffic");
      rst_n = 1'b0;
      hub_reset_model();
      #1;
      if (cry_ready !== '0)
        error($sformatf("reset crossing: cry_ready %b 1 ns after the assertion", cry_ready));
      repeat (4) @(posedge clk);
      release_with_route(2);
      link_mode[0] = TRAFFIC;
      wait_idle();
      for (int l = 0; l < NLINK; l++)
        tx_mode[l] = ALWAYS;
      repeat (100) @(posedge clk);
      for (int l = 0; l < NLINK; l++)
        for (int s = 0; s < NSRC; s++)
          if (tail[l*NSRC+s] != head[l*NSRC+s])
            error($sformatf("reset crossing: tx %0d never delivered %0d words from source %0d",
                            l, tail[l*NSRC+s] - head[l*NSRC+s], s));
      $display("reset crossing: %0d words discarded, %0d cycles", discarded - discarded_before, cycle);
    end

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(400000);
    $fatal(1, "FAIL: timeout");
  end

endmodule
