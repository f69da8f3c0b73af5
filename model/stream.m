-- Sequence tracker entry of one stream, with its sender and the fabric

const
  -- sequence space, window and last ahead distance (256, 8 and 127 in the block)
  SEQ_MOD: 16;
  WINDOW: 4;
  AHEAD_LAST: 7;

  -- fabric: packets tracked at once, how far a packet can be overtaken,
  -- copies of one packet, and ticks that a copy may stay in flight
  OUTSTANDING: 8;
  REORDER: 5;
  COPIES: 2;
  TRANSIT: 1;

  -- time base and sweeper (4096 ticks and 31 ticks a sweep in the block)
  TIME_MOD: 4;
  SWEEP_TICKS: 1;
  LOSS_LIMIT: 2;
  SWEEP_ENABLE: true;

  -- parity faults in one run
  FAULTS: 1;

type
  Seq: 0..SEQ_MOD - 1;
  Time: 0..TIME_MOD - 1;
  Slot: 0..OUTSTANDING - 1;
  Count: 0..SEQ_MOD;
  Arrival: array [0..WINDOW] of boolean;
  Kind: enum { PASS, DUPLICATE, LOSS_AHEAD, RESYNC, ENTRY_PARITY, LOSS_AGED, NOTHING };

  Entry: record
    valid: boolean;
    expected: Seq;
    window: array [1..WINDOW] of boolean;
    gap_open: boolean;
    gap_start: Time;
  end;

  Result: record
    kind: Kind;
    lost_count: Count;
  end;

  -- Packet numbers are kept relative to the oldest packet still tracked, which
  -- is slot 0 and sequence number 0. The tracker only uses differences of
  -- sequence numbers, so renumbering keeps its behaviour and bounds the state.
  Packet: record
    copies: 0..COPIES;
    age: 0..TRANSIT;
    accepted: boolean;
    lost: boolean;
    exempt: boolean;
  end;

-- The time base is held at NOW, and a tick moves the gap start back instead.
-- Ages are the same, and the state does not repeat for every time base value.
const
  NOW: 0;

var
  entry: Entry;
  since_visit: 0..SWEEP_TICKS;
  sent: 0..OUTSTANDING;
  packets: array [Slot] of Packet;
  gap_age: 0..LOSS_LIMIT + SWEEP_TICKS + 1;
  faults_left: 0..FAULTS;


-- Arrival vector and its two steps

function arrivals(e: Entry): Arrival;
var a: Arrival;
begin
  a[0] := false;
  for k := 1 to WINDOW do
    a[k] := e.window[k];
  end;
  return a;
end;

procedure shift_right(var a: Arrival; amount: Count);
begin
  for k := 0 to WINDOW do
    if k + amount <= WINDOW then
      a[k] := a[k + amount];
    else
      a[k] := false;
    end;
  end;
end;

procedure advance(var a: Arrival; var expected: Seq);
begin
  while a[0] do
    shift_right(a, 1);
    expected := (expected + 1) % SEQ_MOD;
  end;
end;

-- The ghost age of the gap restarts wherever the entry's gap start is written.
procedure settle(var e: Entry; a: Arrival);
begin
  for k := 1 to WINDOW do
    e.window[k] := a[k];
  end;
  if exists k := 1 to WINDOW do a[k] end then
    e.gap_open := true;
    e.gap_start := NOW;
    gap_age := 0;
  else
    e.gap_open := false;
    undefine e.gap_start;
    undefine gap_age;
  end;
end;

procedure restart(var e: Entry; s: Seq);
begin
  e.valid := true;
  e.expected := (s + 1) % SEQ_MOD;
  for k := 1 to WINDOW do
    e.window[k] := false;
  end;
  e.gap_open := false;
  undefine e.gap_start;
  undefine gap_age;
end;


-- Header update

procedure header_update(var e: Entry; s: Seq; parity_error: boolean; var r: Result);
var
  a: Arrival;
  d: Seq;
  shift: Count;
begin
  r.lost_count := 0;

  if parity_error then
    r.kind := ENTRY_PARITY;
    restart(e, s);
    return;
  end;
  if !e.valid then
    r.kind := RESYNC;
    restart(e, s);
    return;
  end;

  a := arrivals(e);
  d := (s + SEQ_MOD - e.expected) % SEQ_MOD;

  if d = 0 then
    r.kind := PASS;
    a[0] := true;
    advance(a, e.expected);
    settle(e, a);

  elsif d <= WINDOW then
    if a[d] then
      r.kind := DUPLICATE;
    else
      r.kind := PASS;
      e.window[d] := true;
      if !e.gap_open then
        e.gap_open := true;
        e.gap_start := NOW;
        gap_age := 0;
      end;
    end;

  elsif d <= AHEAD_LAST then
    r.kind := LOSS_AHEAD;
    shift := d - WINDOW;
    for k := 0 to shift - 1 do
      if k > WINDOW then
        r.lost_count := r.lost_count + 1;
      elsif !a[k] then
        r.lost_count := r.lost_count + 1;
      end;
    end;
    shift_right(a, shift);
    e.expected := (e.expected + shift) % SEQ_MOD;
    a[WINDOW] := true;
    advance(a, e.expected);
    settle(e, a);

  else
    r.kind := DUPLICATE;
  end;
end;


-- Sweeper visit

procedure sweep_update(var e: Entry; parity_error: boolean; var r: Result);
var
  a: Arrival;
  missing: Count;
begin
  r.kind := NOTHING;
  r.lost_count := 0;
  if !e.valid then
    return;
  end;

  if parity_error then
    r.kind := ENTRY_PARITY;
    e.valid := false;
    undefine e.expected;
    undefine e.window;
    e.gap_open := false;
    undefine e.gap_start;
    undefine gap_age;
    return;
  end;

  if !SWEEP_ENABLE | !e.gap_open then
    return;
  end;
  if (NOW + TIME_MOD - e.gap_start) % TIME_MOD <= LOSS_LIMIT then
    return;
  end;

  a := arrivals(e);
  missing := 0;
  while !a[missing] do
    missing := missing + 1;
    if missing > WINDOW then
      error "open gap with an empty window";
    end;
  end;
  r.kind := LOSS_AGED;
  r.lost_count := missing;
  shift_right(a, missing);
  e.expected := (e.expected + missing) % SEQ_MOD;
  advance(a, e.expected);
  settle(e, a);
end;


-- Accounting against the packets sent

-- A fault ends the accounting of the packets already sent.
procedure exempt(j: Slot);
begin
  packets[j].exempt := true;
  undefine packets[j].accepted;
  undefine packets[j].lost;
end;

procedure exempt_sent();
begin
  for j := 0 to OUTSTANDING - 1 do
    if j < sent then
      exempt(j);
    end;
  end;
end;

-- Every number that the expected number passes over, except the header's own
-- and those that had arrived, is reported lost by this event.
procedure account_passed(old: Entry; header: boolean; s: Seq; r: Result);
var
  passed: Count;
  reported: boolean;
  count: Count;
  n: Seq;
  clean: boolean;
begin
  passed := (entry.expected + SEQ_MOD - old.expected) % SEQ_MOD;
  assert passed <= sent "expected number moved past the packets sent";
  count := 0;
  clean := true;
  for k := 0 to SEQ_MOD - 1 do
    if k < passed then
      n := (old.expected + k) % SEQ_MOD;
      assert n < sent "expected number passed a packet never sent";
      if header & n = s then
        reported := false;
      elsif k = 0 | k > WINDOW then
        reported := true;
      else
        reported := !old.window[k];
      end;

      if packets[n].exempt then
        clean := false;
      elsif reported then
        assert !packets[n].accepted "accepted packet reported lost";
        assert !packets[n].lost "packet reported lost twice";
        if header then
          assert packets[n].copies = 0 | (s + SEQ_MOD - n) % SEQ_MOD > WINDOW "false loss ahead";
        else
          assert packets[n].copies = 0 "false loss by the sweeper";
        end;
        packets[n].lost := true;
      elsif !(header & n = s) then
        assert packets[n].accepted "packet passed over without a loss report";
      end;

      if reported then
        count := count + 1;
      end;
    end;
  end;
  if clean then
    assert count = r.lost_count "loss count differs from the packets passed over";
  end;
end;

procedure account_header(j: Slot; old: Entry; r: Result);
begin
  switch r.kind
  case ENTRY_PARITY:
    exempt_sent();
  case RESYNC:
    for i := 0 to OUTSTANDING - 1 do
      if i < j then
        exempt(i);
      end;
    end;
    if !packets[j].exempt then
      assert !packets[j].accepted "accepted twice";
      assert !packets[j].lost "accepted after its loss report";
      packets[j].accepted := true;
    end;
  case PASS, LOSS_AHEAD:
    if !packets[j].exempt then
      assert !packets[j].accepted "accepted twice";
      assert !packets[j].lost "accepted after its loss report";
      packets[j].accepted := true;
    end;
    account_passed(old, true, j, r);
  case DUPLICATE:
    if !packets[j].exempt then
      assert packets[j].accepted | packets[j].lost "false duplicate";
    end;
  else
    error "unexpected header result";
  end;
end;

procedure account_sweep(old: Entry; r: Result);
begin
  switch r.kind
  case NOTHING:
  case ENTRY_PARITY:
    exempt_sent();
  case LOSS_AGED:
    account_passed(old, false, 0, r);
  else
    error "unexpected sweeper result";
  end;
end;

-- Drop slot 0 once it is settled, behind the expected number and gone from
-- the fabric, and renumber the rest.
procedure renumber();
begin
  while sent > 0
      & packets[0].copies = 0
      & (packets[0].exempt | packets[0].accepted | packets[0].lost)
      & (!entry.valid | entry.expected != 0) do
    for j := 0 to OUTSTANDING - 2 do
      packets[j] := packets[j + 1];
    end;
    undefine packets[OUTSTANDING - 1];
    sent := sent - 1;
    if entry.valid then
      entry.expected := entry.expected - 1;
    end;
  end;
end;


startstate "worked example, then an idle stream"
var
  e: Entry;
  r: Result;
  start: Seq;
begin
  -- Packet 10 lost, 11 to 10+WINDOW fill the window, 11+WINDOW is ahead.
  start := 10;
  e.valid := true;
  e.expected := start;
  for k := 1 to WINDOW do
    e.window[k] := false;
  end;
  e.gap_open := false;
  undefine e.gap_start;
  for k := 1 to WINDOW do
    header_update(e, (start + k) % SEQ_MOD, false, r);
    assert r.kind = PASS "worked example: window packet refused";
  end;
  assert e.expected = start & e.gap_open "worked example: gap not open";
  assert forall k := 1 to WINDOW do e.window[k] end "worked example: window not full";
  header_update(e, (start + WINDOW + 1) % SEQ_MOD, false, r);
  assert r.kind = LOSS_AHEAD & r.lost_count = 1 "worked example: loss ahead not reported once";
  assert e.expected = (start + WINDOW + 2) % SEQ_MOD "worked example: wrong expected number";
  assert !e.gap_open "worked example: gap still open";
  header_update(e, (start + WINDOW + 2) % SEQ_MOD, false, r);
  assert r.kind = PASS & !e.gap_open "worked example: next packet not passed";

  entry.valid := false;
  undefine entry.expected;
  undefine entry.window;
  entry.gap_open := false;
  undefine entry.gap_start;
  undefine gap_age;
  since_visit := 0;
  sent := 0;
  undefine packets;
  faults_left := FAULTS;
end;


-- Sender and fabric

rule "send"
  sent < OUTSTANDING
  & forall j: Slot do j >= sent | packets[j].copies = 0 | sent - j <= REORDER end
==>
begin
  packets[sent].copies := 1;
  packets[sent].age := 0;
  packets[sent].accepted := false;
  packets[sent].lost := false;
  packets[sent].exempt := false;
  sent := sent + 1;
end;

-- Only one packet at a time has a second copy in flight, which bounds the state.
ruleset j: Slot do
  rule "duplicate"
    j < sent & packets[j].copies > 0
    & forall i: Slot do i >= sent | packets[i].copies < COPIES end
  ==>
  begin
    packets[j].copies := packets[j].copies + 1;
  end;

  rule "drop"
    j < sent & packets[j].copies > 0
  ==>
  begin
    packets[j].copies := packets[j].copies - 1;
    if packets[j].copies = 0 then
      undefine packets[j].age;
    end;
    renumber();
  end;
end;

ruleset j: Slot; parity_error: boolean do
  rule "deliver"
    j < sent & packets[j].copies > 0 & (faults_left > 0 | !parity_error)
  ==>
  var
    old: Entry;
    r: Result;
  begin
    packets[j].copies := packets[j].copies - 1;
    if packets[j].copies = 0 then
      undefine packets[j].age;
    end;
    if parity_error then
      faults_left := faults_left - 1;
    end;
    old := entry;
    header_update(entry, j, parity_error, r);
    account_header(j, old, r);
    renumber();
  end;
end;


-- Time base and sweeper

rule "tick"
  since_visit < SWEEP_TICKS
  & forall j: Slot do j >= sent | packets[j].copies = 0 | packets[j].age < TRANSIT end
==>
begin
  if entry.gap_open then
    entry.gap_start := (entry.gap_start + TIME_MOD - 1) % TIME_MOD;
  end;
  since_visit := since_visit + 1;
  for j := 0 to OUTSTANDING - 1 do
    if j < sent then
      if packets[j].copies > 0 then
        packets[j].age := packets[j].age + 1;
      end;
    end;
  end;
  if entry.gap_open & gap_age <= LOSS_LIMIT + SWEEP_TICKS then
    gap_age := gap_age + 1;
  end;
end;

ruleset parity_error: boolean do
  rule "sweep"
    !parity_error | (faults_left > 0 & entry.valid)
  ==>
  var
    old: Entry;
    r: Result;
  begin
    if parity_error then
      faults_left := faults_left - 1;
    end;
    since_visit := 0;
    old := entry;
    sweep_update(entry, parity_error, r);
    account_sweep(old, r);
    renumber();
  end;
end;

-- Checks

invariant "gap open exactly when the window holds a packet"
  entry.valid -> (entry.gap_open = exists k := 1 to WINDOW do entry.window[k] end);

invariant "expected number within the packets sent"
  entry.valid -> entry.expected <= sent;

-- Every packet not exempted by a fault agrees with the entry: behind the
-- expected number it is settled, in the window its bit says it was accepted,
-- and further ahead it is still open.
invariant "entry agrees with the packets sent"
  entry.valid ->
  forall j: Slot do
    j >= sent | packets[j].exempt |
    ((j + SEQ_MOD - entry.expected) % SEQ_MOD > AHEAD_LAST
       & (packets[j].accepted | packets[j].lost)) |
    ((j + SEQ_MOD - entry.expected) % SEQ_MOD = 0
       & !packets[j].accepted & !packets[j].lost) |
    ((j + SEQ_MOD - entry.expected) % SEQ_MOD >= 1
       & (j + SEQ_MOD - entry.expected) % SEQ_MOD <= WINDOW
       & !packets[j].lost
       & packets[j].accepted = entry.window[(j + SEQ_MOD - entry.expected) % SEQ_MOD]) |
    ((j + SEQ_MOD - entry.expected) % SEQ_MOD > WINDOW
       & (j + SEQ_MOD - entry.expected) % SEQ_MOD <= AHEAD_LAST
       & !packets[j].accepted & !packets[j].lost)
  end;

invariant "gap reported or moved before its age wraps"
  SWEEP_ENABLE & entry.gap_open -> gap_age <= LOSS_LIMIT + SWEEP_TICKS;

liveness "no packet stays open behind an accepted one"
  !exists i: Slot do exists j: Slot do
    i < j & j < sent
    & !packets[i].exempt & !packets[i].accepted & !packets[i].lost
    & !packets[j].exempt & packets[j].accepted
  end end;
