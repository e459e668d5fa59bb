const
  SEQ_COUNT: 16;               -- four-bit numbers, so they wrap
  SEQ_HALF: 8;
  LINES: 2;
  TABLE_DEPTH: 3;
  STOP_ID: 0;
  STOPS: 2;                    -- rotation of the arbiter
  WINDOW_CYCLES: 2;
  PARK_BOUND: 2;               -- (STOPS - 1) * WINDOW_CYCLES

  -- Throughput run: every input at full rate, acknowledges at most
  -- AGENT_QUEUE_DEPTH edges after the link transfer.
  THROUGHPUT: false;
  AGENT_QUEUE_DEPTH: 2;

type
  Seq: 0..SEQ_COUNT-1;
  Line: 0..LINES-1;
  Count: 0..TABLE_DEPTH;
  Index: 0..TABLE_DEPTH-1;
  Counter: 0..STOPS*WINDOW_CYCLES-1;
  Age: 0..AGENT_QUEUE_DEPTH;
  Stage: enum { WAITING, LINKED, DELIVERED };

  Flit: record
    valid: boolean;
    token: boolean;
    seq: Seq;                  -- number, or the stamp of a token
    line: Line;
    fresh: boolean;            -- not yet written to the table
    may_match: boolean;        -- an older same-line entry was open at ring entry
  end;

  Entry: record
    seq: Seq;
    line: Line;
    match: boolean;
    stage: Stage;
  end;

  Held: record
    seq: Seq;
    line: Line;
    age: Age;
  end;

  Offer: 0..3;                 -- none, invalidation of line 0 or 1, token
  Answer: 0..2;                -- none, oldest held, duplicate of the last one

var
  -- STOP
  stop: Flit;
  skid: Flit;
  park_valid: boolean;
  park_stamp: Seq;
  count: Count;
  entry: array [Index] of Entry;
  ack_valid: boolean;
  ack_seq: Seq;
  counter: Counter;
  keep: boolean;

  -- ENVIRONMENT
  upstream: Flit;
  next_in: Seq;
  next_out: Seq;
  next_delivery: Seq;
  held_count: Count;
  held: array [Index] of Held;
  ack_wrong: boolean;
  wait: 0..PARK_BOUND;


function AtOrBefore(a: Seq; b: Seq): boolean;
begin
  return (b + SEQ_COUNT - a) % SEQ_COUNT < SEQ_HALF;
end;

function Next(a: Seq): Seq;
begin
  return (a + 1) % SEQ_COUNT;
end;

function Previous(a: Seq): Seq;
begin
  return (a + SEQ_COUNT - 1) % SEQ_COUNT;
end;

function MustPark(stamp: Seq): boolean;
begin
  return count > 0 & AtOrBefore(entry[0].seq, stamp);
end;

procedure ClearFlit(var f: Flit);
begin
  undefine f;
  f.valid := false;
end;

function TokenInStop(): boolean;
begin
  return stop.valid & stop.token | skid.valid & skid.token | park_valid;
end;

-- Invalidations may run at most half the number space ahead of a live stamp.
function StampAllows(n: Seq): boolean;
begin
  return (!stop.valid | !stop.token | (n + SEQ_COUNT - stop.seq) % SEQ_COUNT < SEQ_HALF)
       & (!skid.valid | !skid.token | (n + SEQ_COUNT - skid.seq) % SEQ_COUNT < SEQ_HALF)
       & (!upstream.valid | !upstream.token | (n + SEQ_COUNT - upstream.seq) % SEQ_COUNT < SEQ_HALF)
       & (!park_valid | (n + SEQ_COUNT - park_stamp) % SEQ_COUNT < SEQ_HALF);
end;

-- Every check is invariant under a common shift of the numbers, so they are
-- kept relative to the next number expected downstream. This removes the
-- absolute offset from the state and still covers every distance across the wrap.
function Shifted(a: Seq; base: Seq): Seq;
begin
  return (a + SEQ_COUNT - base) % SEQ_COUNT;
end;

procedure Rebase(base: Seq);
begin
  if stop.valid then
    stop.seq := Shifted(stop.seq, base);
  end;
  if skid.valid then
    skid.seq := Shifted(skid.seq, base);
  end;
  if upstream.valid then
    upstream.seq := Shifted(upstream.seq, base);
  end;
  if park_valid then
    park_stamp := Shifted(park_stamp, base);
  end;
  for e: Index do
    if e < count then
      entry[e].seq := Shifted(entry[e].seq, base);
    end;
  end;
  for h: Index do
    if h < held_count then
      held[h].seq := Shifted(held[h].seq, base);
    end;
  end;
  if ack_valid then
    ack_seq := Shifted(ack_seq, base);
  end;
  next_in := Shifted(next_in, base);
  next_delivery := Shifted(next_delivery, base);
  next_out := 0;
end;

-- An older invalidation of the line is open if its acknowledge has not been sampled yet.
function LineOpen(l: Line): boolean;
begin
  if stop.valid & !stop.token & stop.line = l then
    return true;
  end;
  for e: Index do
    if e < count & entry[e].line = l & !(ack_valid & ack_seq = entry[e].seq) then
      return true;
    end;
  end;
  return false;
end;


-- ONE CLOCK EDGE

ruleset offer: Offer; ready: boolean; agent_ready: boolean; answer: Answer do
  rule "clock"
    !THROUGHPUT
    | (offer = 1 | offer = 2) & ready & agent_ready & answer != 2
      & (held_count = 0 | held[0].age + 1 < AGENT_QUEUE_DEPTH | answer = 1)
  ==>
  var
    must_park: boolean;
    out_take: boolean;
    stop_free: boolean;
    in_take: boolean;
    releasable: boolean;
    priority: boolean;
    park_go: boolean;
    write: boolean;
    space: boolean;
    linked: 0..TABLE_DEPTH;
    waiting: 0..TABLE_DEPTH;
    link_take: boolean;
    link_free: boolean;
    retire: boolean;
    new_entry: Entry;
    incoming: Flit;
    number: Seq;
    answered: boolean;
    at_transfer: boolean;
    first_open: Seq;
  begin
    -- CYCLE VALUES
    must_park := stop.valid & stop.token & MustPark(stop.seq);
    out_take := stop.valid & !must_park & ready;
    stop_free := !stop.valid | out_take | must_park;
    in_take := upstream.valid & !skid.valid;
    releasable := park_valid & !MustPark(park_stamp);
    priority := counter / WINDOW_CYCLES = STOP_ID | keep;
    park_go := stop_free & releasable & (!skid.valid | priority);
    write := stop.valid & !stop.token & stop.fresh;
    space := count + (write ? 1 : 0) < TABLE_DEPTH;
    first_open := held_count > 0 ? held[0].seq : next_delivery;
    retire := ack_valid & count > 0 & entry[0].stage = DELIVERED & entry[0].seq = ack_seq;

    linked := TABLE_DEPTH;
    waiting := TABLE_DEPTH;
    for e: Index do
      if e < count & entry[e].stage = LINKED then
        linked := e;
      end;
      if e < count & entry[e].stage = WAITING & waiting = TABLE_DEPTH then
        waiting := e;
      end;
    end;
    link_take := linked < TABLE_DEPTH & agent_ready;
    link_free := linked = TABLE_DEPTH | link_take;

    if in_take then
      incoming := upstream;
      incoming.fresh := !upstream.token;
      if !upstream.token then
        incoming.may_match := LineOpen(upstream.line);
      end;
    end;

    -- DOWNSTREAM
    if out_take then
      if stop.token then
        assert forall e: Index do e >= count | !AtOrBefore(entry[e].seq, stop.seq) end
          "token leaves with an earlier entry outstanding";
        assert forall h: Index do h >= held_count | !AtOrBefore(held[h].seq, stop.seq) end
          "token leaves while the agent holds an earlier invalidation";
        assert AtOrBefore(stop.seq, Previous(next_out)) "token overtook an invalidation";
      else
        assert stop.seq = next_out "flit lost, repeated or out of order";
        next_out := Next(next_out);
      end;
    end;

    -- AGENT LINK
    if link_take then
      assert entry[linked].seq = next_delivery "delivery lost, repeated or out of order";
      for h: Index do
        if h < held_count & held[h].line = entry[linked].line & !(answer = 1 & h = 0) then
          assert entry[linked].match "match flag clear while the same line is held";
        end;
      end;
      entry[linked].stage := DELIVERED;
      next_delivery := Next(next_delivery);
    end;

    -- AGENT ACKNOWLEDGE
    answered := false;
    at_transfer := false;
    if answer = 1 & held_count > 0 then
      number := held[0].seq;
      for h: 0..TABLE_DEPTH-2 do
        held[h] := held[h + 1];
      end;
      undefine held[TABLE_DEPTH - 1];
      held_count := held_count - 1;
      answered := true;
    elsif answer = 1 & link_take then
      number := entry[linked].seq;
      answered := true;
      at_transfer := true;
    elsif answer = 2 then
      number := Previous(first_open);
      answered := true;
    end;
    if THROUGHPUT then
      for h: Index do
        if h < held_count then
          held[h].age := held[h].age + 1;
        end;
      end;
    end;
    if link_take & !at_transfer then
      held[held_count].seq := entry[linked].seq;
      held[held_count].line := entry[linked].line;
      held[held_count].age := 0;
      held_count := held_count + 1;
    end;

    -- ACKNOWLEDGE COMPARE
    if ack_valid then
      if retire then
        assert !ack_wrong "wrong acknowledge retires an entry";
      else
        assert ack_wrong "correct acknowledge refused";
      end;
    end;
    if answered then
      ack_valid := true;
      ack_seq := number;
      ack_wrong := answer = 2;
    else
      ack_valid := false;
      undefine ack_seq;
      undefine ack_wrong;
    end;

    -- TABLE
    if write then
      new_entry.seq := stop.seq;
      new_entry.line := stop.line;
      new_entry.match := exists e: Index do e < count & entry[e].line = stop.line end;
      new_entry.stage := WAITING;
      assert !new_entry.match | stop.may_match "match flag set with no open entry of the line";
    end;
    if link_free & waiting < TABLE_DEPTH then
      entry[waiting].stage := LINKED;
    elsif link_free & write then
      new_entry.stage := LINKED;
    end;
    if retire then
      for e: 0..TABLE_DEPTH-2 do
        entry[e] := entry[e + 1];
      end;
      undefine entry[TABLE_DEPTH - 1];
      count := count - 1;
    end;
    if write then
      assert count < TABLE_DEPTH "table overflow";
      entry[count] := new_entry;
      count := count + 1;
      stop.fresh := false;
    end;

    -- PARK REGISTER AND ARBITER
    if releasable & !park_go & ready then
      assert wait < PARK_BOUND "releasable token kept out too long";
      wait := wait + 1;
    end;
    if park_go then
      keep := false;
      wait := 0;
    elsif releasable & counter / WINDOW_CYCLES = STOP_ID then
      keep := true;
    end;
    if must_park then
      assert !park_valid "second token at the stop";
      park_valid := true;
      park_stamp := stop.seq;
    end;

    -- STOP REGISTER AND SKID
    if park_go then
      stop.valid := true;
      stop.token := true;
      stop.seq := park_stamp;
      undefine stop.line;
      stop.fresh := false;
      undefine stop.may_match;
      park_valid := false;
      undefine park_stamp;
      if in_take then
        skid := incoming;
      end;
    elsif stop_free & space & skid.valid then
      stop := skid;
      ClearFlit(skid);
    elsif stop_free & space & in_take then
      stop := incoming;
    else
      if stop_free then
        ClearFlit(stop);
      end;
      if in_take then
        skid := incoming;
      end;
    end;
    counter := (counter + 1) % (STOPS * WINDOW_CYCLES);

    -- UPSTREAM
    if in_take | !upstream.valid then
      ClearFlit(upstream);
      if (offer = 1 | offer = 2) & StampAllows(next_in) then
        upstream.valid := true;
        upstream.token := false;
        upstream.seq := next_in;
        upstream.line := offer - 1;
        next_in := Next(next_in);
      elsif offer = 3 & !TokenInStop() then
        upstream.valid := true;
        upstream.token := true;
        upstream.seq := Previous(next_in);
      end;
    end;

    if THROUGHPUT then
      assert !skid.valid "back-pressure at full rate";
    end;

    Rebase(next_out);
  end;
end;


startstate
begin
  ClearFlit(stop);
  ClearFlit(skid);
  ClearFlit(upstream);
  park_valid := false;
  undefine park_stamp;
  count := 0;
  undefine entry;
  ack_valid := false;
  undefine ack_seq;
  undefine ack_wrong;
  counter := 0;
  keep := false;
  next_in := 0;
  next_out := 0;
  next_delivery := 0;
  held_count := 0;
  undefine held;
  wait := 0;
end;


invariant "keep only with a parked token"
  !keep | park_valid;

invariant "entries in sequence order"
  forall e: 0..TABLE_DEPTH-2 do
    e + 1 >= count | entry[e + 1].seq = Next(entry[e].seq)
  end;
