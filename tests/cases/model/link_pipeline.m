-- link controller pipeline, one clock edge a rule
-- end a holds the data window; end b receives and acknowledges

const
  SEQ_MOD: 4;
  HALF: 2;
  WINDOW: 2;
  TOTAL: 5;
  SET_WINS: true;
  SEND_FOLLOWS_ACK: true;
  INPUT_STAGE: false;

type
  seq_t: 0..SEQ_MOD-1;
  idx_t: 0..TOTAL-1;
  count_t: 0..TOTAL;
  kind_t: enum { DATA, ACK, NAK, BAD };
  loss_t: enum { KEEP, DROP, CORRUPT };
  ack_loss_t: enum { KEEP_ACK, DROP_ACK };

  word_t: record
    valid: boolean;
    kind: kind_t;
    seq: seq_t;
    idx: idx_t;
  end;

var
  -- end a, transmit side
  hold_valid: boolean;
  hold_idx: idx_t;
  head: seq_t;
  send: seq_t;
  tail: seq_t;
  issued: count_t;
  ram: array [seq_t] of idx_t;
  a_stage_d: word_t;
  a_lane: word_t;
  a_last_ctrl: boolean;

  -- end b, receive side
  b_input: word_t;
  b_stage_1: word_t;
  expected: seq_t;
  delivered: count_t;
  nak_sent: boolean;
  ack_pending: boolean;
  nak_pending: boolean;

  -- end b, transmit side
  b_stage_d: word_t;
  b_lane: word_t;
  b_last_ctrl: boolean;

  -- end a, receive side
  a_input: word_t;
  a_stage_1: word_t;
  a_ack: word_t;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function succ(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

procedure empty(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure line(var dest: word_t; source: word_t; loss: loss_t);
begin
  if !source.valid | loss = DROP then
    empty(dest);
  elsif loss = CORRUPT then
    empty(dest);
    dest.valid := true;
    dest.kind := BAD;
  else
    dest := source;
  end;
end;

function done(): boolean;
begin
  return issued = TOTAL & delivered = TOTAL & head = tail;
end;

startstate
begin
  hold_valid := false;
  undefine hold_idx;
  head := 0;
  send := 0;
  tail := 0;
  issued := 0;
  undefine ram;
  empty(a_stage_d);
  empty(a_lane);
  a_last_ctrl := false;
  empty(b_input);
  empty(b_stage_1);
  expected := 0;
  delivered := 0;
  nak_sent := false;
  ack_pending := false;
  nak_pending := false;
  empty(b_stage_d);
  empty(b_lane);
  b_last_ctrl := false;
  empty(a_input);
  empty(a_stage_1);
  empty(a_ack);
end;

ruleset hub: boolean; timeout: boolean; forward: loss_t; backward: ack_loss_t;
        full: boolean; a_ctrl: boolean; b_data: boolean do
rule "clock edge"
  (!hub | (!hold_valid & issued < TOTAL))
  & (!timeout | head != tail)
  & (!a_ctrl | (!a_last_ctrl & (send != tail | (hold_valid & dist(tail, head) < WINDOW))))
  & (!b_data | (b_last_ctrl & (ack_pending | nak_pending)))
  & (!full | (b_stage_1.valid & b_stage_1.kind = DATA & b_stage_1.seq = expected))
  & (forward = KEEP | a_lane.valid)
  & (backward = KEEP_ACK | b_lane.valid)
==>
var
  window_ok: boolean;
  replay_go: boolean;
  new_go: boolean;
  ack_ok: boolean;
  rewind: boolean;
  head_next: seq_t;
  send_next: seq_t;
  d: seq_t;
  deliver: boolean;
  nak_request: boolean;
  ack_set: boolean;
  b_ctrl_go: boolean;
  nak_left: boolean;
  next_d: word_t;
  next_b_d: word_t;
  next_ack: word_t;
begin
  -- a: issue stage
  window_ok := dist(tail, head) < WINDOW;
  replay_go := !a_ctrl & send != tail;
  new_go := !a_ctrl & send = tail & hold_valid & window_ok;
  empty(next_d);
  if replay_go then
    assert dist(send, head) < dist(tail, head) "replay read of a free slot";
    next_d.valid := true;
    next_d.kind := DATA;
    next_d.seq := send;
    next_d.idx := ram[send];
  elsif new_go then
    assert isundefined(ram[tail]) "slot reused before acknowledge";
    next_d.valid := true;
    next_d.kind := DATA;
    next_d.seq := tail;
    next_d.idx := hold_idx;
  end;

  -- a: acknowledge and rewind
  ack_ok := a_ack.valid & dist(a_ack.seq, head) <= dist(tail, head);
  if a_ack.valid then
    assert ack_ok "acknowledge outside the window";
  end;
  head_next := head;
  if ack_ok then
    head_next := a_ack.seq;
  end;
  rewind := (ack_ok & a_ack.kind = NAK) | timeout;
  send_next := send;
  if replay_go | new_go then
    send_next := succ(send);
  end;
  if rewind then
    send_next := head_next;
  elsif SEND_FOLLOWS_ACK & ack_ok & dist(a_ack.seq, head) > dist(send_next, head) then
    send_next := a_ack.seq;
  end;

  -- b: receive
  deliver := false;
  nak_request := false;
  ack_set := false;
  if b_stage_1.valid then
    if b_stage_1.kind = BAD then
      nak_request := true;
    elsif b_stage_1.kind = DATA then
      d := dist(b_stage_1.seq, expected);
      if d = 0 then
        if full then
          nak_request := true;
        else
          deliver := true;
        end;
      elsif d < HALF then
        nak_request := true;
      else
        assert b_stage_1.idx < delivered "duplicate of an undelivered word";
        ack_set := true;
      end;
    else
      error "acknowledge on the data lane";
    end;
  end;

  -- b: issue stage
  b_ctrl_go := (ack_pending | nak_pending) & !b_data;
  empty(next_b_d);
  if b_ctrl_go then
    next_b_d.valid := true;
    next_b_d.seq := expected;
    if nak_pending then
      next_b_d.kind := NAK;
    else
      next_b_d.kind := ACK;
    end;
  end;

  -- a: receive
  empty(next_ack);
  if a_stage_1.valid then
    if a_stage_1.kind = ACK | a_stage_1.kind = NAK then
      next_ack := a_stage_1;
    elsif a_stage_1.kind = DATA then
      error "data on the acknowledge lane";
    end;
  end;

  -- registers
  if ack_ok then
    while head != head_next do
      undefine ram[head];
      head := succ(head);
    end;
  end;
  if new_go then
    ram[tail] := hold_idx;
    tail := succ(tail);
  end;
  send := send_next;
  if new_go then
    hold_valid := false;
    undefine hold_idx;
  end;
  if hub then
    hold_valid := true;
    hold_idx := issued;
    issued := issued + 1;
  end;
  a_last_ctrl := a_ctrl;

  if INPUT_STAGE then
    a_stage_1 := a_input;
  end;
  if backward = DROP_ACK then
    empty(a_input);
  else
    a_input := b_lane;
  end;
  if !INPUT_STAGE then
    a_stage_1 := a_input;
    empty(a_input);
  end;
  a_ack := next_ack;

  b_lane := b_stage_d;
  b_stage_d := next_b_d;
  b_last_ctrl := b_ctrl_go;

  if deliver then
    assert b_stage_1.idx = delivered "wrong data or order";
    delivered := delivered + 1;
    expected := succ(expected);
  end;
  -- a delivery that leaves a nak waiting keeps it counted as sent
  nak_left := nak_pending & !b_ctrl_go;
  if SET_WINS then
    ack_pending := (ack_pending & !b_ctrl_go) | ack_set | deliver;
    nak_pending := (nak_pending & !b_ctrl_go) | (nak_request & !nak_sent);
  else
    ack_pending := (ack_pending | ack_set | deliver) & !b_ctrl_go;
    nak_pending := (nak_pending | (nak_request & !nak_sent)) & !b_ctrl_go;
  end;
  if deliver then
    nak_sent := nak_left;
  elsif nak_request then
    nak_sent := true;
  end;
  if INPUT_STAGE then
    b_stage_1 := b_input;
  end;
  line(b_input, a_lane, forward);
  if !INPUT_STAGE then
    b_stage_1 := b_input;
    empty(b_input);
  end;

  a_lane := a_stage_d;
  a_stage_d := next_d;
end;
end;

invariant "pointer order"
  dist(send, head) <= dist(tail, head) & dist(tail, head) <= WINDOW;

invariant "receiver within the window"
  dist(expected, head) <= dist(tail, head);

invariant "window slots hold data"
  forall s: seq_t do
    dist(s, head) < dist(tail, head) -> !isundefined(ram[s])
  end;

liveness "every word delivered and acknowledged" done();
