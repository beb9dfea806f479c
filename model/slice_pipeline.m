-- Bank slice pipeline, one rule per clock edge

const
  RING_COUNT: 3;
  INDEX_MOD: 4;
  RING_SIZE: 2;
  DRAIN_EDGES: 6;

type
  ring_t: 0..RING_COUNT-1;
  doorbell_ring_t: 0..1;
  word_t: 0..1;
  half_t: 0..1;
  index_t: 0..INDEX_MOD-1;
  level_t: 0..3;
  move_t: 1..RING_SIZE;

  kind_t: enum { COMPLETION, PROD_WRITE, CFG_WRITE, RECOMPUTE };

  -- producer macro word, two rings to a word
  pair_t: array [half_t] of index_t;

  -- slice input register
  input_t: record
    valid: boolean;
    kind: kind_t;
    ring: ring_t;
    value: index_t;
  end;

  -- consumer and configuration macro outputs
  read_t: record
    valid: boolean;
    kind: kind_t;
    ring: ring_t;
    value: index_t;
    cons: index_t;
    enable: boolean;
  end;

  -- registered limit and enable, producer macro output
  limit_t: record
    valid: boolean;
    kind: kind_t;
    ring: ring_t;
    value: index_t;
    cons: index_t;
    limit: index_t;
    enable: boolean;
    read_word: pair_t;
  end;

  -- loop register
  loop_t: record
    valid: boolean;
    kind: kind_t;
    ring: ring_t;
    word: pair_t;
    cons: index_t;
    enable: boolean;
  end;

  -- loop register one edge later, the second forwarding source
  ahead_t: record
    valid: boolean;
    ring: ring_t;
    word: pair_t;
  end;

  doorbell_t: record
    valid: boolean;
    ring: ring_t;
    index: index_t;
  end;

  slice_t: record
    prod_ram: array [word_t] of pair_t;
    cons_ram: array [ring_t] of index_t;
    cfg_ram: array [ring_t] of boolean;
    pending: array [ring_t] of boolean;
    last_level: array [ring_t] of level_t;

    input: input_t;
    read: read_t;
    limit: limit_t;
    loop: loop_t;
    ahead: ahead_t;
    doorbell: doorbell_t;

    -- producer index in operation order
    ref_prod: array [ring_t] of index_t;
  end;

var
  s: slice_t;

-- Indices of a ring are kept relative to the consumer index that software
-- last gave it, so that index is always 0. A doorbell moves every stored
-- index of its ring back by its step. All checks compare differences, so
-- this loses nothing and divides the state count by the modulus per ring.

function word_of(r: ring_t): word_t;
begin
  return r / 2;
end;

function half_of(r: ring_t): half_t;
begin
  return r % 2;
end;

function distance(back: index_t; front: index_t): index_t;
begin
  return (front + INDEX_MOD - back) % INDEX_MOD;
end;

function minus(x: index_t; m: index_t): index_t;
begin
  return (x + INDEX_MOD - m) % INDEX_MOD;
end;

-- thresholds at 1/4, 2/4 and 4/4 of the ring
function level_of(prod: index_t; cons: index_t; enable: boolean): level_t;
var
  scaled: 0..(4 * INDEX_MOD);
  level: level_t;
begin
  if !enable then
    return 0;
  end;
  scaled := distance(cons, prod) * 4 / RING_SIZE;
  level := 0;
  if scaled >= 1 then level := level + 1; end;
  if scaled >= 2 then level := level + 1; end;
  if scaled >= 4 then level := level + 1; end;
  return level;
end;

function reads_consumer(k: kind_t): boolean;
begin
  return k = COMPLETION | k = RECOMPUTE;
end;

function writes_producer(k: kind_t): boolean;
begin
  return k = COMPLETION | k = PROD_WRITE;
end;

-- An operation ahead that writes the same producer word is forwarded.
function forward_match(ahead_ring: ring_t; r: ring_t): boolean;
begin
  return word_of(ahead_ring) = word_of(r);
end;

function hits(valid: boolean; k: kind_t; ahead_ring: ring_t; r: ring_t): boolean;
begin
  return valid & writes_producer(k) & forward_match(ahead_ring, r);
end;

function source_word(var t: slice_t): pair_t;
begin
  if hits(t.loop.valid, t.loop.kind, t.loop.ring, t.limit.ring) then
    return t.loop.word;
  elsif t.ahead.valid & forward_match(t.ahead.ring, t.limit.ring) then
    return t.ahead.word;
  else
    return t.limit.read_word;
  end;
end;

function source_unknown(var t: slice_t): boolean;
begin
  return t.limit.valid
       & !hits(t.loop.valid, t.loop.kind, t.loop.ring, t.limit.ring)
       & !(t.ahead.valid & forward_match(t.ahead.ring, t.limit.ring))
       & (isundefined(t.limit.read_word[0]) | isundefined(t.limit.read_word[1]));
end;

function consumer_unknown(var t: slice_t): boolean;
begin
  return t.read.valid & reads_consumer(t.read.kind) & isundefined(t.read.cons);
end;

function held_back(var t: slice_t): boolean;
begin
  return t.input.valid & reads_consumer(t.input.kind)
       & t.doorbell.valid & word_of(t.doorbell.ring) = word_of(t.input.ring);
end;

function register_busy(var t: slice_t): boolean;
begin
  return (t.input.valid & (t.input.kind = PROD_WRITE | t.input.kind = CFG_WRITE))
       | (t.read.valid & t.read.kind = PROD_WRITE)
       | (t.limit.valid & t.limit.kind = PROD_WRITE)
       | (t.loop.valid & t.loop.kind = PROD_WRITE);
end;

function prod_write_in_flight(var t: slice_t; r: ring_t): boolean;
begin
  return (t.input.valid & t.input.kind = PROD_WRITE & t.input.ring = r)
       | (t.read.valid & t.read.kind = PROD_WRITE & t.read.ring = r)
       | (t.limit.valid & t.limit.kind = PROD_WRITE & t.limit.ring = r)
       | (t.loop.valid & t.loop.kind = PROD_WRITE & t.loop.ring = r);
end;

function quiet(var t: slice_t): boolean;
begin
  return !t.input.valid & !t.read.valid & !t.limit.valid & !t.loop.valid
       & !t.ahead.valid & !t.doorbell.valid
       & forall r: ring_t do !t.pending[r] end;
end;

function levels_true(var t: slice_t): boolean;
begin
  return forall r: ring_t do
    t.prod_ram[word_of(r)][half_of(r)] = t.ref_prod[r]
    & t.cons_ram[r] = 0
    & t.last_level[r] = level_of(t.ref_prod[r], 0, t.cfg_ram[r])
  end;
end;

procedure shift(var x: index_t; m: index_t);
begin
  if !isundefined(x) then
    x := minus(x, m);
  end;
end;

-- Move every stored index of ring r back by m
procedure rebase(var t: slice_t; r: ring_t; m: index_t);
begin
  shift(t.prod_ram[word_of(r)][half_of(r)], m);
  shift(t.cons_ram[r], m);
  shift(t.ref_prod[r], m);
  if t.input.valid & t.input.ring = r & t.input.kind = PROD_WRITE then
    shift(t.input.value, m);
  end;
  if t.read.valid & t.read.ring = r then
    shift(t.read.value, m);
    shift(t.read.cons, m);
  end;
  if t.limit.valid then
    if t.limit.ring = r then
      shift(t.limit.value, m);
      shift(t.limit.cons, m);
      shift(t.limit.limit, m);
    end;
    if word_of(t.limit.ring) = word_of(r) then
      shift(t.limit.read_word[half_of(r)], m);
    end;
  end;
  if t.loop.valid then
    if t.loop.ring = r then
      shift(t.loop.cons, m);
    end;
    if word_of(t.loop.ring) = word_of(r) then
      shift(t.loop.word[half_of(r)], m);
    end;
  end;
  if t.ahead.valid & word_of(t.ahead.ring) = word_of(r) then
    shift(t.ahead.word[half_of(r)], m);
  end;
end;

-- One clock edge
procedure edge(var t: slice_t);
var
  next_loop: loop_t;
  next_limit: limit_t;
  next_read: read_t;
  hold: boolean;
  source: pair_t;
  prod: index_t;
  r: ring_t;
begin
  -- loop: select, compare and increment
  undefine next_loop;
  next_loop.valid := false;
  if t.limit.valid then
    r := t.limit.ring;
    source := source_word(t);
    next_loop.valid := true;
    next_loop.kind := t.limit.kind;
    next_loop.ring := r;
    if t.limit.kind = PROD_WRITE then
      source[half_of(r)] := t.limit.value;
      t.ref_prod[r] := t.limit.value;
    else
      prod := source[half_of(r)];
      assert "producer index is not the one left by the operation ahead"
        prod = t.ref_prod[r];
      next_loop.cons := t.limit.cons;
      next_loop.enable := t.limit.enable;
      if t.limit.kind = COMPLETION & t.limit.enable & prod != t.limit.limit then
        assert "admitted beyond the consumer index plus size"
          distance(0, prod) < RING_SIZE;
        source[half_of(r)] := (prod + 1) % INDEX_MOD;
        t.ref_prod[r] := source[half_of(r)];
      end;
    end;
    next_loop.word := source;
  end;

  -- producer read, limit and enable
  -- The read is left undefined when one of the two operations ahead will be
  -- forwarded instead, so unused read data does not split states.
  undefine next_limit;
  next_limit.valid := false;
  if t.read.valid then
    r := t.read.ring;
    next_limit.valid := true;
    next_limit.kind := t.read.kind;
    next_limit.ring := r;
    if t.read.kind = PROD_WRITE then
      next_limit.value := t.read.value;
    else
      next_limit.cons := t.read.cons;
      next_limit.limit := (t.read.cons + RING_SIZE) % INDEX_MOD;
      next_limit.enable := t.read.enable;
    end;
    if hits(t.limit.valid, t.limit.kind, t.limit.ring, r)
       | hits(t.loop.valid, t.loop.kind, t.loop.ring, r) then
      if hits(t.loop.valid, t.loop.kind, t.loop.ring, r) then
        cover "producer word read while written" true;
      end;
    elsif t.loop.valid & writes_producer(t.loop.kind)
          & word_of(t.loop.ring) = word_of(r) then
      undefine next_limit.read_word;
    else
      next_limit.read_word := t.prod_ram[word_of(r)];
    end;
  end;

  -- consumer and configuration read, held back behind a doorbell
  hold := held_back(t);
  undefine next_read;
  next_read.valid := false;
  if hold then
    cover "held back behind a doorbell" true;
  elsif t.input.valid then
    r := t.input.ring;
    switch t.input.kind
    case CFG_WRITE:
      t.cfg_ram[r] := t.input.value = 1;
    case PROD_WRITE:
      next_read.valid := true;
      next_read.kind := PROD_WRITE;
      next_read.ring := r;
      next_read.value := t.input.value;
    else
      next_read.valid := true;
      next_read.kind := t.input.kind;
      next_read.ring := r;
      if t.doorbell.valid & word_of(t.doorbell.ring) = word_of(r) then
        undefine next_read.cons;
      else
        assert "consumer read misses a doorbell" t.cons_ram[r] = 0;
        next_read.cons := t.cons_ram[r];
      end;
      next_read.enable := t.cfg_ram[r];
    end;
  end;

  -- X, Y, Z, X: the second X reads the word the first X writes now
  if t.input.valid & t.input.kind = COMPLETION & !hold
     & t.loop.valid & t.loop.kind = COMPLETION & t.loop.ring = t.input.ring
     & t.limit.valid & t.limit.kind = COMPLETION
     & word_of(t.limit.ring) != word_of(t.input.ring)
     & t.read.valid & t.read.kind = COMPLETION
     & word_of(t.read.ring) != word_of(t.input.ring)
     & t.read.ring != t.limit.ring then
    cover "X, Y, Z, X" true;
  end;

  -- producer macro write and level broadcast
  undefine t.ahead;
  t.ahead.valid := false;
  if t.loop.valid then
    r := t.loop.ring;
    if writes_producer(t.loop.kind) then
      t.prod_ram[word_of(r)] := t.loop.word;
      if next_limit.valid
         & forward_match(r, next_limit.ring)
         & !hits(next_loop.valid, next_loop.kind, next_loop.ring, next_limit.ring) then
        t.ahead.valid := true;
        t.ahead.ring := r;
        t.ahead.word := t.loop.word;
      end;
    end;
    if reads_consumer(t.loop.kind) then
      t.last_level[r] := level_of(t.loop.word[half_of(r)], t.loop.cons, t.loop.enable);
    end;
  end;
  t.loop := next_loop;
  t.limit := next_limit;
  t.read := next_read;
  if !hold then
    undefine t.input;
    t.input.valid := false;
  end;

  -- consumer macro write from the doorbell register
  if t.doorbell.valid then
    t.cons_ram[t.doorbell.ring] := t.doorbell.index;
    t.pending[t.doorbell.ring] := true;
  end;
  undefine t.doorbell;
  t.doorbell.valid := false;
end;

procedure load_recompute(var t: slice_t; r: ring_t);
begin
  t.input.valid := true;
  t.input.kind := RECOMPUTE;
  t.input.ring := r;
  t.pending[r] := false;
end;

-- Once traffic stops, idle slots go to recomputes, lowest ring first, and
-- the slice must be quiet with every level right within DRAIN_EDGES.
function drains(var t: slice_t): boolean;
var
  u: slice_t;
  loaded: boolean;
begin
  u := t;
  for k: 1..DRAIN_EDGES do
    if source_unknown(u) | consumer_unknown(u) then
      return true;
    end;
    if !quiet(u) then
      loaded := u.input.valid;
      for r: ring_t do
        if !loaded & u.pending[r] then
          load_recompute(u, r);
          loaded := true;
        end;
      end;
      edge(u);
    end;
  end;
  return quiet(u) & levels_true(u);
end;

startstate "reset"
begin
  for w: word_t do
    for h: half_t do
      s.prod_ram[w][h] := 0;
    end;
  end;
  for r: ring_t do
    s.cons_ram[r] := 0;
    s.cfg_ram[r] := true;
    s.pending[r] := false;
    s.last_level[r] := 0;
    s.ref_prod[r] := 0;
  end;
  undefine s.input;
  s.input.valid := false;
  undefine s.read;
  s.read.valid := false;
  undefine s.limit;
  s.limit.valid := false;
  undefine s.loop;
  s.loop.valid := false;
  undefine s.ahead;
  s.ahead.valid := false;
  undefine s.doorbell;
  s.doorbell.valid := false;
end;

rule "edge"
  !source_unknown(s) & !consumer_unknown(s)
==>
begin
  edge(s);
end;

-- Macro data read during a write

-- The value stays undefined until an operation would use it, and is then
-- chosen freely.
ruleset a: index_t; b: index_t do
  rule "producer read during write"
    source_unknown(s)
  ==>
  begin
    s.limit.read_word[0] := a;
    s.limit.read_word[1] := b;
  end;
end;

ruleset v: index_t do
  rule "consumer read during write"
    consumer_unknown(s)
  ==>
  begin
    s.read.cons := v;
  end;
end;

-- Input register and doorbell register loads

-- Each load belongs to the edge just taken. Software keeps the producer
-- index ahead of the consumer index by at most the size, returns only slots
-- it has been given, and waits for the response to a register write before
-- its next access, or before a doorbell to the ring it wrote.

function op_allowed(k: kind_t; r: ring_t): boolean;
begin
  if s.input.valid then
    return false;
  end;
  switch k
  case RECOMPUTE:
    return s.pending[r];
  case PROD_WRITE, CFG_WRITE:
    return !register_busy(s);
  else
    return true;
  end;
end;

ruleset r: ring_t do
  rule "completion enters"
    op_allowed(COMPLETION, r)
  ==>
  begin
    s.input.valid := true;
    s.input.kind := COMPLETION;
    s.input.ring := r;
  end;

  -- clears the pending bit even if a doorbell set it at this edge, which is
  -- safe because the recompute reads the consumer index at a later edge
  rule "recompute enters"
    op_allowed(RECOMPUTE, r)
  ==>
  begin
    load_recompute(s, r);
  end;
end;

-- register writes go to ring 0 alone
ruleset enable: 0..1 do
  rule "configuration write enters"
    op_allowed(CFG_WRITE, 0)
  ==>
  begin
    s.input.valid := true;
    s.input.kind := CFG_WRITE;
    s.input.ring := 0;
    s.input.value := enable;
    s.pending[0] := true;
  end;
end;

-- the written producer index leaves the ring empty or full
ruleset full: boolean do
  rule "producer write enters"
    op_allowed(PROD_WRITE, 0)
  ==>
  begin
    s.input.valid := true;
    s.input.kind := PROD_WRITE;
    s.input.ring := 0;
    s.input.value := full ? RING_SIZE : 0;
    s.pending[0] := true;
  end;
end;

-- doorbells go to the two rings of producer word 0, so ring 2 fills after
-- two completions and drops the rest
ruleset r: doorbell_ring_t; move: move_t do
  rule "doorbell"
    !s.doorbell.valid & !prod_write_in_flight(s, r)
    & move <= distance(0, s.ref_prod[r])
  ==>
  begin
    rebase(s, r, move);
    s.doorbell.valid := true;
    s.doorbell.ring := r;
    s.doorbell.index := 0;
  end;
end;

-- Properties

invariant "software keeps the ring within its size"
  forall r: ring_t do distance(0, s.ref_prod[r]) <= RING_SIZE end;

-- Traffic stops at an edge, and the doorbell register is empty after every
-- edge, so states with a doorbell loaded need no check.
invariant "quiet within the drain time once traffic stops, levels right"
  s.doorbell.valid | drains(s);
