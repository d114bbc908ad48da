-- go-back-N link, one data direction, lossy and corrupting line

const
  SEQ_MOD: 4;
  WINDOW: 2;
  TOTAL: 5;
  CHAN: 2;
  SEND_FOLLOWS_ACK: true;
  USE_TIMEOUT: true;

type
  seq_t: 0..SEQ_MOD-1;
  idx_t: 0..TOTAL-1;
  count_t: 0..TOTAL;
  kind_t: enum { DATA, ACK, NAK, BAD };

  msg_t: record
    kind: kind_t;
    seq: seq_t;
    idx: idx_t;
  end;

  chan_t: record
    count: 0..CHAN;
    word: array [0..CHAN-1] of msg_t;
  end;

  slot_t: record
    owned: boolean;
    idx: idx_t;
  end;

var
  head: seq_t;
  send: seq_t;
  tail: seq_t;
  issued: count_t;
  slot: array [seq_t] of slot_t;

  expected: seq_t;
  delivered: count_t;
  nak_sent: boolean;
  ack_pending: boolean;
  nak_pending: boolean;

  forward: chan_t;
  backward: chan_t;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function succ(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

procedure post(var c: chan_t; m: msg_t);
begin
  assert c.count < CHAN "channel overflow";
  c.word[c.count] := m;
  c.count := c.count + 1;
end;

procedure remove(var c: chan_t; i: 0..CHAN-1);
begin
  for j: 0..CHAN-2 do
    if j >= i & j + 1 < c.count then
      c.word[j] := c.word[j + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.word[c.count];
end;

procedure request_nak();
begin
  if !nak_sent then
    nak_pending := true;
    nak_sent := true;
  end;
end;

function done(): boolean;
begin
  return issued = TOTAL & delivered = TOTAL & head = tail;
end;

startstate
begin
  head := 0;
  send := 0;
  tail := 0;
  issued := 0;
  for s: seq_t do
    slot[s].owned := false;
    undefine slot[s].idx;
  end;
  expected := 0;
  delivered := 0;
  nak_sent := false;
  ack_pending := false;
  nak_pending := false;
  forward.count := 0;
  undefine forward.word;
  backward.count := 0;
  undefine backward.word;
end;

-- sender

rule "hub word"
  issued < TOTAL & send = tail & dist(tail, head) < WINDOW & forward.count < CHAN
==>
var m: msg_t;
begin
  assert !slot[tail].owned "slot reused before acknowledge";
  slot[tail].owned := true;
  slot[tail].idx := issued;
  m.kind := DATA;
  m.seq := tail;
  m.idx := issued;
  post(forward, m);
  tail := succ(tail);
  send := tail;
  issued := issued + 1;
end;

rule "replay"
  send != tail & forward.count < CHAN
==>
var m: msg_t;
begin
  assert slot[send].owned "replay of a free slot";
  m.kind := DATA;
  m.seq := send;
  m.idx := slot[send].idx;
  post(forward, m);
  send := succ(send);
end;

rule "timeout"
  USE_TIMEOUT & head != tail & send != head
==>
begin
  send := head;
end;

rule "sender takes"
  backward.count > 0
==>
var m: msg_t; old_head: seq_t;
begin
  m := backward.word[0];
  remove(backward, 0);
  if m.kind = ACK | m.kind = NAK then
    assert dist(m.seq, head) <= dist(tail, head) "acknowledge outside the window";
    old_head := head;
    while head != m.seq do
      slot[head].owned := false;
      undefine slot[head].idx;
      head := succ(head);
    end;
    if m.kind = NAK then
      send := head;
    elsif SEND_FOLLOWS_ACK & dist(head, old_head) > dist(send, old_head) then
      send := head;
    end;
  elsif m.kind = DATA then
    error "data word on the acknowledge line";
  end;
end;

-- receiver

ruleset full: boolean do
rule "receiver takes"
  forward.count > 0
==>
var m: msg_t; d: seq_t;
begin
  m := forward.word[0];
  remove(forward, 0);
  if m.kind = BAD then
    request_nak();
  elsif m.kind = DATA then
    d := dist(m.seq, expected);
    assert d < WINDOW | d >= SEQ_MOD - WINDOW "sequence outside both windows";
    if d = 0 then
      if full then
        request_nak();
      else
        assert m.idx = delivered "wrong data or order";
        delivered := delivered + 1;
        expected := succ(expected);
        -- a nak still waiting stays counted as sent
        nak_sent := nak_pending;
        ack_pending := true;
      end;
    elsif d < SEQ_MOD / 2 then
      request_nak();
    else
      assert m.idx < delivered "duplicate of an undelivered word";
      ack_pending := true;
    end;
  else
    error "acknowledge on the data line";
  end;
end;
end;

rule "receiver acknowledges"
  (ack_pending | nak_pending) & backward.count < CHAN
==>
var m: msg_t;
begin
  if nak_pending then
    m.kind := NAK;
  else
    m.kind := ACK;
  end;
  m.seq := expected;
  undefine m.idx;
  post(backward, m);
  ack_pending := false;
  nak_pending := false;
end;

-- line

ruleset i: 0..CHAN-1 do
  rule "lose forward" i < forward.count ==> begin remove(forward, i); end;
  rule "lose backward" i < backward.count ==> begin remove(backward, i); end;

  rule "corrupt forward"
    i < forward.count & forward.word[i].kind != BAD
  ==>
  begin
    forward.word[i].kind := BAD;
    undefine forward.word[i].seq;
    undefine forward.word[i].idx;
  end;

  rule "corrupt backward"
    i < backward.count & backward.word[i].kind != BAD
  ==>
  begin
    backward.word[i].kind := BAD;
    undefine backward.word[i].seq;
  end;
end;

rule "finished" done() & forward.count = 0 & backward.count = 0 ==> begin end;

-- properties

invariant "pointer order"
  dist(send, head) <= dist(tail, head) & dist(tail, head) <= WINDOW;

invariant "owned slots are the window"
  forall s: seq_t do
    slot[s].owned = (dist(s, head) < dist(tail, head))
  end;

invariant "receiver within the window"
  dist(expected, head) <= dist(tail, head);

liveness "every word delivered and acknowledged" done();
