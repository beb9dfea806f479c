-- Lane decision stage with its tables, bank queues and retires

const
  ENTRY_COUNT: 2;
  RING_COUNT: 2;
  FLOW_COUNT: 2;
  IN_FLIGHT: 4;
  PIPE_DEPTH: 2;
  KEY_COUNT: 4;
  PAIR_COUNT: 4;

type
  entry_t: 0..ENTRY_COUNT-1;
  ring_t: 0..RING_COUNT-1;
  flow_t: 0..FLOW_COUNT-1;
  age_t: 0..IN_FLIGHT-1;
  count_t: 0..IN_FLIGHT;
  pipe_slot_t: 0..PIPE_DEPTH-1;
  queue_slot_t: 0..IN_FLIGHT-1;
  key_t: 0..KEY_COUNT-1;
  pair_code_t: 0..PAIR_COUNT-1;
  bank_mask_t: 1..3;

  pair_t: record
    primary: ring_t;
    alternate: ring_t;
  end;

  -- between the port register and the decision
  -- The age is the number of older completions of the flow still in flight
  -- and serves as a sequence number that does not split states.
  staged_t: record
    flow: flow_t;
    age: age_t;
    entry: entry_t;
    pair: pair_t;
  end;

  queued_t: record
    flow: flow_t;
    age: age_t;
    entry: entry_t;
  end;

  access_t: enum { IDLE, ENTRY_WRITE, KEY_WRITE };

var
  -- lane tables
  key: key_t;
  table: array [entry_t] of pair_t;
  sel: array [entry_t] of 0..1;
  cnt: array [entry_t] of count_t;
  mirror_top: array [ring_t] of boolean;

  -- hash, table read, ring pair register, mirror lookup
  pipe: array [pipe_slot_t] of staged_t;
  pipe_count: 0..PIPE_DEPTH;

  -- lane buffer to host, per bank (ring r lives in bank r)
  queue: array [ring_t] of array [queue_slot_t] of queued_t;
  queue_count: array [ring_t] of count_t;

  -- retires on their way back through the top
  retire: array [ring_t] of array [queue_slot_t] of entry_t;
  retire_count: array [ring_t] of count_t;

  -- register request holding ready low
  access: access_t;
  access_entry: entry_t;
  access_pair: pair_t;
  access_key: key_t;

-- Toeplitz stand-in: the key picks one of the four maps of flows to entries
function hash(k: key_t; f: flow_t): entry_t;
begin
  if f = 0 then
    return k % 2;
  else
    return k / 2;
  end;
end;

function decode_pair(code: pair_code_t): pair_t;
var
  p: pair_t;
begin
  p.primary := code % 2;
  p.alternate := code / 2;
  return p;
end;

function taken(mask: bank_mask_t; b: ring_t): boolean;
begin
  if b = 0 then
    return mask % 2 = 1;
  else
    return mask / 2 = 1;
  end;
end;

function in_flight(): 0..(PIPE_DEPTH + 4 * IN_FLIGHT);
var
  total: 0..(PIPE_DEPTH + 4 * IN_FLIGHT);
begin
  total := pipe_count;
  for b: ring_t do
    total := total + queue_count[b] + retire_count[b];
  end;
  return total;
end;

-- completions of the flow accepted earlier that have not left a bank
function older(f: flow_t): 0..(PIPE_DEPTH + 2 * IN_FLIGHT);
var
  n: 0..(PIPE_DEPTH + 2 * IN_FLIGHT);
begin
  n := 0;
  for i: pipe_slot_t do
    if i < pipe_count then
      if pipe[i].flow = f then
        n := n + 1;
      end;
    end;
  end;
  for b: ring_t do
    for i: queue_slot_t do
      if i < queue_count[b] then
        if queue[b][i].flow = f then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- completions of the entry past the decision and not yet counted back
function outstanding(e: entry_t): 0..(4 * IN_FLIGHT);
var
  n: 0..(4 * IN_FLIGHT);
begin
  n := 0;
  for b: ring_t do
    for i: queue_slot_t do
      if i < queue_count[b] then
        if queue[b][i].entry = e then
          n := n + 1;
        end;
      end;
      if i < retire_count[b] then
        if retire[b][i] = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function in_bank(b: ring_t; e: entry_t): boolean;
begin
  return exists i: queue_slot_t do
    (i < queue_count[b] & queue[b][i].entry = e)
    | (i < retire_count[b] & retire[b][i] = e)
  end;
end;

function pick(pair: pair_t; select: 0..1): ring_t;
begin
  if select = 0 then
    return pair.primary;
  else
    return pair.alternate;
  end;
end;

function drained(): boolean;
begin
  return pipe_count = 0
       & forall b: ring_t do queue_count[b] = 0 & retire_count[b] = 0 end;
end;

startstate "reset"
begin
  key := 0;
  for e: entry_t do
    table[e].primary := 0;
    table[e].alternate := 1;
    sel[e] := 0;
    cnt[e] := 0;
  end;
  for r: ring_t do
    mirror_top[r] := false;
    queue_count[r] := 0;
    retire_count[r] := 0;
    undefine queue[r];
    undefine retire[r];
  end;
  undefine pipe;
  pipe_count := 0;
  access := IDLE;
  undefine access_entry;
  undefine access_pair;
  undefine access_key;
end;

-- Port accept, hash and table read

ruleset f: flow_t do
  rule "accept completion"
    access = IDLE & pipe_count < PIPE_DEPTH & in_flight() < IN_FLIGHT
  ==>
  var
    e: entry_t;
  begin
    e := hash(key, f);
    pipe[pipe_count].flow := f;
    pipe[pipe_count].age := older(f);
    pipe[pipe_count].entry := e;
    pipe[pipe_count].pair := table[e];
    pipe_count := pipe_count + 1;
  end;
end;

-- Decision and enqueue

-- The sel and cnt flops are read, decided and written in one rule, as they
-- are in one cycle, so the next completion of the entry sees this one.
rule "decide"
  pipe_count > 0
==>
var
  head: staged_t;
  ring: ring_t;
begin
  head := pipe[0];
  for i: pipe_slot_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  assert "entry written under a staged completion" head.pair = table[head.entry];

  if mirror_top[pick(head.pair, sel[head.entry])] & cnt[head.entry] = 0 then
    sel[head.entry] := 1 - sel[head.entry];
  end;
  ring := pick(head.pair, sel[head.entry]);

  assert "count overflow" cnt[head.entry] < IN_FLIGHT;
  cnt[head.entry] := cnt[head.entry] + 1;

  queue[ring][queue_count[ring]].flow := head.flow;
  queue[ring][queue_count[ring]].age := head.age;
  queue[ring][queue_count[ring]].entry := head.entry;
  queue_count[ring] := queue_count[ring] + 1;
end;

-- Bank head leaves

-- Taking the head whenever it is there covers any backpressure from the
-- host. A drop retires at the head as a write does, so one rule serves both.
ruleset b: ring_t do
  rule "bank retires head"
    queue_count[b] > 0
  ==>
  var
    head: queued_t;
  begin
    head := queue[b][0];
    for i: queue_slot_t do
      if i + 1 < queue_count[b] then
        queue[b][i] := queue[b][i + 1];
      end;
    end;
    queue_count[b] := queue_count[b] - 1;
    undefine queue[b][queue_count[b]];

    assert "flow out of order" head.age = 0;
    for i: pipe_slot_t do
      if i < pipe_count then
        if pipe[i].flow = head.flow then
          pipe[i].age := pipe[i].age - 1;
        end;
      end;
    end;
    for c: ring_t do
      for i: queue_slot_t do
        if i < queue_count[c] then
          if queue[c][i].flow = head.flow then
            queue[c][i].age := queue[c][i].age - 1;
          end;
        end;
      end;
    end;

    retire[b][retire_count[b]] := head.entry;
    retire_count[b] := retire_count[b] + 1;
  end;
end;

-- Retires reach the lane

-- Up to one retire per bank in a cycle, from any subset of banks
ruleset mask: bank_mask_t do
  rule "lane counts retires"
    forall b: ring_t do !taken(mask, b) | retire_count[b] > 0 end
  ==>
  var
    e: entry_t;
  begin
    for b: ring_t do
      if taken(mask, b) then
        e := retire[b][0];
        for i: queue_slot_t do
          if i + 1 < retire_count[b] then
            retire[b][i] := retire[b][i + 1];
          end;
        end;
        retire_count[b] := retire_count[b] - 1;
        undefine retire[b][retire_count[b]];

        assert "retire for an entry with nothing in flight" cnt[e] > 0;
        cnt[e] := cnt[e] - 1;
      end;
    end;
  end;
end;

-- Level change reaching the mirror

-- Only level 3 matters to the decision. The mirror may flip at any time,
-- which covers every delay of the bank's broadcast and of the top's register.
ruleset r: ring_t do
  rule "mirror takes level"
  begin
    mirror_top[r] := !mirror_top[r];
  end;
end;

-- Register writes

ruleset e: entry_t; code: pair_code_t do
  rule "entry write arrives"
    access = IDLE
  ==>
  begin
    access := ENTRY_WRITE;
    access_entry := e;
    access_pair := decode_pair(code);
  end;
end;

ruleset k: key_t do
  rule "key write arrives"
    access = IDLE
  ==>
  begin
    access := KEY_WRITE;
    access_key := k;
  end;
end;

rule "entry write done"
  access = ENTRY_WRITE & pipe_count = 0 & cnt[access_entry] = 0
==>
begin
  table[access_entry] := access_pair;
  sel[access_entry] := 0;
  access := IDLE;
  undefine access_entry;
  undefine access_pair;
end;

rule "key write done"
  access = KEY_WRITE & pipe_count = 0
  & forall e: entry_t do cnt[e] = 0 end
==>
begin
  key := access_key;
  access := IDLE;
  undefine access_key;
end;

-- Properties

invariant "count equals the entry's completions in flight"
  forall e: entry_t do cnt[e] = outstanding(e) end;

invariant "flow queued in one bank only"
  forall b: ring_t do forall c: ring_t do
    forall i: queue_slot_t do forall j: queue_slot_t do
      (b != c & i < queue_count[b] & j < queue_count[c])
      -> queue[b][i].flow != queue[c][j].flow
    end end
  end end;

-- so two banks never retire one entry in the same cycle
invariant "entry in flight in one bank only"
  forall e: entry_t do forall b: ring_t do forall c: ring_t do
    b = c | !(in_bank(b, e) & in_bank(c, e))
  end end end;

liveness "traffic can drain"
  drained();
