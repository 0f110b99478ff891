-- Slice protocol model

const
  STREAMS: 2;
  HANDLES: 3;
  SEQUENCES: 8;
  WINDOW: 2;
  CELLS: 2;
  DEPTH: 2;
  ENGINE_DEPTH: 1;
  REQUEST_DEPTH: 1;
  PENDING: 4;
  QUEUED_WRITE_BYPASS: true;

type
  stream_t: 0..STREAMS-1;
  bank_t: 0..STREAMS-1;
  handle_t: 0..HANDLES-1;
  sequence_t: 0..SEQUENCES-1;
  slot_t: 0..WINDOW-1;
  generation_t: 0..SEQUENCES/WINDOW-1;
  index_t: 0..CELLS-1;
  length_t: 1..CELLS;
  count_t: 0..CELLS;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  pending_t: 0..PENDING;
  pending_index_t: 0..PENDING-1;
  held_t: 0..HANDLES;

  ownership_t: enum { FREE, POOLED, STORED, READING };
  status_t: enum { COMPLETE, TIMEOUT, MALFORMED };

  cell_t: record
    stream: stream_t;
    sequence: sequence_t;
    index: index_t;
    last: boolean;
  end;

  write_t: record
    handle: handle_t;
    cell: cell_t;
  end;

  link_t: record
    handle: handle_t;
    next: handle_t;
    engine: stream_t;
  end;

  engine_request_t: record
    cell: cell_t;
    handle: handle_t;
  end;

  request_t: record
    free: boolean;
    handle: handle_t;
    next: handle_t;
  end;

  pending_link_t: record
    handle: handle_t;
    done: boolean;
  end;

  context_t: record
    valid: boolean;
    generation: generation_t;
    head: handle_t;
    tail: handle_t;
    count: count_t;
    bitmap: array [index_t] of boolean;
    last_known: boolean;
    last_index: index_t;
    closed: boolean;
    complete: boolean;
    status: status_t;
    waiting: pending_t;
  end;

  reader_t: record
    active: boolean;
    sequence: sequence_t;
    status: status_t;
    remaining: count_t;
    next: handle_t;
    seen: array [index_t] of boolean;
    last_known: boolean;
    last_index: index_t;
  end;

  sender_t: record
    sequence: sequence_t;
    length: count_t;
    sent: array [index_t] of boolean;
  end;

var
  -- bank bitmaps and SRAMs
  free_bit: array [handle_t] of boolean;
  stored_bit: array [handle_t] of boolean;
  data: array [handle_t] of cell_t;
  next_sram: array [handle_t] of handle_t;

  -- bank queues
  write_queue: array [bank_t] of array [position_t] of write_t;
  write_count: array [bank_t] of depth_t;
  link_queue: array [bank_t] of array [position_t] of link_t;
  link_count: array [bank_t] of depth_t;

  -- allocator
  pooled: array [handle_t] of boolean;
  held: array [stream_t] of held_t;

  -- engines
  engine_queue: array [stream_t] of array [position_t] of engine_request_t;
  engine_count: array [stream_t] of depth_t;
  request_queue: array [stream_t] of array [position_t] of request_t;
  request_count: array [stream_t] of depth_t;
  contexts: array [stream_t] of array [slot_t] of context_t;
  release: array [stream_t] of sequence_t;
  pending: array [stream_t] of array [pending_index_t] of pending_link_t;
  pending_count: array [stream_t] of pending_t;

  -- host
  expected: array [stream_t] of sequence_t;
  reader: array [stream_t] of reader_t;
  sender: array [stream_t] of array [slot_t] of sender_t;

  -- reference state
  owner: array [handle_t] of ownership_t;
  cell_of: array [handle_t] of cell_t;
  link_of: array [handle_t] of handle_t;

function bank_of(h: handle_t): bank_t;
begin
  if h < 2 then
    return 0;
  end;
  return 1;
end;

function distance(sequence: sequence_t; base: sequence_t): sequence_t;
begin
  return (sequence + SEQUENCES - base) % SEQUENCES;
end;

function in_window(s: stream_t; sequence: sequence_t): boolean;
begin
  return distance(sequence, release[s]) < WINDOW;
end;

function ahead_of_window(s: stream_t; sequence: sequence_t): boolean;
begin
  return distance(sequence, release[s]) >= WINDOW & distance(sequence, release[s]) < SEQUENCES/2;
end;

function queued_write(h: handle_t): depth_t;
var position: depth_t;
begin
  position := DEPTH;
  for p: position_t do
    if p < write_count[bank_of(h)] & position = DEPTH then
      if write_queue[bank_of(h)][p].handle = h then
        position := p;
      end;
    end;
  end;
  return position;
end;

function queued_link(h: handle_t): depth_t;
var position: depth_t;
begin
  position := DEPTH;
  for p: position_t do
    if p < link_count[bank_of(h)] then
      if link_queue[bank_of(h)][p].handle = h then
        position := p;
      end;
    end;
  end;
  return position;
end;

function timer_running(s: stream_t): boolean;
var running: boolean;
begin
  running := false;
  for k: slot_t do
    if contexts[s][k].valid then
      if contexts[s][k].count > 0 & in_window(s, contexts[s][k].generation * WINDOW + k) then
        running := true;
      end;
    end;
    if ahead_of_window(s, sender[s][k].sequence) then
      if sender[s][k].length = 0 then
        running := true;
      else
        for i: index_t do
          if i < sender[s][k].length & !sender[s][k].sent[i] then
            running := true;
          end;
        end;
      end;
    end;
  end;
  return running;
end;

function stored_cells(s: stream_t): held_t;
var cells: held_t;
begin
  cells := 0;
  for h: handle_t do
    if stored_bit[h] then
      if cell_of[h].stream = s then
        cells := cells + 1;
      end;
    end;
  end;
  return cells;
end;

procedure clear_context(s: stream_t; k: slot_t);
begin
  undefine contexts[s][k];
  contexts[s][k].valid := false;
end;

procedure clear_reader(s: stream_t);
begin
  undefine reader[s];
  reader[s].active := false;
end;

function rotated(sequence: sequence_t): sequence_t;
begin
  return (sequence + SEQUENCES - WINDOW) % SEQUENCES;
end;

-- Rotate a stream's sequences back by one window
--
-- Only distances between sequences matter, so a stream whose release sequence reaches WINDOW is shifted back
-- to 0. This keeps equivalent states from being counted once for every window position.
procedure rebase(s: stream_t);
begin
  release[s] := rotated(release[s]);
  expected[s] := rotated(expected[s]);
  if reader[s].active then
    reader[s].sequence := rotated(reader[s].sequence);
  end;
  for k: slot_t do
    sender[s][k].sequence := rotated(sender[s][k].sequence);
    if contexts[s][k].valid then
      contexts[s][k].generation := (contexts[s][k].generation + SEQUENCES/WINDOW - 1) % (SEQUENCES/WINDOW);
    end;
  end;
  for p: position_t do
    if p < engine_count[s] then
      engine_queue[s][p].cell.sequence := rotated(engine_queue[s][p].cell.sequence);
    end;
  end;
  for b: bank_t do
    for p: position_t do
      if p < write_count[b] then
        if write_queue[b][p].cell.stream = s then
          write_queue[b][p].cell.sequence := rotated(write_queue[b][p].cell.sequence);
        end;
      end;
    end;
  end;
  for h: handle_t do
    if !isundefined(data[h].stream) then
      if data[h].stream = s then
        data[h].sequence := rotated(data[h].sequence);
      end;
    end;
    if stored_bit[h] then
      if cell_of[h].stream = s then
        cell_of[h].sequence := rotated(cell_of[h].sequence);
      end;
    end;
  end;
end;

-- Free an entry at its bank
procedure free_entry(h: handle_t);
var b: bank_t;
var position: depth_t;
var header: cell_t;
begin
  b := bank_of(h);
  position := queued_write(h);
  if position < DEPTH & QUEUED_WRITE_BYPASS then
    header := write_queue[b][position].cell;
    for p: position_t do
      if p >= position & p < write_count[b] - 1 then
        write_queue[b][p] := write_queue[b][p + 1];
      end;
    end;
    undefine write_queue[b][write_count[b] - 1];
    write_count[b] := write_count[b] - 1;
  else
    header := data[h];
  end;

  assert held[header.stream] > 0 "free reported for a stream that holds no cell";
  held[header.stream] := held[header.stream] - 1;
  stored_bit[h] := false;
  free_bit[h] := true;
  undefine data[h];
  undefine next_sram[h];
  undefine cell_of[h];
  undefine link_of[h];
  owner[h] := FREE;
end;

procedure push_request(s: stream_t; free: boolean; h: handle_t; next: handle_t);
begin
  assert request_count[s] < DEPTH "engine request queue overflow";
  request_queue[s][request_count[s]].free := free;
  request_queue[s][request_count[s]].handle := h;
  if !free then
    request_queue[s][request_count[s]].next := next;
  end;
  request_count[s] := request_count[s] + 1;
end;

procedure drop_cell(s: stream_t; h: handle_t);
begin
  push_request(s, true, h, h);
end;

procedure append_cell(s: stream_t; k: slot_t; c: cell_t; h: handle_t);
begin
  alias context: contexts[s][k] do
    if context.count > 0 then
      push_request(s, false, context.tail, h);
      link_of[context.tail] := h;
      assert pending_count[s] < PENDING "too many link writes outstanding";
      pending[s][pending_count[s]].handle := context.tail;
      pending[s][pending_count[s]].done := false;
      pending_count[s] := pending_count[s] + 1;
    else
      context.head := h;
    end;
    context.tail := h;
    context.count := context.count + 1;
    context.bitmap[c.index] := true;
    if c.last then
      context.last_known := true;
      context.last_index := c.index;
    end;
  end;
end;

procedure close_context(s: stream_t; k: slot_t; status: status_t);
begin
  alias context: contexts[s][k] do
    context.closed := true;
    context.complete := true;
    context.status := status;
    context.waiting := pending_count[s];
  end;
end;

-- Engine step for one cell
procedure engine_step(s: stream_t);
var c: cell_t;
var h: handle_t;
var k: slot_t;
var generation: generation_t;
var malformed: boolean;
var whole: boolean;
begin
  c := engine_queue[s][0].cell;
  h := engine_queue[s][0].handle;
  for p: position_t do
    if p < engine_count[s] - 1 then
      engine_queue[s][p] := engine_queue[s][p + 1];
    end;
  end;
  undefine engine_queue[s][engine_count[s] - 1];
  engine_count[s] := engine_count[s] - 1;

  assert !ahead_of_window(s, c.sequence) "cell ahead of the window reached the engine";
  if !in_window(s, c.sequence) then
    drop_cell(s, h);
    return;
  end;

  k := c.sequence % WINDOW;
  generation := c.sequence / WINDOW;
  alias context: contexts[s][k] do
    if !context.valid | context.generation != generation then
      undefine context;
      context.valid := true;
      context.generation := generation;
      context.count := 0;
      for i: index_t do
        context.bitmap[i] := false;
      end;
      context.last_known := false;
      context.closed := false;
      context.complete := false;
    end;

    if context.closed then
      drop_cell(s, h);
      return;
    end;
    if context.bitmap[c.index] then
      drop_cell(s, h);
      return;
    end;
    if context.last_known then
      if c.index > context.last_index then
        drop_cell(s, h);
        return;
      end;
    end;

    malformed := false;
    if c.last then
      for j: index_t do
        if j > c.index & context.bitmap[j] then
          malformed := true;
        end;
      end;
      if context.last_known then
        if context.last_index != c.index then
          malformed := true;
        end;
      end;
    end;

    append_cell(s, k, c, h);
    if malformed then
      close_context(s, k, MALFORMED);
    elsif context.last_known then
      whole := true;
      for j: index_t do
        if j <= context.last_index & !context.bitmap[j] then
          whole := false;
        end;
      end;
      if whole then
        close_context(s, k, COMPLETE);
      end;
    end;
  end;
end;

-- Host read of one cell
procedure bank_read(s: stream_t);
var h: handle_t;
var b: bank_t;
var position: depth_t;
var c: cell_t;
var next: handle_t;
begin
  h := reader[s].next;
  b := bank_of(h);
  assert stored_bit[h] "read of a released cell found the entry not stored";

  position := queued_write(h);
  if position < DEPTH & QUEUED_WRITE_BYPASS then
    c := write_queue[b][position].cell;
  else
    c := data[h];
  end;
  assert c = cell_of[h] "read returned another cell";
  assert c.stream = s & c.sequence = reader[s].sequence "read returned a cell of another segment";
  assert !reader[s].seen[c.index] "read returned a cell index twice";
  reader[s].seen[c.index] := true;
  if c.last then
    reader[s].last_known := true;
    reader[s].last_index := c.index;
  end;

  if reader[s].remaining > 1 then
    position := queued_link(h);
    if position < DEPTH then
      next := link_queue[b][position].next;
    else
      assert !isundefined(next_sram[h]) "read found no link for a cell that has a successor";
      next := next_sram[h];
    end;
    assert next = link_of[h] "read returned a stale link";
    reader[s].next := next;
  end;
  reader[s].remaining := reader[s].remaining - 1;
  free_entry(h);

  if reader[s].remaining = 0 then
    if reader[s].status = COMPLETE then
      assert reader[s].last_known "complete segment read without its last cell";
      for i: index_t do
        assert reader[s].seen[i] = (i <= reader[s].last_index) "complete segment read with a cell missing";
      end;
    end;
    clear_reader(s);
  end;
end;

-- Sender and allocator
procedure store_cell(s: stream_t; c: cell_t; h: handle_t);
var b: bank_t;
begin
  b := bank_of(h);
  pooled[h] := false;
  owner[h] := STORED;
  stored_bit[h] := true;
  cell_of[h] := c;
  held[s] := held[s] + 1;
  write_queue[b][write_count[b]].handle := h;
  write_queue[b][write_count[b]].cell := c;
  write_count[b] := write_count[b] + 1;
  engine_queue[s][engine_count[s]].cell := c;
  engine_queue[s][engine_count[s]].handle := h;
  engine_count[s] := engine_count[s] + 1;
end;

ruleset s: stream_t; k: slot_t; i: index_t; length: length_t; duplicate: boolean; h: handle_t do
  rule "send cell"
    (s = 0 | length = 1 & !duplicate & sender[s][k].sequence = release[s]) &
    (sender[s][k].length = 0 | sender[s][k].length = length) &
    i < length &
    sender[s][k].sent[i] = duplicate &
    !ahead_of_window(s, sender[s][k].sequence) &
    pooled[h] &
    write_count[bank_of(h)] < DEPTH &
    engine_count[s] < ENGINE_DEPTH
  ==>
  var c: cell_t;
  begin
    c.stream := s;
    c.sequence := sender[s][k].sequence;
    c.index := i;
    c.last := i = length - 1;
    store_cell(s, c, h);

    -- move to the slot's next segment once every cell is sent
    sender[s][k].length := length;
    sender[s][k].sent[i] := true;
    if forall j: index_t do j >= length | sender[s][k].sent[j] end then
      sender[s][k].sequence := (sender[s][k].sequence + WINDOW) % SEQUENCES;
      sender[s][k].length := 0;
      for j: index_t do
        sender[s][k].sent[j] := false;
      end;
    end;
  end;
end;

ruleset s: stream_t; k: slot_t do
  rule "sender gives up a segment behind the window"
    !ahead_of_window(s, sender[s][k].sequence) &
    !in_window(s, sender[s][k].sequence)
  ==>
  begin
    sender[s][k].sequence := (sender[s][k].sequence + WINDOW) % SEQUENCES;
    sender[s][k].length := 0;
    for j: index_t do
      sender[s][k].sent[j] := false;
    end;
  end;
end;

-- Pool refill
ruleset h: handle_t do
  rule "bank refills the pool"
    free_bit[h]
  ==>
  begin
    free_bit[h] := false;
    pooled[h] := true;
    owner[h] := POOLED;
  end;
end;

-- Banks
ruleset b: bank_t do
  rule "queued cell write reaches the SRAM"
    write_count[b] > 0
  ==>
  var h: handle_t;
  begin
    h := write_queue[b][0].handle;
    assert stored_bit[h] "queued write to an entry not stored";
    data[h] := write_queue[b][0].cell;
    for p: position_t do
      if p < write_count[b] - 1 then
        write_queue[b][p] := write_queue[b][p + 1];
      end;
    end;
    undefine write_queue[b][write_count[b] - 1];
    write_count[b] := write_count[b] - 1;
  end;

  rule "queued link write reaches the SRAM"
    link_count[b] > 0
  ==>
  var l: link_t;
  var found: boolean;
  begin
    l := link_queue[b][0];
    assert stored_bit[l.handle] "link write to an entry not stored";
    next_sram[l.handle] := l.next;
    for p: position_t do
      if p < link_count[b] - 1 then
        link_queue[b][p] := link_queue[b][p + 1];
      end;
    end;
    undefine link_queue[b][link_count[b] - 1];
    link_count[b] := link_count[b] - 1;

    found := false;
    for p: pending_index_t do
      if p < pending_count[l.engine] & !found then
        if pending[l.engine][p].handle = l.handle & !pending[l.engine][p].done then
          pending[l.engine][p].done := true;
          found := true;
        end;
      end;
    end;
    assert found "link done for a write its engine did not issue";
  end;
end;

-- Link network
ruleset s: stream_t do
  rule "link network takes an engine request"
    request_count[s] > 0 &
    (request_queue[s][0].free | link_count[bank_of(request_queue[s][0].handle)] < DEPTH)
  ==>
  var r: request_t;
  var b: bank_t;
  begin
    r := request_queue[s][0];
    for p: position_t do
      if p < request_count[s] - 1 then
        request_queue[s][p] := request_queue[s][p + 1];
      end;
    end;
    undefine request_queue[s][request_count[s] - 1];
    request_count[s] := request_count[s] - 1;

    if r.free then
      assert stored_bit[r.handle] "engine frees an entry not stored";
      free_entry(r.handle);
    else
      b := bank_of(r.handle);
      link_queue[b][link_count[b]].handle := r.handle;
      link_queue[b][link_count[b]].next := r.next;
      link_queue[b][link_count[b]].engine := s;
      link_count[b] := link_count[b] + 1;
    end;
  end;
end;

ruleset s: stream_t; p: pending_index_t do
  rule "link acknowledgement reaches the engine"
    p < pending_count[s] &
    pending[s][p].done
  ==>
  begin
    for q: pending_index_t do
      if q >= p & q < pending_count[s] - 1 then
        pending[s][q] := pending[s][q + 1];
      end;
    end;
    undefine pending[s][pending_count[s] - 1];
    pending_count[s] := pending_count[s] - 1;
    for k: slot_t do
      if contexts[s][k].valid then
        if contexts[s][k].complete & contexts[s][k].waiting > 0 then
          contexts[s][k].waiting := contexts[s][k].waiting - 1;
        end;
      end;
    end;
  end;
end;

-- Engines
ruleset s: stream_t do
  rule "engine takes a cell"
    engine_count[s] > 0 & request_count[s] < REQUEST_DEPTH
  ==>
  begin
    engine_step(s);
  end;

  rule "engine closes the oldest segment on timeout"
    timer_running(s) &
    engine_count[s] = 0 &
    !(contexts[s][release[s] % WINDOW].valid &
      contexts[s][release[s] % WINDOW].generation = release[s] / WINDOW &
      contexts[s][release[s] % WINDOW].complete)
  ==>
  var k: slot_t;
  begin
    k := release[s] % WINDOW;
    alias context: contexts[s][k] do
      if !context.valid | context.generation != release[s] / WINDOW then
        undefine context;
        context.valid := true;
        context.generation := release[s] / WINDOW;
        context.count := 0;
        for i: index_t do
          context.bitmap[i] := false;
        end;
        context.last_known := false;
      end;
    end;
    close_context(s, k, TIMEOUT);
  end;

  rule "engine releases the oldest segment"
    !reader[s].active &
    contexts[s][release[s] % WINDOW].valid &
    contexts[s][release[s] % WINDOW].generation = release[s] / WINDOW &
    contexts[s][release[s] % WINDOW].complete &
    contexts[s][release[s] % WINDOW].waiting = 0
  ==>
  var k: slot_t;
  begin
    k := release[s] % WINDOW;
    assert release[s] = expected[s] "descriptor out of sequence";
    expected[s] := (expected[s] + 1) % SEQUENCES;
    alias context: contexts[s][k] do
      if context.count > 0 then
        reader[s].active := true;
        reader[s].sequence := release[s];
        reader[s].status := context.status;
        reader[s].remaining := context.count;
        reader[s].next := context.head;
        for i: index_t do
          reader[s].seen[i] := false;
        end;
        reader[s].last_known := false;
      else
        assert context.status = TIMEOUT "empty segment released without timeout status";
      end;
    end;
    clear_context(s, k);
    release[s] := (release[s] + 1) % SEQUENCES;
    if release[s] = WINDOW then
      rebase(s);
    end;
  end;
end;

-- Host
ruleset s: stream_t do
  rule "host reads a cell"
    reader[s].active
  ==>
  begin
    assert owner[reader[s].next] = STORED "host reads a handle that holds no cell of its own";
    owner[reader[s].next] := READING;
    bank_read(s);
  end;
end;

startstate
begin
  for h: handle_t do
    free_bit[h] := true;
    stored_bit[h] := false;
    undefine data[h];
    undefine next_sram[h];
    pooled[h] := false;
    owner[h] := FREE;
    undefine cell_of[h];
    undefine link_of[h];
  end;
  for b: bank_t do
    undefine write_queue[b];
    write_count[b] := 0;
    undefine link_queue[b];
    link_count[b] := 0;
  end;
  for s: stream_t do
    held[s] := 0;
    undefine engine_queue[s];
    engine_count[s] := 0;
    undefine request_queue[s];
    request_count[s] := 0;
    for k: slot_t do
      clear_context(s, k);
      sender[s][k].sequence := k;
      sender[s][k].length := 0;
      for i: index_t do
        sender[s][k].sent[i] := false;
      end;
    end;
    release[s] := 0;
    undefine pending[s];
    pending_count[s] := 0;
    expected[s] := 0;
    clear_reader(s);
  end;
end;

-- Ownership
invariant "free bit set exactly for free handles"
  forall h: handle_t do free_bit[h] = (owner[h] = FREE) end;

invariant "stored bit set exactly for handles that hold a cell"
  forall h: handle_t do stored_bit[h] = (owner[h] = STORED | owner[h] = READING) end;

invariant "allocator holds exactly the pooled handles"
  forall h: handle_t do pooled[h] = (owner[h] = POOLED) end;

invariant "held count matches the cells stored for each stream"
  forall s: stream_t do held[s] = stored_cells(s) end;

-- Sender never falls more than a window behind
assume "sender keeps up with the window"
  forall s: stream_t do forall k: slot_t do
    distance(sender[s][k].sequence, release[s]) < 2*WINDOW |
    distance(sender[s][k].sequence, release[s]) >= SEQUENCES - WINDOW
  end end;
