-- Link protocol, storage port side

const
  WINDOW: 2;
  RECORDS: 3;
  FRAMES: 6;
  DEPTH: 3;
  LINK_SLOTS: 2;
  FAULTS: 3;

  -- Rule switches. Setting one to false brings back the rule as first
  -- written, which the model showed to be wrong.
  IDLE_SYNC: true;
  RESET_IS_GAP: true;
  GAP_CREDIT_RESYNC: true;
  GAP_FLAG: true;
  SYNC_KEEPS_DROPPING: true;

type
  count_t: 0..FRAMES;
  limit_t: 0..FRAMES + WINDOW;
  record_t: 0..RECORDS;
  starts_t: 0..2;
  outcome_t: enum { pending, delivered, lost, dropped };
  descriptor_kind_t: enum { data, resync, marker };

  frame_t: record
    sync: boolean;
    count: count_t;
    first: record_t;
    cont: boolean;
    starts: starts_t;
    open: boolean;
  end;

  descriptor_t: record
    kind: descriptor_kind_t;
    gap: boolean;
    first: record_t;
    cont: boolean;
    starts: starts_t;
    open: boolean;
  end;

var
  -- storage sender
  sent_records: record_t;
  sender_open: boolean;
  sent_frames: count_t;
  sender_limit: limit_t;

  -- lanes
  link: array [0..LINK_SLOTS - 1] of frame_t;
  link_size: 0..LINK_SLOTS;
  faults: 0..FAULTS;

  -- credit stream
  message_valid: boolean;
  message: limit_t;

  -- receive side (clk_rx)
  expect_valid: boolean;
  expect_count: count_t;
  expect_record: record_t;
  gap_pending: boolean;

  -- credit account
  account_valid: boolean;
  account_count: count_t;
  frozen_valid: boolean;
  frozen_limit: limit_t;

  -- receive FIFO descriptors
  fifo: array [0..DEPTH - 1] of descriptor_t;
  fifo_size: 0..DEPTH;
  latch_valid: boolean;
  latch_position: 0..DEPTH;

  -- dispatcher (clk_core)
  synced: boolean;
  next_record: record_t;
  in_flight: boolean;
  dropping: boolean;

  outcome: array [0..RECORDS - 1] of outcome_t;


function occupancy(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH - 1 do
    if i < fifo_size & fifo[i].kind = data then
      n := n + 1;
    end;
  end;
  return n;
end;

function card_limit(): limit_t;
begin
  return account_count + WINDOW - occupancy();
end;

procedure mark(r: record_t; value: outcome_t);
begin
  assert r < RECORDS "record number out of range";
  assert outcome[r] = pending "record delivered or named twice";
  outcome[r] := value;
end;

procedure name_lost(first: record_t; last: record_t);
begin
  for r: 0..RECORDS - 1 do
    if r >= first & r <= last then
      mark(r, lost);
    end;
  end;
end;

procedure clear_link();
begin
  for i: 0..LINK_SLOTS - 1 do
    undefine link[i];
  end;
  link_size := 0;
end;

procedure pop_link();
begin
  for i: 0..LINK_SLOTS - 2 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_SLOTS - 1];
  link_size := link_size - 1;
end;

procedure push_descriptor(d: descriptor_t);
begin
  assert fifo_size < DEPTH "descriptor FIFO overrun";
  fifo[fifo_size] := d;
  fifo_size := fifo_size + 1;
end;

procedure pop_descriptor();
begin
  for i: 0..DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[DEPTH - 1];
  fifo_size := fifo_size - 1;
  if latch_valid then
    latch_position := latch_position - 1;
  end;
end;

procedure push_marker();
var d: descriptor_t;
begin
  undefine d;
  d.kind := marker;
  push_descriptor(d);
end;

procedure note_gap();
begin
  if GAP_FLAG then
    gap_pending := true;
  else
    push_marker();
  end;
end;

procedure freeze_account();
begin
  if account_valid then
    frozen_limit := card_limit();
    frozen_valid := true;
  end;
  account_valid := false;
  undefine account_count;
end;

procedure reset_receiver();
begin
  expect_valid := false;
  undefine expect_count;
  undefine expect_record;
  gap_pending := false;
end;

-- A gap closes the record in flight and names every record that started
-- before the new header. After a core reset nothing can be named, and the
-- records older than the header leave the check as dropped.
procedure resynchronize(first: record_t);
begin
  if in_flight then
    name_lost(next_record - 1, next_record - 1);
  end;

  if synced then
    assert first >= next_record "record count went backwards";
    if first > next_record then
      name_lost(next_record, first - 1);
    end;
  else
    for r: 0..RECORDS - 1 do
      if r < first & outcome[r] = pending then
        mark(r, dropped);
      end;
    end;
  end;

  next_record := first;
  synced := true;
  in_flight := false;
  dropping := false;
end;


startstate
begin
  sent_records := 0;
  sender_open := false;
  sent_frames := 0;
  sender_limit := WINDOW;

  clear_link();
  faults := 0;
  message_valid := false;
  undefine message;

  expect_valid := true;
  expect_count := 0;
  expect_record := 0;
  gap_pending := false;

  account_valid := true;
  account_count := 0;
  frozen_valid := false;
  undefine frozen_limit;

  for i: 0..DEPTH - 1 do
    undefine fifo[i];
  end;
  fifo_size := 0;
  latch_valid := false;
  undefine latch_position;

  synced := true;
  next_record := 0;
  in_flight := false;
  dropping := false;

  for r: 0..RECORDS - 1 do
    outcome[r] := pending;
  end;
end;


-- Storage sender

ruleset starts: starts_t; open: boolean do
  rule "sender data frame"
    link_size < LINK_SLOTS
    & sent_frames < FRAMES
    & sent_frames + 1 <= sender_limit
    & sent_records + starts <= RECORDS
    & (sender_open | starts > 0)
    & (starts > 0 | !open)
  ==>
  begin
    link[link_size].sync := false;
    link[link_size].count := sent_frames;
    link[link_size].first := sent_records;
    link[link_size].cont := sender_open;
    link[link_size].starts := starts;
    link[link_size].open := open;
    link_size := link_size + 1;

    sent_records := sent_records + starts;
    sender_open := open;
    sent_frames := sent_frames + 1;
  end;
end;

rule "sender sync frame"
  link_size < LINK_SLOTS
  & (IDLE_SYNC | sent_records < RECORDS | sender_open)
  & !(sent_frames < FRAMES & sent_frames + 1 <= sender_limit
      & (sent_records < RECORDS | sender_open))
==>
begin
  link[link_size].sync := true;
  link[link_size].count := sent_frames;
  link[link_size].first := sent_records;
  link_size := link_size + 1;
end;

rule "sender takes credit message"
  message_valid
==>
begin
  assert message >= sender_limit "credit limit went backwards";
  sender_limit := message;
  message_valid := false;
  undefine message;
end;


-- Lanes

rule "frame arrives"
  link_size > 0
==>
var
  f: frame_t;
  gap: boolean;
  d: descriptor_t;
begin
  f := link[0];
  pop_link();

  gap := !expect_valid | f.count != expect_count | f.first != expect_record;
  if gap & (expect_valid | RESET_IS_GAP) then
    note_gap();
  end;
  if gap & (GAP_CREDIT_RESYNC | !account_valid) then
    account_valid := true;
    account_count := f.count;
    frozen_valid := false;
    undefine frozen_limit;
  end;
  expect_valid := true;
  expect_count := f.count;
  expect_record := f.first;

  if f.sync then
    if gap_pending & fifo_size = 0 then
      d.kind := resync;
      d.gap := true;
      d.first := f.first;
      undefine d.cont;
      undefine d.starts;
      undefine d.open;
      push_descriptor(d);
      gap_pending := false;
    end;
  else
    assert occupancy() < WINDOW "receive FIFO overrun";
    d.kind := data;
    d.gap := gap_pending;
    d.first := f.first;
    d.cont := f.cont;
    d.starts := f.starts;
    d.open := f.open;
    push_descriptor(d);
    gap_pending := false;

    expect_count := f.count + 1;
    expect_record := f.first + f.starts;
    if account_valid then
      account_count := account_count + 1;
    end;
  end;
end;

rule "frame fails its check"
  link_size > 0 & faults < FAULTS
==>
begin
  pop_link();
  note_gap();
  faults := faults + 1;
end;

rule "frame vanishes with its start symbol"
  link_size > 0 & faults < FAULTS
==>
begin
  pop_link();
  faults := faults + 1;
end;


-- Credit stream

rule "card sends credit message"
  (account_valid | frozen_valid)
  & !(message_valid & account_valid & message = card_limit())
  & !(message_valid & !account_valid & message = frozen_limit)
==>
begin
  if account_valid then
    message := card_limit();
  else
    message := frozen_limit;
  end;
  message_valid := true;
end;

rule "credit message lost"
  message_valid
==>
begin
  message_valid := false;
  undefine message;
end;


-- Port down and core reset

rule "port goes down"
  faults < FAULTS
==>
begin
  clear_link();
  reset_receiver();
  freeze_account();
  latch_valid := true;
  latch_position := fifo_size;
  faults := faults + 1;
end;

rule "core reset"
  faults < FAULTS
==>
begin
  clear_link();
  reset_receiver();
  account_valid := false;
  undefine account_count;
  frozen_valid := false;
  undefine frozen_limit;

  for i: 0..DEPTH - 1 do
    undefine fifo[i];
  end;
  fifo_size := 0;
  latch_valid := false;
  undefine latch_position;

  synced := false;
  in_flight := false;
  dropping := false;
  faults := faults + 1;
end;


-- Dispatcher

rule "dispatcher reaches latched pointer"
  latch_valid & latch_position = 0
==>
begin
  if in_flight then
    name_lost(next_record - 1, next_record - 1);
    in_flight := false;
  end;
  dropping := true;
  latch_valid := false;
  undefine latch_position;
end;

rule "dispatcher takes descriptor"
  fifo_size > 0 & !(latch_valid & latch_position = 0)
==>
var
  d: descriptor_t;
  r: record_t;
begin
  d := fifo[0];
  pop_descriptor();

  if d.kind = marker then
    if in_flight then
      name_lost(next_record - 1, next_record - 1);
      in_flight := false;
    end;
    dropping := true;

  elsif d.gap | dropping | !synced then
    resynchronize(d.first);

    -- A sync header carries no payload, so the tail of record first - 1 can
    -- still open the next data frame. Keep dropping up to its first record start.
    if d.kind = resync & SYNC_KEEPS_DROPPING then
      dropping := true;
    end;
  else
    assert d.first = next_record "frame header and record numbering disagree";
    if d.cont then
      assert in_flight "continuation bytes without an open record";
      mark(next_record - 1, delivered);
      in_flight := false;
    else
      assert !in_flight "open record lost its tail";
    end;
  end;

  if d.kind = data then
    for i: 0..1 do
      if i < d.starts then
        r := d.first + i;
        if i = d.starts - 1 & d.open then
          in_flight := true;
        else
          mark(r, delivered);
        end;
      end;
    end;
    next_record := d.first + d.starts;
  end;
end;


-- Properties

liveness "every record delivered or named"
  sent_records = RECORDS & !sender_open
  & fifo_size = 0
  & forall r: 0..RECORDS - 1 do outcome[r] != pending end;
