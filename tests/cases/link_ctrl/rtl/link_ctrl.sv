module link_ctrl #(
  parameter int DATA_W = 64,
  parameter int LANE_W = DATA_W + 16,
  parameter int WINDOW = 128,
  parameter int RX_DEPTH = 16,
  parameter int TIMEOUT = 1023
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lane_rx_valid,
  input  logic [LANE_W-1:0] lane_rx_data,
  output logic              lane_tx_valid,
  output logic [LANE_W-1:0] lane_tx_data,

  input  logic              crypto_phase,
  output logic              cry_valid,
  output logic [DATA_W-1:0] cry_data,
  input  logic              cry_ready,

  output logic              hub_valid,
  output logic [DATA_W-1:0] hub_data,
  input  logic              hub_ready,

  input  logic              tx_valid,
  input  logic [DATA_W-1:0] tx_data,
  output logic              tx_ready
);

  localparam int SEQ_W = 8;
  localparam int CRC_W = 6;
  localparam int MSG_W = 2 + SEQ_W + DATA_W;
  localparam int BANKS = (DATA_W + 31) / 32;
  localparam int PAD_W = BANKS * 32;
  localparam int HALF = 1 << (SEQ_W - 1);
  localparam int TIMER_W = $clog2(TIMEOUT + 1);
  localparam int FIFO_AW = $clog2(RX_DEPTH);
  localparam int COUNT_W = DATA_W / 4;

  localparam logic [1:0] KIND_DATA = 2'b01;
  localparam logic [1:0] KIND_ACK = 2'b10;
  localparam logic [1:0] KIND_NAK = 2'b11;

  typedef logic [SEQ_W-1:0] seq_t;

  if (LANE_W != DATA_W + 2 + SEQ_W + CRC_W) $fatal(1, "LANE_W must be DATA_W + 16");
  if (WINDOW < 1 || WINDOW > HALF) $fatal(1, "WINDOW must lie in 1..%0d", HALF);
  if (RX_DEPTH < 2 || (1 << FIFO_AW) != RX_DEPTH) $fatal(1, "RX_DEPTH must be a power of two");
  if (DATA_W % 16 != 0) $fatal(1, "DATA_W must be a multiple of 16");

  // crc-6, x^6 + x + 1, msb first
  function automatic logic [CRC_W-1:0] crc6(input logic [MSG_W-1:0] message);
    logic [CRC_W-1:0] crc;
    crc = '0;
    for (int i = MSG_W - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[CRC_W-1] ^ message[i];
      crc = {crc[CRC_W-2:0], 1'b0} ^ (feedback ? 6'h03 : 6'h00);
    end
    return crc;
  endfunction

  function automatic logic [2*BANKS-1:0] parity(input logic [PAD_W-1:0] data);
    for (int i = 0; i < 2 * BANKS; i++)
      parity[i] = ^data[16*i +: 16];
  endfunction

  function automatic logic [COUNT_W-1:0] bump(input logic [COUNT_W-1:0] count, input logic [1:0] events);
    logic [COUNT_W:0] sum;
    sum = (COUNT_W + 1)'(count) + (COUNT_W + 1)'(events);
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

  // reset synchronizer
  logic [1:0] reset_sync;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_sync <= '0;
    else reset_sync <= {reset_sync[0], 1'b1};

  assign reset_n = reset_sync[1];

  // crypto port reset
  // the registers behind the crypto port are cleared synchronously from this
  // register without reset, so the engine sees an assertion only at a clock
  // edge and never a torn word
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset_n;

  // receive stages
  logic line_valid, rx_valid, rx_crc_ok;
  logic [LANE_W-1:0] line_word, rx_word;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      line_valid <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      line_valid <= lane_rx_valid;
      rx_valid <= line_valid;
    end

  always_ff @(posedge clk) begin
    line_word <= lane_rx_data;
    rx_word <= line_word;
    rx_crc_ok <= crc6({line_word[LANE_W-1 -: 2 + SEQ_W], line_word[DATA_W-1:0]})
                 == line_word[DATA_W +: CRC_W];
  end

  logic [1:0] rx_kind;
  seq_t rx_seq;
  logic [DATA_W-1:0] rx_payload;
  logic rx_good;

  assign rx_kind = rx_word[LANE_W-1 -: 2];
  assign rx_seq = rx_word[DATA_W + CRC_W +: SEQ_W];
  assign rx_payload = rx_word[DATA_W-1:0];
  assign rx_good = rx_valid && rx_crc_ok;

  // receive decisions
  seq_t expected;
  seq_t rx_distance;
  logic fifo_full;
  logic deliver, nak_request, ack_set, rx_fault;

  assign rx_distance = rx_seq - expected;

  always_comb begin
    deliver = 1'b0;
    nak_request = 1'b0;
    ack_set = 1'b0;
    rx_fault = 1'b0;
    if (rx_valid && !rx_good) begin
      nak_request = 1'b1;
    end else if (rx_good && rx_kind == KIND_DATA) begin
      if (rx_distance == '0) begin
        deliver = !fifo_full;
        nak_request = fifo_full;
      end else if (rx_distance < seq_t'(HALF)) begin
        nak_request = 1'b1;
      end else begin
        ack_set = 1'b1;
      end
    end else if (rx_good && rx_kind == 2'b00) begin
      rx_fault = 1'b1;
    end
  end

  // acknowledge state
  logic nak_sent, ack_pending, nak_pending;
  logic ctrl_go;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      expected <= '0;
      nak_sent <= 1'b0;
      ack_pending <= 1'b0;
      nak_pending <= 1'b0;
    end else begin
      if (deliver) expected <= expected + 1'b1;
      // a nak still pending at a delivery leaves with the new expected, so it
      // stays counted as sent for the gap after the delivered word
      if (deliver) nak_sent <= nak_pending && !ctrl_go;
      else if (nak_request) nak_sent <= 1'b1;
      // a request in the same cycle as a send wins, so no acknowledge is lost
      ack_pending <= (ack_pending && !ctrl_go) || ack_set || deliver;
      nak_pending <= (nak_pending && !ctrl_go) || (nak_request && !nak_sent);
    end

  // receive buffer
  logic [DATA_W-1:0] fifo [RX_DEPTH];
  logic [FIFO_AW-1:0] fifo_write, fifo_read;
  logic [FIFO_AW:0] fifo_count;
  logic fifo_pop;

  assign fifo_full = fifo_count == (FIFO_AW + 1)'(RX_DEPTH);

  always_ff @(posedge clk)
    if (deliver) fifo[fifo_write] <= rx_payload;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (deliver) fifo_write <= fifo_write + 1'b1;
      fifo_count <= fifo_count + deliver - fifo_pop;
    end

  // read side, cleared with the crypto port
  always_ff @(posedge clk)
    if (!reset_q) fifo_read <= '0;
    else if (fifo_pop) fifo_read <= fifo_read + 1'b1;

  // crypto port
  // the port xor one registered copy of the phase is high in the cycle after
  // a coincident edge, so the strobe is taken one register later
  logic [2:0] phase_delay;
  logic strobe, update, port_load, cry_done;

  always_ff @(posedge clk)
    phase_delay <= {phase_delay[1:0], crypto_phase};

  assign strobe = phase_delay[0] ^ phase_delay[1];
  assign update = phase_delay[1] ^ phase_delay[2];
  assign port_load = update && (!cry_valid || cry_done);
  assign fifo_pop = port_load && fifo_count != '0;

  always_ff @(posedge clk)
    if (!reset_q) begin
      cry_valid <= 1'b0;
      cry_done <= 1'b0;
    end else begin
      cry_done <= strobe && cry_valid && cry_ready;
      if (port_load) cry_valid <= fifo_count != '0;
    end

  // the load ignores the buffer count, which the reset clears at any time,
  // so an assertion at a load cannot tear the word
  always_ff @(posedge clk)
    if (port_load) cry_data <= fifo[fifo_read];

  // hub input
  logic hold_valid, hold_next, hub_take, new_go;
  logic [DATA_W-1:0] hold_data;

  assign hub_take = tx_valid && tx_ready;
  assign hold_next = hub_take || (hold_valid && !new_go);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      hold_valid <= 1'b0;
      tx_ready <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      tx_ready <= !hold_next;
    end

  always_ff @(posedge clk)
    if (hub_take) hold_data <= tx_data;

  // issue stage
  // unacked and backlog count back from tail, so the issue and acknowledge
  // paths compare registers instead of subtracting pointers
  seq_t head, send, tail, tail_plus;
  seq_t unacked, backlog;
  logic last_ctrl;
  logic window_ok, data_avail, replay_go;

  assign window_ok = unacked < seq_t'(WINDOW);
  assign data_avail = backlog != '0 || (hold_valid && window_ok);
  assign ctrl_go = (ack_pending || nak_pending) && (!data_avail || !last_ctrl);
  assign replay_go = !ctrl_go && backlog != '0;
  assign new_go = !ctrl_go && backlog == '0 && hold_valid && window_ok;

  // acknowledge stage
  // both distances back from tail are registered, and the one for the tail
  // of the applying cycle is picked there, so a word issued in between
  // leaves no stale distance
  logic ack_valid, ack_nak, ack_issued;
  seq_t ack_seq, ack_back_plain, ack_back_plus, ack_back;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) ack_valid <= 1'b0;
    else ack_valid <= rx_good && rx_kind[1];

  always_ff @(posedge clk) begin
    ack_nak <= rx_kind[0];
    ack_seq <= rx_seq;
    ack_issued <= new_go;
    ack_back_plain <= tail - rx_seq;
    ack_back_plus <= tail_plus - rx_seq;
  end

  assign ack_back = ack_issued ? ack_back_plus : ack_back_plain;

  // acknowledge and rewind
  logic [TIMER_W-1:0] timer;
  logic ack_ok, ack_passes_send, rewind, timeout;
  seq_t unacked_base;

  assign ack_ok = ack_valid && ack_back <= unacked;
  assign timeout = unacked != '0 && timer == TIMER_W'(TIMEOUT);
  assign rewind = (ack_ok && ack_nak) || timeout;
  assign unacked_base = ack_ok ? ack_back : unacked;

  // an acknowledge can pass a replay in progress. send then skips the
  // acknowledged words, whose slots are free again
  assign ack_passes_send = ack_ok && ack_back + replay_go < backlog;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      head <= '0;
      send <= '0;
      tail <= '0;
      tail_plus <= 8'd1;
      unacked <= '0;
      backlog <= '0;
      last_ctrl <= 1'b0;
      timer <= '0;
    end else begin
      if (ack_ok) head <= ack_seq;
      if (new_go) begin
        tail <= tail_plus;
        tail_plus <= tail_plus + 1'b1;
      end
      unacked <= unacked_base + new_go;

      if (rewind) begin
        send <= ack_ok ? ack_seq : head;
        backlog <= unacked_base + new_go;
      end else if (ack_passes_send) begin
        send <= ack_seq;
        backlog <= ack_back;
      end else begin
        send <= send + (replay_go || new_go);
        backlog <= backlog - replay_go;
      end

      last_ctrl <= ctrl_go;
      if (unacked == '0 || rewind || (ack_ok && ack_back != unacked)) timer <= '0;
      else timer <= timer + 1'b1;
    end

  // replay buffer
  logic [PAD_W-1:0] hold_padded, ram_padded;
  logic [2*BANKS-1:0] hold_parity, ram_parity;
  seq_t ram_addr;

  assign hold_padded = PAD_W'(hold_data);
  assign hold_parity = parity(hold_padded);
  assign ram_addr = new_go ? tail : send;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [33:0] read_word;

    fakeram7_256x34 ram (
      .clk(clk),
      .ce_in(replay_go || new_go),
      .we_in(new_go),
      .addr_in(ram_addr),
      .wd_in({hold_parity[2*b +: 2], hold_padded[32*b +: 32]}),
      .rd_out(read_word)
    );

    assign ram_padded[32*b +: 32] = read_word[31:0];
    assign ram_parity[2*b +: 2] = read_word[33:32];
  end

  // data stage
  logic d_valid, d_from_ram, d_new;
  logic [1:0] d_kind;
  seq_t d_seq;
  logic [DATA_W-1:0] d_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) d_valid <= 1'b0;
    else d_valid <= ctrl_go || replay_go || new_go;

  always_ff @(posedge clk) begin
    d_from_ram <= replay_go;
    d_new <= new_go;
    d_kind <= ctrl_go ? (nak_pending ? KIND_NAK : KIND_ACK) : KIND_DATA;
    d_seq <= ctrl_go ? expected : ram_addr;
    d_data <= hold_data;
  end

  // line output
  logic [DATA_W-1:0] d_payload;
  logic poison;

  assign d_payload = d_from_ram ? DATA_W'(ram_padded) : d_data & {DATA_W{d_new}};
  assign poison = d_from_ram && parity(ram_padded) != ram_parity;

  // a replay word that fails parity goes out with its crc inverted, so the
  // peer drops it instead of delivering bad data
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) lane_tx_valid <= 1'b0;
    else lane_tx_valid <= d_valid;

  always_ff @(posedge clk)
    lane_tx_data <= {d_kind, d_seq, crc6({d_kind, d_seq, d_payload}) ^ {CRC_W{poison}}, d_payload};

  // status counters
  logic [COUNT_W-1:0] crc_errors, drops, replays, faults;
  logic crc_error_seen, drop_seen, fault_seen;
  logic [1:0] fault_events;
  logic poison_seen;
  logic status_change, status_dirty;

  assign crc_error_seen = rx_valid && !rx_good;
  assign drop_seen = rx_good && rx_kind == KIND_DATA && rx_distance == '0 && fifo_full;

  // a kind-00 word, an acknowledge outside the window and a parity error can
  // fall in one cycle. The parity error is counted a cycle late, because the
  // check already follows the replay buffer's read in its own cycle.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) poison_seen <= 1'b0;
    else poison_seen <= d_valid && poison;

  assign fault_events = 2'(rx_fault) + 2'(ack_valid && !ack_ok) + 2'(poison_seen);
  assign fault_seen = fault_events != '0;

  // a counter held at its maximum loads no message
  assign status_change = (crc_error_seen && crc_errors != '1) || (drop_seen && drops != '1)
                         || (rewind && replays != '1) || (fault_seen && faults != '1);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      crc_errors <= '0;
      drops <= '0;
      replays <= '0;
      faults <= '0;
      status_dirty <= 1'b0;
      hub_valid <= 1'b0;
    end else begin
      crc_errors <= bump(crc_errors, 2'(crc_error_seen));
      drops <= bump(drops, 2'(drop_seen));
      replays <= bump(replays, 2'(rewind));
      faults <= bump(faults, fault_events);
      status_dirty <= status_change || (status_dirty && hub_valid);
      if (hub_valid && hub_ready) hub_valid <= 1'b0;
      else if (!hub_valid && status_dirty) hub_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!hub_valid && status_dirty) hub_data <= {faults, replays, drops, crc_errors};

endmodule
