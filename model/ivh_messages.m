const
  STOPS: 2;
  LINES: 2;
  SEQ_COUNT: 4;                -- two-bit sequence numbers, so they wrap
  SEQ_HALF: 2;
  WINDOW: 2;                   -- live numbers and stamps the home node allows
  TABLE_DEPTH: 2;
  AGENT_DEPTH: 4;
  SYNC_QUEUE_DEPTH: 2;
  TAG_COUNT: 4;                -- a token and a full sync queue

  -- Agents keep the acknowledges they owe across one kind of event.
  -- 0 follows every integration rule, the others break exactly one.
  STALE_NONE: 0;
  STALE_AFTER_RESET: 1;
  STALE_AFTER_DISABLE: 2;
  STALE_AFTER_POWER_OFF: 3;
  STALE_ACKS: 0;

type
  StopId: 0..STOPS-1;
  SlotId: 0..STOPS;            -- 0 is the injection register, s+1 the stop register of stop s
  Line: 0..LINES-1;
  Seq: 0..SEQ_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  TableCount: 0..TABLE_DEPTH;
  AgentCount: 0..AGENT_DEPTH;
  QueueCount: 0..SYNC_QUEUE_DEPTH;
  TokenTotal: 0..STOPS+STOPS+1;

  PowerState: enum { OFF, WAKING, ON, DRAINING };
  FlitKind: enum { INVALIDATION, TOKEN };

  Flit: record
    valid: boolean;
    kind: FlitKind;
    seq: Seq;                  -- number, or the stamp of a token
    line: Line;
    drain: boolean;
    tag: Tag;
  end;

  Entry: record
    seq: Seq;
    line: Line;
    match: boolean;
    delivered: boolean;
  end;

  Table: record
    count: TableCount;
    entry: array [0..TABLE_DEPTH-1] of Entry;
  end;

  Held: record
    seq: Seq;
    line: Line;
    stale: boolean;            -- owed from before a reset, disable or power-off
  end;

  Agent: record
    enable: boolean;
    count: AgentCount;
    held: array [0..AGENT_DEPTH-1] of Held;
    last: Seq;                 -- last delivery, undefined after any gap
  end;

  Sync: record
    stamp: Seq;
    tag: Tag;
  end;

var
  -- HOME NODE
  power: PowerState;
  rail_good: boolean;
  isolate: boolean;
  next_seq: Seq;
  queue_count: QueueCount;
  queue: array [0..SYNC_QUEUE_DEPTH-1] of Sync;

  -- RING
  slot: array [SlotId] of Flit;
  park: array [StopId] of Flit;
  table: array [StopId] of Table;
  agent: array [StopId] of Agent;

  -- CHECKER STATE
  calm: boolean;               -- ingress, firmware and rail have stopped for good
  pending_syncs: Tag;


-- SEQUENCE ORDER

function AtOrBefore(a: Seq; b: Seq): boolean;
begin
  return (b + SEQ_COUNT - a) % SEQ_COUNT < SEQ_HALF;
end;

function Previous(a: Seq): Seq;
begin
  return (a + SEQ_COUNT - 1) % SEQ_COUNT;
end;

function Next(a: Seq): Seq;
begin
  return (a + 1) % SEQ_COUNT;
end;

function Within(n: Seq; x: Seq): boolean;
begin
  return (n + SEQ_COUNT - x) % SEQ_COUNT < WINDOW;
end;


-- RING QUERIES

function Running(): boolean;
begin
  return power = ON | power = DRAINING;
end;

function TokenOnRing(): boolean;
begin
  return exists i: SlotId do slot[i].valid & slot[i].kind = TOKEN end
       | exists s: StopId do park[s].valid end;
end;

function TokenCount(): TokenTotal;
var count: TokenTotal;
begin
  count := 0;
  for i: SlotId do
    if slot[i].valid & slot[i].kind = TOKEN then
      count := count + 1;
    end;
  end;
  for s: StopId do
    if park[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A token parks while the oldest entry is at or before its stamp.
function MustPark(s: StopId; stamp: Seq): boolean;
begin
  return table[s].count > 0 & AtOrBefore(table[s].entry[0].seq, stamp);
end;

function MayLeave(i: SlotId): boolean;
begin
  if i = 0 | slot[i].kind = INVALIDATION then
    return true;
  end;
  return !MustPark(i - 1, slot[i].seq);
end;

-- Every live number and stamp lies within WINDOW of n. This is the
-- two-bit image of the bound on invalidations outstanding.
function InWindow(n: Seq): boolean;
begin
  for i: SlotId do
    if slot[i].valid & !Within(n, slot[i].seq) then
      return false;
    end;
  end;
  for s: StopId do
    if park[s].valid & !Within(n, park[s].seq) then
      return false;
    end;
    for e: 0..TABLE_DEPTH-1 do
      if e < table[s].count & !Within(n, table[s].entry[e].seq) then
        return false;
      end;
    end;
    for h: 0..AGENT_DEPTH-1 do
      if h < agent[s].count & !agent[s].held[h].stale & !Within(n, agent[s].held[h].seq) then
        return false;
      end;
    end;
  end;
  for q: 0..SYNC_QUEUE_DEPTH-1 do
    if q < queue_count & !Within(n, queue[q].stamp) then
      return false;
    end;
  end;
  return true;
end;

function Quiescent(): boolean;
begin
  return (power = ON | power = OFF)
       & queue_count = 0
       & forall i: SlotId do !slot[i].valid end
       & forall s: StopId do !park[s].valid & table[s].count = 0 & agent[s].count = 0 end;
end;


-- STATE CHANGES

procedure ClearFlit(var f: Flit);
begin
  undefine f;
  f.valid := false;
end;

procedure ClearTable(s: StopId);
begin
  undefine table[s];
  table[s].count := 0;
end;

procedure PopTable(s: StopId);
begin
  for e: 0..TABLE_DEPTH-2 do
    table[s].entry[e] := table[s].entry[e + 1];
  end;
  undefine table[s].entry[TABLE_DEPTH - 1];
  table[s].count := table[s].count - 1;
end;

procedure PopAgent(s: StopId);
begin
  for h: 0..AGENT_DEPTH-2 do
    agent[s].held[h] := agent[s].held[h + 1];
  end;
  undefine agent[s].held[AGENT_DEPTH - 1];
  agent[s].count := agent[s].count - 1;
end;

-- The agent drops what it holds, or keeps owing it when the rule under test is broken.
procedure ForgetHeld(s: StopId; keep: boolean);
begin
  if keep then
    for h: 0..AGENT_DEPTH-1 do
      if h < agent[s].count then
        agent[s].held[h].stale := true;
      end;
    end;
  else
    undefine agent[s].held;
    agent[s].count := 0;
  end;
  undefine agent[s].last;
end;

-- Tags count from the oldest pending sync, so that the checker adds no states.
procedure Complete(tag: Tag);
begin
  assert tag = 0 "completion out of sync order";
  for i: SlotId do
    if slot[i].valid & slot[i].kind = TOKEN & !slot[i].drain & slot[i].tag > 0 then
      slot[i].tag := slot[i].tag - 1;
    end;
  end;
  for s: StopId do
    if park[s].valid & !park[s].drain & park[s].tag > 0 then
      park[s].tag := park[s].tag - 1;
    end;
  end;
  for q: 0..SYNC_QUEUE_DEPTH-1 do
    if q < queue_count & queue[q].tag > 0 then
      queue[q].tag := queue[q].tag - 1;
    end;
  end;
  pending_syncs := pending_syncs - 1;
end;

-- A sync completes only when nothing at or before its stamp is outstanding.
procedure CheckOwnership(stamp: Seq);
begin
  for i: SlotId do
    if slot[i].valid & slot[i].kind = INVALIDATION then
      assert !AtOrBefore(slot[i].seq, stamp) "completion before an earlier invalidation went round";
    end;
  end;
  for s: StopId do
    for e: 0..TABLE_DEPTH-1 do
      if e < table[s].count then
        assert !AtOrBefore(table[s].entry[e].seq, stamp) "completion while a stop holds an earlier invalidation";
      end;
    end;
    for h: 0..AGENT_DEPTH-1 do
      if h < agent[s].count & !agent[s].held[h].stale then
        assert !AtOrBefore(agent[s].held[h].seq, stamp) "completion while an agent holds an earlier invalidation";
      end;
    end;
  end;
end;

-- Tile reset empties every stop.
procedure ResetTiles();
begin
  for i: SlotId do
    ClearFlit(slot[i]);
  end;
  for s: StopId do
    ClearFlit(park[s]);
    ClearTable(s);
  end;
end;

-- Rail loss: the ring counts as acknowledged and every accepted sync completes in order.
procedure RailLoss();
begin
  for i: SlotId do
    if slot[i].valid & slot[i].kind = TOKEN & !slot[i].drain then
      Complete(slot[i].tag);
    end;
  end;
  for s: StopId do
    if park[s].valid & !park[s].drain then
      Complete(park[s].tag);
    end;
  end;
  for q: 0..SYNC_QUEUE_DEPTH-1 do
    if q < queue_count then
      Complete(queue[q].tag);
    end;
  end;
  undefine queue;
  queue_count := 0;
  ResetTiles();
  for s: StopId do
    ForgetHeld(s, STALE_ACKS = STALE_AFTER_POWER_OFF);
  end;
  power := OFF;
end;


-- INGRESS

ruleset l: Line do
  rule "ingress invalidation"
    !calm & (power = OFF | power = ON & !slot[0].valid) & InWindow(next_seq)
  ==>
  begin
    if power = ON then
      slot[0].valid := true;
      slot[0].kind := INVALIDATION;
      slot[0].seq := next_seq;
      slot[0].line := l;
    end;
    next_seq := Next(next_seq);
  end;
end;

rule "ingress sync"
  !calm & (power = OFF | power = ON & queue_count < SYNC_QUEUE_DEPTH)
==>
begin
  if power = ON then
    queue[queue_count].stamp := Previous(next_seq);
    queue[queue_count].tag := pending_syncs;
    queue_count := queue_count + 1;
    pending_syncs := pending_syncs + 1;
  else
    assert pending_syncs = 0 "sync completed at once ahead of an older one";
  end;
end;


-- INJECTION

rule "inject token"
  Running() & queue_count > 0 & !TokenOnRing() & !slot[0].valid
==>
begin
  slot[0].valid := true;
  slot[0].kind := TOKEN;
  slot[0].seq := queue[0].stamp;
  slot[0].drain := false;
  slot[0].tag := queue[0].tag;
  for q: 0..SYNC_QUEUE_DEPTH-2 do
    queue[q] := queue[q + 1];
  end;
  undefine queue[SYNC_QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

rule "inject drain token"
  power = DRAINING & queue_count = 0 & !TokenOnRing() & !slot[0].valid
==>
begin
  slot[0].valid := true;
  slot[0].kind := TOKEN;
  slot[0].seq := Previous(next_seq);
  slot[0].drain := true;
end;


-- RING

ruleset s: StopId do
  rule "hop into stop"
    Running() & slot[s].valid & !slot[s + 1].valid & MayLeave(s)
    & (slot[s].kind = TOKEN | !agent[s].enable | table[s].count < TABLE_DEPTH)
  ==>
  var entry: Entry;
  begin
    if slot[s].kind = INVALIDATION & agent[s].enable then
      entry.seq := slot[s].seq;
      entry.line := slot[s].line;
      entry.match := exists e: 0..TABLE_DEPTH-1 do
                       e < table[s].count & table[s].entry[e].line = slot[s].line
                     end;
      entry.delivered := false;
      table[s].entry[table[s].count] := entry;
      table[s].count := table[s].count + 1;
    end;
    slot[s + 1] := slot[s];
    ClearFlit(slot[s]);
  end;

  rule "park token"
    Running() & slot[s + 1].valid & slot[s + 1].kind = TOKEN & MustPark(s, slot[s + 1].seq)
  ==>
  begin
    assert !park[s].valid "second token at one stop";
    park[s] := slot[s + 1];
    ClearFlit(slot[s + 1]);
  end;

  rule "re-enter token"
    Running() & park[s].valid & !MustPark(s, park[s].seq) & !slot[s + 1].valid
  ==>
  begin
    slot[s + 1] := park[s];
    ClearFlit(park[s]);
  end;
end;

rule "return home"
  Running() & slot[STOPS].valid & MayLeave(STOPS)
==>
begin
  if slot[STOPS].kind = TOKEN then
    if slot[STOPS].drain then
      assert power = DRAINING "drain token outside DRAINING";
      assert queue_count = 0 "sync left behind by the drain";
      for s: StopId do
        assert table[s].count = 0 "drain ended with an entry outstanding";
        assert forall h: 0..AGENT_DEPTH-1 do
                 h >= agent[s].count | agent[s].held[h].stale
               end "drain ended while an agent owes an acknowledge";
        ForgetHeld(s, false);
      end;
      power := OFF;
    else
      CheckOwnership(slot[STOPS].seq);
      Complete(slot[STOPS].tag);
    end;
  end;
  if power = OFF then
    ResetTiles();
  else
    ClearFlit(slot[STOPS]);
  end;
end;


-- AGENTS

ruleset s: StopId do
  rule "deliver"
    Running() & agent[s].enable & agent[s].count < AGENT_DEPTH
    & exists e: 0..TABLE_DEPTH-1 do e < table[s].count & !table[s].entry[e].delivered end
  ==>
  var e: 0..TABLE_DEPTH;
  begin
    e := 0;
    while table[s].entry[e].delivered do
      e := e + 1;
    end;

    if !isundefined(agent[s].last) then
      assert table[s].entry[e].seq = Next(agent[s].last) "delivery out of order, repeated or missing";
    end;
    for h: 0..AGENT_DEPTH-1 do
      if h < agent[s].count & !agent[s].held[h].stale & agent[s].held[h].line = table[s].entry[e].line then
        assert table[s].entry[e].match | STALE_ACKS != STALE_NONE "match flag clear while the same line is held";
      end;
    end;

    table[s].entry[e].delivered := true;
    agent[s].held[agent[s].count].seq := table[s].entry[e].seq;
    agent[s].held[agent[s].count].line := table[s].entry[e].line;
    agent[s].held[agent[s].count].stale := false;
    agent[s].count := agent[s].count + 1;
    agent[s].last := table[s].entry[e].seq;
  end;

  -- The agent acknowledges the oldest invalidation it holds.
  rule "acknowledge"
    agent[s].count > 0
  ==>
  var number: Seq;
  begin
    number := agent[s].held[0].seq;
    if Running() & agent[s].enable then
      if table[s].count > 0 & table[s].entry[0].delivered & table[s].entry[0].seq = number then
        PopTable(s);
      else
        -- With a rule broken the refusal follows the wrong retire, and the
        -- early completion that the retire allows is what we look for.
        assert agent[s].held[0].stale | STALE_ACKS != STALE_NONE "correct acknowledge refused";
      end;
    end;
    PopAgent(s);
  end;

  -- Stale, duplicate, wrong and unexpected acknowledges retire nothing.
  ruleset number: Seq do
    rule "wrong acknowledge"
      !calm & STALE_ACKS = STALE_NONE
      & (agent[s].count = 0 | agent[s].held[0].seq != number)
    ==>
    begin
      if Running() & agent[s].enable & table[s].count > 0 & table[s].entry[0].delivered then
        assert table[s].entry[0].seq != number "wrong acknowledge retires an entry";
      end;
    end;
  end;

  -- The agent has read its enable clear and drops what it still owed.
  rule "agent leaves"
    !agent[s].enable & agent[s].count > 0 & STALE_ACKS != STALE_AFTER_DISABLE
  ==>
  begin
    ForgetHeld(s, false);
  end;
end;


-- FIRMWARE AND ENVIRONMENT

ruleset s: StopId do
  rule "clear agent enable"
    !calm & agent[s].enable
  ==>
  begin
    agent[s].enable := false;
    ClearTable(s);
    ForgetHeld(s, true);
  end;

  rule "set agent enable"
    !calm & !agent[s].enable
    & (agent[s].count = 0 | STALE_ACKS = STALE_AFTER_DISABLE)
  ==>
  begin
    agent[s].enable := true;
  end;
end;

rule "set isolate"
  !calm & !isolate
==>
begin
  isolate := true;
end;

rule "clear isolate"
  !calm & isolate
==>
begin
  isolate := false;
end;

rule "rail falls"
  !calm & rail_good
==>
begin
  rail_good := false;
  if power != OFF then
    RailLoss();
  end;
end;

rule "rail rises"
  !calm & !rail_good
==>
begin
  rail_good := true;
end;

rule "core reset"
  !calm
==>
begin
  power := OFF;
  isolate := false;
  next_seq := 0;
  undefine queue;
  queue_count := 0;
  ResetTiles();
  for s: StopId do
    agent[s].enable := true;
    ForgetHeld(s, STALE_ACKS = STALE_AFTER_RESET);
  end;
  pending_syncs := 0;
end;

rule "calm down"
  !calm
==>
begin
  calm := true;
end;


-- POWER CONTROLLER

rule "wake"
  power = OFF & rail_good & !isolate
==>
begin
  power := WAKING;
end;

rule "woken"
  power = WAKING
==>
begin
  power := ON;
end;

rule "start drain"
  power = ON & isolate
==>
begin
  power := DRAINING;
end;


startstate
begin
  power := OFF;
  rail_good := true;
  isolate := false;
  next_seq := 0;
  undefine queue;
  queue_count := 0;
  for i: SlotId do
    ClearFlit(slot[i]);
  end;
  for s: StopId do
    ClearFlit(park[s]);
    ClearTable(s);
    undefine agent[s];
    agent[s].enable := true;
    agent[s].count := 0;
  end;
  calm := false;
  pending_syncs := 0;
end;


-- PROPERTIES

invariant "at most one token"
  TokenCount() <= 1;

invariant "ring empty unless running"
  Running() | forall i: SlotId do !slot[i].valid end & forall s: StopId do !park[s].valid & table[s].count = 0 end;

invariant "table entries in sequence order"
  forall s: StopId do
    forall e: 0..TABLE_DEPTH-2 do
      e + 1 >= table[s].count | table[s].entry[e + 1].seq = Next(table[s].entry[e].seq)
    end
  end;

-- Once calm, every rule makes progress, so a stuck state that is not
-- quiescent is a deadlock.
rule "quiescent"
  calm & Quiescent()
==>
begin
end;
