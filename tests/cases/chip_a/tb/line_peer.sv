`timescale 1ps/1ps

module line_peer #(
  parameter int DATA_W  = 64,
  parameter int SEED    = 1,
  parameter int WINDOW  = 48,
  parameter int TIMEOUT = 120,
  parameter int SPOIL   = 300,
  localparam int LANE_W = DATA_W + 16
) (
  input  logic              clk,
  input  logic              link_rst_n,
  input  logic              spoil_on,
  input  logic              rx_valid,
  input  logic [LANE_W-1:0] rx_data,
  output logic              tx_valid,
  output logic [LANE_W-1:0] tx_data,
  input  logic              push_valid,
  input  logic [DATA_W-1:0] push_data,
  output logic              push_ready,
  output logic              sent_valid,
  output logic [DATA_W-1:0] sent_data,
  output logic              got_valid,
  output logic [DATA_W-1:0] got_data
);

  localparam int SEQ_W = 8;
  localparam int CRC_W = 6;
  localparam int HALF  = 1 << (SEQ_W - 1);

  localparam logic [1:0] KIND_DATA = 2'b01;
  localparam logic [1:0] KIND_ACK  = 2'b10;
  localparam logic [1:0] KIND_NAK  = 2'b11;

  typedef logic [SEQ_W-1:0] seq_t;

  integer seed = SEED;
  int     errors = 0;
  int     spoiled_out = 0;
  int     spoiled_in = 0;
  int     rewinds = 0;
  int     timeouts = 0;

  // x^6 + x + 1 over kind, sequence and payload, most significant bit first
  function automatic logic [CRC_W-1:0] crc6(input logic [1:0] kind, input seq_t seq,
                                            input logic [DATA_W-1:0] payload);
    logic [2+SEQ_W+DATA_W-1:0] message;
    logic [CRC_W-1:0]          crc;
    message = {kind, seq, payload};
    crc = '0;
    for (int i = $bits(message) - 1; i >= 0; i--)
      crc = {crc[CRC_W-2:0], 1'b0} ^ ((crc[CRC_W-1] ^ message[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  function automatic logic [LANE_W-1:0] lane_word(input logic [1:0] kind, input seq_t seq,
                                                  input logic [DATA_W-1:0] payload);
    return {kind, seq, crc6(kind, seq, payload), payload};
  endfunction

  task automatic protocol_error(input string message);
    errors++;
    $display("ERROR %m: %s", message);
  endtask

  // words from the generator wait here until they get a sequence number,
  // and they survive a link reset since they never reached the line
  logic [DATA_W-1:0] backlog [256];
  int                backlog_head = 0;
  int                backlog_tail = 0;

  assign push_ready = backlog_tail - backlog_head < 200;

  always @(posedge clk)
    if (push_valid && push_ready) begin
      backlog[backlog_tail % 256] <= push_data;
      backlog_tail <= backlog_tail + 1;
    end

  // sender state
  // unacknowledged words are dropped by a reset, as the link drops its own
  logic [DATA_W-1:0] replay [256];
  seq_t              head, send, tail;
  int                timer;

  // receiver state
  seq_t expected;
  bit   nak_sent, ack_pending, nak_pending, last_ctrl;

  function automatic int distance(input seq_t to, input seq_t from);
    return int'(seq_t'(to - from));
  endfunction

  always @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      head        <= '0;
      send        <= '0;
      tail        <= '0;
      timer       <= 0;
      expected    <= '0;
      nak_sent    <= 1'b0;
      ack_pending <= 1'b0;
      nak_pending <= 1'b0;
      last_ctrl   <= 1'b0;
      tx_valid    <= 1'b0;
      sent_valid  <= 1'b0;
      got_valid   <= 1'b0;
    end else begin
      logic [1:0]        kind;
      seq_t              seq;
      logic [DATA_W-1:0] payload;
      bit                good, deliver, nak_request, ack_set, ctrl_go, replay_go, new_go, data_ready;
      seq_t              head_next, send_next, tail_next;
      logic [LANE_W-1:0] word;

      // receive
      kind = rx_data[LANE_W-1 -: 2];
      seq = rx_data[DATA_W + CRC_W +: SEQ_W];
      payload = rx_data[DATA_W-1:0];
      good = rx_valid && rx_data[DATA_W +: CRC_W] == crc6(kind, seq, payload);
      if (rx_valid && !good)
        protocol_error($sformatf("word %h from the link fails its crc", rx_data));
      if (good && kind == 2'b00)
        protocol_error($sformatf("word %h from the link has no kind", rx_data));
      if (good && spoil_on && $unsigned($random(seed)) % SPOIL == 0) begin
        good = 1'b0;
        spoiled_in++;
      end

      deliver = 1'b0;
      nak_request = rx_valid && !good;
      ack_set = 1'b0;
      if (good && kind == KIND_DATA) begin
        if (seq == expected)
          deliver = 1'b1;
        else if (distance(seq, expected) < HALF)
          nak_request = 1'b1;
        else
          ack_set = 1'b1;
      end

      got_valid <= deliver;
      got_data  <= payload;

      // acknowledges for the words sent here
      head_next = head;
      send_next = send;
      if (good && kind[1]) begin
        if (distance(seq, head) > distance(tail, head))
          protocol_error($sformatf("acknowledge of %0d outside the window %0d to %0d", seq, head, tail));
        else begin
          head_next = seq;
          if (kind == KIND_NAK) begin
            send_next = seq;
            rewinds++;
          end else if (distance(seq, head) > distance(send, head))
            send_next = seq;
        end
      end

      // an acknowledge goes first, but not twice in a row while data waits
      tail_next = tail;
      data_ready = send_next != tail ||
                   (backlog_tail != backlog_head && distance(tail, head_next) < WINDOW);
      ctrl_go = (ack_pending || nak_pending) && (!data_ready || !last_ctrl);
      replay_go = !ctrl_go && send_next != tail;
      new_go = !ctrl_go && !replay_go && data_ready;

      if (ctrl_go)
        word = lane_word(nak_pending ? KIND_NAK : KIND_ACK, expected + deliver, '0);
      else if (replay_go)
        word = lane_word(KIND_DATA, send_next, replay[send_next]);
      else begin
        word = lane_word(KIND_DATA, tail, backlog[backlog_head % 256]);
        if (new_go)
          replay[tail] = backlog[backlog_head % 256];
      end

      // a spoiled word keeps its crc, so the link sees a crc error
      if ((replay_go || new_go) && spoil_on && $unsigned($random(seed)) % SPOIL == 0) begin
        word[$unsigned($random(seed)) % DATA_W] ^= 1'b1;
        spoiled_out++;
      end

      tx_valid   <= ctrl_go || replay_go || new_go;
      tx_data    <= word;
      sent_valid <= new_go;
      sent_data  <= backlog[backlog_head % 256];

      if (replay_go || new_go)
        send_next = send_next + 1'b1;
      if (new_go) begin
        tail_next = tail + 1'b1;
        backlog_head++;
      end

      // the last word of a burst has no later word to draw a nak, so a
      // window without progress is sent again after a while
      if (head_next == tail_next || head_next != head || send_next == head_next)
        timer <= 0;
      else if (timer >= TIMEOUT) begin
        timer <= 0;
        send_next = head_next;
        timeouts++;
      end else
        timer <= timer + 1;

      head <= head_next;
      send <= send_next;
      tail <= tail_next;

      if (deliver)
        expected <= expected + 1'b1;
      if (deliver)
        nak_sent <= nak_pending && !ctrl_go;
      else if (nak_request)
        nak_sent <= 1'b1;
      ack_pending <= (ack_pending && !ctrl_go) || ack_set || deliver;
      nak_pending <= (nak_pending && !ctrl_go) || (nak_request && !nak_sent);
      last_ctrl <= ctrl_go;
    end

endmodule
