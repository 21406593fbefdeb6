-- Replay pipeline, P4 to P6

const
  KEYS: 4;
  LINES: 3;
  SETS: 2;
  WAYS: 2;
  REPLAY_DEPTH: 3;
  FILL_DEPTH: 2;
  ERROR_BUDGET: 1;

  -- rule switches, cleared one at a time by run.sh to show that each check can fail
  USE_CREDITS: true;
  BYPASS_NEEDS_EMPTY_QUEUE: true;
  BYPASS_NEEDS_FREE_OUTPUT: true;
  COMPARE_LOOKUP_STAGES: true;
  COMPARE_FILL_BUFFER: true;
  MATCH_BY_LINE: true;
  RESOLVE_EVERY_ENTRY: true;

type
  Key: 0..KEYS - 1;
  Line: 0..LINES - 1;
  SetIndex: 0..SETS - 1;
  Way: 0..WAYS - 1;
  Rank: 0..REPLAY_DEPTH + 2;
  QueueIndex: 0..REPLAY_DEPTH - 1;
  QueueCount: 0..REPLAY_DEPTH;
  FillIndex: 0..FILL_DEPTH - 1;
  FillCount: 0..FILL_DEPTH;

  -- frame of a line, or frame zero after an error
  Data: record
    failed: boolean;
    line: Line;
  end;

  -- rank is the place in formation order among the groups in flight
  Group: record
    key: Key;
    rank: Rank;
    hit: boolean;
    resolved: boolean;
    owed: boolean;
    data: Data;
  end;

  Stage: record
    valid: boolean;
    group: Group;
  end;

  QueueEntry: record
    group: Group;
    unsent: boolean;
  end;

  Fill: record
    line: Line;
    data: Data;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    data: Data;
  end;

  FillState: enum { fill_idle, fill_read, fill_write };

  Request: record
    valid: boolean;
    line: Line;
  end;

var
  credits: 0..REPLAY_DEPTH;
  p4: Stage;
  p5: Stage;
  count: QueueCount;
  queue: array [QueueIndex] of QueueEntry;
  output: Stage;

  fill_count: FillCount;
  fill: array [FillIndex] of Fill;
  fill_state: FillState;
  fill_way: Way;
  cache: array [SetIndex] of array [Way] of CacheWay;
  victim: Way;

  outstanding: array [Line] of boolean;
  held: Request;

  errors_left: 0..ERROR_BUDGET;
  error_line: Line;

-- map keys to lines and sets
function line_of(key: Key): Line;
begin
  if key <= 1 then
    return 0;
  elsif key = 2 then
    return 1;
  else
    return 2;
  end;
end;

function set_of(line: Line): SetIndex;
begin
  if line = 1 then
    return 1;
  else
    return 0;
  end;
end;

-- find a line in the cache
function cached(line: Line): boolean;
begin
  return exists w: Way do
    cache[set_of(line)][w].valid & cache[set_of(line)][w].line = line
  end;
end;

-- find a line in the fill buffer
function fill_pending(line: Line): boolean;
begin
  return exists i: FillIndex do
    i < fill_count & fill[i].line = line
  end;
end;

-- test for a waiting queue entry of a line
function waiting_on(line: Line): boolean;
begin
  return exists i: QueueIndex do
    i < count & !queue[i].group.resolved & line_of(queue[i].group.key) = line
  end;
end;

-- test for an older waiting entry that has sent or will send the walk
function walk_shared(key: Key): boolean;
begin
  if MATCH_BY_LINE then
    return waiting_on(line_of(key));
  end;
  return exists i: QueueIndex do
    i < count & !queue[i].group.resolved & queue[i].group.key = key
  end;
end;

-- find the oldest entry with an unsent walk
function oldest_unsent(): QueueCount;
var found: QueueCount;
begin
  found := REPLAY_DEPTH;
  for i: QueueIndex do
    if found = REPLAY_DEPTH & i < count then
      if queue[i].unsent then
        found := i;
      end;
    end;
  end;
  return found;
end;

-- count groups in flight
function in_flight(): 0..REPLAY_DEPTH + 2;
var n: 0..REPLAY_DEPTH + 2;
begin
  n := count;
  if p4.valid then n := n + 1; end;
  if p5.valid then n := n + 1; end;
  if output.valid then n := n + 1; end;
  return n;
end;

-- check the data of a released group
procedure check_release(group: Group);
begin
  if group.data.failed then
    assert !group.hit "hit released frame zero";
    assert !isundefined(error_line) & error_line = line_of(group.key) "released frame zero without an error on its line";
  else
    assert group.data.line = line_of(group.key) "released the frame of another line";
  end;
end;

-- resolve a group from a completion or fill
procedure take(var group: Group; data: Data);
begin
  group.resolved := true;
  group.data := data;
end;

-- load the output register
procedure load_output(group: Group);
begin
  assert !output.valid "output register overwritten";
  output.valid := true;
  output.group := group;
end;

-- drop the queue head
procedure pop_queue();
begin
  for i: QueueIndex do
    if i < count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

-- drop the fill buffer head
procedure pop_fill();
begin
  for i: FillIndex do
    if i < fill_count - 1 then
      fill[i] := fill[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill[fill_count];
end;

-- shift ranks after a release
procedure lower_rank(var group: Group);
begin
  assert group.rank > 0 "group left out of order";
  group.rank := group.rank - 1;
end;

startstate
begin
  credits := REPLAY_DEPTH;
  undefine p4;
  p4.valid := false;
  undefine p5;
  p5.valid := false;
  count := 0;
  undefine queue;
  undefine output;
  output.valid := false;
  fill_count := 0;
  undefine fill;
  fill_state := fill_idle;
  undefine fill_way;
  for s: SetIndex do
    for w: Way do
      undefine cache[s][w];
      cache[s][w].valid := false;
    end;
  end;
  victim := 0;
  for l: Line do
    outstanding[l] := false;
  end;
  undefine held;
  held.valid := false;
  errors_left := ERROR_BUDGET;
  undefine error_line;
end;

-- One rule firing is one cycle. issue = KEYS means that P3 issues nothing, and
-- done = LINES that no completion arrives.
ruleset issue: 0..KEYS; done: 0..LINES; bad: boolean; grp_ready: boolean; walk_ready: boolean do
  rule "cycle"
    (issue < KEYS -> fill_state = fill_idle
                     & (USE_CREDITS -> credits > 0)
                     & (!USE_CREDITS -> count < REPLAY_DEPTH))
    & (done < LINES -> outstanding[done])
    & (bad -> done < LINES & errors_left > 0)
    & (grp_ready -> output.valid)
    & (walk_ready -> oldest_unsent() < REPLAY_DEPTH)
  ==>
  var completion: boolean;
  var arriving: Data;
  var stall: boolean;
  var queue_was_empty: boolean;
  var released: boolean;
  var credit_return: boolean;
  var sent: QueueCount;
  var group: Group;
  var line: Line;
  var entry: QueueEntry;
  var room: boolean;
  var more: boolean;
  begin
    stall := fill_state != fill_idle;
    queue_was_empty := count = 0;
    credit_return := false;

    -- take the completion
    completion := done < LINES;
    if completion then
      assert waiting_on(done) "completion that no entry waits for";
      arriving.failed := bad;
      arriving.line := done;
      outstanding[done] := false;
      if bad then
        errors_left := errors_left - 1;
        error_line := done;
      end;
    else
      undefine arriving;
    end;

    -- send the oldest unsent walk
    sent := oldest_unsent();
    if held.valid then
      assert sent < REPLAY_DEPTH & line_of(queue[sent].group.key) = held.line "walk request changed before it was taken";
    end;
    undefine held;
    held.valid := false;
    if sent < REPLAY_DEPTH then
      line := line_of(queue[sent].group.key);
      if walk_ready then
        assert !outstanding[line] "second walk of a line while one is outstanding";
        assert !fill_pending(line) "walk for a line whose fill is pending";
        assert !cached(line) "walk for a cached line";
        outstanding[line] := true;
        queue[sent].unsent := false;
      else
        held.valid := true;
        held.line := line;
      end;
    end;

    -- release the output register
    released := output.valid & grp_ready;
    if released then
      assert output.group.rank = 0 "group left out of order";
      check_release(output.group);
      undefine output;
      output.valid := false;
    end;

    -- move a resolved head to the output register
    if count > 0 & !output.valid then
      if queue[0].group.resolved then
        load_output(queue[0].group);
        pop_queue();
        credit_return := true;
      end;
    end;

    -- resolve waiting entries
    if completion then
      more := true;
      for i: QueueIndex do
        if i < count & more then
          if !queue[i].group.resolved & line_of(queue[i].group.key) = done then
            take(queue[i].group, arriving);
            queue[i].unsent := false;
            more := RESOLVE_EVERY_ENTRY;
          end;
        end;
      end;
    end;

    -- place the P5 group
    if p5.valid then
      group := p5.group;
      line := line_of(group.key);
      if !group.resolved & COMPARE_FILL_BUFFER then
        for i: FillIndex do
          if i < fill_count & !group.resolved then
            if fill[i].line = line then
              take(group, fill[i].data);
            end;
          end;
        end;
      end;
      if completion & done = line then
        group.owed := true;
        if !group.resolved & COMPARE_LOOKUP_STAGES then
          take(group, arriving);
        end;
      end;
      assert !group.owed | group.resolved "group read the tags before a fill and missed its result";
      group.owed := false;

      if group.hit
         & (queue_was_empty | !BYPASS_NEEDS_EMPTY_QUEUE)
         & (!output.valid | !BYPASS_NEEDS_FREE_OUTPUT) then
        assert !credit_return "two credits returned in one cycle";
        load_output(group);
        credit_return := true;
      else
        assert count < REPLAY_DEPTH "replay queue overflow";
        entry.group := group;
        entry.unsent := !group.resolved & !walk_shared(group.key);
        -- an entry written in this cycle is resolved with the others
        if completion & done = line & !entry.group.resolved then
          take(entry.group, arriving);
          entry.unsent := false;
        end;
        queue[count] := entry;
        count := count + 1;
      end;
      undefine p5;
      p5.valid := false;
    end;

    -- compare and read in P4
    if p4.valid then
      group := p4.group;
      line := line_of(group.key);
      if completion & done = line then
        group.owed := true;
        if !group.resolved & COMPARE_LOOKUP_STAGES then
          take(group, arriving);
        end;
      end;
      if stall then
        p4.group := group;
      else
        if fill_pending(line) then
          group.owed := true;
        end;
        for w: Way do
          if cache[set_of(line)][w].valid & cache[set_of(line)][w].line = line then
            assert !cache[set_of(line)][w].data.failed & cache[set_of(line)][w].data.line = line "hit on a wrong frame";
            group.hit := true;
            if !group.resolved then
              take(group, cache[set_of(line)][w].data);
            end;
          end;
        end;
        p5.valid := true;
        p5.group := group;
        undefine p4;
        p4.valid := false;
      end;
    end;

    -- renumber after a release
    if released then
      if p4.valid then lower_rank(p4.group); end;
      if p5.valid then lower_rank(p5.group); end;
      if output.valid then lower_rank(output.group); end;
      for i: QueueIndex do
        if i < count then
          lower_rank(queue[i].group);
        end;
      end;
    end;

    -- issue from P3
    if issue < KEYS then
      assert !p4.valid "P4 overwritten";
      p4.group.rank := in_flight();
      p4.valid := true;
      p4.group.key := issue;
      p4.group.hit := false;
      p4.group.resolved := false;
      p4.group.owed := false;
      undefine p4.group.data;
      if USE_CREDITS then
        credits := credits - 1;
      end;
    end;
    if credit_return & USE_CREDITS then
      credits := credits + 1;
    end;

    -- step the fill
    room := fill_count < FILL_DEPTH;
    switch fill_state
      case fill_idle:
        if fill_count > 0 then
          fill_state := fill_read;
        end;
      case fill_read:
        -- rewrite a way that holds the line, else take an invalid way, else the victim
        line := fill[0].line;
        undefine fill_way;
        for w: Way do
          if cache[set_of(line)][w].valid & cache[set_of(line)][w].line = line then
            fill_way := w;
          end;
        end;
        if isundefined(fill_way) then
          for w: Way do
            if !cache[set_of(line)][w].valid then
              fill_way := w;
            end;
          end;
        end;
        if isundefined(fill_way) then
          fill_way := victim;
          victim := (victim + 1) % WAYS;
        end;
        fill_state := fill_write;
      case fill_write:
        line := fill[0].line;
        cache[set_of(line)][fill_way].valid := true;
        cache[set_of(line)][fill_way].line := line;
        cache[set_of(line)][fill_way].data := fill[0].data;
        undefine fill_way;
        pop_fill();
        room := true;
        if fill_count > 0 then
          fill_state := fill_read;
        else
          fill_state := fill_idle;
        end;
    end;

    -- buffer the fill unless the buffer is full
    if completion & !bad & room then
      fill[fill_count].line := done;
      fill[fill_count].data := arriving;
      fill_count := fill_count + 1;
    end;
  end;
end;

-- Checks

invariant "every group in P4 to P6 holds a credit"
  USE_CREDITS -> credits + count + (p4.valid ? 1 : 0) + (p5.valid ? 1 : 0) = REPLAY_DEPTH;

invariant "a set never holds a line twice"
  forall s: SetIndex do forall a: Way do forall b: Way do
    (a != b & cache[s][a].valid & cache[s][b].valid) -> cache[s][a].line != cache[s][b].line
  end end end;

liveness "every group drains"
  !p4.valid & !p5.valid & count = 0 & !output.valid
  & (forall l: Line do !outstanding[l] end);
