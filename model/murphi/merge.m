const
  VARIANT: 0;                           -- 0 is the design, 1 to 5 are seeded faults

  -- SIZES
  COLUMNS: 3;                           -- columns 0 and 1 meet at the node, column 2 at the root
  ROWS: 2;
  HITS: 2;                              -- a snapshot holds no hit, row 0, or rows 0 and 1
  PERIODS: 8;                           -- 64 in the design
  HALF: 4;
  SPAN_MAX: 2;                          -- 16 in the design
  FRAME_LEN: 3;
  COLUMN_DEPTH: 2;
  MERGE_DEPTH: 2;
  BROADCAST: 2;                         -- register stages from root to arbiters
  STALL_LIMIT: 4;                       -- uncontended path from snapshot to root

type
  period_t: 0..PERIODS-1;
  span_t: 0..SPAN_MAX;
  remaining_t: 0..FRAME_LEN;
  column_t: 0..COLUMNS-1;
  row_t: 0..ROWS-1;
  code_t: 0..PERIODS*ROWS-1;
  pair_t: 0..2;
  hits_t: 0..HITS;
  phase_t: enum { IDLE, ACQUIRE, READOUT };
  write_t: enum { NO_WRITE, SET_ENABLE, CLEAR_ENABLE };

  event_t: record
    period: period_t;
    row: row_t;
    column: column_t;
    code: code_t;
  end;

  grant_t: record
    valid: boolean;
    period: period_t;
    row: row_t;
  end;

  arbiter_t: record
    next: period_t;                     -- period number of the next snapshot
    pending: array [row_t] of boolean;  -- hits of snapshot next-1
    grant: grant_t;                     -- col_grant_valid and col_grant_row
    flight: grant_t;                    -- grant whose code is on col_code
    code: code_t;                       -- front-end code register
    count: 0..COLUMN_DEPTH;
    buffer: array [0..COLUMN_DEPTH-1] of event_t;
    ready: boolean;
    watermark: period_t;
  end;

  node_t: record
    count: 0..MERGE_DEPTH;
    fifo: array [0..MERGE_DEPTH-1] of event_t;
    watermark: period_t;
    tie: boolean;
  end;

  view_t: record
    heads: pair_t;
    period: array [0..1] of period_t;
    watermark: period_t;
  end;

  side_t: array [0..1] of 0..1;
  column_pops_t: array [column_t] of pair_t;
  events_t: array [0..1] of event_t;
  seen_t: array [column_t] of array [period_t] of array [row_t] of boolean;

var
  arbiter: array [column_t] of arbiter_t;
  node: node_t;
  root_tie: boolean;
  watermark: period_t;                  -- W
  remaining: remaining_t;               -- frame_end - W_wide
  phase: phase_t;
  enable: boolean;
  broadcast_watermark: array [1..BROADCAST] of period_t;
  broadcast_span: array [1..BROADCAST] of span_t;
  issued: seen_t;
  stall: 0..STALL_LIMIT;

-- PERIOD ARITHMETIC

function offset(base: period_t; target: period_t): period_t;
begin
  return (target - base + PERIODS) % PERIODS;
end;

function le(a: period_t; b: period_t): boolean;
begin
  -- Variant 2 orders period numbers as plain integers, which fails at the wrap.
  if VARIANT = 2 then
    return a <= b;
  end;
  return offset(a, b) < HALF;
end;

function earlier(a: period_t; b: period_t): period_t;
begin
  if le(a, b) then
    return a;
  end;
  return b;
end;

function bound(v: view_t; k: pair_t): period_t;
begin
  if k < v.heads then
    return v.period[k];
  end;
  return v.watermark;
end;

function code_of(p: period_t; r: row_t): code_t;
begin
  return p * ROWS + r;
end;

-- STREAM VIEWS

function column_view(c: column_t): view_t;
var
  v: view_t;
begin
  undefine v;
  v.heads := 0;
  if arbiter[c].count > 0 then
    v.heads := 1;
    v.period[0] := arbiter[c].buffer[0].period;
  end;
  v.watermark := arbiter[c].watermark;
  return v;
end;

function node_view(): view_t;
var
  v: view_t;
begin
  undefine v;
  v.heads := 0;
  for k := 0 to 1 do
    if k < node.count then
      v.heads := k + 1;
      v.period[k] := node.fifo[k].period;
    end;
  end;
  v.watermark := node.watermark;
  return v;
end;

-- TWO-STREAM MERGE

procedure merge(a: view_t; b: view_t; limit: pair_t; var tie: boolean;
                var taken_a: pair_t; var taken_b: pair_t; var side: side_t; var passed: pair_t);
var
  can_a: boolean;
  can_b: boolean;
  blocked: boolean;
begin
  taken_a := 0;
  taken_b := 0;
  passed := 0;
  undefine side;
  blocked := false;
  while passed < limit & !blocked do
    can_a := false;
    if taken_a < a.heads then
      can_a := le(a.period[taken_a], bound(b, taken_b));
    end;
    can_b := false;
    if taken_b < b.heads then
      can_b := le(b.period[taken_b], bound(a, taken_a));
    end;

    -- equal periods
    if can_a & can_b then
      if tie then
        can_a := false;
      else
        can_b := false;
      end;
      tie := !tie;
    end;

    if can_a then
      side[passed] := 0;
      taken_a := taken_a + 1;
      passed := passed + 1;
    elsif can_b then
      side[passed] := 1;
      taken_b := taken_b + 1;
      passed := passed + 1;
    else
      blocked := true;
    end;
  end;
end;

function root_can_emit(): boolean;
var
  tie: boolean;
  taken_a: pair_t;
  taken_b: pair_t;
  side: side_t;
  passed: pair_t;
begin
  tie := root_tie;
  merge(node_view(), column_view(2), 2, tie, taken_a, taken_b, side, passed);
  return passed > 0;
end;

-- CHECK HELPERS

function span(): span_t;
begin
  if phase != ACQUIRE then
    return 0;
  end;
  if remaining < SPAN_MAX then
    return remaining;
  end;
  return SPAN_MAX;
end;

function snapshot_held(c: column_t): boolean;
begin
  return exists r: row_t do arbiter[c].pending[r] end;
end;

function block_empty(): boolean;
begin
  return forall c: column_t do forall p: period_t do forall r: row_t do
    !issued[c][p][r]
  end end end;
end;

procedure count_copy(var seen: seen_t; var twice: boolean; c: column_t; p: period_t; r: row_t);
begin
  if seen[c][p][r] then
    twice := true;
  end;
  seen[c][p][r] := true;
end;

function held_exactly_once(): boolean;
var
  seen: seen_t;
  twice: boolean;
begin
  twice := false;
  for c: column_t do
    for p: period_t do
      for r: row_t do
        seen[c][p][r] := false;
      end;
    end;
  end;
  for c: column_t do
    for r: row_t do
      if arbiter[c].pending[r] then
        count_copy(seen, twice, c, (arbiter[c].next + PERIODS - 1) % PERIODS, r);
      end;
    end;
    if arbiter[c].grant.valid then
      count_copy(seen, twice, c, arbiter[c].grant.period, arbiter[c].grant.row);
    end;
    if arbiter[c].flight.valid then
      count_copy(seen, twice, c, arbiter[c].flight.period, arbiter[c].flight.row);
    end;
    for k := 0 to COLUMN_DEPTH-1 do
      if k < arbiter[c].count then
        if arbiter[c].buffer[k].column != c then
          return false;
        end;
        count_copy(seen, twice, c, arbiter[c].buffer[k].period, arbiter[c].buffer[k].row);
      end;
    end;
  end;
  for k := 0 to MERGE_DEPTH-1 do
    if k < node.count then
      if node.fifo[k].column = 2 then
        return false;
      end;
      count_copy(seen, twice, node.fifo[k].column, node.fifo[k].period, node.fifo[k].row);
    end;
  end;
  return !twice & seen = issued;
end;

-- exact order, measured from W
function not_before(x: period_t; y: period_t): boolean;
begin
  return offset(watermark, x) <= offset(watermark, y);
end;

function column_floor_ok(c: column_t; floor: period_t; first: pair_t): boolean;
begin
  if !not_before(floor, arbiter[c].next) then
    return false;
  end;
  if snapshot_held(c) & !not_before(floor, (arbiter[c].next + PERIODS - 1) % PERIODS) then
    return false;
  end;
  if arbiter[c].grant.valid & !not_before(floor, arbiter[c].grant.period) then
    return false;
  end;
  if arbiter[c].flight.valid & !not_before(floor, arbiter[c].flight.period) then
    return false;
  end;
  for k := 0 to COLUMN_DEPTH-1 do
    if k >= first & k < arbiter[c].count then
      if !not_before(floor, arbiter[c].buffer[k].period) then
        return false;
      end;
    end;
  end;
  return true;
end;

function node_floor_ok(floor: period_t; first: pair_t): boolean;
begin
  for k := 0 to MERGE_DEPTH-1 do
    if k >= first & k < node.count then
      if !not_before(floor, node.fifo[k].period) then
        return false;
      end;
    end;
  end;
  return column_floor_ok(0, floor, 0) & column_floor_ok(1, floor, 0);
end;

function in_window(p: period_t): boolean;
begin
  return offset(watermark, p) <= SPAN_MAX;
end;

function held_before(limit: 0..PERIODS): boolean;
begin
  for c: column_t do
    if snapshot_held(c) & offset(watermark, (arbiter[c].next + PERIODS - 1) % PERIODS) >= limit then
      return false;
    end;
    if arbiter[c].grant.valid & offset(watermark, arbiter[c].grant.period) >= limit then
      return false;
    end;
    if arbiter[c].flight.valid & offset(watermark, arbiter[c].flight.period) >= limit then
      return false;
    end;
    for k := 0 to COLUMN_DEPTH-1 do
      if k < arbiter[c].count & offset(watermark, arbiter[c].buffer[k].period) >= limit then
        return false;
      end;
    end;
  end;
  for k := 0 to MERGE_DEPTH-1 do
    if k < node.count & offset(watermark, node.fifo[k].period) >= limit then
      return false;
    end;
  end;
  return true;
end;

-- START

startstate "seeded at period 0"
  undefine arbiter;
  for c: column_t do
    arbiter[c].next := 0;
    for r: row_t do
      arbiter[c].pending[r] := false;
    end;
    arbiter[c].grant.valid := false;
    arbiter[c].flight.valid := false;
    arbiter[c].count := 0;
    arbiter[c].ready := false;
    arbiter[c].watermark := 0;
  end;
  undefine node;
  node.count := 0;
  node.watermark := 0;
  node.tie := false;
  root_tie := false;
  watermark := 0;
  remaining := 0;
  phase := IDLE;
  enable := false;
  for s := 1 to BROADCAST do
    broadcast_watermark[s] := 0;
    broadcast_span[s] := 0;
  end;
  for c: column_t do
    for p: period_t do
      for r: row_t do
        issued[c][p][r] := false;
      end;
    end;
  end;
  stall := 0;
end;

-- ONE CLOCK CYCLE

ruleset hits_0: hits_t; hits_1: hits_t; hits_2: hits_t; room: boolean; write: write_t; done: boolean do
-- A column that takes no snapshot, and a refused spine with nothing to emit, get one choice each
-- so that equal successors are not generated twice.
rule "clock"
  (arbiter[0].ready | hits_0 = 0)
  & (arbiter[1].ready | hits_1 = 0)
  & (arbiter[2].ready | hits_2 = 0)
  & (write != SET_ENABLE | !enable)
  & (write != CLEAR_ENABLE | enable)
  & (!done | phase = READOUT)
  & (room | root_can_emit())
==>
var
  busy: boolean;
  root_pops: array [0..1] of pair_t;
  column_pops: column_pops_t;
  side: side_t;
  passed: pair_t;
  emitted: events_t;
  watermark_next: period_t;
  delta: period_t;
  limit: remaining_t;
  pushed: events_t;
  pushes: pair_t;
  free: 0..MERGE_DEPTH;
  view_a: view_t;
  view_b: view_t;
  e: event_t;
  credit: 0..COLUMN_DEPTH;
  in_flight: 0..2;
  take: boolean;
  hits: array [column_t] of hits_t;
  row: row_t;
  found: boolean;
  left: 0..ROWS;
  admit_watermark: period_t;
  admit_span: span_t;
  node_watermark: period_t;
begin
  hits[0] := hits_0;
  hits[1] := hits_1;
  hits[2] := hits_2;
  busy := !block_empty();
  admit_watermark := broadcast_watermark[BROADCAST];
  admit_span := broadcast_span[BROADCAST];
  -- Variant 5 pairs the span with a watermark one cycle newer than the one it was computed from.
  if VARIANT = 5 then
    admit_watermark := broadcast_watermark[BROADCAST - 1];
  end;

  -- ROOT
  undefine emitted;
  passed := 0;
  if room then
    merge(node_view(), column_view(2), 2, root_tie, root_pops[0], root_pops[1], side, passed);
  else
    root_pops[0] := 0;
    root_pops[1] := 0;
  end;
  for k := 0 to 1 do
    if k < passed then
      if side[k] = 1 then
        emitted[k] := arbiter[2].buffer[0];
      elsif k = 1 & side[0] = 0 then
        emitted[k] := node.fifo[1];
      else
        emitted[k] := node.fifo[0];
      end;
    end;
  end;
  watermark_next := earlier(bound(node_view(), root_pops[0]), bound(column_view(2), root_pops[1]));

  -- ROOT ORDER AND OWNERSHIP
  for k := 0 to 1 do
    if k < passed then
      e := emitted[k];
      assert issued[e.column][e.period][e.row] "event emitted twice or never admitted";
      issued[e.column][e.period][e.row] := false;
      assert e.code = code_of(e.period, e.row) "event carries another pixel's code";
      assert not_before(watermark, e.period) "event older than the root watermark";
      if k = 1 then
        assert not_before(emitted[0].period, e.period) "root events out of period order";
      end;
    end;
  end;
  assert not_before(watermark, watermark_next) "root watermark moved back";
  if passed = 2 then
    cover "both root events from the node" side[0] = 0 & side[1] = 0;
    cover "root events from two periods" emitted[0].period != emitted[1].period;
  end;

  -- BOUNDED PROGRESS
  if passed > 0 | !busy then
    stall := 0;
  elsif room then
    assert stall < STALL_LIMIT "root blocked too long with events pending";
    stall := stall + 1;
  end;

  -- NODE
  view_a := column_view(0);
  view_b := column_view(1);
  free := MERGE_DEPTH - node.count;
  merge(view_a, view_b, free < 2 ? free : 2, node.tie, column_pops[0], column_pops[1], side, pushes);
  column_pops[2] := root_pops[1];

  -- The node watermark is taken before this cycle's pops and pushes, so it may lag by one cycle.
  if node.count >= 3 then
    node_watermark := node.fifo[2].period;
  else
    node_watermark := earlier(bound(view_a, 0), bound(view_b, 0));
  end;

  undefine pushed;
  for k := 0 to 1 do
    if k < pushes then
      pushed[k] := arbiter[side[k]].buffer[0];
    end;
  end;

  assert root_pops[0] <= node.count "root popped an empty node";
  for k := 0 to MERGE_DEPTH-1 do
    if k + root_pops[0] < node.count then
      node.fifo[k] := node.fifo[k + root_pops[0]];
    else
      undefine node.fifo[k];
    end;
  end;
  node.count := node.count - root_pops[0];

  for k := 0 to 1 do
    if k < pushes then
      assert node.count < MERGE_DEPTH "push into a full node";
      node.fifo[node.count] := pushed[k];
      node.count := node.count + 1;
    end;
  end;

  node.watermark := node_watermark;

  -- ARBITERS
  for c: column_t do
    take := arbiter[c].ready;
    in_flight := (arbiter[c].grant.valid ? 1 : 0) + (arbiter[c].flight.valid ? 1 : 0);
    credit := COLUMN_DEPTH - arbiter[c].count - in_flight;

    -- pop toward the node
    assert column_pops[c] <= arbiter[c].count "node popped an empty column";
    if column_pops[c] = 1 then
      for k := 0 to COLUMN_DEPTH-1 do
        if k + 1 < arbiter[c].count then
          arbiter[c].buffer[k] := arbiter[c].buffer[k + 1];
        else
          undefine arbiter[c].buffer[k];
        end;
      end;
      arbiter[c].count := arbiter[c].count - 1;
    end;

    -- code capture
    if arbiter[c].flight.valid then
      assert arbiter[c].count < COLUMN_DEPTH "code returned into a full column buffer";
      assert arbiter[c].code = code_of(arbiter[c].flight.period, arbiter[c].flight.row) "code of another grant captured";
      e.period := arbiter[c].flight.period;
      e.row := arbiter[c].flight.row;
      e.column := c;
      e.code := arbiter[c].code;
      arbiter[c].buffer[arbiter[c].count] := e;
      arbiter[c].count := arbiter[c].count + 1;
    end;

    -- front-end answers the grant flops
    arbiter[c].flight := arbiter[c].grant;
    if arbiter[c].grant.valid then
      arbiter[c].code := code_of(arbiter[c].grant.period, arbiter[c].grant.row);
    else
      undefine arbiter[c].code;
      undefine arbiter[c].flight.period;
      undefine arbiter[c].flight.row;
    end;

    -- grant lowest pending row
    found := false;
    if credit >= 1 then
      for r: row_t do
        if !found & arbiter[c].pending[r] then
          found := true;
          row := r;
        end;
      end;
    end;
    if found then
      arbiter[c].pending[row] := false;
      arbiter[c].grant.valid := true;
      arbiter[c].grant.period := (arbiter[c].next + PERIODS - 1) % PERIODS;
      arbiter[c].grant.row := row;
    else
      arbiter[c].grant.valid := false;
      undefine arbiter[c].grant.period;
      undefine arbiter[c].grant.row;
    end;

    -- take snapshot
    if take then
      assert !snapshot_held(c) "snapshot taken over an ungranted hit";
      assert phase = ACQUIRE & offset(watermark, arbiter[c].next) < remaining "snapshot admitted at or beyond the frame end";
      for r: row_t do
        arbiter[c].pending[r] := r < hits[c];
        if arbiter[c].pending[r] then
          assert !issued[c][arbiter[c].next][r] "period number reused while its event is in flight";
          issued[c][arbiter[c].next][r] := true;
        end;
      end;
      arbiter[c].next := (arbiter[c].next + 1) % PERIODS;
    end;

    -- ready look-ahead
    left := 0;
    for r: row_t do
      if arbiter[c].pending[r] then
        left := left + 1;
      end;
    end;
    in_flight := (arbiter[c].grant.valid ? 1 : 0) + (arbiter[c].flight.valid ? 1 : 0);
    credit := COLUMN_DEPTH - arbiter[c].count - in_flight;
    -- Variant 3 leaves the credit out of col_ready.
    arbiter[c].ready := left <= 1
                        & (left = 0 | credit >= 1 | VARIANT = 3)
                        & offset(admit_watermark, arbiter[c].next) < admit_span;

    -- column watermark
    -- Variant 1 lets the watermark pass grants whose codes are still in flight.
    if arbiter[c].count > 0 then
      arbiter[c].watermark := arbiter[c].buffer[0].period;
    elsif arbiter[c].flight.valid & VARIANT != 1 then
      arbiter[c].watermark := arbiter[c].flight.period;
    elsif arbiter[c].grant.valid & VARIANT != 1 then
      arbiter[c].watermark := arbiter[c].grant.period;
    elsif left > 0 then
      arbiter[c].watermark := (arbiter[c].next + PERIODS - 1) % PERIODS;
    else
      arbiter[c].watermark := arbiter[c].next;
    end;
  end;

  -- BROADCAST
  for k := 1 to BROADCAST do
    if k < BROADCAST then
      broadcast_watermark[BROADCAST + 1 - k] := broadcast_watermark[BROADCAST - k];
      broadcast_span[BROADCAST + 1 - k] := broadcast_span[BROADCAST - k];
    end;
  end;
  broadcast_watermark[1] := watermark;
  broadcast_span[1] := span();

  -- FRAME CONTROL
  delta := offset(watermark, watermark_next);
  watermark := watermark_next;
  if phase = ACQUIRE then
    limit := remaining;
    if write = CLEAR_ENABLE then
      cover "clear of enable moves the frame end" remaining > SPAN_MAX;
      -- Variant 4 ends the frame at the next period boundary instead of W_wide + SPAN_MAX.
      if VARIANT = 4 then
        limit := remaining < 1 ? remaining : 1;
      elsif remaining > SPAN_MAX then
        limit := SPAN_MAX;
      end;
    end;
    assert delta <= limit "root watermark passed the frame end";
    remaining := limit - delta;
    if remaining = 0 then
      assert block_empty() "frame ended with events still in the block";
      phase := READOUT;
    end;
  else
    assert delta = 0 "root watermark moved between frames";
    if phase = READOUT & done then
      if enable then
        phase := ACQUIRE;
        remaining := FRAME_LEN;
      else
        phase := IDLE;
      end;
    elsif phase = IDLE & enable then
      phase := ACQUIRE;
      remaining := FRAME_LEN;
    end;
  end;
  if write = SET_ENABLE then
    enable := true;
  elsif write = CLEAR_ENABLE then
    enable := false;
  end;
end;
end;

-- PROPERTIES
-- Each property is a rule that fires only on a state that breaks it. A rule guard is evaluated
-- once when a state is expanded, while an invariant is evaluated on every transition into it.

rule "every period lies in the compare window"
  !(held_before(SPAN_MAX + 1)
     & forall c: column_t do in_window(arbiter[c].next) & in_window(arbiter[c].watermark) end
     & in_window(node.watermark)
     & forall s: 1..BROADCAST do offset(broadcast_watermark[s], watermark) <= SPAN_MAX end)
==>
begin
  error "every period lies in the compare window";
end;

rule "root watermark is sound"
  !(node_floor_ok(watermark, 0) & column_floor_ok(2, watermark, 0))
==>
begin
  error "root watermark is sound";
end;

rule "node heads and watermarks are sound"
  !((node.count < 2 | not_before(node.fifo[0].period, node.fifo[1].period))
     & node_floor_ok(node.watermark, 2))
==>
begin
  error "node heads and watermarks are sound";
end;

rule "column heads and watermarks are sound"
  !(forall c: column_t do
       (arbiter[c].count = 0 | not_before(arbiter[c].buffer[0].period, arbiter[c].watermark))
       & column_floor_ok(c, arbiter[c].watermark, 1)
     end)
==>
begin
  error "column heads and watermarks are sound";
end;

rule "every admitted hit is held exactly once"
  !(held_exactly_once())
==>
begin
  error "every admitted hit is held exactly once";
end;

rule "nothing is admitted at or beyond the frame end"
  !(phase = ACQUIRE
     ? held_before(remaining) & forall c: column_t do offset(watermark, arbiter[c].next) <= remaining end
     : remaining = 0 & block_empty() & forall c: column_t do arbiter[c].next = watermark end)
==>
begin
  error "nothing is admitted at or beyond the frame end";
end;

-- COVERAGE

cover "events on both sides of the period wrap"
  exists c: column_t do exists p: period_t do exists r: row_t do
    issued[c][p][r] & p < watermark
  end end end;

cover "node full"
  node.count = MERGE_DEPTH;

cover "hit waits for column credit"
  exists c: column_t do snapshot_held(c) & arbiter[c].count + (arbiter[c].grant.valid ? 1 : 0) + (arbiter[c].flight.valid ? 1 : 0) = COLUMN_DEPTH end;

cover "columns two periods apart"
  exists c: column_t do offset(watermark, arbiter[c].next) = SPAN_MAX & snapshot_held(c) end;

