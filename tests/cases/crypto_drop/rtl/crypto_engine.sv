module crypto_engine #(
  parameter int DATA_W = 64,
  parameter int WORD_W = 32,
  parameter int KEY_WORDS = 3,
  parameter int STAGES = 13,
  parameter int ROUNDS_PER_STAGE = 2,
  parameter int CTR_W  = 28
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  output logic              in_ready,
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  input  logic              out_ready,
  output logic              phase
);

  localparam int ROUNDS  = WORD_W == 16 ? 22 : WORD_W == 24 ? 19 + KEY_WORDS : 23 + KEY_WORDS;
  localparam int ALPHA   = WORD_W == 16 ? 7 : 8;
  localparam int BETA    = WORD_W == 16 ? 2 : 3;
  localparam int BLOCK_W = 2 * WORD_W;
  localparam int PASSES  = ROUNDS / (STAGES * ROUNDS_PER_STAGE);
  localparam int PASS_W  = PASSES > 1 ? $clog2(PASSES) : 1;
  localparam int ROUND_W = $clog2(ROUNDS);
  localparam int START_W = CTR_W < DATA_W ? CTR_W : DATA_W;

  localparam int KEY_INDEX_W = 6;
  localparam int CONTEXT_W   = 8;

  localparam logic [1:0] OP_NOP     = 2'd0;
  localparam logic [1:0] OP_KEY     = 2'd1;
  localparam logic [1:0] OP_CONTEXT = 2'd2;
  localparam logic [1:0] OP_DATA    = 2'd3;

  if (!(WORD_W == 16 && KEY_WORDS == 4 || (WORD_W == 24 || WORD_W == 32) && (KEY_WORDS == 3 || KEY_WORDS == 4)))
  begin : check_variant
    $error("crypto_engine: no speck variant with WORD_W %0d and KEY_WORDS %0d", WORD_W, KEY_WORDS);
  end
  if (ROUNDS % (STAGES * ROUNDS_PER_STAGE) != 0) begin : check_stages
    $error("crypto_engine: STAGES * ROUNDS_PER_STAGE must divide the round count");
  end
  if (DATA_W < 16 || DATA_W < WORD_W || DATA_W > BLOCK_W) begin : check_data
    $error("crypto_engine: DATA_W must lie between WORD_W (at least 16) and 2*WORD_W");
  end
  if (CTR_W > 28 || CTR_W + CONTEXT_W > BLOCK_W) begin : check_counter
    $error("crypto_engine: CTR_W must be at most 28 and fit the block beside the context");
  end

  // kogge-stone adder, since a stage chains its additions and ripple carries miss the period
  function automatic logic [WORD_W-1:0] speck_add(input logic [WORD_W-1:0] a, b);
    logic [WORD_W-1:0] generate_bits, propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < WORD_W; distance *= 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << distance));
      propagate_bits = propagate_bits & (propagate_bits << distance);
    end
    return a ^ b ^ (generate_bits << 1);
  endfunction

  function automatic logic [BLOCK_W-1:0] speck_round(input logic [WORD_W-1:0] x, y, key);
    logic [WORD_W-1:0] sum, new_x;
    sum   = speck_add({x[ALPHA-1:0], x[WORD_W-1:ALPHA]}, y);
    new_x = sum ^ key;
    return {new_x, {y[WORD_W-1-BETA:0], y[WORD_W-1:WORD_W-BETA]} ^ new_x};
  endfunction

  // reset synchronizer
  logic [1:0] reset_sync;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_sync <= 2'b00;
    else        reset_sync <= {reset_sync[0], 1'b1};
  end

  assign running = reset_sync[1];

  // ports towards the main clock
  // out_valid, out_data and phase change only at clk edges, also when rst_n
  // asserts, so neither has a clear. The buffers follow run_q, a copy of the
  // first synchronizer stage that rises with running. in_ready still falls
  // at once, and the link takes it in one register.
  logic run_q;

  always_ff @(posedge clk) run_q <= reset_sync[0];

  always_ff @(posedge clk) phase <= running ? ~phase : 1'b0;

  // input buffer
  logic              in_full;
  logic              command_valid;
  logic [DATA_W-1:0] command;
  logic              command_pop;

  crypto_engine_fifo #(.WIDTH(DATA_W)) u_input (
    .clk        (clk),
    .run        (run_q),
    .push       (in_valid && in_ready),
    .push_data  (in_data),
    .pop        (command_pop),
    .head_valid (command_valid),
    .head       (command),
    .full       (in_full)
  );

  // no word is taken at the first edge out of reset, because that edge is
  // not marked by a phase toggle on the main-clock side
  logic opened;
  always_ff @(posedge clk or negedge running) begin
    if (!running) opened <= 1'b0;
    else          opened <= 1'b1;
  end

  assign in_ready = opened && !in_full;

  logic [1:0]             opcode;
  logic [CONTEXT_W-1:0]   field_context;
  logic [KEY_INDEX_W-1:0] field_upper;

  assign opcode        = command[DATA_W-1 -: 2];
  assign field_context = command[CONTEXT_W-1:0];
  assign field_upper   = command[CONTEXT_W +: KEY_INDEX_W];

  // command sequencer
  typedef enum logic [3:0] {
    IDLE, KEY_LOAD, CONTEXT_LOAD, SELECT_READ, SELECT_WAIT, DRAIN, KEY_READ, EXPAND, STREAM
  } state_t;

  state_t                 state;
  logic [KEY_INDEX_W-1:0] key_index;
  logic [CONTEXT_W-1:0]   context_index;
  logic [5:0]             remaining;
  logic [2:0]             word_count;
  logic                   active;
  logic [CONTEXT_W-1:0]   active_context;
  logic [KEY_INDEX_W-1:0] active_key;
  logic [CTR_W-1:0]       counter;
  logic                   round_keys_valid;
  logic [KEY_INDEX_W-1:0] round_keys_key;
  logic [ROUND_W-1:0]     expand_round;

  logic [31:0] key_read;
  logic [33:0] context_read;
  logic        pipeline_busy;
  logic        inject_free;
  logic        inject;

  assign inject = state == STREAM && command_valid && inject_free;

  always_comb begin
    case (state)
      IDLE, KEY_LOAD, CONTEXT_LOAD: command_pop = command_valid;
      STREAM:                       command_pop = inject;
      default:                      command_pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge running) begin
    if (!running) begin
      state            <= IDLE;
      key_index        <= '0;
      context_index    <= '0;
      remaining        <= '0;
      word_count       <= '0;
      active           <= 1'b0;
      active_context   <= '0;
      active_key       <= '0;
      counter          <= '0;
      round_keys_valid <= 1'b0;
      round_keys_key   <= '0;
      expand_round     <= '0;
    end else begin
      case (state)
        IDLE:
          if (command_valid) begin
            case (opcode)
              OP_KEY: begin
                key_index  <= field_upper;
                word_count <= '0;
                active     <= 1'b0;
                if (field_upper == round_keys_key) round_keys_valid <= 1'b0;
                state <= KEY_LOAD;
              end
              OP_CONTEXT: begin
                key_index     <= field_upper;
                context_index <= field_context;
                active        <= 1'b0;
                state <= CONTEXT_LOAD;
              end
              OP_DATA: begin
                context_index <= field_context;
                remaining     <= field_upper;
                if (active && active_context == field_context) state <= STREAM;
                else                                           state <= SELECT_READ;
              end
              OP_NOP: ;
            endcase
          end

        KEY_LOAD:
          if (command_valid) begin
            word_count <= word_count + 3'd1;
            if (word_count == 3'(KEY_WORDS - 1)) state <= IDLE;
          end

        CONTEXT_LOAD:
          if (command_valid) state <= IDLE;

        SELECT_READ:
          state <= SELECT_WAIT;

        SELECT_WAIT: begin
          active         <= 1'b1;
          active_context <= context_index;
          active_key     <= context_read[33 -: KEY_INDEX_W];
          counter        <= context_read[CTR_W-1:0];
          if (round_keys_valid && round_keys_key == context_read[33 -: KEY_INDEX_W]) begin
            state <= STREAM;
          end else begin
            round_keys_valid <= 1'b0;
            round_keys_key   <= context_read[33 -: KEY_INDEX_W];
            state <= DRAIN;
          end
        end

        // round keys are shared by every block in flight, so change them only on an empty pipeline
        DRAIN:
          if (!pipeline_busy) begin
            word_count <= '0;
            state <= KEY_READ;
          end

        KEY_READ: begin
          word_count <= word_count + 3'd1;
          if (word_count == 3'(KEY_WORDS)) begin
            expand_round <= '0;
            state <= EXPAND;
          end
        end

        EXPAND: begin
          expand_round <= expand_round + 1'b1;
          if (expand_round == ROUND_W'(ROUNDS - 1)) begin
            round_keys_valid <= 1'b1;
            state <= STREAM;
          end
        end

        STREAM:
          if (inject) begin
            counter   <= counter + 1'b1;
            remaining <= remaining - 6'd1;
            if (remaining == 6'd0) state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // key sram
  logic        key_enable;
  logic        key_write;
  logic [7:0]  key_address;
  logic [31:0] key_write_data;

  assign key_write      = state == KEY_LOAD;
  assign key_enable     = (key_write && command_valid) || (state == KEY_READ && word_count != 3'(KEY_WORDS));
  assign key_address    = {key_write ? key_index : round_keys_key, word_count[1:0]};
  assign key_write_data = 32'(command[WORD_W-1:0]);

  fakeram7_256x32 u_key_ram (
    .rd_out  (key_read),
    .addr_in (key_address),
    .we_in   (key_write),
    .wd_in   (key_write_data),
    .clk     (clk),
    .ce_in   (key_enable)
  );

  // context sram
  logic        context_enable;
  logic        context_write;
  logic [33:0] context_write_data;

  assign context_write      = state == CONTEXT_LOAD || state == STREAM;
  assign context_enable     = (state == CONTEXT_LOAD && command_valid) || state == SELECT_READ || inject;
  assign context_write_data = state == CONTEXT_LOAD ? {key_index, 28'(command[START_W-1:0])}
                                                    : {active_key, 28'(counter + 1'b1)};

  fakeram7_256x34 u_context_ram (
    .rd_out  (context_read),
    .addr_in (context_index),
    .we_in   (context_write),
    .wd_in   (context_write_data),
    .clk     (clk),
    .ce_in   (context_enable)
  );

  // key expansion
  logic [KEY_WORDS-1:0][WORD_W-1:0] expand;
  logic [WORD_W-1:0]                expand_k, expand_l0, expand_l_next;
  logic [ROUNDS-1:0][WORD_W-1:0]    round_key;

  assign expand_k      = expand[0];
  assign expand_l0     = expand[1];
  assign expand_l_next = speck_add(expand_k, {expand_l0[ALPHA-1:0], expand_l0[WORD_W-1:ALPHA]})
                         ^ WORD_W'(expand_round);

  always_ff @(posedge clk) begin
    if (state == KEY_READ && word_count != 3'd0) begin
      expand <= {key_read[WORD_W-1:0], expand[KEY_WORDS-1:1]};
    end else if (state == EXPAND) begin
      expand <= {expand_l_next, expand[KEY_WORDS-1:2],
                 {expand_k[WORD_W-1-BETA:0], expand_k[WORD_W-1:WORD_W-BETA]} ^ expand_l_next};
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXPAND) round_key <= {expand_k, round_key[ROUNDS-1:1]};
  end

  // round pipeline
  logic                           advance;
  logic                           out_full;
  logic [STAGES-1:0]              stage_valid;
  logic [STAGES-1:0][PASS_W-1:0]  stage_pass;
  logic [STAGES-1:0][BLOCK_W-1:0] stage_block;
  logic [STAGES-1:0][DATA_W-1:0]  stage_payload;

  wire  [STAGES-1:0]              next_valid;
  wire  [STAGES-1:0][PASS_W-1:0]  next_pass;
  wire  [STAGES-1:0][BLOCK_W-1:0] next_block;
  wire  [STAGES-1:0][DATA_W-1:0]  next_payload;

  logic               last_pass;
  logic               recirculate;
  logic [BLOCK_W-1:0] inject_block;

  assign advance       = !out_full;
  assign last_pass     = PASSES == 1 || stage_pass[STAGES-1] == PASS_W'(PASSES - 1);
  assign recirculate   = stage_valid[STAGES-1] && !last_pass;
  assign inject_free   = advance && !recirculate;
  assign pipeline_busy = |stage_valid;

  assign inject_block = BLOCK_W'({active_context, counter});

  for (genvar s = 0; s < STAGES; s++) begin : round_stage
    logic [PASS_W-1:0]                      pass_in;
    logic [BLOCK_W-1:0]                     block_in;
    wire  [ROUNDS_PER_STAGE:0][BLOCK_W-1:0] block;

    if (s == 0) begin : entry
      assign next_valid[s]   = recirculate || inject;
      assign pass_in         = recirculate ? stage_pass[STAGES-1] + 1'b1 : '0;
      assign block_in        = recirculate ? stage_block[STAGES-1] : inject_block;
      assign next_payload[s] = recirculate ? stage_payload[STAGES-1] : command;
    end else begin : chain
      assign next_valid[s]   = stage_valid[s-1];
      assign pass_in         = stage_pass[s-1];
      assign block_in        = stage_block[s-1];
      assign next_payload[s] = stage_payload[s-1];
    end

    for (genvar r = 0; r < ROUNDS_PER_STAGE; r++) begin : sub_round
      wire [PASSES-1:0][WORD_W-1:0] pass_key;

      for (genvar p = 0; p < PASSES; p++) begin : pass
        assign pass_key[p] = round_key[(p * STAGES + s) * ROUNDS_PER_STAGE + r];
      end

      assign block[r+1] = speck_round(block[r][BLOCK_W-1:WORD_W], block[r][WORD_W-1:0],
                                      pass_key[pass_in]);
    end

    assign block[0]      = block_in;
    assign next_pass[s]  = pass_in;
    assign next_block[s] = block[ROUNDS_PER_STAGE];
  end

  always_ff @(posedge clk or negedge running) begin
    if (!running)     stage_valid <= '0;
    else if (advance) stage_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_pass    <= next_pass;
      stage_block   <= next_block;
      stage_payload <= next_payload;
    end
  end

  // result stage
  // it moves with the round stages, so it stalls with them
  logic [DATA_W-1:0] result;
  logic              result_valid;
  logic [DATA_W-1:0] result_held;

  assign result = stage_payload[STAGES-1] ^ stage_block[STAGES-1][DATA_W-1:0]
`ifdef CRYPTO_ENGINE_FAULT
                  ^ DATA_W'(1)
`endif
                  ;

  always_ff @(posedge clk or negedge running) begin
    if (!running)     result_valid <= 1'b0;
    else if (advance) result_valid <= stage_valid[STAGES-1] && last_pass;
  end

  always_ff @(posedge clk) begin
    if (advance) result_held <= result;
  end

  // result buffer
  crypto_engine_fifo #(.WIDTH(DATA_W)) u_output (
    .clk        (clk),
    .run        (run_q),
    .push       (advance && result_valid),
    .push_data  (result_held),
    .pop        (out_valid && out_ready),
    .head_valid (out_valid),
    .head       (out_data),
    .full       (out_full)
  );

endmodule
