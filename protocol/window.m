-- Channel window pipeline, one rule per clock cycle

const
  WINDOW_SLOTS : 4;
  SEQ_SPACE : 8;
  BUCKETS : 2;
  TIMEOUT : 1;
  HEADER_WORDS : 1;
  MAX_WORDS : 2;
  BITMAPS : 8;
  DRAIN_CYCLES : 40;

  -- The variant without this must fail on ownership.
  PICK_HOLDS_BASE : true;

type
  Seq : 0..SEQ_SPACE-1;
  Slot : 0..WINDOW_SLOTS-1;
  Fill : 0..WINDOW_SLOTS;
  Bucket : 0..BUCKETS-1;
  Words : 1..MAX_WORDS;
  Beat : 0..HEADER_WORDS+MAX_WORDS-1;

  -- Fragment bus in one cycle: 0 idle, 1 word, 2 last word of a datagram,
  -- 3 to 6 start of a fragment of one (3, 4) or two (5, 6) datagrams with
  -- its first word, the even ones ending a datagram
  BusChoice : 0..6;

  -- Acknowledgment in one cycle: 0 none, else cum = base - 1 + offset and
  -- bits for cum + 2 .. cum + WINDOW_SLOTS, as (offset * BITMAPS + bits) + 1
  AckChoice : 0..SEQ_SPACE*BITMAPS;

  SlotEntry : record
    sent : boolean;
    acked : boolean;
    queued : boolean;
    armed : boolean;
    bucket : Bucket;
    words : Words;
    tag : Seq;
  end;

  Channel : record
    -- window control
    base : Seq;
    next : Seq;
    slots : array [Slot] of SlotEntry;
    wheel_pointer : Bucket;
    credit_return : Fill;

    -- distributor and segmenter
    credits : Fill;
    fragment_left : 0..2;
    fill_words : 0..MAX_WORDS-1;

    -- header builder
    reading : boolean;
    read_seq : Seq;
    read_beat : Beat;
    read_words : Words;
    read_resend : boolean;

    -- checker only
    first_next : Seq;
    sent_end : Seq;
  end;

var
  channel : Channel;

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target - origin + SEQ_SPACE) % SEQ_SPACE;
end;

function slot_of(s : Seq) : Slot;
begin
  return s % WINDOW_SLOTS;
end;

function bus_starts(bus : BusChoice) : 0..2;
begin
  return bus < 3 ? 0 : (bus < 5 ? 1 : 2);
end;

function bus_ends_datagram(bus : BusChoice) : boolean;
begin
  return bus != 0 & bus % 2 = 0;
end;

function ack_offset(ack : AckChoice) : Seq;
begin
  return (ack - 1) / BITMAPS;
end;

function ack_bit(ack : AckChoice; j : 0..WINDOW_SLOTS-2) : boolean;
var v : 0..BITMAPS-1;
begin
  v := (ack - 1) % BITMAPS;
  for k := 1 to j do
    v := v / 2;
  end;
  return v % 2 = 1;
end;

function bus_allowed(bus : BusChoice) : boolean;
begin
  if channel.fragment_left > 0 then
    return bus = 2 | (bus = 1 & channel.fill_words < MAX_WORDS - 1);
  end;
  return bus = 0 | (bus >= 3 & bus_starts(bus) <= channel.credits);
end;

-- A farm acknowledges only datagrams whose first send has ended. A stale
-- acknowledgment is one that the range check must drop, and carries no bits.
-- Older ones would alias in a sequence space this small, which the network's
-- lifetime rules out at 32 bits.
function ack_allowed(ack : AckChoice) : boolean;
var offset : Seq;
    sent : Fill;
begin
  if ack = 0 then
    return true;
  end;
  offset := ack_offset(ack);
  if offset > distance(channel.base, channel.next) then
    return (ack - 1) % BITMAPS = 0;
  end;
  sent := distance(channel.base, channel.sent_end);
  if offset > sent then
    return false;
  end;
  for j := 0 to WINDOW_SLOTS - 2 do
    if ack_bit(ack, j) & offset + 1 + j >= sent then
      return false;
    end;
  end;
  return true;
end;

procedure acknowledge(var c : Channel; s : Slot);
begin
  c.slots[s].acked := true;
  c.slots[s].queued := false;
  c.slots[s].armed := false;
  undefine c.slots[s].bucket;
end;

procedure clock(var c : Channel; mac_ready : boolean; tick : boolean; bus : BusChoice; ack : AckChoice);
var used : Fill;
    was_reading : boolean;
    was_seq : Seq;
    read_ends : boolean;
    picked : boolean;
    pick_seq : Seq;
    pick_resend : boolean;
    cum : Seq;
    aligned : array [Slot] of boolean;
    s : Seq;
    passed : Fill;
    w : Slot;
begin
  used := distance(c.base, c.next);
  was_reading := c.reading;
  if c.reading then
    was_seq := c.read_seq;
  end;

  -- Header builder reads its slot
  read_ends := false;
  if c.reading then
    if c.read_beat >= HEADER_WORDS then
      assert !isundefined(c.slots[slot_of(c.read_seq)].tag) & c.slots[slot_of(c.read_seq)].tag = c.read_seq
        "data: slot read holds another datagram";
    end;
    read_ends := mac_ready & c.read_beat = HEADER_WORDS + c.read_words - 1;
  end;

  -- Scheduler: oldest queued resend from the base, else oldest unsent
  picked := false;
  if !c.reading then
    for k := 0 to WINDOW_SLOTS - 1 do
      s := (c.base + k) % SEQ_SPACE;
      if !picked & k < used & c.slots[slot_of(s)].queued then
        picked := true;
        pick_seq := s;
        pick_resend := true;
      end;
    end;
    for k := 0 to WINDOW_SLOTS - 1 do
      s := (c.base + k) % SEQ_SPACE;
      if !picked & k < used & !c.slots[slot_of(s)].sent then
        picked := true;
        pick_seq := s;
        pick_resend := false;
      end;
    end;
  end;

  if picked then
    if pick_resend then
      c.slots[slot_of(pick_seq)].queued := false;
    else
      assert pick_seq = c.first_next "order: first send out of sequence";
      for k : Slot do
        assert !c.slots[k].queued "order: new datagram ahead of a queued resend";
      end;
      c.slots[slot_of(pick_seq)].sent := true;
      c.first_next := (c.first_next + 1) % SEQ_SPACE;
    end;
  end;

  -- Acknowledgment: range check, cumulative part, aligned bitmap
  if ack != 0 then
    if ack_offset(ack) <= used then
      cum := (c.base + SEQ_SPACE - 1 + ack_offset(ack)) % SEQ_SPACE;
      for k := 1 to WINDOW_SLOTS do
        if k <= ack_offset(ack) then
          acknowledge(c, slot_of((c.base + k - 1) % SEQ_SPACE));
        end;
      end;

      for b : Slot do
        aligned[b] := false;
      end;
      for j := 0 to WINDOW_SLOTS - 2 do
        if ack_bit(ack, j) then
          aligned[slot_of((cum + 2 + j) % SEQ_SPACE)] := true;
        end;
      end;

      for b : Slot do
        s := (cum + 1 + (b - slot_of((cum + 1) % SEQ_SPACE) + WINDOW_SLOTS) % WINDOW_SLOTS) % SEQ_SPACE;
        if aligned[b] & distance(cum, s) < distance(cum, c.next) then
          acknowledge(c, b);
        end;
      end;
    end;
  end;

  -- Timeout wheel, after the acknowledgment so that the acknowledgment wins
  if tick then
    c.wheel_pointer := (c.wheel_pointer + 1) % BUCKETS;
    for k : Slot do
      if c.slots[k].armed then
        if c.slots[k].bucket = c.wheel_pointer then
          c.slots[k].armed := false;
          undefine c.slots[k].bucket;
          c.slots[k].queued := true;
        end;
      end;
    end;
  end;

  -- Header builder: next word, end of read with the new pointer, new pick
  if c.reading & mac_ready then
    if read_ends then
      if !c.slots[slot_of(c.read_seq)].acked then
        c.slots[slot_of(c.read_seq)].armed := true;
        c.slots[slot_of(c.read_seq)].bucket := (c.wheel_pointer + TIMEOUT) % BUCKETS;
      end;
      if !c.read_resend then
        assert c.read_seq = c.sent_end "order: first sends ended out of sequence";
        c.sent_end := (c.sent_end + 1) % SEQ_SPACE;
      end;
      c.reading := false;
      undefine c.read_seq;
      undefine c.read_beat;
      undefine c.read_words;
      undefine c.read_resend;
    else
      c.read_beat := c.read_beat + 1;
    end;
  end;

  if picked then
    c.reading := true;
    c.read_seq := pick_seq;
    c.read_beat := 0;
    c.read_words := c.slots[slot_of(pick_seq)].words;
    c.read_resend := pick_resend;
  end;

  -- Base advance and credit count
  passed := 0;
  while distance(c.base, c.next) > 0
    & c.slots[slot_of(c.base)].acked
    & !c.slots[slot_of(c.base)].queued
    & !(was_reading & was_seq = c.base)
    & !(PICK_HOLDS_BASE & picked & pick_seq = c.base) do
    c.slots[slot_of(c.base)].sent := false;
    c.slots[slot_of(c.base)].acked := false;
    undefine c.slots[slot_of(c.base)].words;
    c.base := (c.base + 1) % SEQ_SPACE;
    passed := passed + 1;
  end;

  c.credits := c.credits - bus_starts(bus) + c.credit_return;
  c.credit_return := passed;

  -- Segmenter writes the slot at next
  if bus != 0 then
    w := slot_of(c.next);
    assert used < WINDOW_SLOTS "ownership: slot written while in the window";
    assert !(was_reading & slot_of(was_seq) = w) "ownership: slot written while being read";
    assert !(picked & slot_of(pick_seq) = w) "ownership: slot written while picked";
    c.slots[w].tag := c.next;
    if bus_starts(bus) > 0 then
      c.fragment_left := bus_starts(bus);
    end;
    if bus_ends_datagram(bus) then
      c.slots[w].words := c.fill_words + 1;
      c.fill_words := 0;
      c.fragment_left := c.fragment_left - 1;
      c.next := (c.next + 1) % SEQ_SPACE;
    else
      c.fill_words := c.fill_words + 1;
    end;
  end;
end;

function drained(c : Channel) : boolean;
begin
  return c.base = c.next & c.fragment_left = 0 & !c.reading & c.credits = WINDOW_SLOTS;
end;

-- Runs the channel with no new fragments, the MAC always ready and every
-- sent datagram acknowledged, and tells whether the window empties.
function drains(c : Channel) : boolean;
var d : Channel;
    bus : BusChoice;
begin
  d := c;
  for step := 1 to DRAIN_CYCLES do
    if drained(d) then
      return true;
    end;
    bus := d.fragment_left > 0 ? 2 : 0;
    clock(d, true, true, bus, distance(d.base, d.sent_end) * BITMAPS + 1);
  end;
  return drained(d);
end;

startstate "after core reset"
begin
  channel.base := 0;
  channel.next := 0;
  for s : Slot do
    channel.slots[s].sent := false;
    channel.slots[s].acked := false;
    channel.slots[s].queued := false;
    channel.slots[s].armed := false;
    undefine channel.slots[s].bucket;
    undefine channel.slots[s].words;
    undefine channel.slots[s].tag;
  end;
  channel.wheel_pointer := 0;
  channel.credit_return := 0;

  channel.credits := WINDOW_SLOTS;
  channel.fragment_left := 0;
  channel.fill_words := 0;

  channel.reading := false;
  undefine channel.read_seq;
  undefine channel.read_beat;
  undefine channel.read_words;
  undefine channel.read_resend;

  channel.first_next := 0;
  channel.sent_end := 0;
end;

ruleset mac_ready : boolean; tick : boolean; bus : BusChoice; ack : AckChoice do
  rule "clock"
    bus_allowed(bus) & ack_allowed(ack)
  ==>
  begin
    clock(channel, mac_ready, tick, bus, ack);
  end;
end;

invariant "credits and slots in use make the window"
  channel.credits + channel.credit_return + channel.fragment_left + distance(channel.base, channel.next) = WINDOW_SLOTS;

invariant "checker counters inside the window"
  distance(channel.base, channel.sent_end) <= distance(channel.base, channel.first_next)
  & distance(channel.base, channel.first_next) <= distance(channel.base, channel.next);

invariant "no deadlock: the window drains without loss"
  drains(channel);
