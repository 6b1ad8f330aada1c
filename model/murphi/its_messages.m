-- Scrubber notices, fetches and verdicts

const
  -- tree of one region, two children a node
  DEPTH: 2;
  SUBTREE_LEVEL: 2;
  NODES: 6;
  SUBTREES: 4;
  BRANCH: 2;

  -- scrubber tables
  SLOTS: 2;
  ENTRIES: 2;
  REWALKS: 1;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;

  -- environment: updates before the counter cache stops (0: never stops)
  UPDATES: 2;
  ONE_PER_TOP: false;
  UPDATE_TOPS: 1;
  COUNTER_RANGE: 3;
  WIRE_DEPTH: 1;
  WRITE_ORDER: 0;
  NOTICE_AT_WRITE: false;
  TAMPER: false;
  TAMPER_NODE: 3;
  ABSTRACT_DATA: false;

  -- observer bounds
  STALL_LIMIT: 3;
  FAIL_PASSES: 2;

  -- protocol rules
  T1_COMPARE: true;
  PENDING_SUSPECT: true;
  TRACKER_SUSPECT: false;
  TRACKER_ABOVE: false;
  REWALK_RATE: true;
  OPEN_UPDATE: true;
  OPEN_COVERS_TOP: true;
  CLEAR_GUARD: true;
  DEFER_REWALK: true;
  WRITE_NOTICES: false;
  STALE_ENTRY: true;
  STALE_INHERIT: false;

type
  node_t: 0..NODES-1;
  level_t: 1..DEPTH;
  top_t: 0..BRANCH-1;
  child_t: 0..BRANCH-1;
  next_t: 0..BRANCH;
  subtree_t: 0..SUBTREES-1;
  counter_t: 0..COUNTER_RANGE-1;
  tag_t: 0..COUNTER_RANGE;
  number_t: 0..64;
  entry_t: scalarset(ENTRIES);
  context_t: 0..REWALKS;
  rewalk_t: 1..REWALKS;
  slot_t: 0..SLOTS-1;

  image_t: record
    tag: tag_t;
    counter: array[child_t] of counter_t;
  end;

  notice_kind_t: enum {NODE_NOTICE, ROOT_NOTICE, OPEN_NOTICE};
  notice_t: record
    kind: notice_kind_t;
    node: node_t;
  end;

  -- the tracker's clean even and clean odd, held relative to the pass parity
  track_t: enum {CLEAN_OTHER, CLEAN_THIS, NOTICED, QUEUED};

  flight_t: record
    read: boolean;
    node: node_t;
    context: context_t;
    suspect: boolean;
    from_root: boolean;
    parent: entry_t;
    last_child: boolean;
    has_own: boolean;
    own: entry_t;
    image: image_t;
  end;

  entry_state_t: enum {ENTRY_FREE, ENTRY_RESERVED, ENTRY_VALID};
  walk_entry_t: record
    state: entry_state_t;
    node: node_t;
    context: context_t;
    counter: array[child_t] of counter_t;
    next: next_t;
    last: child_t;
    stale: boolean;
  end;

  rewalk_context_t: record
    busy: boolean;
    root: node_t;
    start: boolean;
  end;

var
  -- counter cache and memory
  memory: array[node_t] of image_t;
  counter_of: array[node_t] of counter_t;
  updates_done: 0..UPDATES;
  updated: array[top_t] of boolean;
  cc_busy: boolean;
  cc_leaf: node_t;
  cc_opened: boolean;
  cc_written: array[level_t] of boolean;
  wire: array[0..WIRE_DEPTH-1] of notice_t;
  wire_count: 0..WIRE_DEPTH;

  -- scrubber
  root: array[top_t] of counter_t;
  fifo: array[0..FIFO_DEPTH-1] of notice_t;
  fifo_count: 0..FIFO_DEPTH;
  open: array[top_t] of boolean;
  tracker: array[subtree_t] of track_t;
  queue: array[0..QUEUE_DEPTH-1] of node_t;
  queue_count: 0..QUEUE_DEPTH;
  flight: array[slot_t] of flight_t;
  flight_count: 0..SLOTS;
  entries: array[entry_t] of walk_entry_t;
  main_next: next_t;
  rewalk: array[rewalk_t] of rewalk_context_t;
  last_rewalk: boolean;
  open_starts: array[top_t] of 0..1;

  -- observers
  tampered: boolean;
  tampered_node: node_t;
  fail_seen: boolean;
  quiet_passes: 0..FAIL_PASSES;
  stall: 0..STALL_LIMIT;
  pass_ended: boolean;

-- Tree arithmetic

function power(exponent: number_t): number_t;
begin
  return 1 << exponent;
end;

-- First node of a level, counted from level 1
function offset(l: number_t): number_t;
begin
  return (1 << l) - 2;
end;

function level(n: node_t): level_t;
begin
  if n < 2 then
    return 1;
  elsif n < 6 | DEPTH = 2 then
    return 2;
  else
    return 3;
  end;
end;

function index(n: node_t): number_t;
begin
  return n - offset(level(n));
end;

function parent_of(n: node_t): node_t;
begin
  assert level(n) > 1 "level-1 node has no parent in memory";
  return offset(level(n) - 1) + index(n) / BRANCH;
end;

function child_of(n: node_t; k: child_t): node_t;
begin
  return offset(level(n) + 1) + index(n) * BRANCH + k;
end;

function top(n: node_t): top_t;
begin
  return index(n) / power(level(n) - 1);
end;

function is_leaf(n: node_t): boolean;
begin
  return level(n) = DEPTH;
end;

function ancestor_or_self(a: node_t; n: node_t): boolean;
begin
  return level(a) <= level(n) & index(n) / power(level(n) - level(a)) = index(a);
end;

function ancestor_at(n: node_t; l: level_t): node_t;
begin
  return offset(l) + index(n) / power(level(n) - l);
end;

-- Subtree read at issue: the node's own, or that of its leftmost descendant
function subtree_of(n: node_t): subtree_t;
begin
  if level(n) >= SUBTREE_LEVEL then
    return index(n) / power(level(n) - SUBTREE_LEVEL);
  else
    return index(n) * power(SUBTREE_LEVEL - level(n));
  end;
end;

-- Subtrees that contain the node or lie under it
function marks(n: node_t; s: subtree_t): boolean;
begin
  if level(n) >= SUBTREE_LEVEL then
    return s = subtree_of(n);
  else
    return s / power(SUBTREE_LEVEL - level(n)) = index(n);
  end;
end;

function rewalk_root_of(n: node_t): node_t;
begin
  if level(n) <= SUBTREE_LEVEL then
    return n;
  else
    return ancestor_at(n, SUBTREE_LEVEL);
  end;
end;

function path_child(a: node_t; r: node_t): child_t;
begin
  return (index(r) / power(level(r) - level(a) - 1)) % BRANCH;
end;

-- Notice coverage: a root notice covers its level-1 node, and an opening
-- notice does so in the compare; a pending opening notice covers its node
function covers(x: notice_t; n: node_t; compare: boolean): boolean;
begin
  if x.kind = ROOT_NOTICE | (x.kind = OPEN_NOTICE & compare & OPEN_COVERS_TOP) then
    return top(x.node) = top(n);
  else
    return ancestor_or_self(x.node, n);
  end;
end;

-- A row is stale for a child that a notice names, and the model's one bit
-- stands for all of its children
function marks_entry(x: notice_t; n: node_t): boolean;
begin
  if covers(x, n, true) then
    return true;
  elsif x.kind != ROOT_NOTICE & level(x.node) > 1 then
    return parent_of(x.node) = n;
  else
    return false;
  end;
end;

function pending_covers(n: node_t): boolean;
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if covers(fifo[i], n, false) then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending_open_under(t: top_t): boolean;
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].kind = OPEN_NOTICE & top(fifo[i].node) = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending_under(t: top_t): boolean;
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if top(fifo[i].node) = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function wire_under(t: top_t): boolean;
begin
  for i := 0 to WIRE_DEPTH - 1 do
    if i < wire_count then
      if top(wire[i].node) = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Walk-state bookkeeping

function free_entries(): number_t;
var count: number_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Reservation rule: a non-leaf at level l leaves DEPTH - 1 - l entries free
function may_reserve(n: node_t): boolean;
begin
  return free_entries() >= DEPTH - level(n);
end;

function child_ready(e: entry_t): boolean;
begin
  return entries[e].state = ENTRY_VALID & entries[e].next <= entries[e].last;
end;

function issuable_child(e: entry_t): boolean;
var n: node_t;
begin
  if !child_ready(e) then
    return false;
  end;
  n := child_of(entries[e].node, entries[e].next);
  return is_leaf(n) | may_reserve(n);
end;

function main_can_issue(): boolean;
begin
  if flight_count = SLOTS then
    return false;
  end;
  if main_next < BRANCH then
    if may_reserve(main_next) then
      return true;
    end;
  end;
  for e: entry_t do
    if issuable_child(e) then
      if entries[e].context = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function rewalk_can_issue(): boolean;
begin
  if flight_count = SLOTS then
    return false;
  end;
  for c: rewalk_t do
    if rewalk[c].busy then
      if rewalk[c].start then
        if may_reserve(top(rewalk[c].root)) then
          return true;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if issuable_child(e) then
      if entries[e].context != 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Issue arbitration: when both have work, the main walk and the rewalks alternate
function main_turn(): boolean;
begin
  return !(REWALK_RATE & !last_rewalk & rewalk_can_issue());
end;

function rewalk_turn(): boolean;
begin
  return !(REWALK_RATE & last_rewalk & main_can_issue());
end;

function context_idle(c: rewalk_t): boolean;
begin
  if rewalk[c].start then
    return false;
  end;
  for i := 0 to SLOTS - 1 do
    if i < flight_count then
      if flight[i].context = c then
        return false;
      end;
    end;
  end;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then
      if entries[e].context = c then
        return false;
      end;
    end;
  end;
  return true;
end;

function main_done(): boolean;
begin
  if main_next < BRANCH then
    return false;
  end;
  for i := 0 to SLOTS - 1 do
    if i < flight_count then
      if flight[i].context = 0 then
        return false;
      end;
    end;
  end;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then
      if entries[e].context = 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  if !tampered then
    return false;
  end;
  return !wire_under(top(tampered_node)) & !pending_under(top(tampered_node));
end;

-- Progress observers

procedure main_progress();
begin
  stall := 0;
  pass_ended := false;
end;

-- Count rewalk issues between two steps of the main walk
procedure rewalk_issued();
begin
  pass_ended := false;
  if stall < STALL_LIMIT then
    stall := stall + 1;
  else
    error "main walk made no progress within the stall limit";
  end;
end;

procedure send(kind: notice_kind_t; n: node_t);
begin
  assert wire_count < WIRE_DEPTH "notice sent while ntc_valid is still held";
  wire[wire_count].kind := kind;
  wire[wire_count].node := n;
  wire_count := wire_count + 1;
end;

procedure push(n: node_t);
begin
  if queue_count < QUEUE_DEPTH then
    queue[queue_count] := n;
    queue_count := queue_count + 1;
  end;
end;

-- A rewalk under an open level-1 node waits at the head of the queue
function rewalk_waits(): boolean;
begin
  return DEFER_REWALK & OPEN_UPDATE & open[top(queue[0])];
end;

-- Retire finished rewalks, and give every free context a queued root
procedure schedule_rewalks();
var t: top_t;
begin
  for c: rewalk_t do
    if rewalk[c].busy then
      if context_idle(c) then
        undefine rewalk[c];
        rewalk[c].busy := false;
      end;
    end;
    if !rewalk[c].busy & queue_count > 0 then
      t := top(queue[0]);
      if !(DEFER_REWALK & OPEN_UPDATE & open[t]) then
        -- a rewalk started twice while its level-1 node stays open only reads
        -- the update half-way again
        if OPEN_UPDATE & open[t] then
          if open_starts[t] = 1 then
            error "rewalk started again while its level-1 node stayed open";
          end;
          open_starts[t] := 1;
        end;
        rewalk[c].busy := true;
        rewalk[c].root := queue[0];
        rewalk[c].start := true;
        for i := 0 to QUEUE_DEPTH - 1 do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          else
            undefine queue[i];
          end;
        end;
        queue_count := queue_count - 1;
      end;
    end;
  end;
end;

-- A pass ends in the step in which the main walk has covered the tree
procedure end_pass();
begin
  if main_done() then
    stall := 0;
    -- flipping the parity swaps the two clean states
    for t: subtree_t do
      if tracker[t] = CLEAN_THIS then
        tracker[t] := CLEAN_OTHER;
      elsif tracker[t] = CLEAN_OTHER then
        tracker[t] := CLEAN_THIS;
      end;
    end;
    main_next := 0;
    pass_ended := true;
    if drained() & quiet_passes < FAIL_PASSES then
      quiet_passes := quiet_passes + 1;
    end;
  end;
end;

-- Issue one node into the next in-flight slot
procedure issue(n: node_t; c: context_t; from_root: boolean; p: entry_t; o: entry_t);
var s: slot_t;
    suspect: boolean;
begin
  s := flight_count;

  -- suspect at issue
  suspect := false;
  if TRACKER_SUSPECT & (TRACKER_ABOVE | level(n) >= SUBTREE_LEVEL) then
    if tracker[subtree_of(n)] = NOTICED | tracker[subtree_of(n)] = QUEUED then
      suspect := true;
    end;
  end;
  if PENDING_SUSPECT & pending_covers(n) then
    suspect := true;
  end;
  if OPEN_UPDATE & open[top(n)] then
    suspect := true;
  end;
  if STALE_ENTRY & !from_root then
    if entries[p].stale then
      suspect := true;
    end;
  end;

  -- mark the subtree walked
  if c = 0 & level(n) = SUBTREE_LEVEL then
    tracker[subtree_of(n)] := CLEAN_THIS;
  end;
  if c != 0 then
    if n = rewalk[c].root then
      for t: subtree_t do
        if marks(n, t) then
          tracker[t] := CLEAN_THIS;
        end;
      end;
    end;
  end;

  undefine flight[s];
  flight[s].read := false;
  flight[s].node := n;
  flight[s].context := c;
  flight[s].suspect := suspect;
  flight[s].from_root := from_root;
  flight[s].last_child := false;
  if !from_root then
    assert entries[p].state = ENTRY_VALID "child issued from an entry that is not valid";
    flight[s].parent := p;
    if entries[p].next = entries[p].last then
      flight[s].last_child := true;
    end;
    entries[p].next := entries[p].next + 1;
  end;
  flight[s].has_own := !is_leaf(n);
  if !is_leaf(n) then
    assert entries[o].state = ENTRY_FREE "entry reserved twice";
    flight[s].own := o;
    undefine entries[o];
    entries[o].state := ENTRY_RESERVED;
    entries[o].node := n;
    entries[o].context := c;
    entries[o].stale := false;
  end;
  flight_count := flight_count + 1;
  last_rewalk := c != 0;
end;

-- Verdict of the oldest node in flight
procedure verdict(match: boolean);
var n: node_t;
    c: context_t;
    o: entry_t;
begin
  n := flight[0].node;
  c := flight[0].context;
  if c = 0 then
    main_progress();
  end;

  if match then
    -- PASS
    if flight[0].has_own then
      o := flight[0].own;
      assert entries[o].state = ENTRY_RESERVED "PASS for an entry that was not reserved";
      entries[o].state := ENTRY_VALID;
      if !ABSTRACT_DATA then
        for k: child_t do
          entries[o].counter[k] := flight[0].image.counter[k];
        end;
      end;
      if c != 0 & level(n) < level(rewalk[c].root) then
        entries[o].next := path_child(n, rewalk[c].root);
        entries[o].last := path_child(n, rewalk[c].root);
      else
        entries[o].next := 0;
        entries[o].last := BRANCH - 1;
      end;
      if STALE_ENTRY & STALE_INHERIT & flight[0].suspect then
        entries[o].stale := true;
      end;
    end;
  else
    if flight[0].has_own then
      o := flight[0].own;
      assert entries[o].state = ENTRY_RESERVED "entry freed that was not reserved";
      undefine entries[o];
      entries[o].state := ENTRY_FREE;
    end;
    if flight[0].suspect then
      -- STALE
      push(rewalk_root_of(n));
    elsif !ABSTRACT_DATA then
      -- FAIL
      assert flight[0].image.tag = COUNTER_RANGE "FAIL on a node that only the counter cache wrote";
      if tampered then
        if n = tampered_node then
          fail_seen := true;
        end;
      end;
    end;
  end;

  -- the last child frees its parent's entry
  if flight[0].last_child then
    assert entries[flight[0].parent].state = ENTRY_VALID "parent entry freed twice";
    undefine entries[flight[0].parent];
    entries[flight[0].parent].state := ENTRY_FREE;
  end;

  for i := 0 to SLOTS - 1 do
    if i + 1 < SLOTS then
      flight[i] := flight[i + 1];
    else
      undefine flight[i];
    end;
  end;
  flight_count := flight_count - 1;
  schedule_rewalks();
  end_pass();
end;

startstate "reset"
begin
  for n: node_t do
    undefine memory[n];
    counter_of[n] := 0;
    if !ABSTRACT_DATA then
      memory[n].tag := 0;
      if !is_leaf(n) then
        for k: child_t do
          memory[n].counter[k] := 0;
        end;
      end;
    end;
  end;
  updates_done := 0;
  for t: top_t do
    updated[t] := false;
  end;
  cc_busy := false;
  undefine cc_leaf;
  cc_opened := false;
  undefine cc_written;
  undefine wire;
  wire_count := 0;

  for t: top_t do
    root[t] := 0;
    open[t] := false;
  end;
  undefine fifo;
  fifo_count := 0;
  for s: subtree_t do
    tracker[s] := CLEAN_OTHER;
  end;
  undefine queue;
  queue_count := 0;
  undefine flight;
  flight_count := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
  end;
  main_next := 0;
  for c: rewalk_t do
    undefine rewalk[c];
    rewalk[c].busy := false;
  end;
  last_rewalk := false;
  for t: top_t do
    open_starts[t] := 0;
  end;

  tampered := false;
  undefine tampered_node;
  fail_seen := false;
  quiet_passes := 0;
  stall := 0;
  pass_ended := false;
end;

-- Notice input register and the compare against the in-flight table
procedure accept();
var x: notice_t;
begin
  x := wire[0];
  for i := 0 to WIRE_DEPTH - 1 do
    if i + 1 < WIRE_DEPTH then
      wire[i] := wire[i + 1];
    else
      undefine wire[i];
    end;
  end;
  wire_count := wire_count - 1;
  fifo[fifo_count] := x;
  fifo_count := fifo_count + 1;

  -- compare against every entry in flight
  if T1_COMPARE then
    for i := 0 to SLOTS - 1 do
      if i < flight_count then
        if covers(x, flight[i].node, true) then
          flight[i].suspect := true;
        end;
      end;
    end;
  end;

  if OPEN_UPDATE & x.kind = OPEN_NOTICE then
    open[top(x.node)] := true;
  end;

  if STALE_ENTRY then
    for e: entry_t do
      if entries[e].state != ENTRY_FREE then
        if marks_entry(x, entries[e].node) then
          entries[e].stale := true;
        end;
      end;
    end;
  end;
end;

-- Counter cache

-- Outside the opened protocol every write has its notice. Inside it the
-- opening notice names the leaf and the root notice announces the level-1
-- node, and a write may still send a node notice of its own.
function writes_notice(l: level_t): boolean;
begin
  return !OPEN_UPDATE | WRITE_NOTICES;
end;

ruleset leaf: node_t do
  rule "counter cache starts an update"
    is_leaf(leaf) & top(leaf) < UPDATE_TOPS & !cc_busy & (UPDATES = 0 | updates_done < UPDATES)
    & !(ONE_PER_TOP & updated[top(leaf)])
    & !(tampered & top(leaf) = top(tampered_node))
    & (!OPEN_UPDATE | wire_count < WIRE_DEPTH)
  ==>
  var n: node_t;
  begin
    if UPDATES > 0 then
      updates_done := updates_done + 1;
    end;
    if ONE_PER_TOP then
      updated[top(leaf)] := true;
    end;
    if !ABSTRACT_DATA then
      n := leaf;
      for l := DEPTH to 1 by -1 do
        counter_of[n] := (counter_of[n] + 1) % COUNTER_RANGE;
        if l > 1 then
          n := parent_of(n);
        end;
      end;
    end;
    cc_busy := true;
    cc_leaf := leaf;
    for l: level_t do
      cc_written[l] := false;
    end;
    cc_opened := false;

    -- open the update with the leaf's notice before any write
    if OPEN_UPDATE then
      send(OPEN_NOTICE, leaf);
    end;
  end;
end;

ruleset l: level_t do
  rule "counter cache writes a node of its update"
    cc_busy & !cc_written[l]
    & (!OPEN_UPDATE | cc_opened | wire_count = 0)
    & (WRITE_ORDER != 1 | l = DEPTH | cc_written[l + 1])
    & (WRITE_ORDER != 2 | l = 1 | cc_written[l - 1])
    & (wire_count < WIRE_DEPTH | !writes_notice(l))
    & (!NOTICE_AT_WRITE | fifo_count < FIFO_DEPTH)
  ==>
  var n: node_t;
  begin
    n := ancestor_at(cc_leaf, l);
    if !ABSTRACT_DATA then
      memory[n].tag := counter_of[n];
      if !is_leaf(n) then
        for k: child_t do
          memory[n].counter[k] := counter_of[child_of(n, k)];
        end;
      end;
    end;
    cc_written[l] := true;
    cc_opened := true;

    -- notice once the write is visible
    if writes_notice(l) then
      send(NODE_NOTICE, n);
      if NOTICE_AT_WRITE then
        accept();
      end;
    end;
  end;
end;

rule "counter cache sends the root notice"
  cc_busy & wire_count < WIRE_DEPTH
  & (forall l: level_t do cc_written[l] end)
==>
begin
  send(ROOT_NOTICE, top(cc_leaf));
  cc_busy := false;
  undefine cc_leaf;
  undefine cc_written;
  cc_opened := false;
end;

-- A node changed in memory without a notice
ruleset n: node_t do
  rule "memory is tampered"
    TAMPER & n = TAMPER_NODE & !tampered & !(cc_busy & top(cc_leaf) = top(n))
  ==>
  begin
    memory[n].tag := COUNTER_RANGE;
    tampered := true;
    tampered_node := n;
  end;
end;

-- Notice input

rule "scrubber accepts a notice"
  wire_count > 0 & fifo_count < FIFO_DEPTH
==>
begin
  accept();
end;

rule "scrubber applies a notice to the epoch tracker"
  fifo_count > 0
==>
var x: notice_t;
    walked: boolean;
begin
  x := fifo[0];
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;

  walked := false;
  for s: subtree_t do
    if marks(x.node, s) then
      if tracker[s] = CLEAN_THIS then
        tracker[s] := QUEUED;
        walked := true;
      elsif tracker[s] = CLEAN_OTHER then
        tracker[s] := NOTICED;
      end;
    end;
  end;

  if x.kind = ROOT_NOTICE then
    if !ABSTRACT_DATA then
      root[top(x.node)] := (root[top(x.node)] + 1) % COUNTER_RANGE;
    end;
    if OPEN_UPDATE then
      open[top(x.node)] := CLEAR_GUARD & pending_open_under(top(x.node));
      if !open[top(x.node)] then
        open_starts[top(x.node)] := 0;
      end;
    end;
  end;

  if walked then
    push(rewalk_root_of(x.node));
  end;
  schedule_rewalks();
end;

-- Walk

ruleset o: entry_t do
  rule "main walk issues a level-1 node"
    main_next < BRANCH & flight_count < SLOTS & main_turn()
    & entries[o].state = ENTRY_FREE & may_reserve(main_next)
  ==>
  var n: node_t;
  begin
    main_progress();
    n := main_next;
    issue(n, 0, true, o, o);
    main_next := main_next + 1;
  end;
end;

ruleset p: entry_t do
  rule "main walk issues a leaf child"
    flight_count < SLOTS & main_turn() & issuable_child(p) & entries[p].context = 0
    & is_leaf(child_of(entries[p].node, entries[p].next))
  ==>
  begin
    main_progress();
    issue(child_of(entries[p].node, entries[p].next), 0, false, p, p);
  end;
end;

ruleset p: entry_t; o: entry_t do
  rule "main walk issues an inner child"
    flight_count < SLOTS & main_turn() & issuable_child(p) & entries[p].context = 0
    & !is_leaf(child_of(entries[p].node, entries[p].next)) & entries[o].state = ENTRY_FREE
  ==>
  begin
    main_progress();
    issue(child_of(entries[p].node, entries[p].next), 0, false, p, o);
  end;
end;

ruleset p: entry_t do
  rule "rewalk issues a leaf child"
    flight_count < SLOTS & rewalk_turn() & issuable_child(p) & entries[p].context != 0
    & is_leaf(child_of(entries[p].node, entries[p].next))
  ==>
  begin
    rewalk_issued();
    issue(child_of(entries[p].node, entries[p].next), entries[p].context, false, p, p);
  end;
end;

ruleset p: entry_t; o: entry_t do
  rule "rewalk issues an inner child"
    flight_count < SLOTS & rewalk_turn() & issuable_child(p) & entries[p].context != 0
    & !is_leaf(child_of(entries[p].node, entries[p].next)) & entries[o].state = ENTRY_FREE
  ==>
  begin
    rewalk_issued();
    issue(child_of(entries[p].node, entries[p].next), entries[p].context, false, p, o);
  end;
end;

ruleset c: rewalk_t; o: entry_t do
  rule "rewalk issues its level-1 node"
    flight_count < SLOTS & rewalk_turn() & rewalk[c].busy & rewalk[c].start
    & entries[o].state = ENTRY_FREE & may_reserve(top(rewalk[c].root))
  ==>
  begin
    rewalk_issued();
    rewalk[c].start := false;
    issue(top(rewalk[c].root), c, true, o, o);
  end;
end;

ruleset i: slot_t do
  rule "memory returns the data of the oldest read"
    i < flight_count & !flight[i].read & (i = 0 | flight[i - 1].read)
  ==>
  begin
    flight[i].read := true;
    if !ABSTRACT_DATA then
      flight[i].image := memory[flight[i].node];
    end;
  end;
end;

rule "verdict of the oldest node"
  !ABSTRACT_DATA & flight_count > 0 & flight[0].read
==>
var expected: counter_t;
begin
  -- parent counter from the root or the walk state
  if flight[0].from_root then
    expected := root[top(flight[0].node)];
  else
    assert entries[flight[0].parent].state = ENTRY_VALID "parent counter read from an entry that is not valid";
    expected := entries[flight[0].parent].counter[index(flight[0].node) % BRANCH];
  end;
  verdict(flight[0].image.tag = expected);
end;

-- Without data, every verdict may match or mismatch
ruleset match: boolean do
  rule "verdict of the oldest node, either outcome"
    ABSTRACT_DATA & flight_count > 0 & flight[0].read
  ==>
  begin
    if !flight[0].from_root then
      assert entries[flight[0].parent].state = ENTRY_VALID "parent counter read from an entry that is not valid";
    end;
    verdict(match);
  end;
end;

-- Properties

-- A tamper run has nothing left to show once the tampered node got its FAIL
assume "the tamper run stops at the FAIL"
  !TAMPER | !fail_seen;

invariant "a tampered node gets FAIL once notices to it stop"
  quiet_passes < FAIL_PASSES | fail_seen;

invariant "the walk is never stuck"
  flight_count > 0 | main_can_issue() | rewalk_can_issue();

invariant "the scrubber's root follows the counter cache"
  ABSTRACT_DATA
  | forall t: top_t do
      (cc_busy & top(cc_leaf) = t) | wire_under(t) | pending_under(t) | root[t] = counter_of[t]
    end;

