const
  WAYS: 2;
  CLASSES: 2;
  LINES: 3;
  ENTRIES: 2;
  MASK_VALUES: 4;

  -- The reset generation counts core resets modulo GENERATIONS. The model
  -- assumes that a READ stays out on the memory side for at most
  -- GENERATIONS - 1 core resets (2^20 - 1 for the design's 20-bit count), and
  -- takes no reset that would break this.
  GENERATIONS: 2;

  -- reads out, at most ENTRIES from each generation
  SLOTS: ENTRIES * GENERATIONS;

type
  way_t: 0 .. WAYS - 1;
  node_t: 1 .. 2 * WAYS - 1;
  class_t: scalarset(CLASSES);
  line_t: scalarset(LINES);
  entry_t: 0 .. ENTRIES - 1;
  generation_t: 0 .. GENERATIONS - 1;
  slot_t: scalarset(SLOTS);
  count_t: 0 .. WAYS;

  mask_t: array [way_t] of boolean;
  plru_t: array [1 .. WAYS - 1] of boolean;

  tag_state_t: enum { INVALID, CLEAN, DIRTY };
  tag_t: record
    state: tag_state_t;
    line: line_t;
    owner: class_t;
  end;

  entry_state_t: enum { FREE, WAITING, WRITEBACK };
  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    class: class_t;
    reserved: boolean;
    way: way_t;
  end;

  choice_t: record
    found: boolean;
    way: way_t;
  end;

  entry_choice_t: record
    found: boolean;
    entry: entry_t;
  end;

  opcode_t: enum { REQ_READ, REQ_WRITE, REQ_FILL, REQ_INVAL };
  request_t: record
    opcode: opcode_t;
    line: line_t;
    class: class_t;
    entry: entry_t;
    generation: generation_t;
    fresh: boolean;
    earlier: boolean;
  end;

  code_t: enum { READ_HIT, READ_MISS, WRITE_HIT, WRITE_AROUND, FILL,
                 FILL_BYPASS, INVAL_HIT, INVAL_MISS, RETRY, STALE };
  command_t: record
    code: code_t;
    way: way_t;
    entry: entry_t;
    evict: boolean;
  end;

  -- fresh while the copy holds the newest value written to its line
  copy_t: record
    valid: boolean;
    line: line_t;
    fresh: boolean;
  end;

  held_t: record
    valid: boolean;
    line: line_t;
  end;

  -- a READ out on the memory side, with the core resets since it was sent
  fill_t: record
    valid: boolean;
    entry: entry_t;
    generation: generation_t;
    line: line_t;
    fresh: boolean;
    resets: 0 .. GENERATIONS - 1;
  end;

var
  -- slice
  tags: array [way_t] of tag_t;
  plru: plru_t;
  occupancy: array [class_t] of count_t;
  tracker: array [entry_t] of entry_rec_t;
  masks: array [class_t] of mask_t;
  generation: generation_t;

  -- data array
  lines: array [way_t] of copy_t;
  held: array [entry_t] of held_t;
  writeback_data: array [entry_t] of copy_t;

  -- memory side
  memory_fresh: array [line_t] of boolean;
  fills: array [slot_t] of fill_t;

  resets_over: boolean;

-- tree pseudo-LRU

function in_subtree(node: node_t; way: way_t): boolean;
var
  position: node_t;
begin
  position := WAYS + way;
  while position > node do
    position := position / 2;
  end;
  return position = node;
end;

function group_in_subtree(node: node_t; group: mask_t): boolean;
begin
  return exists w: way_t do group[w] & in_subtree(node, w) end;
end;

function plru_choose(group: mask_t): way_t;
var
  node: node_t;
  pointed: node_t;
begin
  node := 1;
  while node < WAYS do
    if plru[node] then
      pointed := 2 * node + 1;
    else
      pointed := 2 * node;
    end;
    if group_in_subtree(pointed, group) then
      node := pointed;
    elsif node * 2 = pointed then
      node := pointed + 1;
    else
      node := pointed - 1;
    end;
  end;
  return node - WAYS;
end;

procedure plru_touch(way: way_t);
var
  position: node_t;
begin
  position := WAYS + way;
  while position > 1 do
    plru[position / 2] := position % 2 = 0;
    position := position / 2;
  end;
end;

-- replacement

function reserved_by_other(way: way_t; skip_valid: boolean; skip: entry_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state = WAITING & tracker[e].reserved & tracker[e].way = way
    & !(skip_valid & e = skip)
  end;
end;

function choose_way(class: class_t; skip_valid: boolean; skip: entry_t): choice_t;
var
  candidates: mask_t;
  group: mask_t;
  share: 0 .. WAYS + ENTRIES;
  mask_size: count_t;
  choice: choice_t;
begin
  choice.found := false;
  undefine choice.way;
  share := 0;
  mask_size := 0;

  for w: way_t do
    candidates[w] := masks[class][w] & !reserved_by_other(w, skip_valid, skip);
  end;

  if !exists w: way_t do candidates[w] end then
    return choice;
  end;

  -- lowest invalid candidate
  for w: way_t do
    if !choice.found & candidates[w] & tags[w].state = INVALID then
      choice.found := true;
      choice.way := w;
    end;
  end;
  if choice.found then
    return choice;
  end;

  -- owner quota
  for w: way_t do
    if masks[class][w] then
      mask_size := mask_size + 1;
      if candidates[w] & tags[w].owner = class then
        share := share + 1;
      end;
    end;
  end;
  for e: entry_t do
    if tracker[e].state = WAITING & tracker[e].reserved & tracker[e].class = class
       & !(skip_valid & e = skip) then
      share := share + 1;
    end;
  end;
  if share < mask_size then
    cover "quota prefers other classes" true;
  else
    cover "quota prefers own class" true;
  end;
  for w: way_t do
    if share < mask_size then
      group[w] := candidates[w] & tags[w].owner != class;
    else
      group[w] := candidates[w] & tags[w].owner = class;
    end;
  end;
  if !exists w: way_t do group[w] end then
    cover "preferred group empty" true;
    group := candidates;
  end;

  choice.found := true;
  choice.way := plru_choose(group);
  return choice;
end;

-- lookups

function retry_match(line: line_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].state != FREE & tracker[e].line = line
  end;
end;

function hit_way(line: line_t): choice_t;
var
  choice: choice_t;
begin
  choice.found := false;
  undefine choice.way;
  for w: way_t do
    if tags[w].state != INVALID & tags[w].line = line then
      choice.found := true;
      choice.way := w;
    end;
  end;
  return choice;
end;

function free_entry(): entry_choice_t;
var
  choice: entry_choice_t;
begin
  choice.found := false;
  undefine choice.entry;
  for e: entry_t do
    if !choice.found & tracker[e].state = FREE then
      choice.found := true;
      choice.entry := e;
    end;
  end;
  return choice;
end;

procedure free_tracker_entry(e: entry_t);
begin
  tracker[e].state := FREE;
  undefine tracker[e].line;
  undefine tracker[e].class;
  undefine tracker[e].reserved;
  undefine tracker[e].way;
end;

procedure hold_writeback(e: entry_t; line: line_t);
begin
  tracker[e].state := WRITEBACK;
  tracker[e].line := line;
  undefine tracker[e].class;
  undefine tracker[e].reserved;
  undefine tracker[e].way;
end;

procedure invalidate_way(w: way_t);
begin
  tags[w].state := INVALID;
  undefine tags[w].line;
  undefine tags[w].owner;
end;

procedure retry_command(var command: command_t);
begin
  command.code := RETRY;
  command.way := 0;
  command.entry := 0;
  command.evict := false;
end;

-- slice rules

procedure slice_read(request: request_t; var command: command_t);
var
  hit: choice_t;
  entry: entry_choice_t;
  victim: choice_t;
  placed: boolean;
begin
  retry_command(command);
  if retry_match(request.line) then
    cover "read retried on a tracked line" true;
    return;
  end;

  hit := hit_way(request.line);
  if hit.found then
    cover "read hits a reserved way" reserved_by_other(hit.way, false, 0);
    plru_touch(hit.way);
    command.code := READ_HIT;
    command.way := hit.way;
    return;
  end;

  entry := free_entry();
  if !entry.found then
    cover "read retried on a full tracker" true;
    return;
  end;

  victim := choose_way(request.class, false, 0);
  cover "miss reserves no way" !victim.found;
  tracker[entry.entry].state := WAITING;
  tracker[entry.entry].line := request.line;
  tracker[entry.entry].class := request.class;
  tracker[entry.entry].reserved := victim.found;
  if victim.found then
    tracker[entry.entry].way := victim.way;
    command.way := victim.way;
  else
    undefine tracker[entry.entry].way;
  end;
  command.code := READ_MISS;
  command.entry := entry.entry;

  -- the memory read is taken at once, because no write to the line can reach memory before it
  placed := false;
  for s: slot_t do
    if !placed & !fills[s].valid then
      placed := true;
      fills[s].valid := true;
      fills[s].entry := entry.entry;
      fills[s].generation := generation;
      fills[s].line := request.line;
      fills[s].fresh := memory_fresh[request.line];
      fills[s].resets := 0;
    end;
  end;
  assert placed "more reads out than the memory side holds";
end;

procedure slice_write(request: request_t; var command: command_t);
var
  hit: choice_t;
  entry: entry_choice_t;
begin
  retry_command(command);
  if retry_match(request.line) then
    return;
  end;

  hit := hit_way(request.line);
  if hit.found then
    tags[hit.way].state := DIRTY;
    plru_touch(hit.way);
    command.code := WRITE_HIT;
    command.way := hit.way;
    return;
  end;

  entry := free_entry();
  if !entry.found then
    return;
  end;
  hold_writeback(entry.entry, request.line);
  command.code := WRITE_AROUND;
  command.entry := entry.entry;
end;

procedure slice_inval(request: request_t; var command: command_t);
var
  hit: choice_t;
  entry: entry_choice_t;
begin
  retry_command(command);
  if retry_match(request.line) then
    return;
  end;

  hit := hit_way(request.line);
  if !hit.found then
    command.code := INVAL_MISS;
    return;
  end;

  if tags[hit.way].state = DIRTY then
    entry := free_entry();
    if !entry.found then
      return;
    end;
    cover "inval writes back" true;
    hold_writeback(entry.entry, request.line);
    command.entry := entry.entry;
    command.evict := true;
  end;
  occupancy[tags[hit.way].owner] := occupancy[tags[hit.way].owner] - 1;
  invalidate_way(hit.way);
  command.code := INVAL_HIT;
  command.way := hit.way;
end;

procedure slice_fill(request: request_t; var command: command_t);
var
  e: entry_t;
  class: class_t;
  choice: choice_t;
  old: tag_t;
begin
  command.code := STALE;
  command.way := 0;
  command.entry := 0;
  command.evict := false;
  e := request.entry;
  if tracker[e].state != WAITING then
    return;
  end;
  if tracker[e].line != request.line | request.generation != generation then
    cover "fill of an earlier generation for a waiting line" tracker[e].line = request.line;
    return;
  end;
  assert !request.earlier "fill of a read sent before a reset matched after it";

  class := tracker[e].class;
  command.entry := e;
  if tracker[e].reserved then
    if masks[class][tracker[e].way] then
      choice.found := true;
      choice.way := tracker[e].way;
    else
      cover "reserved way left the mask" true;
      choice := choose_way(class, true, e);
    end;
  else
    choice := choose_way(class, true, e);
  end;

  if !choice.found then
    cover "fill bypass" true;
    free_tracker_entry(e);
    command.code := FILL_BYPASS;
    return;
  end;

  assert masks[class][choice.way] "fill allocates outside the class mask";
  old := tags[choice.way];
  if old.state != INVALID then
    occupancy[old.owner] := occupancy[old.owner] - 1;
  end;
  occupancy[class] := occupancy[class] + 1;
  tags[choice.way].state := CLEAN;
  tags[choice.way].line := request.line;
  tags[choice.way].owner := class;
  plru_touch(choice.way);
  if old.state = DIRTY then
    cover "fill evicts a dirty line" true;
    hold_writeback(e, old.line);
    command.evict := true;
  else
    free_tracker_entry(e);
  end;
  command.code := FILL;
  command.way := choice.way;
end;

-- data array

procedure supersede(line: line_t);
begin
  memory_fresh[line] := false;
  for w: way_t do
    if lines[w].valid & lines[w].line = line then
      lines[w].fresh := false;
    end;
  end;
  for e: entry_t do
    if writeback_data[e].valid & writeback_data[e].line = line then
      writeback_data[e].fresh := false;
    end;
  end;
  for s: slot_t do
    if fills[s].valid & fills[s].resets = 0 & fills[s].line = line then
      fills[s].fresh := false;
    end;
  end;
end;

procedure clear_copy(var copy: copy_t);
begin
  copy.valid := false;
  undefine copy.line;
  undefine copy.fresh;
end;

procedure clear_fill(s: slot_t);
begin
  fills[s].valid := false;
  undefine fills[s].entry;
  undefine fills[s].generation;
  undefine fills[s].line;
  undefine fills[s].fresh;
  undefine fills[s].resets;
end;

procedure read_out(w: way_t; e: entry_t);
begin
  assert !writeback_data[e].valid "writeback data of a busy entry overwritten";
  assert lines[w].valid "evict of a way that holds no line";
  writeback_data[e] := lines[w];
end;

procedure return_fill(request: request_t; e: entry_t);
begin
  assert held[e].valid "fill data for an entry with no held read";
  assert held[e].line = request.line "fill data returned to a read of another line";
  assert request.fresh "read returns older data than the last write";
  held[e].valid := false;
  undefine held[e].line;
end;

procedure array_execute(request: request_t; command: command_t);
var
  w: way_t;
  e: entry_t;
begin
  w := command.way;
  e := command.entry;
  switch request.opcode
  case REQ_READ:
    switch command.code
    case READ_HIT:
      assert lines[w].valid & lines[w].line = request.line "read hit on a way of another line";
      assert lines[w].fresh "read returns older data than the last write";
    case READ_MISS:
      assert !held[e].valid "read held on a busy entry";
      held[e].valid := true;
      held[e].line := request.line;
    case RETRY:
    else
      error "unexpected command for a read";
    end;
  case REQ_WRITE:
    switch command.code
    case WRITE_HIT:
      supersede(request.line);
      lines[w].valid := true;
      lines[w].line := request.line;
      lines[w].fresh := true;
    case WRITE_AROUND:
      assert !writeback_data[e].valid "writeback data of a busy entry overwritten";
      supersede(request.line);
      writeback_data[e].valid := true;
      writeback_data[e].line := request.line;
      writeback_data[e].fresh := true;
    case RETRY:
    else
      error "unexpected command for a write";
    end;
  case REQ_INVAL:
    switch command.code
    case INVAL_HIT:
      if command.evict then
        read_out(w, e);
      end;
      clear_copy(lines[w]);
    case INVAL_MISS:
    case RETRY:
    else
      error "unexpected command for an inval";
    end;
  case REQ_FILL:
    switch command.code
    case FILL:
      if command.evict then
        read_out(w, e);
      end;
      lines[w].valid := true;
      lines[w].line := request.line;
      lines[w].fresh := request.fresh;
      return_fill(request, e);
    case FILL_BYPASS:
      return_fill(request, e);
    case STALE:
    else
      error "unexpected command for a fill";
    end;
  end;
end;

procedure issue(request: request_t);
var
  command: command_t;
begin
  switch request.opcode
  case REQ_READ:
    slice_read(request, command);
  case REQ_WRITE:
    slice_write(request, command);
  case REQ_INVAL:
    slice_inval(request, command);
  case REQ_FILL:
    slice_fill(request, command);
  end;
  array_execute(request, command);
end;

-- reset

procedure core_reset();
begin
  generation := (generation + 1) % GENERATIONS;
  for w: way_t do
    invalidate_way(w);
    clear_copy(lines[w]);
  end;
  for n: 1 .. WAYS - 1 do
    plru[n] := false;
  end;
  for c: class_t do
    occupancy[c] := 0;
  end;
  for e: entry_t do
    free_tracker_entry(e);
    held[e].valid := false;
    undefine held[e].line;
    clear_copy(writeback_data[e]);
  end;

  -- dirty lines and unsent writebacks are lost, so memory holds the newest data
  for l: line_t do
    if !memory_fresh[l] then
      assert !exists s: slot_t do fills[s].valid & fills[s].resets = 0 & fills[s].line = l end
        "fill in flight for a line whose memory copy is old";
      memory_fresh[l] := true;
    end;
  end;

  -- reads from before a reset may carry any data, since none may be matched
  for s: slot_t do
    if fills[s].valid then
      fills[s].resets := fills[s].resets + 1;
      undefine fills[s].fresh;
    end;
  end;
end;

procedure register_reset();
begin
  for c: class_t do
    for w: way_t do
      masks[c][w] := true;
    end;
  end;
end;

function memory_side_allows_reset(): boolean;
begin
  return forall s: slot_t do !fills[s].valid | fills[s].resets < GENERATIONS - 1 end;
end;

startstate "reset"
begin
  register_reset();
  generation := 0;
  for l: line_t do
    memory_fresh[l] := true;
  end;
  for s: slot_t do
    clear_fill(s);
  end;
  core_reset();

  -- generations are only compared, so power-up at 0 stands for every value
  generation := 0;
  resets_over := false;
end;

-- network stop

ruleset l: line_t; c: class_t do
  rule "read"
    true
  ==>
  var
    request: request_t;
  begin
    request.opcode := REQ_READ;
    request.line := l;
    request.class := c;
    issue(request);
  end;
end;

ruleset l: line_t do
  rule "write"
    true
  ==>
  var
    request: request_t;
  begin
    request.opcode := REQ_WRITE;
    request.line := l;
    undefine request.class;
    issue(request);
  end;

  rule "inval"
    true
  ==>
  var
    request: request_t;
  begin
    request.opcode := REQ_INVAL;
    request.line := l;
    undefine request.class;
    issue(request);
  end;
end;

-- memory side

ruleset e: entry_t do
  rule "memory accepts writeback"
    tracker[e].state = WRITEBACK
  ==>
  begin
    assert writeback_data[e].valid & writeback_data[e].line = tracker[e].line
      "writeback with no data from the data array";
    memory_fresh[tracker[e].line] := writeback_data[e].fresh;
    clear_copy(writeback_data[e]);
    free_tracker_entry(e);
  end;
end;

ruleset s: slot_t do
  rule "memory returns fill"
    fills[s].valid
  ==>
  var
    request: request_t;
  begin
    request.opcode := REQ_FILL;
    request.line := fills[s].line;
    undefine request.class;
    request.entry := fills[s].entry;
    request.generation := fills[s].generation;
    request.earlier := fills[s].resets > 0;
    if request.earlier then
      undefine request.fresh;
    else
      request.fresh := fills[s].fresh;
    end;
    cover "fill of a read sent before a reset" request.earlier;
    clear_fill(s);
    issue(request);
  end;
end;

-- configuration and reset

ruleset c: class_t; value: 0 .. MASK_VALUES - 1 do
  rule "way mask write"
    true
  ==>
  var
    bits: 0 .. MASK_VALUES - 1;
  begin
    bits := value;
    for w: way_t do
      masks[c][w] := bits % 2 = 1;
      bits := bits / 2;
    end;
  end;
end;

-- Resets stop at a chosen point, so that the liveness check cannot use a
-- reset to empty the tracker.
rule "core reset"
  !resets_over & memory_side_allows_reset()
==>
begin
  core_reset();
end;

rule "register reset"
  true
==>
begin
  register_reset();
end;

rule "core and register reset together"
  !resets_over & memory_side_allows_reset()
==>
begin
  core_reset();
  register_reset();
end;

rule "resets over"
  !resets_over
==>
begin
  resets_over := true;
end;

-- properties

function owned_ways(class: class_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for w: way_t do
    if tags[w].state != INVALID & tags[w].owner = class then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "occupancy exact"
  forall c: class_t do
    occupancy[c] = owned_ways(c)
  end;

invariant "no two valid copies of a line"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].state != INVALID & tags[w].state != INVALID) -> tags[v].line != tags[w].line
  end end;

invariant "no stale tag"
  forall w: way_t do
    tags[w].state != INVALID -> (lines[w].valid & lines[w].line = tags[w].line)
  end;

invariant "cached data is the newest"
  forall w: way_t do
    tags[w].state != INVALID -> lines[w].fresh
  end;

invariant "clean line matches memory"
  forall w: way_t do
    tags[w].state = CLEAN -> memory_fresh[tags[w].line]
  end;

invariant "no lost dirty data"
  forall l: line_t do
    memory_fresh[l]
    | (exists w: way_t do tags[w].state = DIRTY & tags[w].line = l & lines[w].fresh end)
    | (exists e: entry_t do tracker[e].state = WRITEBACK & tracker[e].line = l
         & writeback_data[e].valid & writeback_data[e].fresh end)
  end;

invariant "reserved ways distinct"
  forall d: entry_t do forall e: entry_t do
    (d != e & tracker[d].state = WAITING & tracker[e].state = WAITING
      & tracker[d].reserved & tracker[e].reserved) -> tracker[d].way != tracker[e].way
  end end;

invariant "held read exactly while waiting"
  forall e: entry_t do
    held[e].valid = (tracker[e].state = WAITING)
  end;

invariant "writeback data exactly while holding a writeback"
  forall e: entry_t do
    writeback_data[e].valid = (tracker[e].state = WRITEBACK)
  end;

liveness "tracker drains"
  resets_over & forall e: entry_t do tracker[e].state = FREE end;
