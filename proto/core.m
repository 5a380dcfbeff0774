-- Link protocol, core side

const
  PORTS: 2;
  RING: 4;
  RING_ENTRIES: 3;
  ORDER_DEPTH: 3;
  OUT_DEPTH: 1;
  OUT_WINDOW: 1;
  COMMITS: 2;
  PORT0_RECORDS: 2;
  PORT1_RECORDS: 0;

  -- Proving the liveness property takes far longer than the search with two
  -- busy ports, so that size is run for its assertions alone.
  CHECK_LIVENESS: true;

  -- Rule switches. Setting one to false brings back the rule as first
  -- written, which the model showed to be wrong.
  FLIP_AFTER_VERDICT: true;
  OVERSIZE_PORT_QUERY: true;

type
  port_t: 0..PORTS - 1;
  engine_t: 0..1;
  bank_t: 0..1;
  query_t: 0..COMMITS;
  seq_t: 0..3;
  units_t: 0..RING;
  entry_index_t: 0..RING_ENTRIES - 1;
  credit_t: 0..OUT_WINDOW + 1;

  stage_t: enum { writing, ready, parsing, judged, taken };
  verdict_t: enum { reject, accept, oversize, aborted };
  outcome_t: enum { pending, delivered, rejected, lost };
  frame_kind_t: enum { whole, fragment, notice };
  host_state_t: enum { between, inside, closing };

  entry_t: record
    mark: boolean;
    seq: seq_t;
    units: units_t;
    written: units_t;
    complete: boolean;
    stage: stage_t;
    verdict: verdict_t;
    bank: bank_t;
    query: query_t;
  end;

  ring_t: record
    entries: array [entry_index_t] of entry_t;
    size: 0..RING_ENTRIES;
    bank: bank_t;
    query: query_t;
  end;

  order_t: record
    notice: boolean;
    engine: engine_t;
    seq: seq_t;
  end;

  job_t: record
    valid: boolean;
    kind: frame_kind_t;
    engine: engine_t;
    seq: seq_t;
  end;

  frame_t: record
    port: port_t;
    kind: frame_kind_t;
    seq: seq_t;
    query: query_t;
    last: boolean;
    empty: boolean;
  end;

var
  -- query tables and commit
  commit_bank: bank_t;
  commit_query: query_t;
  bank_query: array [bank_t] of query_t;
  commits: 0..COMMITS;
  shadow_loaded: boolean;

  -- dispatchers
  next_seq: array [port_t] of seq_t;
  open_record: array [port_t] of boolean;
  open_engine: array [port_t] of engine_t;
  mark_due: array [port_t] of boolean;
  port_query: array [port_t] of query_t;

  -- engine rings
  ring: array [port_t] of array [engine_t] of ring_t;

  -- order FIFOs and jobs
  order: array [port_t] of array [0..ORDER_DEPTH - 1] of order_t;
  order_size: array [port_t] of 0..ORDER_DEPTH;
  job: array [port_t] of job_t;

  -- output FIFO and transmitter
  out: array [0..OUT_DEPTH - 1] of frame_t;
  out_size: 0..OUT_DEPTH;
  on_wire: boolean;
  ended: boolean;

  -- output credit from the oldest frame not yet freed
  card_credit_valid: boolean;
  card_credit: credit_t;
  host_credit: credit_t;
  host_has_head: boolean;

  -- host
  host_seq: array [port_t] of seq_t;
  host_started: array [port_t] of boolean;
  host_state: array [port_t] of host_state_t;
  host_query: array [port_t] of query_t;
  outcome: array [port_t] of array [seq_t] of outcome_t;


function records(p: port_t): seq_t;
begin
  if p = 0 then
    return PORT0_RECORDS;
  else
    return PORT1_RECORDS;
  end;
end;

function ring_units(p: port_t; e: engine_t): units_t;
var n: 0..RING * RING_ENTRIES;
begin
  n := 0;
  for i: entry_index_t do
    if i < ring[p][e].size & !ring[p][e].entries[i].mark then
      n := n + ring[p][e].entries[i].units;
    end;
  end;
  return n;
end;

function pending_switch(): boolean;
begin
  return exists p: port_t do exists e: engine_t do
    ring[p][e].bank != commit_bank end end;
end;

procedure mark_outcome(p: port_t; s: seq_t; value: outcome_t);
begin
  assert s < records(p) "sequence number out of range";
  assert outcome[p][s] = pending "record delivered or named twice";
  outcome[p][s] := value;
end;

procedure push_entry(p: port_t; e: engine_t; entry: entry_t);
begin
  assert ring[p][e].size < RING_ENTRIES "ring entry overrun";
  ring[p][e].entries[ring[p][e].size] := entry;
  ring[p][e].size := ring[p][e].size + 1;
end;

procedure remove_entry(p: port_t; e: engine_t; index: entry_index_t);
begin
  for i: entry_index_t do
    if i >= index & i < RING_ENTRIES - 1 then
      ring[p][e].entries[i] := ring[p][e].entries[i + 1];
    end;
  end;
  undefine ring[p][e].entries[RING_ENTRIES - 1];
  ring[p][e].size := ring[p][e].size - 1;
end;

procedure push_order(p: port_t; item: order_t);
begin
  assert order_size[p] < ORDER_DEPTH "order FIFO overrun";
  order[p][order_size[p]] := item;
  order_size[p] := order_size[p] + 1;
end;

procedure pop_order(p: port_t);
begin
  for i: 0..ORDER_DEPTH - 2 do
    order[p][i] := order[p][i + 1];
  end;
  undefine order[p][ORDER_DEPTH - 1];
  order_size[p] := order_size[p] - 1;
end;

procedure push_frame(f: frame_t);
begin
  assert out_size < OUT_DEPTH "output FIFO overrun";
  out[out_size] := f;
  out_size := out_size + 1;
end;

-- Oldest record that the collector has not taken, or has taken
function oldest(p: port_t; e: engine_t; want_taken: boolean): 0..RING_ENTRIES;
begin
  for i: entry_index_t do
    if i < ring[p][e].size & !ring[p][e].entries[i].mark
       & (ring[p][e].entries[i].stage = taken) = want_taken then
      return i;
    end;
  end;
  return RING_ENTRIES;
end;

-- The host checks every entry against port order, the query ID order and
-- the fragments of an open oversize record. An empty last fragment closes an
-- aborted oversize record, and its notice follows with the same number.
procedure host_receives(f: frame_t);
var p: port_t;
begin
  p := f.port;

  switch host_state[p]
  case inside:
    assert f.kind = fragment & f.seq = host_seq[p]
      "entry of the port inside an oversize record";
  case closing:
    assert f.kind = notice & f.seq = host_seq[p]
      "aborted oversize record not followed by its notice";
  case between:
    if host_started[p] then
      assert f.seq > host_seq[p] "port order broken";
    end;
  end;

  if f.kind != notice then
    if !isundefined(host_query[p]) then
      assert f.query >= host_query[p] "query ID went backwards on a port";
    end;
    host_query[p] := f.query;
  end;

  switch f.kind
  case notice:
    mark_outcome(p, f.seq, lost);
    host_state[p] := between;
  case whole:
    mark_outcome(p, f.seq, delivered);
  case fragment:
    if !f.last then
      host_state[p] := inside;
    elsif f.empty then
      host_state[p] := closing;
    else
      mark_outcome(p, f.seq, delivered);
      host_state[p] := between;
    end;
  end;

  host_seq[p] := f.seq;
  host_started[p] := true;
end;

-- Next record the parser may take, stopping at a mark and at a record in parse
function parse_candidate(p: port_t; e: engine_t): 0..RING_ENTRIES;
begin
  for i: entry_index_t do
    if i < ring[p][e].size then
      if ring[p][e].entries[i].mark then
        return RING_ENTRIES;
      elsif ring[p][e].entries[i].stage = ready then
        return i;
      elsif ring[p][e].entries[i].stage = parsing | ring[p][e].entries[i].stage = writing then
        return RING_ENTRIES;
      end;
    end;
  end;
  return RING_ENTRIES;
end;

-- Oldest mark, once the records ahead of it are taken or judged
function reachable_mark(p: port_t; e: engine_t): 0..RING_ENTRIES;
begin
  for i: entry_index_t do
    if i < ring[p][e].size then
      if ring[p][e].entries[i].mark then
        return i;
      elsif ring[p][e].entries[i].stage = ready | ring[p][e].entries[i].stage = writing
            | (ring[p][e].entries[i].stage = parsing & FLIP_AFTER_VERDICT) then
        return RING_ENTRIES;
      end;
    end;
  end;
  return RING_ENTRIES;
end;

function parsing_index(p: port_t; e: engine_t): 0..RING_ENTRIES;
begin
  for i: entry_index_t do
    if i < ring[p][e].size & !ring[p][e].entries[i].mark
       & ring[p][e].entries[i].stage = parsing then
      return i;
    end;
  end;
  return RING_ENTRIES;
end;


startstate
begin
  commit_bank := 0;
  commit_query := 0;
  bank_query[0] := 0;
  bank_query[1] := 0;
  commits := 0;
  shadow_loaded := false;

  for p: port_t do
    next_seq[p] := 0;
    open_record[p] := false;
    undefine open_engine[p];
    mark_due[p] := false;
    port_query[p] := 0;

    for e: engine_t do
      for i: entry_index_t do
        undefine ring[p][e].entries[i];
      end;
      ring[p][e].size := 0;
      ring[p][e].bank := 0;
      ring[p][e].query := 0;
    end;

    for i: 0..ORDER_DEPTH - 1 do
      undefine order[p][i];
    end;
    order_size[p] := 0;
    job[p].valid := false;
    undefine job[p].kind;
    undefine job[p].engine;
    undefine job[p].seq;

    host_started[p] := false;
    undefine host_seq[p];
    host_state[p] := between;
    undefine host_query[p];
    for s: seq_t do
      outcome[p][s] := pending;
    end;
  end;

  for i: 0..OUT_DEPTH - 1 do
    undefine out[i];
  end;
  out_size := 0;
  on_wire := false;
  ended := false;
  card_credit_valid := true;
  card_credit := OUT_WINDOW;
  host_credit := OUT_WINDOW;
  host_has_head := false;
end;


-- Host query load and commit

rule "host loads shadow tables"
  !pending_switch() & !shadow_loaded & commits < COMMITS
==>
begin
  bank_query[1 - commit_bank] := commits + 1;
  shadow_loaded := true;
end;

rule "host commits"
  !pending_switch() & shadow_loaded
==>
begin
  commit_bank := 1 - commit_bank;
  commit_query := commits + 1;
  commits := commits + 1;
  shadow_loaded := false;
  for p: port_t do
    mark_due[p] := true;
  end;
end;


-- Dispatchers

ruleset p: port_t do

  rule "dispatcher writes epoch marks"
    !open_record[p] & mark_due[p]
    & ring[p][0].size < RING_ENTRIES & ring[p][1].size < RING_ENTRIES
  ==>
  var m: entry_t;
  begin
    undefine m;
    m.mark := true;
    m.query := commit_query;
    push_entry(p, 0, m);
    push_entry(p, 1, m);
    port_query[p] := commit_query;
    mark_due[p] := false;
  end;

  ruleset e: engine_t do
    rule "dispatcher starts a record"
      !open_record[p] & !mark_due[p] & next_seq[p] < records(p)
      & ring[p][e].size < RING_ENTRIES & ring_units(p, e) < RING
      & order_size[p] < ORDER_DEPTH
    ==>
    var
      r: entry_t;
      item: order_t;
    begin
      undefine r;
      r.mark := false;
      r.seq := next_seq[p];
      r.units := 1;
      r.written := 1;
      r.complete := false;
      r.stage := writing;

      -- The tag of an oversize record needs a query ID before any parser
      -- sees the record.
      if OVERSIZE_PORT_QUERY then
        r.query := port_query[p];
      else
        r.query := ring[p][e].query;
      end;
      push_entry(p, e, r);

      undefine item;
      item.notice := false;
      item.engine := e;
      push_order(p, item);

      open_record[p] := true;
      open_engine[p] := e;
      next_seq[p] := next_seq[p] + 1;
    end;
  end;

  rule "dispatcher writes a unit"
    open_record[p] & ring_units(p, open_engine[p]) < RING
  ==>
  var
    e: engine_t;
    i: 0..RING_ENTRIES;
  begin
    e := open_engine[p];
    i := ring[p][e].size - 1;
    ring[p][e].entries[i].units := ring[p][e].entries[i].units + 1;
    ring[p][e].entries[i].written := ring[p][e].entries[i].written + 1;

    -- The third unit passes 8 KB.
    if ring[p][e].entries[i].written = 3 then
      ring[p][e].entries[i].stage := judged;
      ring[p][e].entries[i].verdict := oversize;
    end;
    if ring[p][e].entries[i].written = RING then
      ring[p][e].entries[i].complete := true;
      open_record[p] := false;
      undefine open_engine[p];
    end;
  end;

  rule "dispatcher ends a record"
    open_record[p]
  ==>
  var
    e: engine_t;
    i: 0..RING_ENTRIES;
  begin
    e := open_engine[p];
    i := ring[p][e].size - 1;
    ring[p][e].entries[i].complete := true;
    if ring[p][e].entries[i].stage = writing then
      ring[p][e].entries[i].stage := ready;
    end;
    open_record[p] := false;
    undefine open_engine[p];
  end;

  rule "dispatcher aborts the record in flight"
    open_record[p]
  ==>
  var
    e: engine_t;
    i: 0..RING_ENTRIES;
  begin
    e := open_engine[p];
    i := ring[p][e].size - 1;
    ring[p][e].entries[i].complete := true;
    if ring[p][e].entries[i].stage = writing then
      ring[p][e].entries[i].stage := judged;
      ring[p][e].entries[i].verdict := aborted;
    end;
    if ring[p][e].entries[i].verdict = oversize then
      ring[p][e].entries[i].verdict := aborted;
    end;
    open_record[p] := false;
    undefine open_engine[p];
  end;

  rule "dispatcher names a record lost in a gap"
    !open_record[p] & !mark_due[p] & next_seq[p] < records(p)
    & order_size[p] < ORDER_DEPTH
  ==>
  var item: order_t;
  begin
    undefine item;
    item.notice := true;
    item.seq := next_seq[p];
    push_order(p, item);
    next_seq[p] := next_seq[p] + 1;
  end;


  -- Engines

  ruleset e: engine_t do

    rule "parser starts a record"
      parse_candidate(p, e) < RING_ENTRIES
    ==>
    var i: entry_index_t;
    begin
      i := parse_candidate(p, e);
      assert ring[p][e].query = bank_query[ring[p][e].bank]
        "engine query ID does not match its bank";
      ring[p][e].entries[i].stage := parsing;
      ring[p][e].entries[i].bank := ring[p][e].bank;
      ring[p][e].entries[i].query := ring[p][e].query;
    end;

    ruleset passes: boolean do
      rule "parser gives a verdict"
        parsing_index(p, e) < RING_ENTRIES
      ==>
      var i: entry_index_t;
      begin
        i := parsing_index(p, e);
        assert bank_query[ring[p][e].entries[i].bank] = ring[p][e].entries[i].query
          "record evaluated under two queries";
        ring[p][e].entries[i].stage := judged;
        if passes then
          ring[p][e].entries[i].verdict := accept;
        else
          ring[p][e].entries[i].verdict := reject;
        end;
      end;
    end;

    rule "engine reaches epoch mark"
      reachable_mark(p, e) < RING_ENTRIES
    ==>
    var i: entry_index_t;
    begin
      i := reachable_mark(p, e);
      ring[p][e].bank := commit_bank;
      ring[p][e].query := ring[p][e].entries[i].query;
      remove_entry(p, e, i);
    end;
  end;


  -- Verdict collector

  rule "collector takes the next entry"
    order_size[p] > 0 & !job[p].valid
    & (order[p][0].notice
       | (oldest(p, order[p][0].engine, false) < RING_ENTRIES
          & ring[p][order[p][0].engine].entries[oldest(p, order[p][0].engine, false)].stage = judged))
  ==>
  var
    e: engine_t;
    i: 0..RING_ENTRIES;
  begin
    if order[p][0].notice then
      job[p].valid := true;
      job[p].kind := notice;
      undefine job[p].engine;
      job[p].seq := order[p][0].seq;
    else
      e := order[p][0].engine;
      i := oldest(p, e, false);
      switch ring[p][e].entries[i].verdict
      case reject:
        mark_outcome(p, ring[p][e].entries[i].seq, rejected);
        remove_entry(p, e, i);
      case accept:
        ring[p][e].entries[i].stage := taken;
        job[p].valid := true;
        job[p].kind := whole;
        job[p].engine := e;
        job[p].seq := ring[p][e].entries[i].seq;
      case oversize:
        ring[p][e].entries[i].stage := taken;
        job[p].valid := true;
        job[p].kind := fragment;
        job[p].engine := e;
        job[p].seq := ring[p][e].entries[i].seq;
      case aborted:
        job[p].valid := true;
        job[p].kind := notice;
        undefine job[p].engine;
        job[p].seq := ring[p][e].entries[i].seq;
        remove_entry(p, e, i);
      end;
    end;
    pop_order(p);
  end;


  -- Merger

  rule "merger copies out a chunk"
    job[p].valid & out_size < OUT_DEPTH
    & (job[p].kind != fragment
       | ring[p][job[p].engine].entries[oldest(p, job[p].engine, true)].complete
       | ring[p][job[p].engine].entries[oldest(p, job[p].engine, true)].units >= 2)
  ==>
  var
    f: frame_t;
    e: engine_t;
    i: 0..RING_ENTRIES;
  begin
    f.port := p;
    f.kind := job[p].kind;
    f.seq := job[p].seq;
    f.last := true;
    f.empty := false;

    if job[p].kind = notice then
      undefine f.query;
      undefine f.last;
      undefine f.empty;
      push_frame(f);
      job[p].valid := false;
      undefine job[p].kind;
      undefine job[p].seq;
    else
      e := job[p].engine;
      i := oldest(p, e, true);
      assert ring[p][e].entries[i].seq = job[p].seq "copy-out from the wrong record";
      f.query := ring[p][e].entries[i].query;

      if job[p].kind = whole then
        undefine f.last;
        undefine f.empty;
        push_frame(f);
        job[p].valid := false;
        undefine job[p].kind;
        undefine job[p].engine;
        undefine job[p].seq;
        remove_entry(p, e, i);

      -- Hold back the newest chunk until more bytes or the record end arrive,
      -- so an empty last fragment always means an aborted record.
      elsif (!ring[p][e].entries[i].complete & ring[p][e].entries[i].units >= 2)
            | (ring[p][e].entries[i].verdict = aborted & ring[p][e].entries[i].units > 0) then
        f.last := false;
        ring[p][e].entries[i].units := ring[p][e].entries[i].units - 1;
        push_frame(f);

      else
        f.empty := ring[p][e].entries[i].units = 0;
        assert f.empty = (ring[p][e].entries[i].verdict = aborted)
          "oversize record ends with an empty fragment";
        push_frame(f);

        -- An aborted oversize record leaves a notice behind its empty last fragment.
        if ring[p][e].entries[i].verdict = aborted then
          job[p].kind := notice;
          undefine job[p].engine;
        else
          job[p].valid := false;
          undefine job[p].kind;
          undefine job[p].engine;
          undefine job[p].seq;
        end;
        remove_entry(p, e, i);
      end;
    end;
  end;
end;


-- Transmitter and host credit

rule "transmitter starts a frame"
  out_size > 0 & !on_wire & card_credit_valid & card_credit > 0
==>
begin
  assert host_credit > 0 "frame sent beyond the host credit";
  on_wire := true;
end;

-- A transmit reset after the end of a frame and before its descriptor is
-- freed sends the frame again, and the host drops the copy by its number.
rule "frame ends on the wire"
  on_wire & !ended
==>
begin
  if !host_has_head then
    host_receives(out[0]);
    host_has_head := true;
  end;
  ended := true;
end;

rule "transmitter frees the frame"
  ended
==>
begin
  for i: 0..OUT_DEPTH - 1 do
    if i < OUT_DEPTH - 1 then
      out[i] := out[i + 1];
    end;
  end;
  undefine out[OUT_DEPTH - 1];
  out_size := out_size - 1;
  card_credit := card_credit - 1;
  host_credit := host_credit - 1;
  host_has_head := false;
  on_wire := false;
  ended := false;
end;

rule "transmit reset"
  on_wire
==>
begin
  on_wire := false;
  ended := false;
  card_credit_valid := false;
  undefine card_credit;
end;

rule "host grants a frame of credit"
  host_credit < OUT_WINDOW + (host_has_head ? 1 : 0)
==>
begin
  host_credit := host_credit + 1;
end;

rule "host credit message arrives"
  !card_credit_valid | card_credit != host_credit
==>
begin
  card_credit := host_credit;
  card_credit_valid := true;
end;


-- Properties

liveness "every record delivered or named and the switch complete"
  !CHECK_LIVENESS
  | commits = COMMITS & !pending_switch()
  & forall p: port_t do !mark_due[p] end
  & forall p: port_t do forall s: seq_t do
      s >= records(p) | outcome[p][s] != pending end end;
