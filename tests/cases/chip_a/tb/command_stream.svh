    // command stream
    // every word but a header has its opcode bits clear, so a word that a
    // reset or a lost header leaves out of place is taken as a NOP. Headers
    // and counter words carry a serial number in bits the engine ignores,
    // because the scoreboard tells words apart by value.
    logic [DATA_W-1:0] plan_word [0:127];
    int                plan_length = 0;
    int                plan_next = 0;
    int                serial = 0;

    function automatic logic [DATA_W-1:0] numbered(input logic [DATA_W-1:0] word);
      serial++;
      return word | (DATA_W'(serial) << 32);
    endfunction

    function automatic logic [DATA_W-1:0] plain_word();
      logic [DATA_W-1:0] word;
      word = DATA_W'({$random(seed), $random(seed)});
      word[DATA_W-1 -: 2] = 2'b00;
      return word;
    endfunction

    function automatic logic [DATA_W-1:0] header(input int opcode, input int upper, input int low);
      return numbered((DATA_W'(opcode) << (DATA_W - 2)) | (DATA_W'(upper & 63) << 8) | DATA_W'(low & 255));
    endfunction

    task automatic plan(input logic [DATA_W-1:0] word);
      plan_word[plan_length] = word;
      plan_length++;
    endtask

    task automatic plan_key(input int index);
      plan(header(1, index, 0));
      for (int k = 0; k < key_words; k++)
        plan(plain_word());
    endtask

    // counters near the top of their range make some streams wrap
    task automatic plan_context(input int context_index);
      logic [DATA_W-1:0] start;
      start = plain_word();
      if ($unsigned($random(seed)) % 4 == 0)
        start = numbered(mask(ctr_w) - DATA_W'($unsigned($random(seed)) % 8));
      plan(header(2, context_index % 3, context_index));
      plan(start);
    endtask

    task automatic plan_setup();
      for (int k = 0; k < 3; k++)
        plan_key(k);
      for (int c = 0; c < 4; c++)
        plan_context(c);
    endtask

    task automatic plan_traffic();
      int choice, context_index, count;
      choice = $unsigned($random(seed)) % 16;
      context_index = $unsigned($random(seed)) % 4;
      if (rekey[l]) begin
        for (int k = 0; k < 3; k++)
          plan_key(k);
        rekey[l] = 1'b0;
      end else if (choice < 14) begin
        count = choice < 2 ? 64 : 1 + $unsigned($random(seed)) % 20;
        plan_context(context_index);
        plan(header(3, count - 1, context_index));
        for (int w = 0; w < count; w++)
          plan(plain_word());
      end else if (choice == 14)
        plan_key($unsigned($random(seed)) % 3);
      else
        plan(header(0, 0, 0));
    endtask

    initial begin
      push_valid = 1'b0;
      push_data = '0;
      @(start_setup);
      plan_setup();
    end

    always @(posedge link_clk[l]) begin
      if (push_valid && push_ready)
        plan_next++;
      if (plan_next == plan_length && generate_on[l]) begin
        plan_length = 0;
        plan_next = 0;
        plan_traffic();
      end
      push_valid <= plan_next < plan_length && $unsigned($random(seed)) % 8 != 0;
      push_data <= plan_word[plan_next];
      unplanned[l] = plan_length - plan_next + peer.backlog_tail - peer.backlog_head;
    end
