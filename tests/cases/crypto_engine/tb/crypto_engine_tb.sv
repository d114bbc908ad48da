`timescale 1ns/1ps

module crypto_engine_tb;

  parameter int DATA_W = 64;
  parameter int WORD_W = 32;
  parameter int KEY_WORDS = 3;
  parameter int STAGES = 13;
  parameter int ROUNDS_PER_STAGE = 2;
  parameter int CTR_W = 28;

  localparam int ROUNDS  = WORD_W == 16 ? 22 : WORD_W == 24 ? 19 + KEY_WORDS : 23 + KEY_WORDS;
  localparam int ALPHA   = WORD_W == 16 ? 7 : 8;
  localparam int BETA    = WORD_W == 16 ? 2 : 3;
  localparam int START_W = CTR_W < DATA_W ? CTR_W : DATA_W;
  localparam real PERIOD = 1.6;

  typedef logic [WORD_W-1:0]   word_t;
  typedef logic [DATA_W-1:0]   data_t;
  typedef logic [2*WORD_W-1:0] block_t;
  typedef logic [CTR_W-1:0]    counter_t;
  typedef logic [3:0][WORD_W-1:0] key_t;

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  logic  in_valid = 1'b0;
  data_t in_data = '0;
  logic  in_ready;
  logic  out_valid;
  data_t out_data;
  logic  out_ready = 1'b0;
  logic  phase;

  always #(PERIOD / 2) clk = ~clk;

  crypto_engine #(
    .DATA_W           (DATA_W),
    .WORD_W           (WORD_W),
    .KEY_WORDS        (KEY_WORDS),
    .STAGES           (STAGES),
    .ROUNDS_PER_STAGE (ROUNDS_PER_STAGE),
    .CTR_W            (CTR_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .phase     (phase)
  );

  // reference model
  function automatic word_t rotate_right(word_t value, int amount);
    return (value >> amount) | (value << (WORD_W - amount));
  endfunction

  function automatic word_t rotate_left(word_t value, int amount);
    return (value << amount) | (value >> (WORD_W - amount));
  endfunction

  function automatic block_t speck_encrypt(input key_t key, input block_t plain);
    word_t x, y, k, l_new;
    word_t l [3];
    x = plain[2*WORD_W-1:WORD_W];
    y = plain[WORD_W-1:0];
    k = key[0];
    for (int j = 0; j < KEY_WORDS - 1; j++) l[j] = key[j + 1];
    for (int i = 0; i < ROUNDS; i++) begin
      x = (rotate_right(x, ALPHA) + y) ^ k;
      y = rotate_left(y, BETA) ^ x;
      l_new = (k + rotate_right(l[0], ALPHA)) ^ word_t'(i);
      k = rotate_left(k, BETA) ^ l_new;
      for (int j = 0; j < KEY_WORDS - 2; j++) l[j] = l[j + 1];
      l[KEY_WORDS - 2] = l_new;
    end
    return {x, y};
  endfunction

  key_t     key_store [64];
  int       context_key [256];
  counter_t context_counter [256];
  bit       context_known [256];
  int       context_epoch [256];

  function automatic data_t keystream(int context_index, counter_t counter);
    block_t plain;
    plain = '0;
    plain[CTR_W+7:0] = {8'(context_index), counter};
    return data_t'(speck_encrypt(key_store[context_key[context_index]], plain));
  endfunction

  // scoreboard
  // icarus keeps no queue of structs, so the expected results are four queues
  data_t    expected [$];
  int       expected_context [$];
  int       expected_epoch [$];
  counter_t expected_counter [$];
  counter_t delivered_next [256];
  int       errors = 0;
  int       results = 0;
  int       out_ready_percent = 100;
  int       in_idle_percent = 0;
  bit       checking = 1'b0;

  // rising edges since rst_n fell, counted from time 0 at power-up
  int       reset_edges = 0;
  int       taken_in_reset = 0;
  realtime  last_reset = 0.0;

  always @(negedge rst_n) begin
    reset_edges = 0;
    taken_in_reset = 0;
    last_reset = $realtime;
  end

  // the result offered at the assertion may still be taken, whole and once,
  // so the expected results are cleared only after out_valid has fallen
  always @(posedge clk) begin
    if (out_valid && out_ready && !rst_n) begin
      taken_in_reset++;
      if (taken_in_reset > 1) begin
        $display("ERROR %0t: result %h taken in reset after the one offered at the assertion", $time, out_data);
        errors++;
      end
    end
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR %0t: unexpected result %h", $time, out_data);
        errors++;
      end else begin
        data_t    value;
        int       context_index, epoch;
        counter_t counter;
        value         = expected.pop_front();
        context_index = expected_context.pop_front();
        epoch         = expected_epoch.pop_front();
        counter       = expected_counter.pop_front();
        if (out_data !== value) begin
          $display("ERROR %0t: MISMATCH context %0d counter %0d: got %h expected %h",
                   $time, context_index, counter, out_data, value);
          errors++;
        end
        if (epoch == context_epoch[context_index]) delivered_next[context_index] = counter + 1'b1;
        results++;
      end
    end
  end

  always @(posedge clk) out_ready <= $urandom_range(99) < out_ready_percent;

  // port rules
  logic  last_out_valid = 1'b0;
  logic  last_out_ready = 1'b0;
  data_t last_out_data;
  logic  last_phase = 1'b0;
  bit    phase_running = 1'b0;

  // in reset, in_ready is low at once, phase from the first edge and
  // out_valid from the second; each edge sees the values from before it
  always @(posedge clk) begin
    if (!checking) begin
    end else if (!rst_n) begin
      if (in_ready !== 1'b0 || reset_edges >= 1 && phase !== 1'b0 || reset_edges >= 2 && out_valid !== 1'b0) begin
        $display("ERROR %0t: edge %0d in reset with in_ready %b out_valid %b phase %b",
                 $time, reset_edges + 1, in_ready, out_valid, phase);
        errors++;
      end
      phase_running = 1'b0;
    end else begin
      if (last_out_valid && !last_out_ready && (out_valid !== 1'b1 || out_data !== last_out_data)) begin
        $display("ERROR %0t: result withdrawn or changed under backpressure", $time);
        errors++;
      end
      if (phase_running && phase === last_phase) begin
        $display("ERROR %0t: phase did not toggle", $time);
        errors++;
      end
      if (phase === 1'b1) phase_running = 1'b1;
    end
    last_out_valid = out_valid && rst_n;
    last_out_ready = out_ready;
    last_out_data  = out_data;
    last_phase     = phase;
    if (!rst_n) reset_edges++;
  end

  // outputs towards the main clock change only at rising edges of clk
  realtime last_rise = 0.0;

  always @(posedge clk) last_rise = $realtime;

  task automatic off_edge(input string name);
    if (checking && $realtime != last_rise) begin
      $display("ERROR %0t: %s changed %0.2f ns after a rising edge of clk", $time, name, $realtime - last_rise);
      errors++;
    end
  endtask

  // in_ready alone falls at once when rst_n asserts
  always @(in_ready) if (!(in_ready === 1'b0 && !rst_n && $realtime == last_reset)) off_edge("in_ready");
  always @(out_valid) off_edge("out_valid");
  always @(out_data) off_edge("out_data");
  always @(phase) off_edge("phase");

  // stimulus
  function automatic data_t random_data();
    data_t value;
    value = '0;
    for (int i = 0; i < DATA_W; i += 32) value = (value << 32) | $urandom;
    return value;
  endfunction

  function automatic data_t header(logic [1:0] opcode, int upper, int context_index);
    data_t word;
    word = random_data();
    word[DATA_W-1 -: 2] = opcode;
    word[13:8] = 6'(upper);
    word[7:0] = 8'(context_index);
    return word;
  endfunction

  task automatic put(data_t word);
    while ($urandom_range(99) < in_idle_percent) begin
      in_valid <= 1'b0;
      in_data  <= random_data();
      @(posedge clk);
    end
    in_valid <= 1'b1;
    in_data  <= word;
    do @(posedge clk); while (!in_ready);
    in_valid <= 1'b0;
  endtask

  task automatic load_key(int index, key_t key);
    put(header(2'd1, index, $urandom));
    for (int i = 0; i < KEY_WORDS; i++) begin
      data_t word;
      word = random_data();
      word[WORD_W-1:0] = key[i];
      put(word);
    end
    key_store[index] = key;
  endtask

  task automatic load_random_key(int index);
    key_t key;
    key = '0;
    for (int i = 0; i < KEY_WORDS; i++) key[i] = word_t'(random_data());
    load_key(index, key);
  endtask

  task automatic set_context(int context_index, int key_index, counter_t start);
    data_t word;
    put(header(2'd2, key_index, context_index));
    word = random_data();
    word[START_W-1:0] = start[START_W-1:0];
    put(word);
    context_key[context_index] = key_index;
    context_counter[context_index] = counter_t'(start[START_W-1:0]);
    context_known[context_index] = 1'b1;
    context_epoch[context_index]++;
    delivered_next[context_index] = context_counter[context_index];
  endtask

  task automatic data_words(int context_index, int count);
    for (int i = 0; i < count; i++) begin
      data_t word;
      word = random_data();
      put(word);
      expected.push_back(word ^ keystream(context_index, context_counter[context_index]));
      expected_context.push_back(context_index);
      expected_epoch.push_back(context_epoch[context_index]);
      expected_counter.push_back(context_counter[context_index]);
      context_counter[context_index]++;
    end
  endtask

  task automatic data_burst(int context_index, int count);
    put(header(2'd3, count - 1, context_index));
    data_words(context_index, count);
  endtask

  int contexts [6] = '{0, 1, 5, 77, 200, 255};

  task automatic random_traffic(int commands);
    for (int n = 0; n < commands; n++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 80) data_burst(contexts[$urandom_range(5)], $urandom_range(1, 64));
      else if (choice < 85) put(header(2'd0, $urandom, $urandom));
      else if (choice < 92) load_random_key($urandom_range(1, 4));
      else set_context(contexts[$urandom_range(5)], $urandom_range(0, 4), counter_t'($urandom));
    end
  endtask

  function automatic void clear_expected();
    expected.delete();
    expected_context.delete();
    expected_epoch.delete();
    expected_counter.delete();
  endfunction

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while (expected.size() != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        $display("ERROR %0t: %0d results missing", $time, expected.size());
        errors++;
        clear_expected();
      end
    end
  endtask

  // reset with traffic in flight, then resynchronize the model from the context memory
  task automatic reset_engine(int hold_cycles);
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    in_valid <= 1'b0;
    repeat (2) @(posedge clk);
    #(PERIOD * 0.1);
    clear_expected();
    repeat (hold_cycles - 2) @(posedge clk);
    resync_counters();
  endtask

  task automatic resync_counters();
    foreach (context_known[c]) begin
      if (context_known[c]) begin
        counter_t stored, sent_span, stored_span;
        stored = dut.u_context_ram.mem[c][CTR_W-1:0];
        sent_span   = context_counter[c] - delivered_next[c];
        stored_span = stored - delivered_next[c];
        if (stored_span > sent_span) begin
          $display("ERROR %0t: context %0d counter %0d outside delivered %0d and sent %0d",
                   $time, c, stored, delivered_next[c], context_counter[c]);
          errors++;
        end
        context_counter[c] = stored;
        delivered_next[c] = stored;
      end
    end
  endtask

  // the word waits before release and must be taken in the first cycle the engine runs
  task automatic release_with_access(data_t word);
    int cycles;
    in_valid <= 1'b1;
    in_data  <= word;
    @(negedge clk);
    #(PERIOD * 0.2);
    rst_n = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!in_ready && cycles < 10);
    in_valid <= 1'b0;
    if (cycles != 4) begin
      $display("ERROR %0t: first word after reset taken at edge %0d, expected 4", $time, cycles);
      errors++;
    end
  endtask

  initial begin
    key_t   kat_key;
    block_t kat_block;
    data_t  first;
    int     victim;
    int     first_taken;

    // known answers from the speck paper
    if (WORD_W == 32 && KEY_WORDS == 3) begin
      kat_key = {32'h0, 32'h13121110, 32'h0b0a0908, 32'h03020100};
      kat_block = speck_encrypt(kat_key, 64'h74614620_736e6165);
      if (kat_block !== 64'h9f7952ec_4175946c) begin
        $display("ERROR reference model gives %h for the speck64/96 vector", kat_block);
        errors++;
      end
    end else if (WORD_W == 32) begin
      kat_key = {32'h1b1a1918, 32'h13121110, 32'h0b0a0908, 32'h03020100};
      kat_block = speck_encrypt(kat_key, 64'h3b726574_7475432d);
      if (kat_block !== 64'h8c6fa548_454e028b) begin
        $display("ERROR reference model gives %h for the speck64/128 vector", kat_block);
        errors++;
      end
    end else if (WORD_W == 16) begin
      kat_key = {16'h1918, 16'h1110, 16'h0908, 16'h0100};
      kat_block = speck_encrypt(kat_key, 32'h6574_694c);
      if (kat_block !== 32'ha868_42f2) begin
        $display("ERROR reference model gives %h for the speck32/64 vector", kat_block);
        errors++;
      end
    end else begin
      $display("ERROR no known answer for this speck variant");
      errors++;
    end

    // power-up reset, first key header waiting
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (3) @(posedge clk);
    out_ready_percent = 100;
    release_with_access(header(2'd1, 0, 0));
    for (int i = 0; i < KEY_WORDS; i++) begin
      data_t word;
      word = random_data();
      word[WORD_W-1:0] = kat_key[i];
      put(word);
    end
    key_store[0] = kat_key;

    // keys and contexts
    for (int k = 1; k <= 4; k++) load_random_key(k);
    set_context(0, 0, 0);
    set_context(1, 1, 100);
    set_context(5, 1, 7);
    set_context(77, 2, counter_t'($urandom));
    set_context(200, 3, counter_t'({START_W{1'b1}} - 2));
    set_context(255, 4, 0);

    // streaming without stalls
    data_burst(0, 64);
    data_burst(1, 20);
    data_burst(5, 20);
    data_burst(1, 3);
    data_burst(200, 8);
    wait_drained(2000);

    // same context again, key of the active context replaced, context rewritten
    data_burst(77, 5);
    data_burst(77, 5);
    load_random_key(2);
    data_burst(77, 5);
    set_context(77, 2, 9);
    data_burst(77, 5);
    wait_drained(2000);

    // random gaps and backpressure
    in_idle_percent = 30;
    out_ready_percent = 40;
    random_traffic(40);
    out_ready_percent = 5;
    random_traffic(10);
    out_ready_percent = 70;
    random_traffic(20);
    wait_drained(20000);

    // reset with the pipeline and both buffers full
    victim = 1;
    in_idle_percent = 0;
    out_ready_percent = 0;
    fork
      data_burst(victim, 64);
      begin
        int cycles;
        cycles = 0;
        do begin
          @(posedge clk);
          cycles++;
        end while (!(dut.in_full && dut.u_output.full && &dut.stage_valid) && cycles < 5000);
        #(PERIOD * 0.3);
      end
    join_any
    disable fork;
    if (!(dut.in_full && dut.u_output.full && &dut.stage_valid)) begin
      $display("ERROR %0t: engine not full when reset asserts", $time);
      errors++;
    end
    reset_engine(4);
    out_ready_percent = 30;
    first = header(2'd3, 9, victim);
    release_with_access(first);
    data_words(victim, 10);
    random_traffic(10);
    wait_drained(20000);

    // reset in the middle of a key load, so that key is loaded again
    fork
      begin
        put(header(2'd1, 3, 0));
        put(random_data());
        put(random_data());
        repeat (50) @(posedge clk);
      end
      begin
        repeat (4) @(posedge clk);
        #(PERIOD * 0.3);
      end
    join_any
    disable fork;
    if (!dut.key_write) begin
      $display("ERROR %0t: engine not inside a key load when reset asserts", $time);
      errors++;
    end
    reset_engine(3);
    release_with_access(header(2'd0, 0, 0));
    load_random_key(3);
    data_burst(200, 12);
    wait_drained(20000);

    // reset during key expansion
    // key 4 is loaded again last, so that its round keys are never the ones held
    out_ready_percent = 100;
    set_context(255, 4, 50);
    data_burst(200, 2);
    wait_drained(2000);
    load_random_key(4);
    fork
      begin
        put(header(2'd3, 3, 255));
        repeat (60) @(posedge clk);
      end
      begin
        repeat (12) @(posedge clk);
        #(PERIOD * 0.3);
      end
    join_any
    disable fork;
    if (dut.round_keys_valid || dut.expand_round == 0 || dut.expand_round >= ROUNDS) begin
      $display("ERROR %0t: engine not expanding round keys when reset asserts", $time);
      errors++;
    end
    reset_engine(2);
    release_with_access(header(2'd0, 0, 0));
    data_burst(255, 4);
    data_burst(0, 4);

    // reset with no traffic at all
    wait_drained(20000);
    repeat (10) @(posedge clk);
    reset_engine(6);
    release_with_access(header(2'd3, 1, 5));
    data_words(5, 2);
    in_idle_percent = 20;
    out_ready_percent = 60;
    random_traffic(20);
    wait_drained(20000);

    // reset between edges with a result and an input word offered. in_valid
    // stays high until the next edge, as from a link that clears it at its own edge
    in_idle_percent = 0;
    out_ready_percent = 0;
    fork
      data_burst(0, 64);
      begin
        int cycles;
        cycles = 0;
        do begin
          @(posedge clk);
          #(PERIOD * 0.3);
          cycles++;
        end while (!(in_valid && in_ready && out_valid) && cycles < 5000);
      end
    join_any
    disable fork;
    if (!(in_valid && in_ready && out_valid)) begin
      $display("ERROR %0t: engine not offering a result and taking an input word when reset asserts", $time);
      errors++;
    end
    // the result offered at the assertion is taken at the next edge
    rst_n = 1'b0;
    out_ready = 1'b1;
    first_taken = results;
    @(posedge clk);
    in_valid <= 1'b0;
    @(posedge clk);
    #(PERIOD * 0.1);
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || phase !== 1'b0) begin
      $display("ERROR %0t: second edge in reset leaves in_ready %b out_valid %b phase %b",
               $time, in_ready, out_valid, phase);
      errors++;
    end
    if (results != first_taken + 1) begin
      $display("ERROR %0t: %0d results taken after the assertion, expected the one offered", $time,
               results - first_taken);
      errors++;
    end
    clear_expected();
    repeat (2) @(posedge clk);
    resync_counters();
    out_ready_percent = 70;
    release_with_access(header(2'd3, 7, 0));
    data_words(0, 8);
    random_traffic(5);
    wait_drained(20000);

    if (results < 1000) begin
      $display("ERROR only %0d results checked", results);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL crypto_engine: %0d errors, %0d results checked", errors, results);
      $fatal(1);
    end
    $display("PASS crypto_engine: %0d results checked", results);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL crypto_engine: time-out");
    $fatal(1);
  end

endmodule
