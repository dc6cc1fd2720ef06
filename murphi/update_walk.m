-- update_seq walk against lookups in flight, reduced to two chunks of two
-- values, two rules, one phase-1 table and the result table

const
  P0_IDS: 3;
  P1_IDS: 3;
  QUEUE_DEPTH: 4;
  DRAIN_CYCLES: 1;

  -- the remap also records classes that move to a class already live
  REMAP_TO_LIVE: true;
  -- phase-1 candidates include pairs of a new and a dying class
  MIXED_PAIRS: true;
  -- the switch waits until every queued table write has been made
  SWITCH_AFTER_QUEUE: true;

type
  value_t: 0..1;
  chunk_t: 0..1;
  rule_t: 0..1;
  bitmap_t: 0..3;
  p0_id_t: 0..P0_IDS - 1;
  p1_id_t: 0..P1_IDS - 1;
  word_t: 0..(P1_IDS - 1) / 2;
  -- 0 is a miss, r + 1 a hit on rule r
  result_t: 0..2;
  queue_index_t: 0..QUEUE_DEPTH - 1;

  range_t: record
    low: value_t;
    high: value_t;
  end;

  rule_entry_t: record
    present: boolean;
    range: array [chunk_t] of range_t;
  end;

  kind_t: enum { INSERT, DELETE };

  command_t: record
    kind: kind_t;
    index: rule_t;
    range: array [chunk_t] of range_t;
  end;

  step_t: enum { IDLE, P0_READ, P0_CANDIDATE, P1_CANDIDATE, P3_CANDIDATE,
                 SWITCH_READ, SWITCH_WRITE, DRAIN };

  write_t: record
    phase3: boolean;
    address: p0_id_t;
  end;

  tracked_t: enum { NONE, AT_P1, AT_P3 };

var
  -- lookup tables; a p1 word is one row, a p3 word holds two classes
  p0: array [chunk_t] of array [value_t] of p0_id_t;
  p1: array [p0_id_t] of array [p0_id_t] of p1_id_t;
  p3: array [p1_id_t] of result_t;

  -- bitmap macros: class bitmaps and live vectors
  bitmap0: array [chunk_t] of array [p0_id_t] of bitmap_t;
  live0: array [chunk_t] of array [p0_id_t] of boolean;
  bitmap1: array [p1_id_t] of bitmap_t;
  live1: array [p1_id_t] of boolean;

  -- rule presence vector; the ranges serve the reference only
  rules: array [rule_t] of rule_entry_t;

  -- walk
  step: step_t;
  command: command_t;
  table: chunk_t;
  value: value_t;
  row: p0_id_t;
  column: p0_id_t;
  word: word_t;
  drain_left: 0..DRAIN_CYCLES;
  read_class: p0_id_t;
  new0: array [chunk_t] of array [p0_id_t] of boolean;
  after0: array [chunk_t] of array [p0_id_t] of boolean;
  remap: array [chunk_t] of array [p0_id_t] of p0_id_t;
  moves: array [value_t] of boolean;
  new1: array [p1_id_t] of boolean;
  after1: array [p1_id_t] of boolean;
  switch_data: array [chunk_t] of p0_id_t;
  queue: array [queue_index_t] of write_t;
  queued: 0..QUEUE_DEPTH;
  switched: 0..2;

  -- lookups: occupancy of every slot, and one lookup followed with its data
  entered1: boolean;
  entered2: boolean;
  tracked: tracked_t;
  tracked_c0: p0_id_t;
  tracked_c1: p0_id_t;
  tracked_c: p1_id_t;
  expect_low: result_t;
  expect_high: result_t;

function has(b: bitmap_t; r: rule_t): boolean;
begin
  if r = 0 then
    return b % 2 = 1;
  end;
  return b >= 2;
end;

function weight(r: rule_t): bitmap_t;
begin
  if r = 0 then
    return 1;
  end;
  return 2;
end;

function both(a: bitmap_t; b: bitmap_t): bitmap_t;
var
  x: bitmap_t;
begin
  x := 0;
  for r: rule_t do
    if has(a, r) & has(b, r) then
      x := x + weight(r);
    end;
  end;
  return x;
end;

function lowest(b: bitmap_t): result_t;
begin
  for r: rule_t do
    if has(b, r) then
      return r + 1;
    end;
  end;
  return 0;
end;

function inside(v: value_t; range: range_t): boolean;
begin
  return range.low <= v & v <= range.high;
end;

-- lowest matching rule index, before the command or after it
function reference(k0: value_t; k1: value_t; after: boolean): result_t;
var
  entry: rule_entry_t;
begin
  for r: rule_t do
    entry := rules[r];
    if after then
      if r = command.index then
        entry.present := command.kind = INSERT;
        entry.range := command.range;
      end;
    end;
    if entry.present then
      if inside(k0, entry.range[0]) & inside(k1, entry.range[1]) then
        return r + 1;
      end;
    end;
  end;
  return 0;
end;

function member0(j: chunk_t; id: p0_id_t): boolean;
begin
  return live0[j][id] | after0[j][id];
end;

function pair_wanted(a: p0_id_t; b: p0_id_t): boolean;
begin
  if !(member0(0, a) & member0(1, b)) then
    return false;
  end;
  if MIXED_PAIRS then
    return true;
  end;
  return (live0[0][a] & live0[1][b]) | (after0[0][a] & after0[1][b]);
end;

function row_has_new(a: p0_id_t): boolean;
begin
  if new0[0][a] then
    return true;
  end;
  for b: p0_id_t do
    if new0[1][b] then
      return true;
    end;
  end;
  return false;
end;

function word_has_new(w: word_t): boolean;
begin
  for c: p1_id_t do
    if c / 2 = w & new1[c] then
      return true;
    end;
  end;
  return false;
end;

function affected(j: chunk_t; v: value_t): boolean;
begin
  if command.kind = DELETE then
    return true;
  end;
  return inside(v, command.range[j]);
end;

function class1(b: bitmap_t): p1_id_t;
begin
  for c: p1_id_t do
    if live1[c] | new1[c] then
      if bitmap1[c] = b then
        return c;
      end;
    end;
  end;
  error "pair without a phase-1 class";
end;

function reachable1(a: p0_id_t; b: p0_id_t): boolean;
begin
  if tracked = AT_P1 then
    if tracked_c0 = a & tracked_c1 = b then
      return true;
    end;
  end;
  for v0: value_t do
    for v1: value_t do
      if p0[0][v0] = a & p0[1][v1] = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function reachable3(c: p1_id_t): boolean;
begin
  if tracked = AT_P3 then
    if tracked_c = c then
      return true;
    end;
  end;
  for a: p0_id_t do
    for b: p0_id_t do
      if reachable1(a, b) then
        if isundefined(p1[a][b]) then
          error "phase-1 entry reachable before it is written";
        end;
        if p1[a][b] = c then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- entries of free classes hold nothing useful, so reading one is an error
procedure forget_free_entries();
begin
  for a: p0_id_t do
    for b: p0_id_t do
      if !(live0[0][a] & live0[1][b]) then
        undefine p1[a][b];
      end;
    end;
  end;
  for c: p1_id_t do
    if !live1[c] then
      undefine p3[c];
      undefine bitmap1[c];
    end;
  end;
  for j: chunk_t do
    for id: p0_id_t do
      if !live0[j][id] then
        undefine bitmap0[j][id];
      end;
    end;
  end;
end;

procedure end_walk();
begin
  for j: chunk_t do
    for id: p0_id_t do
      new0[j][id] := false;
      after0[j][id] := false;
      undefine remap[j][id];
    end;
  end;
  for c: p1_id_t do
    new1[c] := false;
    after1[c] := false;
  end;
  for v: value_t do
    moves[v] := false;
  end;
  undefine command;
  undefine table;
  undefine value;
  undefine row;
  undefine column;
  undefine word;
  undefine drain_left;
  undefine read_class;
  undefine switch_data;
  undefine queue;
  queued := 0;
  switched := 0;
  step := IDLE;
end;

-- overflow stops the walk before the switch; queued writes and new rows
-- are dropped
procedure overflow();
begin
  cover "overflow" true;
  assert switched = 0 "overflow after the switch started";
  forget_free_entries();
  end_walk();
end;

procedure release();
begin
  for j: chunk_t do
    for v: value_t do
      assert after0[j][p0[j][v]] "freed phase-0 class still in a phase-0 table";
    end;
  end;
  for v0: value_t do
    for v1: value_t do
      assert after1[p1[p0[0][v0]][p0[1][v1]]] "freed phase-1 class still reachable";
    end;
  end;
  if tracked = AT_P1 then
    assert after0[0][tracked_c0] & after0[1][tracked_c1]
      "phase-0 class freed while a lookup holds it";
  end;
  if tracked = AT_P3 then
    assert after1[tracked_c] "phase-1 class freed while a lookup holds it";
  end;

  for j: chunk_t do
    for id: p0_id_t do
      live0[j][id] := after0[j][id];
    end;
  end;
  for c: p1_id_t do
    live1[c] := after1[c];
  end;
  rules[command.index].present := command.kind = INSERT;
  if command.kind = INSERT then
    rules[command.index].range := command.range;
  else
    undefine rules[command.index].range;
  end;
  forget_free_entries();
  end_walk();
end;

procedure start_drain();
begin
  switched := 2;
  undefine value;
  undefine switch_data;
  if DRAIN_CYCLES = 0 then
    release();
  else
    step := DRAIN;
    drain_left := DRAIN_CYCLES;
  end;
end;

procedure start_switch(first: value_t);
begin
  for v: value_t do
    if v >= first & moves[v] then
      step := SWITCH_READ;
      value := v;
      return;
    end;
  end;
  start_drain();
end;

procedure start_phase3(first: word_t);
begin
  for w: word_t do
    if w >= first & word_has_new(w) then
      step := P3_CANDIDATE;
      word := w;
      return;
    end;
  end;
  undefine word;
  start_switch(0);
end;

procedure start_row(first: p0_id_t);
begin
  for a: p0_id_t do
    if a >= first then
      for b: p0_id_t do
        if pair_wanted(a, b) then
          row := a;
          column := b;
          step := P1_CANDIDATE;
          return;
        end;
      end;
    end;
  end;
  undefine row;
  undefine column;
  start_phase3(0);
end;

procedure push(phase3: boolean; address: p0_id_t);
begin
  assert queued < QUEUE_DEPTH "write queue overrun";
  queue[queued].phase3 := phase3;
  queue[queued].address := address;
  queued := queued + 1;
end;

procedure pop();
begin
  for i: queue_index_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure phase0_candidate();
var
  candidate: bitmap_t;
  id: p0_id_t;
  found: boolean;
begin
  candidate := bitmap0[table][read_class];
  if affected(table, value) then
    if command.kind = INSERT then
      assert !has(candidate, command.index) "insert finds its rule in a bitmap";
      candidate := candidate + weight(command.index);
    elsif has(candidate, command.index) then
      candidate := candidate - weight(command.index);
    end;
  end;

  -- match, else take the lowest free row
  found := false;
  for c: p0_id_t do
    if !found & (live0[table][c] | new0[table][c]) then
      if bitmap0[table][c] = candidate then
        id := c;
        found := true;
      end;
    end;
  end;
  if !found then
    for c: p0_id_t do
      if !found & !live0[table][c] & !new0[table][c] then
        for v: value_t do
          assert p0[table][v] != c "free phase-0 class allocated while a table holds it";
        end;
        if tracked = AT_P1 then
          if table = 0 then
            assert tracked_c0 != c "free phase-0 class allocated while a lookup holds it";
          else
            assert tracked_c1 != c "free phase-0 class allocated while a lookup holds it";
          end;
        end;
        id := c;
        found := true;
        new0[table][c] := true;
        bitmap0[table][c] := candidate;
      end;
    end;
  end;
  if !found then
    overflow();
    return;
  end;

  after0[table][id] := true;
  if id != read_class & (REMAP_TO_LIVE | new0[table][id]) then
    if !isundefined(remap[table][read_class]) then
      assert remap[table][read_class] = id "class moves to two classes";
    end;
    cover "class moves to a class already live" !new0[table][id];
    remap[table][read_class] := id;
    moves[value] := true;
  end;

  if value = 0 then
    value := 1;
    step := P0_READ;
  elsif table = 0 then
    table := 1;
    value := 0;
    step := P0_READ;
  else
    undefine table;
    undefine value;
    undefine read_class;
    start_row(0);
  end;
end;

procedure phase1_candidate();
var
  candidate: bitmap_t;
  id: p1_id_t;
  found: boolean;
begin
  candidate := both(bitmap0[0][row], bitmap0[1][column]);
  found := false;
  for c: p1_id_t do
    if !found & (live1[c] | new1[c]) then
      if bitmap1[c] = candidate then
        id := c;
        found := true;
      end;
    end;
  end;
  if !found then
    for c: p1_id_t do
      if !found & !live1[c] & !new1[c] then
        for v0: value_t do
          for v1: value_t do
            assert p1[p0[0][v0]][p0[1][v1]] != c
              "free phase-1 class allocated while a table holds it";
          end;
        end;
        if tracked = AT_P3 then
          assert tracked_c != c "free phase-1 class allocated while a lookup holds it";
        end;
        id := c;
        found := true;
        new1[c] := true;
        bitmap1[c] := candidate;
      end;
    end;
  end;
  if !found then
    overflow();
    return;
  end;

  -- only pairs of two classes live after the change are counted
  if after0[0][row] & after0[1][column] then
    after1[id] := true;
  end;
  if !(live0[0][row] & live0[1][column]) & !(after0[0][row] & after0[1][column]) then
    cover "mixed pair" true;
  end;

  for b: p0_id_t do
    if b > column & step = P1_CANDIDATE then
      if pair_wanted(row, b) then
        column := b;
        return;
      end;
    end;
  end;
  if row_has_new(row) then
    push(false, row);
  end;
  if row = P0_IDS - 1 then
    undefine row;
    undefine column;
    start_phase3(0);
  else
    start_row(row + 1);
  end;
end;

procedure phase3_candidate();
begin
  push(true, word);
  if word < (P1_IDS - 1) / 2 then
    start_phase3(word + 1);
  else
    undefine word;
    start_switch(0);
  end;
end;

-- whole-word writes: every slot of a class live before or after is known,
-- and an entry that a lookup can reach keeps its value
procedure write_head();
var
  a: p0_id_t;
  c1: p1_id_t;
  r: result_t;
begin
  if queue[0].phase3 then
    for c: p1_id_t do
      if c / 2 = queue[0].address then
        if live1[c] | new1[c] then
          r := lowest(bitmap1[c]);
          if reachable3(c) then
            assert !isundefined(p3[c]) "result entry reachable before it is written";
            assert p3[c] = r "result write changes a reachable entry";
          end;
          p3[c] := r;
        else
          assert !reachable3(c) "result write clears a reachable entry";
          undefine p3[c];
        end;
      end;
    end;
  else
    a := queue[0].address;
    for b: p0_id_t do
      if pair_wanted(a, b) then
        c1 := class1(both(bitmap0[0][a], bitmap0[1][b]));
        if reachable1(a, b) then
          assert !isundefined(p1[a][b]) "phase-1 entry reachable before it is written";
          assert p1[a][b] = c1 "phase-1 write changes a reachable entry";
        end;
        p1[a][b] := c1;
      elsif MIXED_PAIRS then
        assert !reachable1(a, b) "phase-1 write clears a reachable entry";
        undefine p1[a][b];
      end;
    end;
  end;
  pop();
end;

procedure switch_write();
var
  old: p0_id_t;
begin
  for j: chunk_t do
    old := switch_data[j];
    if affected(j, value) & !isundefined(remap[j][old]) then
      p0[j][value] := remap[j][old];
    end;
  end;
  switched := 1;
  undefine switch_data;

  for v0: value_t do
    for v1: value_t do
      assert !isundefined(p1[p0[0][v0]][p0[1][v1]])
        "phase-1 entry reachable before it is written";
      assert !isundefined(p3[p1[p0[0][v0]][p0[1][v1]]])
        "result entry reachable before it is written";
    end;
  end;
  if value = 0 then
    start_switch(1);
  else
    start_drain();
  end;
end;

function step_blocked(p0_busy: boolean; waiting: 0..QUEUE_DEPTH): boolean;
begin
  switch step
  case P0_READ, SWITCH_WRITE:
    return p0_busy;
  case SWITCH_READ:
    return p0_busy | (SWITCH_AFTER_QUEUE & waiting > 0);
  case P1_CANDIDATE, P3_CANDIDATE:
    return waiting = QUEUE_DEPTH;
  else
    return false;
  end;
end;

procedure walk_step();
begin
  switch step
  case P0_READ:
    read_class := p0[table][value];
    step := P0_CANDIDATE;
  case P0_CANDIDATE:
    phase0_candidate();
  case P1_CANDIDATE:
    phase1_candidate();
  case P3_CANDIDATE:
    phase3_candidate();
  case SWITCH_READ:
    for j: chunk_t do
      switch_data[j] := p0[j][value];
    end;
    step := SWITCH_WRITE;
  case SWITCH_WRITE:
    switch_write();
  case DRAIN:
    drain_left := drain_left - 1;
    if drain_left = 0 then
      release();
    end;
  else
    error "walk step";
  end;
end;

startstate "initialized"
begin
  for j: chunk_t do
    for v: value_t do
      p0[j][v] := 0;
    end;
    for id: p0_id_t do
      live0[j][id] := id = 0;
    end;
    bitmap0[j][0] := 0;
  end;
  p1[0][0] := 0;
  p3[0] := 0;
  bitmap1[0] := 0;
  for c: p1_id_t do
    live1[c] := c = 0;
  end;
  for r: rule_t do
    rules[r].present := false;
  end;
  end_walk();
  entered1 := false;
  entered2 := false;
  tracked := NONE;
end;

-- an insert at a present index, or a delete of an absent one, is rejected
-- before any table access
ruleset r: rule_t; low0: value_t; high0: value_t; low1: value_t;
        high1: value_t do
  rule "insert" step = IDLE & low0 <= high0 & low1 <= high1 ==>
  begin
    if rules[r].present then
      cover "insert rejected" true;
    else
      command.kind := INSERT;
      command.index := r;
      command.range[0].low := low0;
      command.range[0].high := high0;
      command.range[1].low := low1;
      command.range[1].high := high1;
      table := 0;
      value := 0;
      step := P0_READ;
    end;
  end;
end;

ruleset r: rule_t do
  rule "delete" step = IDLE ==>
  begin
    if rules[r].present then
      command.kind := DELETE;
      command.index := r;
      command.range := rules[r].range;
      table := 0;
      value := 0;
      step := P0_READ;
    else
      cover "delete rejected" true;
    end;
  end;
end;

-- one core cycle: entry 0 leaves the slot idle, 1 enters a lookup that is
-- not followed, 2 to 5 enter the followed lookup with key (entry - 2)
ruleset entry: 0..5 do
  rule "cycle" entry < 2 | tracked = NONE ==>
  var
    k0: value_t;
    k1: value_t;
    result: result_t;
    p0_busy: boolean;
    waiting: 0..QUEUE_DEPTH;
  begin
    p0_busy := entry > 0;
    waiting := queued;

    -- followed lookup: phase-3 read, phase-1 read, phase-0 read
    if tracked = AT_P3 then
      assert !isundefined(p3[tracked_c]) "lookup reads a result entry that holds no data";
      result := p3[tracked_c];
      assert result = expect_low | result = expect_high
        "lookup result matches neither rule set";
      cover "lookup sees the change" result != expect_low;
      tracked := NONE;
      undefine tracked_c;
      undefine expect_low;
      undefine expect_high;
    elsif tracked = AT_P1 then
      assert !isundefined(p1[tracked_c0][tracked_c1])
        "lookup reads a phase-1 entry that holds no data";
      tracked_c := p1[tracked_c0][tracked_c1];
      undefine tracked_c0;
      undefine tracked_c1;
      tracked := AT_P3;
    end;
    if entry >= 2 then
      k0 := (entry - 2) / 2;
      k1 := (entry - 2) % 2;
      tracked_c0 := p0[0][k0];
      tracked_c1 := p0[1][k1];
      tracked := AT_P1;
      if step = IDLE | switched = 0 then
        expect_low := reference(k0, k1, false);
        expect_high := expect_low;
      elsif switched = 1 then
        expect_low := reference(k0, k1, false);
        expect_high := reference(k0, k1, true);
        cover "lookup enters during the switch" expect_low != expect_high;
      else
        expect_low := reference(k0, k1, true);
        expect_high := expect_low;
      end;
    end;

    -- queued table write, in a slot that no lookup owns
    if queued > 0 then
      if (queue[0].phase3 & !entered2) | (!queue[0].phase3 & !entered1) then
        write_head();
      end;
    end;

    -- walk step
    if step != IDLE then
      if !step_blocked(p0_busy, waiting) then
        walk_step();
      end;
    end;

    entered2 := entered1;
    entered1 := entry > 0;
  end;
end;

liveness "walk completes" step = IDLE;
