-- Scrubber walk pipeline, cycle by cycle

const
  -- tree of one region, two children a node
  DEPTH: 2;
  SUBTREE_LEVEL: 2;
  NODES: 6;
  SUBTREES: 4;
  LEAVES: 4;
  BRANCH: 2;

  -- counter cache actions: idle, start an update at a leaf, write a level, tamper
  ACTIONS: 8;

  -- tables
  SLOTS: 2;
  ENTRIES: 2;
  REWALKS: 1;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;

  -- tracker words written by a notice at or above level 1 (one subtree a word here)
  RMW_CYCLES: 2;

  -- environment: updates before the counter cache stops (0: never stops)
  UPDATES: 1;
  ONE_PER_TOP: false;
  UPDATE_TOPS: 1;
  COUNTER_RANGE: 3;
  MEMORY_LATENCY: 2;
  VERDICT_DELAY: 2;
  TAMPER: false;
  TAMPER_NODE: 3;
  ABSTRACT_DATA: false;
  NOTICES: true;
  FREE_STALE: false;

  -- observer bounds (without the stall count, a stuck walk shows as a deadlock)
  CHECK_STALL: true;
  STALL_LIMIT: 12;
  FAIL_PASSES: 2;

  -- protocol rules
  TRACK_CLEAN: true;
  T1_COMPARE: true;
  PENDING_SUSPECT: true;
  TRACKER_SUSPECT: false;
  TRACKER_ABOVE: false;
  REWALK_RATE: true;
  RESERVATION: true;
  OPEN_UPDATE: true;
  OPEN_AT_ISSUE: true;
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
  entry_t: 0..ENTRIES-1;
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

  slot_state_t: enum {SLOT_ISSUED, SLOT_LOADED};
  flight_t: record
    state: slot_state_t;
    wait: 0..VERDICT_DELAY;
    node: node_t;
    context: context_t;
    suspect: boolean;
    from_root: boolean;
    parent: entry_t;
    last_child: boolean;
    has_own: boolean;
    own: entry_t;
    tag: tag_t;
    expected: counter_t;
    counter: array[child_t] of counter_t;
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

  -- operation of the tracker port in the coming cycle; a read-modify-write
  -- reads in the cycle that starts it and writes in the next
  port_t: enum {PORT_IDLE, NOTICE_WRITE, WALK_WRITE};

  cc_step_t: 0..3;
  action_t: 0..ACTIONS-1;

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
  ntc_valid: boolean;
  ntc_data: notice_t;

  -- notice input register, FIFO and the application in progress
  input_valid: boolean;
  input_notice: notice_t;
  fifo: array[0..FIFO_DEPTH-1] of notice_t;
  fifo_count: 0..FIFO_DEPTH;
  apply_active: boolean;
  apply_subtree: subtree_t;
  apply_walked: boolean;

  -- epoch tracker, its port, and the walk's clean marks in progress
  tracker: array[subtree_t] of track_t;
  port: port_t;
  clean_active: boolean;
  clean_subtree: subtree_t;
  clean_root: node_t;
  clean_this: boolean;

  -- scrubber
  root: array[top_t] of counter_t;
  open: array[top_t] of boolean;
  queue: array[0..QUEUE_DEPTH-1] of node_t;
  queue_count: 0..QUEUE_DEPTH;
  flight: array[slot_t] of flight_t;
  flight_count: 0..SLOTS;
  entries: array[entry_t] of walk_entry_t;
  main_next: next_t;
  rewalk: array[rewalk_t] of rewalk_context_t;
  last_rewalk: boolean;
  open_starts: array[top_t] of 0..1;
  memory_wait: 0..MEMORY_LATENCY;

  -- observers
  tampered: boolean;
  fail_seen: boolean;
  quiet_passes: 0..FAIL_PASSES;
  stall: 0..STALL_LIMIT;

-- Tree arithmetic

function power(exponent: number_t): number_t;
begin
  return 1 << exponent;
end;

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

function subtree_of(n: node_t): subtree_t;
begin
  if level(n) >= SUBTREE_LEVEL then
    return index(n) / power(level(n) - SUBTREE_LEVEL);
  else
    return index(n) * power(SUBTREE_LEVEL - level(n));
  end;
end;

-- Last subtree a node marks (the marked subtrees are consecutive)
function last_mark(n: node_t): subtree_t;
begin
  if level(n) >= SUBTREE_LEVEL then
    return subtree_of(n);
  else
    return subtree_of(n) + power(SUBTREE_LEVEL - level(n)) - 1;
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

-- Notices in the input register, the FIFO, or being applied
function pending_covers(n: node_t): boolean;
begin
  if input_valid then
    if covers(input_notice, n, false) then
      return true;
    end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if covers(fifo[i], n, false) then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending_under(t: top_t; open_only: boolean): boolean;
begin
  if input_valid then
    if top(input_notice.node) = t & (!open_only | input_notice.kind = OPEN_NOTICE) then
      return true;
    end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if top(fifo[i].node) = t & (!open_only | fifo[i].kind = OPEN_NOTICE) then
        return true;
      end;
    end;
  end;
  return false;
end;

function notices_under(t: top_t): boolean;
begin
  if ntc_valid then
    if top(ntc_data.node) = t then
      return true;
    end;
  end;
  return pending_under(t, false) | (cc_busy & top(cc_leaf) = t);
end;

-- Walk state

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

function first_free(): entry_t;
begin
  for e: entry_t do
    if entries[e].state = ENTRY_FREE then
      return e;
    end;
  end;
  error "no free walk-state entry";
end;

-- A non-leaf at level l takes an entry only if DEPTH - 1 - l stay free
function may_reserve(n: node_t): boolean;
begin
  if is_leaf(n) then
    return true;
  elsif RESERVATION then
    return free_entries() >= DEPTH - level(n);
  else
    return free_entries() >= 1;
  end;
end;

function child_ready(e: entry_t): boolean;
begin
  return entries[e].state = ENTRY_VALID & entries[e].next <= entries[e].last;
end;

-- Deepest valid entry of a context with a child left, or ENTRIES
function pick_entry(c: context_t): number_t;
var best: number_t;
begin
  best := ENTRIES;
  for e: entry_t do
    if child_ready(e) then
      if entries[e].context = c then
        if best = ENTRIES then
          best := e;
        elsif level(entries[e].node) > level(entries[best].node) then
          best := e;
        end;
      end;
    end;
  end;
  return best;
end;

-- Tracker words that an issue reads or writes
function reads_tracker(n: node_t): boolean;
begin
  return TRACKER_SUSPECT & (TRACKER_ABOVE | level(n) >= SUBTREE_LEVEL);
end;

function cleans_tracker(n: node_t; c: context_t): boolean;
begin
  if !TRACK_CLEAN then
    return false;
  elsif c = 0 then
    return level(n) = SUBTREE_LEVEL;
  else
    return n = rewalk[c].root;
  end;
end;

-- Next node of a context, and whether it can issue this cycle
function candidate(c: context_t): number_t;
var e: number_t;
begin
  e := pick_entry(c);
  if e < ENTRIES then
    return child_of(entries[e].node, entries[e].next);
  end;
  if c = 0 then
    if main_next < BRANCH then
      return main_next;
    end;
  elsif rewalk[c].busy & rewalk[c].start then
    return top(rewalk[c].root);
  end;
  return NODES;
end;

function can_issue(c: context_t; port_free: boolean): boolean;
var n: number_t;
begin
  n := candidate(c);
  if n = NODES | flight_count = SLOTS then
    return false;
  end;
  if (reads_tracker(n) | cleans_tracker(n, c)) & !port_free then
    return false;
  end;
  if cleans_tracker(n, c) & clean_active then
    return false;
  end;
  return may_reserve(n);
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

function context_idle(c: rewalk_t): boolean;
begin
  if rewalk[c].start then
    return false;
  end;
  if clean_active then
    if clean_root = rewalk[c].root then
      return false;
    end;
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

procedure push(n: node_t);
begin
  if queue_count < QUEUE_DEPTH then
    queue[queue_count] := n;
    queue_count := queue_count + 1;
  end;
end;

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
      -- a rewalk under an open level-1 node waits at the head of the queue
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

-- Verdict of the head slot, loaded in an earlier cycle
procedure verdict(match: boolean);
var n: node_t;
    c: context_t;
    o: entry_t;
begin
  n := flight[0].node;
  c := flight[0].context;
  if c = 0 then
    stall := 0;
  end;

  if match then
    if flight[0].has_own then
      o := flight[0].own;
      assert entries[o].state = ENTRY_RESERVED "PASS for an entry that was not reserved";
      entries[o].state := ENTRY_VALID;
      if !ABSTRACT_DATA then
        for k: child_t do
          entries[o].counter[k] := flight[0].counter[k];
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
    if flight[0].suspect | (ABSTRACT_DATA & FREE_STALE) then
      push(rewalk_root_of(n));
    elsif !ABSTRACT_DATA then
      assert flight[0].tag = COUNTER_RANGE "FAIL on a node that only the counter cache wrote";
      if TAMPER & n = TAMPER_NODE then
        fail_seen := true;
      end;
    end;
  end;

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
end;

-- Issue the candidate of a context into the next slot
procedure issue(c: context_t);
var n: node_t;
    s: slot_t;
    p: number_t;
    o: entry_t;
    suspect: boolean;
begin
  n := candidate(c);
  s := flight_count;
  p := pick_entry(c);
  if c = 0 then
    stall := 0;
  end;

  -- suspect at issue
  suspect := false;
  if reads_tracker(n) then
    if tracker[subtree_of(n)] = NOTICED | tracker[subtree_of(n)] = QUEUED then
      suspect := true;
    end;
  end;
  if PENDING_SUSPECT & pending_covers(n) then
    suspect := true;
  end;
  if OPEN_UPDATE & OPEN_AT_ISSUE & open[top(n)] then
    suspect := true;
  end;
  if STALE_ENTRY & p < ENTRIES then
    if entries[p].stale then
      suspect := true;
    end;
  end;

  -- read the first subtree to mark walked, write it next cycle
  if cleans_tracker(n, c) then
    port := WALK_WRITE;
    clean_active := true;
    clean_subtree := subtree_of(n);
    clean_root := n;
    clean_this := true;
  end;

  undefine flight[s];
  flight[s].state := SLOT_ISSUED;
  flight[s].node := n;
  flight[s].context := c;
  flight[s].suspect := suspect;
  flight[s].from_root := p = ENTRIES;
  flight[s].last_child := false;
  if p < ENTRIES then
    flight[s].parent := p;
    if entries[p].next = entries[p].last then
      flight[s].last_child := true;
    end;
    entries[p].next := entries[p].next + 1;
  elsif c = 0 then
    main_next := main_next + 1;
  else
    rewalk[c].start := false;
  end;
  flight[s].has_own := !is_leaf(n);
  if !is_leaf(n) then
    o := first_free();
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

-- Write cycle of a notice's read-modify-write
procedure notice_write(var done: boolean);
begin
  if tracker[apply_subtree] = CLEAN_THIS then
    tracker[apply_subtree] := QUEUED;
    apply_walked := true;
  elsif tracker[apply_subtree] = CLEAN_OTHER then
    tracker[apply_subtree] := NOTICED;
  end;
  done := apply_subtree = last_mark(fifo[0].node);
  if !done then
    apply_subtree := apply_subtree + 1;
  end;
end;

-- The FIFO head leaves at the end of its last write cycle
procedure notice_finish();
var x: notice_t;
begin
  x := fifo[0];
  if apply_walked then
    push(rewalk_root_of(x.node));
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
  if x.kind = ROOT_NOTICE then
    if !ABSTRACT_DATA then
      root[top(x.node)] := (root[top(x.node)] + 1) % COUNTER_RANGE;
    end;
    if OPEN_UPDATE then
      open[top(x.node)] := CLEAR_GUARD & pending_under(top(x.node), true);
      if !open[top(x.node)] then
        open_starts[top(x.node)] := 0;
      end;
    end;
  end;
  apply_active := false;
  undefine apply_subtree;
  apply_walked := false;
end;

-- Write cycle of the walk's clean mark
procedure walk_write();
begin
  if clean_this then
    tracker[clean_subtree] := CLEAN_THIS;
  else
    tracker[clean_subtree] := CLEAN_OTHER;
  end;
  if clean_subtree < last_mark(clean_root) then
    clean_subtree := clean_subtree + 1;
  else
    clean_active := false;
    undefine clean_subtree;
    undefine clean_root;
    undefine clean_this;
  end;
end;

-- Outside the opened protocol every write has its notice. Inside it the
-- opening notice names the leaf and the root notice announces the level-1
-- node, and a write may still send a node notice of its own.
function writes_notice(l: level_t): boolean;
begin
  return !OPEN_UPDATE | WRITE_NOTICES;
end;

-- Counter cache action of one cycle: 0 idle, 1 start an update, 2 write, 3 tamper
function cc_can(step: cc_step_t; n: node_t): boolean;
begin
  switch step
  case 0:
    return true;
  case 1:
    return NOTICES & is_leaf(n) & top(n) < UPDATE_TOPS & !cc_busy & !ntc_valid
      & (UPDATES = 0 | updates_done < UPDATES) & !(ONE_PER_TOP & updated[top(n)])
      & !(tampered & top(n) = top(TAMPER_NODE));
  case 2:
    if !cc_busy | ntc_valid then
      return false;
    end;
    if !ancestor_or_self(n, cc_leaf) then
      return false;
    end;
    if cc_written[level(n)] then
      return false;
    end;
    return !OPEN_UPDATE | cc_opened;
  case 3:
    return TAMPER & n = TAMPER_NODE & !tampered & !(cc_busy & top(cc_leaf) = top(n));
  end;
  return false;
end;

function action_step(a: action_t): cc_step_t;
begin
  if a = 0 then
    return 0;
  elsif a <= LEAVES then
    return 1;
  elsif a <= LEAVES + DEPTH then
    return 2;
  else
    return 3;
  end;
end;

function action_node(a: action_t): node_t;
begin
  switch action_step(a)
  case 1:
    return offset(DEPTH) + a - 1;
  case 2:
    return ancestor_at(cc_leaf, a - LEAVES);
  case 3:
    return TAMPER_NODE;
  end;
  return 0;
end;

function action_ok(a: action_t): boolean;
begin
  if action_step(a) = 2 & !cc_busy then
    return false;
  end;
  return cc_can(action_step(a), action_node(a));
end;

procedure cc_act(step: cc_step_t; n: node_t);
var m: node_t;
begin
  switch step
  case 1:
    if UPDATES > 0 then
      updates_done := updates_done + 1;
    end;
    if ONE_PER_TOP then
      updated[top(n)] := true;
    end;
    if !ABSTRACT_DATA then
      m := n;
      for l := DEPTH to 1 by -1 do
        counter_of[m] := (counter_of[m] + 1) % COUNTER_RANGE;
        if l > 1 then
          m := parent_of(m);
        end;
      end;
    end;
    cc_busy := true;
    cc_leaf := n;
    for l: level_t do
      cc_written[l] := false;
    end;
    cc_opened := false;
    if OPEN_UPDATE then
      ntc_valid := true;
      ntc_data.kind := OPEN_NOTICE;
      ntc_data.node := n;
    end;
  case 2:
    if !ABSTRACT_DATA then
      memory[n].tag := counter_of[n];
      if !is_leaf(n) then
        for k: child_t do
          memory[n].counter[k] := counter_of[child_of(n, k)];
        end;
      end;
    end;
    cc_written[level(n)] := true;
    if writes_notice(level(n)) then
      ntc_valid := true;
      ntc_data.kind := NODE_NOTICE;
      ntc_data.node := n;
    end;
  case 3:
    memory[n].tag := COUNTER_RANGE;
    tampered := true;
  end;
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
  ntc_valid := false;
  undefine ntc_data;

  input_valid := false;
  undefine input_notice;
  undefine fifo;
  fifo_count := 0;
  apply_active := false;
  undefine apply_subtree;
  apply_walked := false;

  for s: subtree_t do
    tracker[s] := CLEAN_OTHER;
  end;
  port := PORT_IDLE;
  clean_active := false;
  undefine clean_subtree;
  undefine clean_root;
  undefine clean_this;

  for t: top_t do
    root[t] := 0;
    open[t] := false;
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
  memory_wait := 0;

  tampered := false;
  fail_seen := false;
  quiet_passes := 0;
  stall := 0;
end;

-- One clock cycle: the counter cache acts, the memory may return the oldest read,
-- and a verdict without data may go either way
ruleset action: action_t; serve: boolean; match: boolean do
  rule "clock"
    (ABSTRACT_DATA | match) & action_ok(action)
    & (!serve | exists i: slot_t do i < flight_count & flight[i].state = SLOT_ISSUED end)
    & (serve | memory_wait < MEMORY_LATENCY
       | !(exists i: slot_t do i < flight_count & flight[i].state = SLOT_ISSUED end))
  ==>
  var head_loaded: boolean;
      compare: boolean;
      x: notice_t;
      s: number_t;
      main_first: boolean;
      issued: boolean;
      ready: boolean;
      port_free: boolean;
      taken: boolean;
      applied: boolean;
  begin
    -- register values seen by every stage this cycle
    head_loaded := flight_count > 0 & flight[0].state = SLOT_LOADED;
    if head_loaded then
      head_loaded := flight[0].wait = 0;
    end;
    compare := input_valid;
    if compare then
      x := input_notice;
    end;
    ready := fifo_count < FIFO_DEPTH | !input_valid;
    taken := false;
    applied := false;

    -- memory returns the oldest outstanding read
    s := SLOTS;
    for i := SLOTS - 1 to 0 by -1 do
      if i < flight_count then
        if flight[i].state = SLOT_ISSUED then
          s := i;
        end;
      end;
    end;
    for i := 0 to SLOTS - 1 do
      if i < flight_count then
        if flight[i].state = SLOT_LOADED & flight[i].wait > 0 then
          flight[i].wait := flight[i].wait - 1;
        end;
      end;
    end;
    if serve then
      flight[s].state := SLOT_LOADED;
      flight[s].wait := VERDICT_DELAY;
      memory_wait := 0;
      if !ABSTRACT_DATA then
        flight[s].tag := memory[flight[s].node].tag;
        if !is_leaf(flight[s].node) then
          for k: child_t do
            flight[s].counter[k] := memory[flight[s].node].counter[k];
          end;
        end;
        if flight[s].from_root then
          flight[s].expected := root[top(flight[s].node)];
        else
          assert entries[flight[s].parent].state = ENTRY_VALID "parent counter read from an entry that is not valid";
          flight[s].expected := entries[flight[s].parent].counter[index(flight[s].node) % BRANCH];
        end;
      end;
    elsif s < SLOTS then
      memory_wait := memory_wait + 1;
    end;

    -- tracker port: the write cycle of a read-modify-write, or a free cycle
    port_free := port = PORT_IDLE;
    if port = NOTICE_WRITE then
      notice_write(applied);
    elsif port = WALK_WRITE then
      walk_write();
    end;
    port := PORT_IDLE;

    -- issue: main walk and rewalks alternate when both can go
    issued := false;
    main_first := REWALK_RATE & last_rewalk;
    if main_first & can_issue(0, port_free) then
      taken := reads_tracker(candidate(0)) | cleans_tracker(candidate(0), 0);
      issue(0);
      issued := true;
    end;
    if !issued then
      for c: rewalk_t do
        if !issued & can_issue(c, port_free) then
          taken := reads_tracker(candidate(c)) | cleans_tracker(candidate(c), c);
          issue(c);
          issued := true;
        end;
      end;
    end;
    if !issued & !main_first & can_issue(0, port_free) then
      taken := reads_tracker(candidate(0)) | cleans_tracker(candidate(0), 0);
      issue(0);
      issued := true;
    end;

    -- a free port cycle left over: next clean mark, else next notice word
    if port_free & !taken then
      if clean_active then
        port := WALK_WRITE;
      elsif apply_active | fifo_count > 0 then
        if !apply_active then
          apply_active := true;
          apply_subtree := subtree_of(fifo[0].node);
          apply_walked := false;
        end;
        port := NOTICE_WRITE;
      end;
    end;

    -- verdict of the head slot, its effects seen from the next cycle
    if head_loaded then
      if ABSTRACT_DATA then
        verdict(match);
      else
        verdict(flight[0].tag = flight[0].expected);
      end;
    end;
    if applied then
      notice_finish();
    end;

    -- compare of the notice registered last cycle, including the entry allocated now
    if compare then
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
      if fifo_count < FIFO_DEPTH then
        fifo[fifo_count] := x;
        fifo_count := fifo_count + 1;
        input_valid := false;
        undefine input_notice;
      end;
    end;

    -- notice handshake
    if ntc_valid & ready & !input_valid then
      input_valid := true;
      input_notice := ntc_data;
      ntc_valid := false;
      undefine ntc_data;
      if cc_busy & !cc_opened then
        cc_opened := true;
      end;
    end;

    -- counter cache
    if action != 0 then
      cc_act(action_step(action), action_node(action));
    end;
    if cc_busy & !ntc_valid & (forall l: level_t do cc_written[l] end) then
      ntc_valid := true;
      ntc_data.kind := ROOT_NOTICE;
      ntc_data.node := top(cc_leaf);
      cc_busy := false;
      undefine cc_leaf;
      undefine cc_written;
      cc_opened := false;
    end;

    -- rewalk contexts for the next cycle, pass end
    schedule_rewalks();
    if main_done() then
      stall := 0;
      main_next := 0;

      -- flipping the parity swaps the two clean states
      for t: subtree_t do
        if tracker[t] = CLEAN_THIS then
          tracker[t] := CLEAN_OTHER;
        elsif tracker[t] = CLEAN_OTHER then
          tracker[t] := CLEAN_THIS;
        end;
      end;
      if clean_active then
        clean_this := !clean_this;
      end;
      if TAMPER & tampered & !notices_under(top(TAMPER_NODE)) & quiet_passes < FAIL_PASSES then
        quiet_passes := quiet_passes + 1;
      end;
    elsif !CHECK_STALL then
      stall := 0;
    elsif stall < STALL_LIMIT then
      stall := stall + 1;
    else
      error "main walk made no progress within the stall limit";
    end;
  end;
end;

-- Properties

-- A tamper run has nothing left to show once the tampered node got its FAIL
assume "the tamper run stops at the FAIL"
  !TAMPER | !fail_seen;

invariant "a tampered node gets FAIL once notices to it stop"
  quiet_passes < FAIL_PASSES | fail_seen;

invariant "the scrubber's root follows the counter cache"
  ABSTRACT_DATA
  | forall t: top_t do
      notices_under(t) | root[t] = counter_of[t]
    end;
