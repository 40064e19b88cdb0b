-- Commit protocol model

const
  THREADS: 2;
  LINES: 2;
  CACHE_LINES: 2;
  BEATS: 4;
  L2_CREDITS: 2;

  -- Four messages each way are enough with the fix. Without it the unit can
  -- outrun the L2, and eight keep the wires from overflowing before the late
  -- acknowledge is found.
  CHANNEL_DEPTH: 8;

  -- Set to false to check the specification as written. The L2 then never
  -- answers a cancel, and a late acknowledge can be taken for the next request.
  CANCEL_ENDS_WITH_DONE: true;

type
  thread_t: 0..THREADS-1;
  line_t: 0..LINES-1;
  beat_t: 0..BEATS-1;
  credit_t: 0..L2_CREDITS;
  count_t: 0..CHANNEL_DEPTH;
  slot_t: 0..CHANNEL_DEPTH-1;
  line_set: array[line_t] of boolean;

  thread_state: enum { idle, active, flush, verify, drain, wait_done };
  engine_state: enum { engine_free, engine_verify, engine_cancelled,
                       engine_drain, engine_wait_done };
  l2_state: enum { l2_idle, l2_gather, l2_held, l2_complete };

  down_kind: enum { commit_req, commit_cancel, beat };
  up_kind: enum { commit_ack, commit_done, credit };

  -- A list beat and a drain beat look alike on the port. The L2 reads a beat
  -- by its own state, and listing is only checked against that reading.
  down_message: record
    kind: down_kind;
    thread: thread_t;
    line: line_t;
    beat: beat_t;
    last: boolean;
    listing: boolean;
  end;

var
  -- unit
  unit: array[thread_t] of record
    state: thread_state;
    held: line_set;
  end;
  engine: record
    state: engine_state;
    owner: thread_t;
    listing: boolean;
    acked: boolean;
    verified: boolean;
    line: line_t;
    beat: beat_t;
  end;
  credits: credit_t;

  -- wires, in order within each direction
  down: record
    count: count_t;
    slot: array[slot_t] of down_message;
  end;
  up: record
    count: count_t;
    slot: array[slot_t] of up_kind;
  end;
  snoop: record
    pending: boolean;
    line: line_t;
  end;

  -- L2
  l2: record
    state: l2_state;
    owner: thread_t;
    lines: line_set;
    listed: boolean;
    exclusive: line_set;
    received: array[line_t] of array[beat_t] of boolean;
    buffered: credit_t;
  end;

-- Channels

procedure send_down(kind: down_kind; thread: thread_t);
begin
  assert down.count < CHANNEL_DEPTH "channel to the L2 overflows";
  down.slot[down.count].kind := kind;
  down.slot[down.count].thread := thread;
  down.count := down.count + 1;
end;

procedure pop_down();
begin
  for i: slot_t do
    if i < down.count - 1 then
      down.slot[i] := down.slot[i + 1];
    end;
  end;
  down.count := down.count - 1;
  undefine down.slot[down.count];
end;

procedure send_up(kind: up_kind);
begin
  assert up.count < CHANNEL_DEPTH "channel from the L2 overflows";
  up.slot[up.count] := kind;
  up.count := up.count + 1;
end;

procedure pop_up();
begin
  for i: slot_t do
    if i < up.count - 1 then
      up.slot[i] := up.slot[i + 1];
    end;
  end;
  up.count := up.count - 1;
  undefine up.slot[up.count];
end;

-- Unit

function lines_allocated(): 0..THREADS * LINES;
var n: 0..THREADS * LINES;
begin
  n := 0;
  for t: thread_t do
    for l: line_t do
      if unit[t].held[l] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function holds_any(t: thread_t): boolean;
begin
  return exists l: line_t do unit[t].held[l] endexists;
end;

function next_held(t: thread_t; after: line_t): boolean;
begin
  return exists l: line_t do l > after & unit[t].held[l] endexists;
end;

function first_line(t: thread_t): line_t;
var found: line_t;
begin
  for l: line_t do
    if unit[t].held[l] & isundefined(found) then
      found := l;
    end;
  end;
  return found;
end;

function next_line(t: thread_t; after: line_t): line_t;
var found: line_t;
begin
  for l: line_t do
    if l > after & unit[t].held[l] & isundefined(found) then
      found := l;
    end;
  end;
  return found;
end;

function l2_holds_exactly(t: thread_t): boolean;
begin
  return l2.state = l2_held & l2.owner = t & l2.listed
    & forall l: line_t do
        l2.lines[l] = unit[t].held[l] & (l2.lines[l] -> l2.exclusive[l])
      endforall;
end;

procedure free_engine();
begin
  engine.state := engine_free;
  undefine engine.owner;
  undefine engine.listing;
  undefine engine.acked;
  undefine engine.verified;
  undefine engine.line;
  undefine engine.beat;
end;

procedure abort_thread(t: thread_t);
begin
  if unit[t].state = verify then
    cover "abort after the acknowledge" engine.acked;
    cover "abort stops the list" engine.listing & engine.line != first_line(t);
    send_down(commit_cancel, t);
    if CANCEL_ENDS_WITH_DONE then
      engine.state := engine_cancelled;
      undefine engine.listing;
      undefine engine.acked;
      undefine engine.verified;
      undefine engine.line;
    else
      free_engine();
    end;
  end;

  unit[t].state := idle;
  for l: line_t do
    unit[t].held[l] := false;
  end;
end;

ruleset t: thread_t do

  rule "begin"
    unit[t].state = idle
  ==>
  begin
    unit[t].state := active;
  end;

  ruleset l: line_t do
    rule "store"
      unit[t].state = active & !unit[t].held[l]
    ==>
    begin
      if lines_allocated() < CACHE_LINES then
        unit[t].held[l] := true;
      else
        cover "overflow abort" true;
        abort_thread(t);
      end;
    end;
  end;

  rule "abort event"
    unit[t].state = active
  ==>
  begin
    abort_thread(t);
  end;

  rule "end event"
    unit[t].state = active
  ==>
  begin
    unit[t].state := flush;
  end;

  rule "start commit"
    unit[t].state = flush & engine.state = engine_free
  ==>
  begin
    if !holds_any(t) then
      unit[t].state := idle;
    else
      send_down(commit_req, t);
      unit[t].state := verify;
      engine.state := engine_verify;
      engine.owner := t;
      engine.listing := true;
      engine.acked := false;
      engine.verified := false;
      engine.line := first_line(t);
    end;
  end;

end;

rule "send list beat"
  engine.state = engine_verify & engine.listing & credits > 0
==>
var t: thread_t;
    last: boolean;
begin
  t := engine.owner;
  last := !next_held(t, engine.line);
  send_down(beat, t);
  down.slot[down.count - 1].line := engine.line;
  down.slot[down.count - 1].beat := 0;
  down.slot[down.count - 1].last := last;
  down.slot[down.count - 1].listing := true;
  credits := credits - 1;

  -- advance to the next line
  if last then
    engine.listing := false;
    undefine engine.line;
  else
    engine.line := next_line(t, engine.line);
  end;
end;

rule "verify pass clean"
  engine.state = engine_verify & !engine.verified
==>
begin
  engine.verified := true;
end;

rule "verify pass parity error"
  engine.state = engine_verify & !engine.verified
==>
begin
  abort_thread(engine.owner);
end;

rule "commit point"
  engine.state = engine_verify & engine.acked & engine.verified
==>
var t: thread_t;
begin
  t := engine.owner;
  assert !engine.listing & l2_holds_exactly(t)
    "L2 does not hold exactly the lines at the commit point";
  unit[t].state := drain;
  engine.state := engine_drain;
  undefine engine.listing;
  undefine engine.acked;
  undefine engine.verified;
  engine.beat := 0;
  engine.line := first_line(t);
end;

rule "send beat"
  engine.state = engine_drain & credits > 0
==>
var t: thread_t;
    last: boolean;
begin
  t := engine.owner;
  last := engine.beat = BEATS - 1 & !next_held(t, engine.line);
  send_down(beat, t);
  down.slot[down.count - 1].line := engine.line;
  down.slot[down.count - 1].beat := engine.beat;
  down.slot[down.count - 1].last := last;
  down.slot[down.count - 1].listing := false;
  credits := credits - 1;

  -- advance to the next beat
  if last then
    unit[t].state := wait_done;
    engine.state := engine_wait_done;
    undefine engine.line;
    undefine engine.beat;
  elsif engine.beat = BEATS - 1 then
    engine.line := next_line(t, engine.line);
    engine.beat := 0;
  else
    engine.beat := engine.beat + 1;
  end;
end;

rule "take snoop"
  snoop.pending
==>
begin
  for t: thread_t do
    if unit[t].held[snoop.line] then
      if unit[t].state = active | unit[t].state = flush | unit[t].state = verify then
        abort_thread(t);
      else
        cover "snoop after the commit point" true;
      end;
    end;
  end;
  snoop.pending := false;
  undefine snoop.line;
end;

rule "take L2 answer"
  up.count > 0
==>
var kind: up_kind;
begin
  kind := up.slot[0];
  pop_up();
  switch kind
  case commit_ack:
    if engine.state = engine_verify & !engine.acked then
      assert !engine.listing & l2_holds_exactly(engine.owner)
        "acknowledge before the L2 holds the listed lines";
      engine.acked := true;
    elsif engine.state = engine_cancelled then
      cover "late acknowledge ignored" true;
    else
      assert !CANCEL_ENDS_WITH_DONE "unexpected l2_commit_ack";
    end;

  case commit_done:
    if engine.state = engine_wait_done then
      for l: line_t do
        unit[engine.owner].held[l] := false;
      end;
      unit[engine.owner].state := idle;
      free_engine();
    elsif engine.state = engine_cancelled then
      free_engine();
    else
      assert !CANCEL_ENDS_WITH_DONE "unexpected l2_commit_done";
    end;

  case credit:
    assert credits < L2_CREDITS "credit returned beyond L2_CREDITS";
    credits := credits + 1;
  end;
end;

-- L2

function next_expected_line(): line_t;
var found: line_t;
begin
  for l: line_t do
    if isundefined(found) & l2.lines[l] & !l2.received[l][BEATS - 1] then
      found := l;
    end;
  end;
  return found;
end;

function all_received(): boolean;
begin
  return forall l: line_t do
    !l2.lines[l] | forall b: beat_t do l2.received[l][b] endforall
  endforall;
end;

procedure release_l2();
begin
  l2.state := l2_idle;
  undefine l2.owner;
  undefine l2.lines;
  undefine l2.listed;
  undefine l2.received;
  for l: line_t do
    l2.exclusive[l] := false;
  end;
end;

rule "L2 takes request"
  down.count > 0
==>
var message: down_message;
    expected: line_t;
begin
  message := down.slot[0];
  pop_down();
  switch message.kind
  case commit_req:
    assert l2.state = l2_idle "commit_req while a request is open";
    l2.state := l2_gather;
    l2.owner := message.thread;
    l2.listed := false;
    for l: line_t do
      l2.lines[l] := false;
      for b: beat_t do
        l2.received[l][b] := false;
      end;
    end;

  case commit_cancel:
    assert (l2.state = l2_gather | l2.state = l2_held) & l2.owner = message.thread
      "commit_cancel without an open request";
    cover "cancel during the list" l2.state = l2_gather & !l2.listed;
    cover "cancel after the list" l2.state = l2_gather & l2.listed;
    cover "cancel after the acknowledge" l2.state = l2_held;
    release_l2();
    if CANCEL_ENDS_WITH_DONE then
      send_up(commit_done);
    end;

  case beat:
    assert l2.state = l2_gather | l2.state = l2_held "beat without an open request";
    assert message.thread = l2.owner "beat of another thread";
    assert l2.buffered < L2_CREDITS "beat sent without a credit";
    l2.buffered := l2.buffered + 1;

    -- take a list beat before the acknowledge and a drain beat after it
    if l2.state = l2_gather then
      assert message.listing "drain beat taken as a list beat";
      assert !l2.listed "list beat after the last";
      assert message.beat = 0 "list beat with a beat number";
      assert forall l: line_t do l2.lines[l] -> l < message.line endforall
        "list out of line order";
      l2.lines[message.line] := true;
      l2.listed := message.last;
      cover "list of two lines" message.last & l2.lines[0] & l2.lines[1];
    else
      assert !message.listing "list beat taken as a drain beat";
      assert l2.lines[message.line] & l2.exclusive[message.line]
        "beat for a line outside the commit";
      assert !l2.received[message.line][message.beat] "beat sent twice";
      expected := next_expected_line();
      assert !isundefined(expected) & message.line = expected "beat out of line order";
      if message.beat > 0 then
        assert l2.received[message.line][message.beat - 1] "beat out of beat order";
      end;
      l2.received[message.line][message.beat] := true;
      assert message.last = all_received() "l2_last on the wrong beat";
      if message.last then
        l2.state := l2_complete;
      end;
    end;
  end;
end;

ruleset l: line_t do
  rule "L2 takes line exclusive"
    l2.state = l2_gather & l2.lines[l] & !l2.exclusive[l]
  ==>
  begin
    l2.exclusive[l] := true;
  end;
end;

rule "L2 acknowledges"
  l2.state = l2_gather & l2.listed
  & forall l: line_t do l2.lines[l] -> l2.exclusive[l] endforall
==>
begin
  l2.state := l2_held;
  send_up(commit_ack);
end;

rule "L2 returns credit"
  l2.buffered > 0
==>
begin
  l2.buffered := l2.buffered - 1;
  send_up(credit);
end;

rule "L2 finishes commit"
  l2.state = l2_complete
==>
begin
  release_l2();
  send_up(commit_done);
end;

-- Another core's access reaches the L1 and snoops the unit, unless the L2
-- defers it. Before the acknowledge it takes the line back from the L2.
ruleset l: line_t do
  rule "remote access"
    !snoop.pending
    & !((l2.state = l2_held | l2.state = l2_complete) & l2.exclusive[l])
  ==>
  begin
    if l2.state = l2_gather & l2.exclusive[l] then
      cover "line taken back before the acknowledge" true;
      l2.exclusive[l] := false;
    end;
    snoop.pending := true;
    snoop.line := l;
  end;
end;

-- Reset

startstate "reset"
begin
  for t: thread_t do
    unit[t].state := idle;
    for l: line_t do
      unit[t].held[l] := false;
    end;
  end;
  free_engine();
  credits := L2_CREDITS;

  down.count := 0;
  undefine down.slot;
  up.count := 0;
  undefine up.slot;
  snoop.pending := false;
  undefine snoop.line;

  release_l2();
  l2.buffered := 0;
end;

-- Properties

function beats_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < down.count & down.slot[i].kind = beat then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < up.count & up.slot[i] = credit then
      n := n + 1;
    end;
  end;
  return n;
end;

function cancel_in_flight(t: thread_t): boolean;
begin
  return exists i: slot_t do
    i < down.count & down.slot[i].kind = commit_cancel & down.slot[i].thread = t
  endexists;
end;

invariant "credits conserved"
  credits + beats_in_flight() + l2.buffered + credits_in_flight() = L2_CREDITS;

invariant "store cache capacity"
  lines_allocated() <= CACHE_LINES;

invariant "engine serves its owner"
  forall t: thread_t do
    (unit[t].state = verify -> engine.state = engine_verify & engine.owner = t)
    & (unit[t].state = drain -> engine.state = engine_drain & engine.owner = t)
    & (unit[t].state = wait_done -> engine.state = engine_wait_done & engine.owner = t)
  endforall;

invariant "L2 holds only lines of its request"
  forall l: line_t do
    l2.exclusive[l] -> l2.state != l2_idle & l2.lines[l]
  endforall;

invariant "L2 holds nothing for a cancelled or finished commit"
  l2.state != l2_idle
  -> cancel_in_flight(l2.owner)
     | (engine.state != engine_free & engine.state != engine_cancelled
        & engine.owner = l2.owner);

invariant "drained lines are held by the L2"
  engine.state = engine_drain | engine.state = engine_wait_done
  -> (l2.state != l2_idle & l2.owner = engine.owner)
     | (l2.state = l2_idle & exists i: slot_t do
          i < up.count & up.slot[i] = commit_done endexists);

cover "list waits for a credit"
  engine.state = engine_verify & engine.listing & credits = 0;

cover "drain waits for a credit"
  engine.state = engine_drain & credits = 0;

cover "drain of two lines"
  engine.state = engine_drain & engine.line = 1 & unit[engine.owner].held[0];

liveness "returns to rest"
  engine.state = engine_free & l2.state = l2_idle
  & down.count = 0 & up.count = 0 & credits = L2_CREDITS
  & forall t: thread_t do unit[t].state = idle endforall;
