-- Store pipeline model

const
  THREADS: 2;
  ENTRIES: 2;
  ADDRESSES: 2;
  BYTES: 2;
  SKID_DEPTH: 2;

  -- Set to false to check the pipeline as planned, where only a store that
  -- made a merge read looks at the write history.
  MERGE_HISTORY_ALWAYS: true;

type
  thread_t: scalarset(THREADS);
  entry_t: 0..ENTRIES-1;
  address_t: scalarset(ADDRESSES);
  byte_t: 0..BYTES-1;
  skid_count_t: 0..SKID_DEPTH;
  skid_slot_t: 0..SKID_DEPTH-1;
  mask_t: array[byte_t] of boolean;

  thread_state: enum { closed, open, ended };

  -- A store carries no data. The data bank is taken to hold the newest bytes
  -- of every held byte, which each write checks, and a word read from the
  -- bank is tracked by which of its bytes a later write made old.
  store_t: record
    thread: thread_t;
    address: address_t;
    mask: mask_t;
    entry: entry_t;
    allocating: boolean;
    read: boolean;
    old: mask_t;
  end;

  stage_t: record
    valid: boolean;
    store: store_t;
  end;

  input_t: record
    store: boolean;
    store_thread: thread_t;
    store_address: address_t;
    store_mask: mask_t;
    snoop: boolean;
    snoop_thread: thread_t;
    snoop_address: address_t;
    busy: boolean;
  end;

var
  transaction: array[thread_t] of record
    state: thread_state;
    accepted: array[address_t] of mask_t;
  end;

  -- store port and pipeline
  ready: boolean;
  skid: record
    count: skid_count_t;
    slot: array[skid_slot_t] of store_t;
  end;
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;

  -- tags and written bits in flops, byte masks in the mask macros
  line: array[entry_t] of record
    allocated: boolean;
    visible: boolean;
    thread: thread_t;
    address: address_t;
    written: boolean;
    mask: mask_t;
  end;

  history: record
    valid: boolean;
    entry: entry_t;
  end;

-- Helpers

function partial(mask: mask_t): boolean;
begin
  return exists b: byte_t do !mask[b] endexists;
end;

function any(mask: mask_t): boolean;
begin
  return exists b: byte_t do mask[b] endexists;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.store;
end;

procedure free_line(e: entry_t);
begin
  line[e].allocated := false;
  line[e].visible := false;
  undefine line[e].thread;
  undefine line[e].address;
  undefine line[e].written;
  undefine line[e].mask;
end;

procedure close_transaction(t: thread_t);
begin
  for f: entry_t do
    if line[f].allocated & line[f].thread = t then
      free_line(f);
    end;
  end;
  transaction[t].state := closed;
  for a: address_t do
    for b: byte_t do
      transaction[t].accepted[a][b] := false;
    end;
  end;
end;

function in_stage(stage: stage_t; t: thread_t; a: address_t): boolean;
begin
  return stage.valid & stage.store.thread = t & stage.store.address = a;
end;

function in_skid(t: thread_t; a: address_t): boolean;
begin
  return exists i: skid_slot_t do
    i < skid.count & skid.slot[i].thread = t & skid.slot[i].address = a
  endexists;
end;

function in_tags(t: thread_t; a: address_t): boolean;
begin
  return exists f: entry_t do
    line[f].allocated & line[f].thread = t & line[f].address = a
  endexists;
end;

function pending_stores(t: thread_t): boolean;
begin
  return (exists i: skid_slot_t do i < skid.count & skid.slot[i].thread = t endexists)
    | (stage1.valid & stage1.store.thread = t)
    | (stage2.valid & stage2.store.thread = t)
    | (stage3.valid & stage3.store.thread = t);
end;

function holds_or_takes(t: thread_t; a: address_t): boolean;
begin
  return in_tags(t, a) | in_skid(t, a) | in_stage(stage1, t, a)
    | in_stage(stage2, t, a) | in_stage(stage3, t, a);
end;

function merge_read_pending(): boolean;
begin
  return stage2.valid & partial(stage2.store.mask) & line[stage2.store.entry].written;
end;

function bytes_mask(bytes: 1..3): mask_t;
var mask: mask_t;
begin
  mask[0] := bytes != 2;
  mask[1] := bytes != 1;
  return mask;
end;

-- One clock cycle

procedure cycle(var input: input_t);
var aborting: array[thread_t] of boolean;
    a: address_t;
    hit: boolean;
    hold: boolean;
    need_read: boolean;
    move: boolean;
    allocate: boolean;
    found: boolean;
    target: entry_t;
    e: entry_t;
    bypass: boolean;
    previous: mask_t;
    stale: mask_t;
    incoming: store_t;
    take: boolean;
    was_empty: boolean;
    kept: skid_count_t;
begin
  was_empty := skid.count = 0;
  for t: thread_t do
    aborting[t] := false;
  end;

  -- compare the snoop against tags, skid buffer and store cycle 1
  if input.snoop then
    a := input.snoop_address;
    for t: thread_t do
      if input.snoop_thread = t then
        hit := in_tags(t, a) | in_skid(t, a) | in_stage(stage1, t, a);
        assert hit | !(in_stage(stage2, t, a) | in_stage(stage3, t, a))
          "snoop misses an accepted store";
        cover "snoop hits a store in the skid buffer only"
          in_skid(t, a) & !in_tags(t, a) & !in_stage(stage1, t, a);
        cover "snoop hits a store in cycle 1 only"
          in_stage(stage1, t, a) & !in_tags(t, a) & !in_skid(t, a);
        if hit then
          aborting[t] := true;
        end;
      end;
    end;
  end;

  -- decide store cycle 2
  hold := false;
  need_read := false;
  if stage2.valid then
    if !aborting[stage2.store.thread] then
      need_read := partial(stage2.store.mask) & line[stage2.store.entry].written;
      hold := need_read & input.busy;
      cover "merge read held by the drain" hold;
    end;
  end;

  -- decide store cycle 1
  move := false;
  allocate := false;
  if stage1.valid & !hold then
    if !aborting[stage1.store.thread] then
      found := false;
      for f: entry_t do
        if !found & line[f].allocated & line[f].thread = stage1.store.thread
           & line[f].address = stage1.store.address then
          found := true;
          target := f;
        end;
      end;
      for f: entry_t do
        if !found & !line[f].allocated then
          found := true;
          allocate := true;
          target := f;
        end;
      end;
      if found then
        move := true;
      else
        cover "overflow abort" true;
        aborting[stage1.store.thread] := true;
      end;
    end;
  end;

  -- check that only the drain stops the oldest store
  if !input.busy & !stage3.valid then
    if stage2.valid then
      assert !hold "store pipe stalls with the bank port free";
    elsif stage1.valid then
      assert move | aborting[stage1.store.thread] "store pipe stalls with the bank port free";
    end;
  end;

  -- merge and write in store cycle 3
  bypass := false;
  for b: byte_t do
    stale[b] := false;
  end;
  if stage3.valid then
    if !aborting[stage3.store.thread] then
      e := stage3.store.entry;
      bypass := history.valid & history.entry = e & (stage3.store.read | MERGE_HISTORY_ALWAYS);
      cover "same-edge merge read takes the history" bypass & stage3.store.read;
      cover "store without a read takes the history" bypass & !stage3.store.read;

      if stage3.store.allocating then
        for b: byte_t do
          previous[b] := false;
        end;
      else
        previous := line[e].mask;
      end;

      -- check each kept byte and the parity of a read that was not bypassed
      if stage3.store.read & !bypass then
        assert !any(stage3.store.old) "false parity error on a merge read";
      end;
      for b: byte_t do
        if previous[b] & !stage3.store.mask[b] then
          assert bypass | stage3.store.read & !stage3.store.old[b]
            "store loses an earlier store's byte";
        end;
      end;

      line[e].written := true;
      line[e].visible := true;
      for b: byte_t do
        line[e].mask[b] := previous[b] | stage3.store.mask[b];
      end;

      -- mark what this write makes old in a read of the same edge
      if need_read & !hold then
        if stage2.store.entry = e then
          stale := stage3.store.mask;
        end;
      end;
    end;
  end;
  history.valid := false;
  undefine history.entry;
  if stage3.valid then
    if !aborting[stage3.store.thread] then
      history.valid := true;
      history.entry := stage3.store.entry;
    end;
  end;

  -- advance store cycle 2
  if stage2.valid & !aborting[stage2.store.thread] & !hold then
    stage3 := stage2;
    stage3.store.read := need_read;
    if need_read then
      stage3.store.old := stale;
    end;
  else
    clear_stage(stage3);
  end;
  if stage2.valid & (aborting[stage2.store.thread] | !hold) then
    clear_stage(stage2);
  end;

  -- advance store cycle 1, writing the tag of a new line
  if move then
    if allocate then
      line[target].allocated := true;
      line[target].thread := stage1.store.thread;
      line[target].address := stage1.store.address;
      line[target].written := false;
    end;
    stage2 := stage1;
    stage2.store.entry := target;
    stage2.store.allocating := allocate;
    clear_stage(stage1);
  end;
  if stage1.valid & aborting[stage1.store.thread] then
    clear_stage(stage1);
  end;

  -- drop the skid buffer entries of aborted threads
  kept := 0;
  for i: skid_slot_t do
    if i < skid.count then
      if !aborting[skid.slot[i].thread] then
        skid.slot[kept] := skid.slot[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: skid_slot_t do
    if i >= kept then
      undefine skid.slot[i];
    end;
  end;
  skid.count := kept;

  -- take the store on the port
  take := false;
  if input.store then
    take := !aborting[input.store_thread];
    cover "store of an aborting thread dropped at the port" !take;
    incoming.thread := input.store_thread;
    incoming.address := input.store_address;
    incoming.mask := input.store_mask;
  end;
  if take then
    for b: byte_t do
      if incoming.mask[b] then
        transaction[incoming.thread].accepted[incoming.address][b] := true;
      end;
    end;
  end;

  -- refill store cycle 1 in order
  if !stage1.valid & skid.count > 0 then
    stage1.valid := true;
    stage1.store := skid.slot[0];
    for j: skid_slot_t do
      if j < skid.count - 1 then
        skid.slot[j] := skid.slot[j + 1];
      end;
    end;
    skid.count := skid.count - 1;
    undefine skid.slot[skid.count];
  end;
  if take then
    if !stage1.valid then
      stage1.valid := true;
      stage1.store := incoming;
    else
      assert skid.count < SKID_DEPTH "skid buffer overflows";
      skid.slot[skid.count] := incoming;
      skid.count := skid.count + 1;
      cover "skid buffer full" skid.count = SKID_DEPTH;
    end;
  end;

  -- register ready from this cycle's count
  ready := was_empty;

  -- clear the lines of aborted threads
  for t: thread_t do
    if aborting[t] then
      close_transaction(t);
    end;
  end;
end;

-- Skip inputs that change nothing, such as a snoop of a line that its thread
-- neither holds nor is taking, or a busy bank port while no merge read waits.
ruleset busy: boolean do

  rule "cycle"
    busy -> merge_read_pending()
  ==>
  var input: input_t;
  begin
    input.store := false;
    input.snoop := false;
    input.busy := busy;
    cycle(input);
  end;

  ruleset t: thread_t; a: address_t; bytes: 1..3 do
    rule "cycle with store"
      ready & transaction[t].state = open & (busy -> merge_read_pending())
    ==>
    var input: input_t;
    begin
      input.store := true;
      input.store_thread := t;
      input.store_address := a;
      input.store_mask := bytes_mask(bytes);
      input.snoop := false;
      input.busy := busy;
      cycle(input);
    end;
  end;

  ruleset snooped: thread_t; snooped_address: address_t do
    rule "cycle with snoop"
      (busy -> merge_read_pending()) & holds_or_takes(snooped, snooped_address)
    ==>
    var input: input_t;
    begin
      input.store := false;
      input.snoop := true;
      input.snoop_thread := snooped;
      input.snoop_address := snooped_address;
      input.busy := busy;
      cycle(input);
    end;

    ruleset t: thread_t; a: address_t; bytes: 1..3 do
      rule "cycle with store and snoop"
        ready & transaction[t].state = open & (busy -> merge_read_pending())
        & holds_or_takes(snooped, snooped_address)
      ==>
      var input: input_t;
      begin
        input.store := true;
        input.store_thread := t;
        input.store_address := a;
        input.store_mask := bytes_mask(bytes);
        input.snoop := true;
        input.snoop_thread := snooped;
        input.snoop_address := snooped_address;
        input.busy := busy;
        cycle(input);
      end;
    end;
  end;

end;

-- Completion events

ruleset t: thread_t do

  rule "begin"
    transaction[t].state = closed
  ==>
  begin
    assert !pending_stores(t) "store of a closed transaction left in the pipe";
    transaction[t].state := open;
  end;

  rule "end"
    transaction[t].state = open
  ==>
  begin
    transaction[t].state := ended;
  end;

  -- The verify and drain passes read the banks while stores run, which the
  -- busy input of each cycle stands for.
  rule "commit done"
    transaction[t].state = ended & !pending_stores(t)
  ==>
  begin
    for a: address_t do
      if any(transaction[t].accepted[a]) then
        assert exists f: entry_t do
            line[f].allocated & line[f].thread = t & line[f].address = a
            & line[f].visible & line[f].mask = transaction[t].accepted[a]
          endexists "commit misses an accepted store";
      end;
    end;
    close_transaction(t);
  end;

end;

-- Reset

startstate "reset"
begin
  for t: thread_t do
    transaction[t].state := closed;
    for a: address_t do
      for b: byte_t do
        transaction[t].accepted[a][b] := false;
      end;
    end;
  end;
  ready := true;
  skid.count := 0;
  undefine skid.slot;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  for f: entry_t do
    free_line(f);
  end;
  history.valid := false;
  undefine history.entry;
end;

-- Properties

invariant "one line per thread and address"
  forall f: entry_t do forall g: entry_t do
    f != g & line[f].allocated & line[g].allocated
    -> !(line[f].thread = line[g].thread & line[f].address = line[g].address)
  endforall endforall;

invariant "visible lines are written"
  forall f: entry_t do line[f].visible -> line[f].allocated & line[f].written endforall;
