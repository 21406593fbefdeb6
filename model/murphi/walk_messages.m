-- Walk request and completion messages

const
  PARTS: 2;
  LINES: 3;
  QUEUE_DEPTH: 2;
  PWT_ENTRIES: 2;
  SKID_DEPTH: 2;
  COMPARE_DEPTH: 2;
  ERROR_BUDGET: 1;

  -- rule switches, cleared one at a time by run.sh to show that each check can fail
  GRANT_CREDIT_RULE: true;
  REFUSE_MERGE_ON_LEAVE: true;
  MERGE_BY_LINE: true;
  SKIP_FILL_ON_ERROR: true;

type
  Part: scalarset(PARTS);
  Line: scalarset(LINES);
  Slot: scalarset(PWT_ENTRIES);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;

  -- frame of a line, or frame zero after an error
  Data: record
    failed: boolean;
    line: Line;
  end;

  QueueEntry: record
    line: Line;
    waiting: boolean;
    unsent: boolean;
    data: Data;
  end;

  CacheLine: record
    valid: boolean;
    data: Data;
  end;

  Completion: record
    line: Line;
    data: Data;
  end;

  Partition: record
    count: QueueCount;
    queue: array [QueueIndex] of QueueEntry;
    cache: array [Line] of CacheLine;
    done_count: QueueCount;
    done: array [QueueIndex] of Completion;
  end;

  WalkRequest: record
    part: Part;
    line: Line;
    dir_hit: boolean;
  end;

  WalkState: enum { free, dir_issue, dir_read, leaf_issue, leaf_read, leaving };

  PwtEntry: record
    state: WalkState;
    line: Line;
    requester: array [Part] of boolean;
    data: Data;
  end;

  Read: record
    busy: boolean;
    leaf: boolean;
    line: Line;
  end;

var
  part: array [Part] of Partition;

  skid_count: 0..SKID_DEPTH;
  skid: array [0..SKID_DEPTH - 1] of WalkRequest;

  compare_count: 0..COMPARE_DEPTH;
  compare: array [0..COMPARE_DEPTH - 1] of WalkRequest;

  pwt: array [Slot] of PwtEntry;
  l2: array [Slot] of Read;

  errors_left: 0..ERROR_BUDGET;
  error_line: Line;

-- count free table entries
function free_entries(): 0..PWT_ENTRIES;
var n: 0..PWT_ENTRIES;
begin
  n := 0;
  for s: Slot do
    if pwt[s].state = free then
      n := n + 1;
    end;
  end;
  return n;
end;

-- check the data of a released group
procedure check_release(line: Line; data: Data);
begin
  if data.failed then
    assert !isundefined(error_line) & error_line = line "released frame zero without an error on its line";
  else
    assert data.line = line "released the frame of another line";
  end;
end;

-- drop the queue head
procedure pop_queue(p: Part);
begin
  for i: QueueIndex do
    if i < part[p].count - 1 then
      part[p].queue[i] := part[p].queue[i + 1];
    end;
  end;
  part[p].count := part[p].count - 1;
  undefine part[p].queue[part[p].count];
end;

-- append a queue entry
procedure push_queue(p: Part; entry: QueueEntry);
begin
  assert part[p].count < QUEUE_DEPTH "replay queue overflow";
  part[p].queue[part[p].count] := entry;
  part[p].count := part[p].count + 1;
end;

-- find the oldest entry with an unsent walk
function oldest_unsent(p: Part): QueueCount;
var found: QueueCount;
begin
  found := QUEUE_DEPTH;
  for i: QueueIndex do
    if found = QUEUE_DEPTH & i < part[p].count then
      if part[p].queue[i].unsent then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- test for a waiting entry of a line
function waiting_on(p: Part; line: Line): boolean;
begin
  return exists i: QueueIndex do
    i < part[p].count & part[p].queue[i].waiting & part[p].queue[i].line = line
  end;
end;

-- drop the skid head
procedure pop_skid();
begin
  for i: 0..SKID_DEPTH - 1 do
    if i < skid_count - 1 then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- drop the compare head
procedure pop_compare();
begin
  for i: 0..COMPARE_DEPTH - 1 do
    if i < compare_count - 1 then
      compare[i] := compare[i + 1];
    end;
  end;
  compare_count := compare_count - 1;
  undefine compare[compare_count];
end;

-- test whether a table entry matches a request
function matches(s: Slot; request: WalkRequest): boolean;
begin
  if pwt[s].state = free then
    return false;
  end;
  if MERGE_BY_LINE then
    return pwt[s].line = request.line;
  end;
  -- without line merging, a request joins only a walk of its own partition
  return pwt[s].line = request.line & pwt[s].requester[request.part];
end;

-- set a requester bit
procedure merge(s: Slot; request: WalkRequest);
begin
  assert !pwt[s].requester[request.part] "second walk of one line from one partition";
  pwt[s].requester[request.part] := true;
end;

-- start a walk in a free entry
procedure allocate(s: Slot; request: WalkRequest);
begin
  assert pwt[s].state = free "allocated a busy table entry";
  pwt[s].line := request.line;
  for p: Part do
    pwt[s].requester[p] := (p = request.part);
  end;
  if request.dir_hit then
    pwt[s].state := leaf_issue;
  else
    pwt[s].state := dir_issue;
  end;
end;

-- send a completion to every requester and free the entry
procedure leave(s: Slot);
var completion: Completion;
begin
  completion.line := pwt[s].line;
  completion.data := pwt[s].data;
  for p: Part do
    if pwt[s].requester[p] then
      assert part[p].done_count < QUEUE_DEPTH "completion fan-out overflow";
      part[p].done[part[p].done_count] := completion;
      part[p].done_count := part[p].done_count + 1;
    end;
  end;
  undefine pwt[s];
  pwt[s].state := free;
end;

startstate
begin
  for p: Part do
    part[p].count := 0;
    undefine part[p].queue;
    for l: Line do
      part[p].cache[l].valid := false;
      undefine part[p].cache[l].data;
    end;
    part[p].done_count := 0;
    undefine part[p].done;
  end;
  skid_count := 0;
  undefine skid;
  compare_count := 0;
  undefine compare;
  for s: Slot do
    undefine pwt[s];
    pwt[s].state := free;
    undefine l2[s];
    l2[s].busy := false;
  end;
  errors_left := ERROR_BUDGET;
  undefine error_line;
end;

-- Partition side

ruleset p: Part; l: Line do
  rule "look up a group"
    part[p].count < QUEUE_DEPTH
  ==>
  var entry: QueueEntry;
  begin
    if part[p].cache[l].valid then
      -- check the hit here, since only a walk may return frame zero
      assert !part[p].cache[l].data.failed & part[p].cache[l].data.line = l "hit on a wrong frame";
      if part[p].count = 0 then
        check_release(l, part[p].cache[l].data);
      else
        entry.line := l;
        entry.waiting := false;
        entry.unsent := false;
        entry.data := part[p].cache[l].data;
        push_queue(p, entry);
      end;
    else
      entry.line := l;
      entry.waiting := true;
      entry.unsent := !waiting_on(p, l);
      undefine entry.data;
      push_queue(p, entry);
    end;
  end;
end;

ruleset p: Part do
  rule "release the queue head"
    part[p].count > 0 & !part[p].queue[0].waiting
  ==>
  begin
    check_release(part[p].queue[0].line, part[p].queue[0].data);
    pop_queue(p);
  end;
end;

ruleset p: Part; dir_hit: boolean do
  rule "send a walk request"
    oldest_unsent(p) < QUEUE_DEPTH & skid_count < SKID_DEPTH
  ==>
  var i: QueueIndex;
  begin
    i := oldest_unsent(p);
    part[p].queue[i].unsent := false;
    skid[skid_count].part := p;
    skid[skid_count].line := part[p].queue[i].line;
    skid[skid_count].dir_hit := dir_hit;
    skid_count := skid_count + 1;
  end;
end;

ruleset p: Part; drop_fill: boolean do
  rule "take a completion"
    part[p].done_count > 0
  ==>
  var completion: Completion;
  var resolved: boolean;
  begin
    completion := part[p].done[0];
    for i: QueueIndex do
      if i < part[p].done_count - 1 then
        part[p].done[i] := part[p].done[i + 1];
      end;
    end;
    part[p].done_count := part[p].done_count - 1;
    undefine part[p].done[part[p].done_count];

    -- resolve every waiting entry of the line
    resolved := false;
    for i: QueueIndex do
      if i < part[p].count then
        if part[p].queue[i].waiting & part[p].queue[i].line = completion.line then
          part[p].queue[i].waiting := false;
          part[p].queue[i].unsent := false;
          part[p].queue[i].data := completion.data;
          resolved := true;
        end;
      end;
    end;
    assert resolved "completion that no entry waits for";

    -- fill unless the fill buffer is full
    if !drop_fill & !(completion.data.failed & SKIP_FILL_ON_ERROR) then
      part[p].cache[completion.line].valid := true;
      part[p].cache[completion.line].data := completion.data;
    end;
  end;
end;

ruleset p: Part; l: Line do
  rule "evict a line"
    part[p].cache[l].valid
  ==>
  begin
    part[p].cache[l].valid := false;
    undefine part[p].cache[l].data;
  end;
end;

-- Arbiter

-- The column stage and the final stage are one path here, since any grant order is explored.
rule "grant a walk request"
  skid_count > 0 & compare_count < COMPARE_DEPTH
  & (GRANT_CREDIT_RULE -> free_entries() > compare_count)
  & (!GRANT_CREDIT_RULE -> free_entries() > 0)
==>
begin
  compare[compare_count] := skid[0];
  compare_count := compare_count + 1;
  pop_skid();
end;

-- Pending-walk table

ruleset s: Slot do
  rule "compare and merge"
    compare_count > 0 & matches(s, compare[0])
  ==>
  begin
    merge(s, compare[0]);
    pop_compare();
  end;
end;

ruleset s: Slot do
  rule "compare and allocate"
    compare_count > 0 & pwt[s].state = free
    & !(exists t: Slot do matches(t, compare[0]) end)
  ==>
  begin
    allocate(s, compare[0]);
    pop_compare();
  end;
end;

rule "compare with no free entry"
  compare_count > 0 & free_entries() = 0
  & !(exists t: Slot do matches(t, compare[0]) end)
==>
begin
  error "grant with no free table entry";
end;

-- A request meets its own line's completion in the cycle that the completion leaves.
ruleset e: Slot; s: Slot do
  rule "compare while the matching entry leaves"
    REFUSE_MERGE_ON_LEAVE & compare_count > 0
    & pwt[e].state = leaving & matches(e, compare[0]) & pwt[s].state = free
    & !(exists t: Slot do t != e & matches(t, compare[0]) end)
  ==>
  var request: WalkRequest;
  begin
    request := compare[0];
    pop_compare();
    leave(e);
    allocate(s, request);
  end;
end;

ruleset e: Slot do
  rule "compare while the matching entry leaves, no free entry"
    REFUSE_MERGE_ON_LEAVE & compare_count > 0
    & pwt[e].state = leaving & matches(e, compare[0]) & free_entries() = 0
    & !(exists t: Slot do t != e & matches(t, compare[0]) end)
  ==>
  begin
    error "grant with no free table entry";
  end;
end;

-- Without the refusal the merge sets a bit in an entry that is freed at the same edge.
ruleset e: Slot do
  rule "compare and merge while the matching entry leaves"
    !REFUSE_MERGE_ON_LEAVE & compare_count > 0
    & pwt[e].state = leaving & matches(e, compare[0])
  ==>
  begin
    pop_compare();
    leave(e);
  end;
end;

-- Walker and L2

ruleset s: Slot do
  rule "issue a read"
    pwt[s].state = dir_issue | pwt[s].state = leaf_issue
  ==>
  begin
    assert !l2[s].busy "read ID already in use";
    for t: Slot do
      if t != s then
        assert !(l2[t].busy & l2[t].line = pwt[s].line) "line read twice while a read of it is outstanding";
      end;
    end;
    l2[s].busy := true;
    l2[s].leaf := (pwt[s].state = leaf_issue);
    l2[s].line := pwt[s].line;
    if pwt[s].state = dir_issue then
      pwt[s].state := dir_read;
    else
      pwt[s].state := leaf_read;
    end;
  end;
end;

ruleset s: Slot; bad: boolean do
  rule "return a beat"
    l2[s].busy & (bad -> errors_left > 0)
  ==>
  begin
    assert (l2[s].leaf & pwt[s].state = leaf_read) | (!l2[s].leaf & pwt[s].state = dir_read)
      "beat for an ID with no outstanding read";
    assert pwt[s].line = l2[s].line "beat for another line";
    undefine l2[s];
    l2[s].busy := false;
    if bad then
      errors_left := errors_left - 1;
      error_line := pwt[s].line;
      pwt[s].data.failed := true;
      pwt[s].data.line := pwt[s].line;
      pwt[s].state := leaving;
    elsif pwt[s].state = dir_read then
      pwt[s].state := leaf_issue;
    else
      pwt[s].data.failed := false;
      pwt[s].data.line := pwt[s].line;
      pwt[s].state := leaving;
    end;
  end;
end;

ruleset s: Slot do
  rule "send a completion"
    pwt[s].state = leaving
  ==>
  begin
    leave(s);
  end;
end;

-- Checks

invariant "every requester of a live walk waits on its line"
  forall p: Part do forall l: Line do
    (exists s: Slot do pwt[s].state != free & pwt[s].line = l & pwt[s].requester[p] end)
    -> waiting_on(p, l)
  end end;

liveness "every group and walk drains"
  skid_count = 0 & compare_count = 0
  & (forall p: Part do part[p].count = 0 & part[p].done_count = 0 end)
  & (forall s: Slot do pwt[s].state = free end);
