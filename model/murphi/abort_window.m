-- Abort discard window model

const
  DEPTH_LIMIT: 2;

  -- Set to false to check the specification as written. The unit then has no
  -- discard window, and completion sends no abort-taken event.
  DISCARD_WINDOW: true;

type
  depth_t: 0..DEPTH_LIMIT;
  unit_state: enum { idle, active, flush, drain, restore };
  event_kind: enum { begin_event, end_event, abort_event, abort_taken };
  choice_t: enum { no_event, send_begin, send_end, send_abort, send_abort_taken };

  -- Stale marks a store or event that the core sent for a transaction that
  -- the unit had already aborted. The unit never reads it.
  store_offer: record
    valid: boolean;
    stale: boolean;
  end;

  event_offer: record
    valid: boolean;
    kind: event_kind;
    outer: boolean;
    stale: boolean;
  end;

var
  -- unit, one thread
  unit: record
    state: unit_state;
    depth: depth_t;
    window: boolean;
    pulse: boolean;
    ready: boolean;
  end;

  -- completion and the load-store unit
  core: record
    depth: depth_t;
    awaiting: boolean;
    recovering: boolean;
  end;
  store: store_offer;
  event: event_offer;

-- Ports

function event_ready(): boolean;
begin
  if unit.window | event.kind = abort_taken then
    return true;
  elsif unit.state = idle | unit.state = active then
    return true;
  elsif unit.state = restore then
    return event.kind != begin_event;
  else
    return false;
  end;
end;

function store_allowed(): boolean;
begin
  return core.depth > 0 & !core.awaiting & !core.recovering
    & !(event.valid & event.outer);
end;

procedure clear_store();
begin
  store.valid := false;
  undefine store.stale;
end;

procedure clear_event();
begin
  event.valid := false;
  undefine event.kind;
  undefine event.outer;
  undefine event.stale;
end;

procedure offer_event(kind: event_kind);
begin
  event.valid := true;
  event.kind := kind;
  event.outer := kind = begin_event & core.depth = 0;
  event.stale := false;
end;

-- One clock cycle

procedure cycle(snoop: boolean; progress: boolean; next_ready: boolean;
                send_store: boolean; withdraw: boolean; choice: choice_t);
var store_taken: boolean;
    event_taken: boolean;
    kind: event_kind;
    stale: boolean;
    aborting: boolean;
    start: unit_state;
    seen: boolean;
begin
  store_taken := store.valid & unit.ready;
  event_taken := event.valid & event_ready();
  if event_taken then
    kind := event.kind;
    stale := event.stale;
  end;
  start := unit.state;
  seen := unit.pulse;

  -- raise an abort from a snoop, an overflow, a parity error or an abort event
  aborting := snoop & (start = active | start = flush);
  if event_taken & !unit.window & kind = abort_event & start = active then
    assert !stale "stale abort event aborts a transaction";
    aborting := true;
  end;

  -- drop what is taken with the abort, which belongs to the aborted transaction
  if aborting then
    assert !unit.window "abort while the discard window is open";
    cover "abort in flush" start = flush;
    cover "store taken with the abort" store_taken;
    unit.state := restore;
    undefine unit.depth;
    unit.window := DISCARD_WINDOW;

  else
    -- write or drop the store against the window of the last cycle
    if store_taken then
      if unit.window | start != active then
        assert store.stale "store of the open transaction dropped";
        cover "stale store dropped in the window" unit.window;
        cover "stale store dropped as the window closes"
          unit.window & event_taken & kind = abort_taken;
      else
        assert !store.stale "store of an aborted transaction written";
      end;
    end;

    -- handle the event
    if event_taken then
      if unit.window then
        if kind = abort_taken then
          unit.window := false;
        else
          assert stale "event of the next transaction discarded";
          cover "stale nested begin discarded" kind = begin_event & !event.outer;
          cover "stale begin of the next transaction discarded"
            kind = begin_event & event.outer;
        end;
      elsif kind = abort_taken then
        assert false "abort taken without an open window";
      elsif kind = begin_event then
        assert !stale "stale begin opens or nests a transaction";
        if start = idle then
          unit.state := active;
          unit.depth := 1;
        else
          assert unit.depth < DEPTH_LIMIT "begin beyond the depth limit";
          unit.depth := unit.depth + 1;
        end;
      elsif start = active then
        assert !stale "stale end reaches a transaction";
        if unit.depth = 1 then
          unit.state := flush;
          undefine unit.depth;
        else
          unit.depth := unit.depth - 1;
        end;
      else
        assert stale "event of the open transaction discarded";
      end;
    end;

    -- finish the restore, reach the commit point, or finish the commit
    if progress then
      if start = restore | start = drain then
        unit.state := idle;
      elsif start = flush then
        unit.state := drain;
      end;
    end;
  end;

  unit.pulse := aborting;
  unit.ready := next_ready;

  -- hand over the offers taken at this edge
  if store_taken then
    clear_store();
  end;
  if event_taken then
    clear_event();
    if kind = abort_taken then
      core.recovering := false;
    end;
  end;

  -- learn of the abort one cycle late from cmp_abort
  if seen then
    core.depth := 0;
    core.awaiting := false;
    core.recovering := true;
  end;

  -- discard an old store, or leave the recovery without an abort-taken event
  if withdraw & store.valid & core.recovering then
    clear_store();
  end;
  if !DISCARD_WINDOW & core.recovering & !event.valid then
    core.recovering := false;
  end;

  -- send the next event
  if !event.valid & !core.awaiting & !core.recovering then
    if choice = send_begin & core.depth < DEPTH_LIMIT then
      offer_event(begin_event);
      core.depth := core.depth + 1;
    elsif choice = send_end & core.depth > 0 & (core.depth > 1 | !store.valid) then
      offer_event(end_event);
      core.depth := core.depth - 1;
    elsif choice = send_abort & core.depth > 0 then
      offer_event(abort_event);
      core.depth := 0;
      core.awaiting := true;
    end;
  end;

  -- Offer abort taken once every old store is handed over. The last one may
  -- still be taken at the same edge as the event, since the port is ready.
  if !event.valid & core.recovering & choice = send_abort_taken
     & DISCARD_WINDOW & (!store.valid | next_ready) then
    offer_event(abort_taken);
  end;

  -- send the next store
  if send_store & !store.valid & store_allowed() then
    store.valid := true;
    store.stale := false;
  end;

  -- mark what the core sent for the aborted transaction
  if aborting then
    if store.valid then
      store.stale := true;
    end;
    if event.valid then
      event.stale := true;
    end;
  end;
end;

ruleset snoop: boolean; progress: boolean; next_ready: boolean;
        send_store: boolean; withdraw: boolean; choice: choice_t do
  rule "cycle"
    (snoop -> unit.state = active | unit.state = flush)
    & (progress -> unit.state = restore | unit.state = flush | unit.state = drain)
    & (withdraw -> store.valid & (core.recovering | unit.pulse))
    & (send_store -> core.depth > 0)
  ==>
  begin
    cycle(snoop, progress, next_ready, send_store, withdraw, choice);
  end;
end;

-- Reset

startstate "reset"
begin
  unit.state := idle;
  undefine unit.depth;
  unit.window := false;
  unit.pulse := false;
  unit.ready := true;

  core.depth := 0;
  core.awaiting := false;
  core.recovering := false;
  clear_store();
  clear_event();
end;

-- Properties

invariant "no transaction opens in the window"
  unit.window -> unit.state = idle | unit.state = restore;

invariant "core and unit agree on the depth"
  !unit.pulse & !core.recovering & !core.awaiting & !event.valid & core.depth > 0
  -> unit.state = active & unit.depth = core.depth;

cover "begin waits for the commit"
  event.valid & event.outer & (unit.state = flush | unit.state = drain);

liveness "returns to rest"
  unit.state = idle & !unit.window & !unit.pulse & !store.valid & !event.valid
  & core.depth = 0 & !core.awaiting & !core.recovering;
