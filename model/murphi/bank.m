const
  VARIANT: 0;                           -- 0 is the design, 1 to 4 are seeded faults

  -- SIZES
  WORDS: 2;                             -- 512 in the design
  LANES: 2;                             -- 4 in the design
  COUNT_MAX: 3;                         -- 65,535 in the design
  MERGE_MAX: 15;                        -- 4-bit merge count, as in the design
  QUEUE_DEPTH: 3;
  KINDS: 4;                             -- WORDS x LANES
  DRAIN_LIMIT: 8;                       -- drained by the ninth edge after the frame end

type
  word_t: 0..WORDS-1;
  lane_t: 0..LANES-1;
  count_t: 0..COUNT_MAX;
  merge_t: 0..MERGE_MAX;
  kind_t: 0..KINDS;                     -- 0 is no update
  phase_t: enum { ACQUIRE, DRAIN, READOUT };

  update_t: record
    word: word_t;
    lane: lane_t;
  end;

  -- accumulate register and the two read stages
  access_t: record
    valid: boolean;
    word: word_t;
    merged: array [lane_t] of merge_t;
  end;

  data_t: array [lane_t] of count_t;

  forward_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

  clear_t: record
    valid: boolean;
    word: word_t;
  end;

var
  memory: array [word_t] of data_t;
  queue: array [0..QUEUE_DEPTH-1] of update_t;
  queued: 0..QUEUE_DEPTH;
  accumulate: access_t;
  issued: access_t;                     -- read sampled at the last edge
  adding: access_t;                     -- read data in the read register, write at the next edge
  read_data: data_t;
  forward: forward_t;
  phase: phase_t;
  pointer: 0..WORDS;                    -- next word to read out
  clearing: clear_t;                    -- readout read sampled at the last edge
  expected: array [word_t] of data_t;   -- increments sent since the clear, clamped
  drain_wait: 0..DRAIN_LIMIT;

-- HELPERS

function update_of(kind: kind_t): update_t;
var
  u: update_t;
begin
  u.word := (kind - 1) / LANES;
  u.lane := (kind - 1) % LANES;
  return u;
end;

function pipeline_empty(): boolean;
begin
  return queued = 0 & !accumulate.valid & !issued.valid & !adding.valid;
end;

function drained(): boolean;
begin
  -- Variant 4 calls the bank drained with a write still in flight.
  if VARIANT = 4 then
    return queued = 0 & !accumulate.valid & !issued.valid;
  end;
  return pipeline_empty();
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure merge_into(var a: access_t; u: update_t);
begin
  if !a.valid then
    a.valid := true;
    a.word := u.word;
    for l: lane_t do
      a.merged[l] := 0;
    end;
  end;
  assert a.merged[u.lane] < MERGE_MAX "merge count overflow";
  a.merged[u.lane] := a.merged[u.lane] + 1;
end;

procedure count_sent(var e: data_t; lane: lane_t);
begin
  if e[lane] < COUNT_MAX then
    e[lane] := e[lane] + 1;
  end;
end;

-- START

startstate "after the clear pass"
  for w: word_t do
    for l: lane_t do
      memory[w][l] := 0;
      expected[w][l] := 0;
    end;
  end;
  undefine queue;
  queued := 0;
  clear_access(accumulate);
  clear_access(issued);
  clear_access(adding);
  undefine read_data;
  undefine forward;
  forward.valid := false;
  phase := ACQUIRE;
  pointer := 0;
  undefine clearing;
  clearing.valid := false;
  drain_wait := 0;
end;

-- ONE CLOCK CYCLE

ruleset first: kind_t; second: kind_t; ending: boolean; credit: boolean do
rule "clock"
  (first = 0 | (phase = ACQUIRE & QUEUE_DEPTH - queued >= 2))
  & (second = 0 | first != 0)
  & (!ending | phase = ACQUIRE)
  & (!credit | (phase = READOUT & pointer < WORDS & !clearing.valid))
==>
var
  port_uses: 0..3;
  base: data_t;
  sum: 0..COUNT_MAX+MERGE_MAX;
  written: data_t;
  forward_next: forward_t;
  read_next: data_t;
  taken: 0..2;
  slot_free: boolean;
  u: update_t;
  w: word_t;
begin
  port_uses := 0;
  undefine forward_next;
  forward_next.valid := false;

  -- READ REGISTER
  -- The macro answers the read sampled at the last edge with the array as it was then.
  undefine read_next;
  if issued.valid then
    read_next := memory[issued.word];
  elsif clearing.valid then
    read_next := memory[clearing.word];
  end;

  -- LANE ADDERS AND WRITE
  if adding.valid then
    port_uses := port_uses + 1;
    base := read_data;
    if forward.valid & forward.word = adding.word & VARIANT != 3 then
      cover "read takes the forwarded word" true;
      base := forward.data;
    end;
    for l: lane_t do
      -- Variant 2 adds one for a coalesced update instead of its merge count.
      if VARIANT = 2 & adding.merged[l] > 1 then
        sum := base[l] + 1;
      else
        sum := base[l] + adding.merged[l];
      end;
      if sum > COUNT_MAX then
        cover "lane clamped at the maximum" true;
        written[l] := COUNT_MAX;
      else
        written[l] := sum;
      end;
    end;
    memory[adding.word] := written;
    forward_next.valid := true;
    forward_next.word := adding.word;
    forward_next.data := written;
  end;

  -- READOUT CLEAR
  if clearing.valid then
    port_uses := port_uses + 1;
    w := clearing.word;
    assert read_next = expected[w] "readout read a count other than the increments sent";
    for l: lane_t do
      memory[w][l] := 0;
      expected[w][l] := 0;
    end;
    if VARIANT != 1 then
      forward_next.valid := true;
      forward_next.word := w;
      forward_next.data := memory[w];
    end;
  end;

  -- Variant 1 keeps the forward register until the next increment write.
  if VARIANT = 1 & !forward_next.valid & forward.valid then
    forward_next := forward;
  end;

  -- READ PIPELINE
  -- A read may issue only when no read issued two edges ago, because this edge is its write.
  slot_free := !adding.valid;
  adding := issued;
  read_data := read_next;
  clear_access(issued);
  if accumulate.valid & slot_free then
    port_uses := port_uses + 1;
    issued := accumulate;
    clear_access(accumulate);
  elsif accumulate.valid then
    cover "update waits for its read slot" true;
  end;

  -- COALESCE FROM THE QUEUE
  taken := 0;
  while taken < 2 & taken < queued
        & (!accumulate.valid | accumulate.word = queue[taken].word) do
    if accumulate.valid then
      cover "queue entry coalesced" true;
    end;
    merge_into(accumulate, queue[taken]);
    taken := taken + 1;
  end;
  for k := 0 to QUEUE_DEPTH-1 do
    if k + taken < queued then
      queue[k] := queue[k + taken];
    else
      undefine queue[k];
    end;
  end;
  queued := queued - taken;

  -- ROUTER
  if first != 0 then
    u := update_of(first);
    queue[queued] := u;
    queued := queued + 1;
    count_sent(expected[u.word], u.lane);
  end;
  if second != 0 then
    u := update_of(second);
    queue[queued] := u;
    queued := queued + 1;
    count_sent(expected[u.word], u.lane);
  end;

  -- READOUT READ
  clearing.valid := false;
  undefine clearing.word;
  if credit then
    port_uses := port_uses + 1;
    assert drained() "readout read before the bank drained";
    clearing.valid := true;
    clearing.word := pointer;
    pointer := pointer + 1;
  end;

  assert port_uses <= 1 "two macro accesses at one edge";
  forward := forward_next;

  -- FRAME CONTROL
  if phase = ACQUIRE & ending then
    phase := DRAIN;
    drain_wait := 0;
  elsif phase = DRAIN then
    if drained() then
      phase := READOUT;
      pointer := 0;
      drain_wait := 0;
    else
      assert drain_wait < DRAIN_LIMIT "bank did not drain";
      drain_wait := drain_wait + 1;
    end;
  elsif phase = READOUT & pointer = WORDS & !clearing.valid then
    phase := ACQUIRE;
    pointer := 0;
  end;
end;
end;

-- PROPERTIES
-- Each property is a rule that fires only on a state that breaks it. A rule guard is evaluated
-- once when a state is expanded, while an invariant is evaluated on every transition into it.

rule "an idle bank holds exactly the increments sent, clamped"
  !(!pipeline_empty() | memory = expected)
==>
begin
  error "an idle bank holds exactly the increments sent, clamped";
end;

rule "a read-out word stays clear"
  !(phase != READOUT
     | forall w: word_t do
         w >= pointer | (clearing.valid & clearing.word = w) | forall l: lane_t do memory[w][l] = 0 end
       end)
==>
begin
  error "a read-out word stays clear";
end;
