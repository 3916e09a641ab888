-- Channel messages: datagrams to the farm, selective acknowledgments back

const
  WINDOW_SLOTS : 4;
  SEQ_SPACE : 8;
  DATAGRAMS : 9;
  DATAGRAMS_AFTER_RESET : 5;
  SESSIONS : 2;
  IN_FLIGHT : 2;

  -- A message is removed once the receiver is this many sequence numbers
  -- past it. This stands in for the network's lifetime, which the full
  -- 32-bit sequence space covers but the model's small one does not.
  LIFETIME : SEQ_SPACE - WINDOW_SLOTS;

  -- The no-session variant sets this false and must fail on ownership.
  SESSION_CHECK : true;

type
  Seq : 0..SEQ_SPACE-1;
  Slot : 0..WINDOW_SLOTS-1;
  Count : 0..DATAGRAMS;
  Number : -1..DATAGRAMS-1;
  Session : 0..SESSIONS-1;
  Place : scalarset(IN_FLIGHT);
  SenderState : enum { Waiting, Running };
  Bitmap : array [Slot] of boolean;

  -- number and cum_number are the checker's own, never read by the protocol
  Datagram : record
    full : boolean;
    session : Session;
    seq : Seq;
    number : Number;
  end;

  Ack : record
    full : boolean;
    session : Session;
    cum : Seq;
    bitmap : Bitmap;
    cum_number : Number;
  end;

var
  -- sender
  state : SenderState;
  session : Session;
  base : Count;
  next : Count;
  unsent : Count;
  acked : array [Slot] of boolean;
  last_session : Session;

  -- farm
  farm_session : Session;
  farm_expected : Count;
  farm_held : array [Slot] of boolean;

  -- network
  to_farm : array [Place] of Datagram;
  to_sender : array [Place] of Ack;

function seq_of(n : -1..DATAGRAMS) : Seq;
begin
  return (n + SEQ_SPACE) % SEQ_SPACE;
end;

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target - origin + SEQ_SPACE) % SEQ_SPACE;
end;

function session_datagrams() : Count;
begin
  return last_session = 0 ? DATAGRAMS : DATAGRAMS_AFTER_RESET;
end;

function farm_holds(n : Count) : boolean;
begin
  if farm_session != session then
    return false;
  end;
  if n < farm_expected then
    return true;
  end;
  if n - farm_expected < WINDOW_SLOTS then
    return farm_held[n - farm_expected];
  end;
  return false;
end;

procedure clear_datagram(p : Place);
begin
  to_farm[p].full := false;
  undefine to_farm[p].session;
  undefine to_farm[p].seq;
  undefine to_farm[p].number;
end;

procedure clear_ack(p : Place);
begin
  to_sender[p].full := false;
  undefine to_sender[p].session;
  undefine to_sender[p].cum;
  undefine to_sender[p].bitmap;
  undefine to_sender[p].cum_number;
end;

procedure send_datagram(p : Place; n : Count);
begin
  to_farm[p].full := true;
  to_farm[p].session := session;
  to_farm[p].seq := seq_of(n);
  to_farm[p].number := n;
end;

-- Network lifetime
procedure expire();
begin
  for p : Place do
    if to_farm[p].full then
      if to_farm[p].session = farm_session & to_farm[p].number + LIFETIME < farm_expected then
        clear_datagram(p);
      end;
    end;
    if to_sender[p].full & state = Running then
      if to_sender[p].session = session & to_sender[p].cum_number + LIFETIME < base then
        clear_ack(p);
      end;
    end;
  end;
end;

-- Window update
procedure apply_ack(cum : Number; bitmap : Bitmap);
var n : 0..DATAGRAMS + WINDOW_SLOTS;
begin
  if cum >= base then
    for k := base to cum do
      acked[k % WINDOW_SLOTS] := true;
    end;
  end;

  for k : Slot do
    n := cum + 1 + k;
    if bitmap[k] & n < next then
      acked[n % WINDOW_SLOTS] := true;
    end;
  end;

  while base < next & acked[base % WINDOW_SLOTS] do
    assert farm_holds(base) "ownership: slot freed before the farm holds its datagram";
    acked[base % WINDOW_SLOTS] := false;
    base := base + 1;
  end;
end;

startstate "session 0 running"
begin
  state := Running;
  session := 0;
  last_session := 0;
  base := 0;
  next := 0;
  unsent := 0;
  for s : Slot do
    acked[s] := false;
  end;

  farm_session := 0;
  farm_expected := 0;
  for s : Slot do
    farm_held[s] := false;
  end;

  for p : Place do
    clear_datagram(p);
    clear_ack(p);
  end;
end;

-- Segmenter
rule "datagram complete"
  state = Running & next < session_datagrams() & next - base < WINDOW_SLOTS
==>
begin
  next := next + 1;
end;

-- First sends, in sequence order
ruleset p : Place do
  rule "first send"
    state = Running & unsent < next & !to_farm[p].full
  ==>
  begin
    send_datagram(p, unsent);
    unsent := unsent + 1;
  end;
end;

-- Timeout and resend
ruleset offset : Slot; p : Place do
  rule "timeout resend"
    state = Running & base + offset < unsent & !acked[(base + offset) % WINDOW_SLOTS] & !to_farm[p].full
  ==>
  begin
    send_datagram(p, base + offset);
  end;
end;

-- Core reset and new session
rule "core reset"
  state = Running & last_session < SESSIONS - 1
==>
begin
  state := Waiting;
  undefine session;
  base := 0;
  next := 0;
  unsent := 0;
  for s : Slot do
    acked[s] := false;
  end;
end;

rule "software writes session"
  state = Waiting
==>
begin
  last_session := last_session + 1;
  session := last_session;
  state := Running;
end;

-- Farm
ruleset p : Place; q : Place do
  rule "farm receives datagram"
    to_farm[p].full & !to_sender[q].full
  ==>
  var m : Datagram;
      d : Seq;
  begin
    m := to_farm[p];
    clear_datagram(p);

    if m.session > farm_session then
      farm_session := m.session;
      farm_expected := 0;
      for s : Slot do
        farm_held[s] := false;
      end;
    end;

    if m.session < farm_session then
      -- old session: dropped without an answer
    elsif m.session = farm_session then
      d := distance(seq_of(farm_expected), m.seq);
      if d < WINDOW_SLOTS then
        assert m.number = farm_expected + d "data: datagram taken for another sequence number";
        farm_held[d] := true;
        while farm_held[0] do
          for s := 0 to WINDOW_SLOTS - 2 do
            farm_held[s] := farm_held[s + 1];
          end;
          farm_held[WINDOW_SLOTS - 1] := false;
          farm_expected := farm_expected + 1;
        end;
      elsif m.number < farm_expected then
        -- duplicate of a delivered datagram: answered again
      else
        error "farm: datagram beyond its window";
      end;

      to_sender[q].full := true;
      to_sender[q].session := farm_session;
      to_sender[q].cum := seq_of(farm_expected - 1);
      to_sender[q].bitmap := farm_held;
      to_sender[q].cum_number := farm_expected - 1;
    else
      error "farm: unexpected session";
    end;

    expire();
  end;
end;

-- Sender takes an acknowledgment
ruleset p : Place do
  rule "sender receives acknowledgment"
    to_sender[p].full
  ==>
  var m : Ack;
      d : Seq;
  begin
    m := to_sender[p];
    clear_ack(p);

    switch state
    case Waiting:
      -- no session yet: dropped
    case Running:
      if SESSION_CHECK & m.session != session then
        -- other session: dropped and counted
      else
        d := distance(seq_of(base - 1), m.cum);
        if d <= next - base then
          if m.session = session then
            assert m.cum_number = base - 1 + d "data: stale acknowledgment read as current";
          end;
          apply_ack(base - 1 + d, m.bitmap);
        elsif m.session != session | m.cum_number < base - 1 then
          -- stale or other session: dropped and counted
        else
          error "sender: acknowledgment beyond next";
        end;
      end;
    else
      error "sender: unexpected state";
    endswitch;

    expire();
  end;
end;

-- Loss and duplication
ruleset p : Place do
  rule "datagram lost"
    to_farm[p].full
  ==>
  begin
    clear_datagram(p);
  end;

  rule "acknowledgment lost"
    to_sender[p].full
  ==>
  begin
    clear_ack(p);
  end;
end;

ruleset p : Place; q : Place do
  rule "datagram duplicated"
    to_farm[p].full & !to_farm[q].full
  ==>
  begin
    to_farm[q] := to_farm[p];
  end;

  rule "acknowledgment duplicated"
    to_sender[p].full & !to_sender[q].full
  ==>
  begin
    to_sender[q] := to_sender[p];
  end;
end;

-- Properties
invariant "window within its slots"
  state = Waiting | (base <= unsent & unsent <= next & next - base <= WINDOW_SLOTS);

invariant "farm never ahead of the sender"
  state = Waiting | farm_session != session | farm_expected <= unsent;

liveness "everything sent is acknowledged"
  state = Running & base = session_datagrams() & farm_session = session & farm_expected = base;
