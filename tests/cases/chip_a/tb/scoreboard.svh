  function automatic logic [DATA_W-1:0] mask(input int width);
    return width >= DATA_W ? '1 : (DATA_W'(1) << width) - 1'b1;
  endfunction

  // cycle counts and errors
  int     cycle = 0;
  int     errors = 0;

  always @(posedge main_clk)
    cycle++;

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 30)
      finish_run();
  endtask

  // scoreboard
  // icarus has no array of queues, so every stream is a ring in one store.
  // An entry may be skipped only when a reset made its loss legal.
  logic [DATA_W-1:0] store_word [QUEUES*SLOTS];
  bit                store_known [QUEUES*SLOTS];
  bit                store_lossable [QUEUES*SLOTS];
  int                store_born [QUEUES*SLOTS];
  int                head [QUEUES];
  int                tail [QUEUES];
  int                lost_legally = 0;

  function automatic int queue_size(input int queue);
    return tail[queue] - head[queue];
  endfunction

  task automatic push(input int queue, input logic [DATA_W-1:0] word, input bit known);
    int slot;
    if (queue_size(queue) >= SLOTS) begin
      error($sformatf("scoreboard queue %0d overflows", queue));
      return;
    end
    slot = queue * SLOTS + tail[queue] % SLOTS;
    store_word[slot]     = word;
    store_known[slot]    = known;
    store_lossable[slot] = 1'b0;
    store_born[slot]     = cycle;
    tail[queue]++;
  endtask

  // position of the first entry that matches, reached over lossable entries only
  function automatic int find(input int queue, input logic [DATA_W-1:0] word);
    int slot;
    for (int position = head[queue]; position < tail[queue]; position++) begin
      slot = queue * SLOTS + position % SLOTS;
      if (!store_known[slot] || store_word[slot] === word)
        return position;
      if (!store_lossable[slot])
        return -1;
    end
    return -1;
  endfunction

  // what an unexpected word is: a copy of one already taken, or one taken
  // ahead of firm words, which are then lost
  function automatic string diagnose(input int queue, input logic [DATA_W-1:0] word);
    int skipped = 0;
    for (int back = 1; back <= 8 && head[queue] - back >= 0 && head[queue] - back >= tail[queue] - SLOTS; back++)
      if (store_word[queue * SLOTS + (head[queue] - back) % SLOTS] === word)
        return $sformatf("duplicate of the word taken %0d before", back);
    for (int position = head[queue]; position < tail[queue]; position++) begin
      if (store_word[queue * SLOTS + position % SLOTS] === word)
        return $sformatf("out of order, %0d earlier words would be lost", skipped);
      if (!store_lossable[queue * SLOTS + position % SLOTS])
        skipped++;
    end
    return "never sent";
  endfunction

  // after an error the stream picks up again behind the word, so that one
  // fault does not leave every later word unmatched
  task automatic resync(input int queue, input logic [DATA_W-1:0] word);
    for (int position = head[queue]; position < tail[queue]; position++)
      if (store_word[queue * SLOTS + position % SLOTS] === word) begin
        head[queue] = position + 1;
        return;
      end
  endtask

  task automatic take(input int queue, input int position);
    lost_legally += position - head[queue];
    head[queue] = position + 1;
  endtask

  task automatic make_lossable(input int first, input int count);
    for (int queue = first; queue < first + count; queue++)
      for (int position = head[queue]; position < tail[queue]; position++)
        store_lossable[queue * SLOTS + position % SLOTS] = 1'b1;
  endtask

  function automatic int pending_firm(input int first, input int count);
    pending_firm = 0;
    for (int queue = first; queue < first + count; queue++)
      for (int position = head[queue]; position < tail[queue]; position++)
        if (!store_lossable[queue * SLOTS + position % SLOTS])
          pending_firm++;
  endfunction

  // crypto engine model, fed by the transfers seen at its input port
  localparam int IDLE_STATE    = 0;
  localparam int KEY_STATE     = 1;
  localparam int CONTEXT_STATE = 2;
  localparam int DATA_STATE    = 3;

  localparam int HEADER_WORD  = 0;
  localparam int KEY_WORD     = 1;
  localparam int CONTEXT_WORD = 2;
  localparam int DATA_WORD    = 3;

  logic [127:0] model_key [NCRYPTO*64];
  bit           key_known [NCRYPTO*64];
  int           context_key [NCRYPTO*256];
  logic [27:0]  context_counter [NCRYPTO*256];
  bit           context_known [NCRYPTO*256];
  int           parse_state [NCRYPTO];
  int           parse_index [NCRYPTO];
  int           parse_count [NCRYPTO];
  int           parse_key [NCRYPTO];
  logic [127:0] stream_key [NCRYPTO];
  bit           stream_known [NCRYPTO];
  int           recent_kind [NCRYPTO*2];
  int           recent_index [NCRYPTO*2];
  int           results_expected = 0;
  int           results_unchecked = 0;
  int           results_discarded = 0;
  int           results_offered = 0;
  int           words_to_crypto [NCRYPTO];

  function automatic logic [DATA_W-1:0] keystream(input logic [127:0] key, input int context_index,
                                                  input logic [27:0] counter);
    logic [63:0] block;
    block = (64'(context_index & 255) << ctr_w) | (64'(counter) & ((64'd1 << ctr_w) - 1));
    return DATA_W'(encrypt(word_w, key_words, key, block));
  endfunction

  task automatic remember(input int engine, input int kind, input int index);
    recent_kind[engine*2+1]  = recent_kind[engine*2];
    recent_index[engine*2+1] = recent_index[engine*2];
    recent_kind[engine*2]    = kind;
    recent_index[engine*2]   = index;
  endtask

  task automatic crypto_accept(input int engine, input logic [DATA_W-1:0] word);
    int key_slot, context_slot, upper, low;

    words_to_crypto[engine]++;
    upper = int'((word >> 8) & 63);
    low   = int'(word & 255);
    case (parse_state[engine])
      IDLE_STATE: begin
        remember(engine, HEADER_WORD, 0);
        case (int'(word >> (DATA_W - 2)))
          1: begin
            parse_state[engine] = KEY_STATE;
            parse_index[engine] = upper;
            parse_count[engine] = 0;
            key_known[engine*64+upper] = 1'b0;
          end
          2: begin
            parse_state[engine] = CONTEXT_STATE;
            parse_index[engine] = low;
            parse_key[engine]   = upper;
          end
          3: begin
            context_slot = engine * 256 + low;
            key_slot = engine * 64 + context_key[context_slot];
            parse_state[engine]  = DATA_STATE;
            parse_index[engine]  = low;
            parse_count[engine]  = upper + 1;
            stream_known[engine] = context_known[context_slot] && key_known[key_slot];
            stream_key[engine]   = model_key[key_slot];
          end
          default: ;
        endcase
      end

      KEY_STATE: begin
        key_slot = engine * 64 + parse_index[engine];
        model_key[key_slot][32*parse_count[engine] +: 32] = 32'(word & mask(word_w));
        remember(engine, KEY_WORD, parse_index[engine]);
        parse_count[engine]++;
        if (parse_count[engine] == key_words) begin
          key_known[key_slot] = 1'b1;
          parse_state[engine] = IDLE_STATE;
        end
      end

      CONTEXT_STATE: begin
        context_slot = engine * 256 + parse_index[engine];
        context_key[context_slot] = parse_key[engine];
        context_counter[context_slot] = 28'(word & mask(ctr_w < DATA_W ? ctr_w : DATA_W));
        context_known[context_slot] = 1'b1;
        remember(engine, CONTEXT_WORD, parse_index[engine]);
        parse_state[engine] = IDLE_STATE;
      end

      DATA_STATE: begin
        context_slot = engine * 256 + parse_index[engine];
        push(RESULT_BASE + engine,
             word ^ keystream(stream_key[engine], parse_index[engine], context_counter[context_slot]),
             stream_known[engine]);
        results_expected++;
        if (!stream_known[engine])
          results_unchecked++;
        context_counter[context_slot] = 28'((context_counter[context_slot] + 1) & ((1 << ctr_w) - 1));
        remember(engine, DATA_WORD, parse_index[engine]);
        parse_count[engine]--;
        if (parse_count[engine] == 0)
          parse_state[engine] = IDLE_STATE;
      end
    endcase
  endtask

  // The result offered at the assertion may still be taken by the hub,
  // whole and once, so it goes to the hub's stream as a lossable word. The
  // other results are discarded, and the words still in the two-entry input
  // buffer too, so whatever the last two words wrote is no longer known.
  task automatic crypto_reset_model(input int engine);
    logic [DATA_W-1:0] word;
    int                channel, slot;

    if (out_valid[engine] === 1'b1) begin
      word = out_data[engine*DATA_W +: DATA_W];
      if (queue_size(RESULT_BASE + engine) == 0)
        error($sformatf("crypto %0d offers %h at its reset, expected no result", engine, word));
      else if (find(RESULT_BASE + engine, word) != head[RESULT_BASE + engine])
        error($sformatf("crypto %0d offers %h at its reset, expected %h", engine, word,
                        store_word[(RESULT_BASE + engine) * SLOTS + head[RESULT_BASE + engine] % SLOTS]));
      else begin
        take(RESULT_BASE + engine, head[RESULT_BASE + engine]);
        channel = int'((word >> (DATA_W - 1 - chan_w)) & mask(chan_w));
        slot = (HUB_BASE + (channel % NLINK) * NSRC + engine) * SLOTS +
               tail[HUB_BASE + (channel % NLINK) * NSRC + engine] % SLOTS;
        push(HUB_BASE + (channel % NLINK) * NSRC + engine, word & mask(DATA_W - 1), 1'b1);
        store_lossable[slot] = 1'b1;
        results_offered++;
      end
    end
    results_discarded += queue_size(RESULT_BASE + engine);
    head[RESULT_BASE + engine] = tail[RESULT_BASE + engine];
    if (parse_state[engine] == KEY_STATE)
      key_known[engine*64+parse_index[engine]] = 1'b0;
    if (parse_state[engine] == DATA_STATE)
      context_known[engine*256+parse_index[engine]] = 1'b0;
    for (int recent = 0; recent < 2; recent++)
      case (recent_kind[engine*2+recent])
        KEY_WORD:                key_known[engine*64+recent_index[engine*2+recent]] = 1'b0;
        CONTEXT_WORD, DATA_WORD: context_known[engine*256+recent_index[engine*2+recent]] = 1'b0;
        default: ;
      endcase
    recent_kind[engine*2]   = HEADER_WORD;
    recent_kind[engine*2+1] = HEADER_WORD;
    parse_state[engine] = IDLE_STATE;
  endtask

  // hub model
  // no link sends route writes here, so every word takes the default route
  // (channel modulo NLINK) and keeps its channel
  int hub_words [NSRC];
  int hub_delivered = 0;

  task automatic hub_accept(input int source, input logic [DATA_W-1:0] word);
    int channel;

    hub_words[source]++;
    if (source >= NCRYPTO && word[DATA_W-1]) begin
      error($sformatf("link %0d sent the route write %h", source - NCRYPTO, word));
      return;
    end
    channel = int'((word >> (DATA_W - 1 - chan_w)) & mask(chan_w));
    hub_delivered++;
    push(HUB_BASE + (channel % NLINK) * NSRC + source, word & mask(DATA_W - 1), 1'b1);
  endtask

  // a word that reaches a line is looked for at the head of every source's
  // stream to that line. Status words of different links can be equal, so
  // a word that several sources could have sent is given to the one whose
  // copy the hub took first.
  int line_words [NLINK];

  task automatic line_deliver(input int link, input logic [DATA_W-1:0] word);
    int position, queue, best_queue, best_position, best_born;
    line_words[link]++;
    best_queue = -1;
    for (int source = 0; source < NSRC; source++) begin
      queue = HUB_BASE + link * NSRC + source;
      position = find(queue, word);
      if (position >= 0 && (best_queue < 0 || store_born[queue * SLOTS + position % SLOTS] < best_born)) begin
        best_queue = queue;
        best_position = position;
        best_born = store_born[queue * SLOTS + position % SLOTS];
      end
    end
    if (best_queue >= 0) begin
      take(best_queue, best_position);
      return;
    end
    for (int source = 0; source < NSRC; source++)
      if (diagnose(HUB_BASE + link * NSRC + source, word) != "never sent") begin
        error($sformatf("line %0d received %h from source %0d: %s", link, word, source,
                        diagnose(HUB_BASE + link * NSRC + source, word)));
        resync(HUB_BASE + link * NSRC + source, word);
        return;
      end
    error($sformatf("line %0d received %h, which no source sent to it", link, word));
  endtask
