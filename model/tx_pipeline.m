-- Transmit pipeline of one port, one rule firing per pclk cycle

const
  ENTRIES : 3;
  WORDS : 2;
  SEQ_MOD : 4;

  -- Model-only TLP numbers. TLP t sits in tracking table entry t mod ENTRIES
  -- and carries sequence number t mod SEQ_MOD.
  TAG_MOD : 12;

type
  tag_t : 0..TAG_MOD-1;
  seq_t : 0..SEQ_MOD-1;
  entry_t : 0..ENTRIES-1;
  word_t : 0..WORDS-1;
  packet_kind_t : enum { IDLE, TLP, DLLP };
  dllp_in_t : enum { NONE, ACK, NAK };

var
  -- replay buffer, written by the egress writer
  buffer : array [entry_t] of array [word_t] of tag_t;
  written : tag_t;
  free_seen : tag_t;

  -- tracking table and replay state
  table_seq : array [entry_t] of seq_t;
  next_transmit_seq : seq_t;
  ackd_seq : seq_t;
  base : tag_t;
  next : tag_t;
  replay_due : boolean;
  replaying : boolean;
  replay : tag_t;

  -- framer
  dllp_due : boolean;
  kind : packet_kind_t;
  word : word_t;
  reading : tag_t;
  first_send : boolean;
  last_sent : tag_t;

-- Arithmetic

function tag_add(a : tag_t; b : 0..TAG_MOD) : tag_t;
begin
  return (a + b) % TAG_MOD;
end;

function tag_diff(a : tag_t; b : tag_t) : 0..TAG_MOD-1;
begin
  return (a + TAG_MOD - b) % TAG_MOD;
end;

function entry(tag : tag_t) : entry_t;
begin
  return tag % ENTRIES;
end;

function outstanding() : 0..TAG_MOD-1;
begin
  return tag_diff(next, base);
end;

-- The free pointer that goes to the egress writer stops at a released TLP
-- that the framer still reads.
function free_pointer() : tag_t;
begin
  if kind = TLP & tag_diff(reading, free_seen) < tag_diff(base, free_seen) then
    return reading;
  end;
  return base;
end;

-- Start

startstate "port up"
begin
  undefine buffer;
  written := 0;
  free_seen := 0;
  undefine table_seq;
  next_transmit_seq := 0;
  ackd_seq := SEQ_MOD - 1;
  base := 0;
  next := 0;
  replay_due := false;
  replaying := false;
  undefine replay;
  dllp_due := false;
  kind := IDLE;
  undefine word;
  undefine reading;
  undefine first_send;
  undefine last_sent;
end;

-- One pclk cycle with every combination of inputs

ruleset
  ready : boolean;
  dllp_in : dllp_in_t;
  released : 0..ENTRIES;
  timeout : boolean;
  arrival : boolean;
  write : boolean;
  cross : boolean
do
  rule "pclk"
    (dllp_in != NONE | released = 0)
    & released <= outstanding()
    & (!timeout | outstanding() > 0)
    & (!arrival | !dllp_due)
    & (!write | tag_diff(written, free_seen) < ENTRIES)
    & (!cross | free_seen != free_pointer())
  ==>
  var
    finished : boolean;
    tag : tag_t;
  begin
    finished := false;

    -- read one word of the packet in progress
    if ready & kind = TLP then
      assert buffer[entry(reading)][word] = reading "TLP words overwritten while read";
      if word = WORDS-1 then
        finished := true;
        if first_send then
          table_seq[entry(reading)] := next_transmit_seq;
          next_transmit_seq := (next_transmit_seq + 1) % SEQ_MOD;
          next := tag_add(next, 1);
        end;
      else
        word := word + 1;
      end;
    elsif ready & kind = DLLP then
      if word = WORDS-1 then
        finished := true;
      else
        word := word + 1;
      end;
    end;

    -- Select the next packet in the last cycle of the one in progress. It
    -- sees the updates that the finishing packet makes in the same cycle.
    if ready & (kind = IDLE | finished) then
      kind := IDLE;
      undefine word;
      undefine reading;
      undefine first_send;

      if replay_due & outstanding() > 0 then
        replay_due := false;
        replaying := true;
        replay := base;
      end;

      if dllp_due then
        kind := DLLP;
        word := 0;
        dllp_due := false;

      elsif replaying then
        tag := replay;
        assert table_seq[entry(tag)] = tag % SEQ_MOD "replayed TLP sent with a wrong sequence number";
        assert tag = base | tag = tag_add(last_sent, 1) "replay out of order";
        kind := TLP;
        word := 0;
        reading := tag;
        first_send := false;
        last_sent := tag;
        replay := tag_add(replay, 1);
        replaying := replay != next;

      elsif next != written then
        tag := next;
        assert next_transmit_seq = tag % SEQ_MOD "new TLP sent with a wrong sequence number";
        assert outstanding() = 0 | last_sent = tag_add(tag, TAG_MOD-1) "new TLP sent before the replay ended";
        kind := TLP;
        word := 0;
        reading := tag;
        first_send := true;
        last_sent := tag;
      end;
    end;

    if !replaying then
      undefine replay;
    end;
    if outstanding() = 0 & kind != TLP then
      undefine last_sent;
    end;

    -- Ack or Nak from the receive side
    if released > 0 then
      for i := 0 to ENTRIES-1 do
        if i < released then
          undefine table_seq[entry(tag_add(base, i))];
        end;
      end;
      base := tag_add(base, released);
      ackd_seq := (ackd_seq + released) % SEQ_MOD;
      if replaying & tag_diff(replay, base) >= TAG_MOD - ENTRIES then
        replay := base;
      end;
      replaying := replaying & replay != next;
    end;
    if (dllp_in = NAK | timeout) & outstanding() > 0 then
      replay_due := true;
    end;
    if outstanding() = 0 then
      replay_due := false;
    end;

    -- receive side asks for an Ack or Nak
    if arrival then
      dllp_due := true;
    end;

    -- egress writer, one TLP per cycle
    if write then
      for i := 0 to WORDS-1 do
        buffer[entry(written)][i] := written;
      end;
      written := tag_add(written, 1);
    end;

    -- free pointer crossing, one step per cycle
    if cross then
      free_seen := tag_add(free_seen, 1);
    end;
    for i := 0 to ENTRIES-1 do
      if i >= tag_diff(written, free_seen) & !(kind = TLP & entry(reading) = entry(tag_add(free_seen, i))) then
        undefine buffer[entry(tag_add(free_seen, i))];
      end;
    end;
  end;
end;

-- Properties

invariant "pointers in order"
  tag_diff(free_pointer(), free_seen) <= tag_diff(base, free_seen)
  & tag_diff(base, free_seen) <= tag_diff(next, free_seen)
  & tag_diff(next, free_seen) <= tag_diff(written, free_seen)
  & tag_diff(written, free_seen) <= ENTRIES;

invariant "ACKD_SEQ and NEXT_TRANSMIT_SEQ match the replay buffer"
  ackd_seq = (base + SEQ_MOD - 1) % SEQ_MOD
  & next_transmit_seq = next % SEQ_MOD;

invariant "tracking table holds every outstanding TLP"
  forall i : 0..ENTRIES-1 do
    i >= outstanding() | table_seq[entry(tag_add(base, i))] = tag_add(base, i) % SEQ_MOD
  end;

liveness "every TLP written is sent and released"
  base = written;
