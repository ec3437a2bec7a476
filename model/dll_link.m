-- Ack/Nak and replay of one direction of a lossy link

const
  -- Sequence numbers run modulo 8 instead of 4096, and a TLP up to 4 behind
  -- NEXT_RCV_SEQ is a duplicate (2048 in the design). Three outstanding TLPs
  -- keep the same relation to the window as REPLAY_ENTRIES does.
  SEQ_MOD : 8;
  EARLIER : 4;
  ENTRIES : 3;

  -- Model-only TLP numbers run over two laps of the sequence numbers, so a
  -- stale TLP that aliases a current number is told apart from it.
  TAG_MOD : 16;

  WIRE_DEPTH : 3;
  REPLAY_NUM_LAST : 3;

type
  seq_t : 0..SEQ_MOD-1;
  tag_t : 0..TAG_MOD-1;
  kind_t : enum { ACK, NAK };

  tlp_t : record
    seq : seq_t;
    tag : tag_t;
  end;

  dllp_t : record
    kind : kind_t;
    seq : seq_t;
  end;

var
  -- transmitter
  base : tag_t;
  next : tag_t;
  send : tag_t;
  replay_num : 0..REPLAY_NUM_LAST;
  retrain : boolean;

  -- receiver
  expect : tag_t;
  nak_scheduled : boolean;
  nak_due : boolean;
  ack_due : boolean;

  -- TLPs go down, Acks and Naks come up
  down_count : 0..WIRE_DEPTH;
  down : array [0..WIRE_DEPTH-1] of tlp_t;
  up_count : 0..WIRE_DEPTH;
  up : array [0..WIRE_DEPTH-1] of dllp_t;

-- Arithmetic

function tag_add(a : tag_t; b : 0..TAG_MOD) : tag_t;
begin
  return (a + b) % TAG_MOD;
end;

function tag_diff(a : tag_t; b : tag_t) : 0..TAG_MOD-1;
begin
  return (a + TAG_MOD - b) % TAG_MOD;
end;

function seq_diff(a : seq_t; b : seq_t) : 0..SEQ_MOD-1;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function outstanding() : 0..TAG_MOD-1;
begin
  return tag_diff(next, base);
end;

function ackd_seq() : seq_t;
begin
  return (base + SEQ_MOD - 1) % SEQ_MOD;
end;

function next_rcv_seq() : seq_t;
begin
  return expect % SEQ_MOD;
end;

-- Wires

procedure put_tlp(tag : tag_t);
begin
  down[down_count].seq := tag % SEQ_MOD;
  down[down_count].tag := tag;
  down_count := down_count + 1;
end;

procedure pop_tlp();
begin
  for i := 1 to WIRE_DEPTH-1 do
    down[i-1] := down[i];
  end;
  undefine down[WIRE_DEPTH-1];
  down_count := down_count - 1;
end;

procedure put_dllp(kind : kind_t);
begin
  up[up_count].kind := kind;
  up[up_count].seq := (expect + SEQ_MOD - 1) % SEQ_MOD;
  up_count := up_count + 1;
end;

procedure pop_dllp();
begin
  for i := 1 to WIRE_DEPTH-1 do
    up[i-1] := up[i];
  end;
  undefine up[WIRE_DEPTH-1];
  up_count := up_count - 1;
end;

-- Every rule compares sequence numbers and tags only by their difference,
-- so the state is stored shifted to put the oldest TLP at 0. This divides
-- the states by TAG_MOD and loses no behaviour.
procedure normalize();
var
  shift : tag_t;
begin
  shift := base;
  base := 0;
  next := tag_diff(next, shift);
  send := tag_diff(send, shift);
  expect := tag_diff(expect, shift);
  for i := 0 to WIRE_DEPTH-1 do
    if i < down_count then
      down[i].tag := tag_diff(down[i].tag, shift);
      down[i].seq := down[i].tag % SEQ_MOD;
    end;
    if i < up_count then
      up[i].seq := seq_diff(up[i].seq, shift % SEQ_MOD);
    end;
  end;
end;

-- Transmitter

-- A replay that would roll REPLAY_NUM over waits for the retrain, and the
-- retrain rule starts it.
procedure start_replay();
begin
  if replay_num = REPLAY_NUM_LAST then
    replay_num := 0;
    retrain := true;
  else
    replay_num := replay_num + 1;
    send := base;
  end;
end;

procedure receive_dllp(dllp : dllp_t);
var
  released : 0..SEQ_MOD-1;
begin
  released := seq_diff(dllp.seq, ackd_seq());
  assert released <= outstanding() "Ack or Nak outside the window";

  -- release
  if released > 0 then
    if tag_diff(send, base) < released then
      send := tag_add(base, released);
    end;
    base := tag_add(base, released);
    replay_num := 0;
  end;

  -- Nak replay
  if dllp.kind = NAK & outstanding() > 0 & !retrain then
    if released > 0 then
      send := base;
    else
      start_replay();
    end;
  end;

  normalize();
end;

-- Receiver

procedure schedule_nak();
begin
  if !nak_scheduled then
    nak_scheduled := true;
    nak_due := true;
  end;
end;

procedure receive_tlp(tlp : tlp_t);
var
  behind : 0..SEQ_MOD-1;
  ahead : 0..SEQ_MOD-1;
begin
  behind := seq_diff(next_rcv_seq(), tlp.seq);
  ahead := seq_diff(tlp.seq, next_rcv_seq());

  if ahead = 0 then
    assert tlp.tag = expect "TLP accepted out of order";
    expect := tag_add(expect, 1);
    nak_scheduled := false;
    ack_due := true;

  elsif behind >= 1 & behind <= EARLIER then
    assert behind <= ENTRIES "duplicate from outside the replay window";
    assert tag_diff(expect, tlp.tag) = behind "duplicate aliases another TLP";
    ack_due := true;

  else
    assert ahead < ENTRIES "TLP from beyond the replay window";
    schedule_nak();
  end;
end;

-- Start

startstate "link up"
begin
  base := 0;
  next := 0;
  send := 0;
  replay_num := 0;
  retrain := false;
  expect := 0;
  nak_scheduled := false;
  nak_due := false;
  ack_due := false;
  down_count := 0;
  undefine down;
  up_count := 0;
  undefine up;
end;

-- Transmitter rules

rule "send replayed TLP"
  send != next & !retrain & down_count < WIRE_DEPTH
==>
  put_tlp(send);
  send := tag_add(send, 1);
end;

rule "send new TLP"
  send = next & outstanding() < ENTRIES & !retrain & down_count < WIRE_DEPTH
==>
  put_tlp(next);
  next := tag_add(next, 1);
  send := next;
end;

rule "REPLAY_TIMER expires"
  outstanding() > 0 & !retrain
==>
  start_replay();
end;

rule "receive Ack or Nak"
  up_count > 0
==>
var
  dllp : dllp_t;
begin
  dllp := up[0];
  pop_dllp();
  receive_dllp(dllp);
end;

-- A DLLP with a bad CRC is discarded, so it is the same as a lost one.
rule "lose Ack or Nak"
  up_count > 0
==>
  pop_dllp();
end;

-- Receiver rules

rule "send Nak"
  nak_due & up_count < WIRE_DEPTH
==>
  put_dllp(NAK);
  nak_due := false;
  ack_due := false;
end;

rule "send Ack"
  ack_due & !nak_due & up_count < WIRE_DEPTH
==>
  put_dllp(ACK);
  ack_due := false;
end;

rule "receive TLP"
  down_count > 0
==>
var
  tlp : tlp_t;
begin
  tlp := down[0];
  pop_tlp();
  receive_tlp(tlp);
end;

rule "receive TLP with bad LCRC"
  down_count > 0
==>
  pop_tlp();
  schedule_nak();
end;

rule "lose TLP"
  down_count > 0
==>
  pop_tlp();
end;

-- Packets in flight are lost while the link retrains.
rule "link retrains"
  retrain
==>
  down_count := 0;
  undefine down;
  up_count := 0;
  undefine up;
  retrain := false;
  send := base;
end;

-- Properties

invariant "replay buffer within REPLAY_ENTRIES"
  outstanding() <= ENTRIES;

invariant "TLP released only after it was accepted"
  tag_diff(expect, base) <= outstanding();

liveness "every TLP sent is acknowledged"
  outstanding() = 0;
