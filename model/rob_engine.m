-- Engine context loop model

const
  CONTEXTS: 2;
  SEQUENCES: 8;
  CELLS: 2;
  HANDLES: 3;
  FIFO_DEPTH: 1;
  REQUEST_CREDITS: 1;
  DESCRIPTOR_CREDITS: 1;
  OUTSTANDING: 2;
  STAGING_READ_IN_READ_CYCLE: true;
  TIMEOUT_RECHECK: true;
  START_AT_FIRST_ENABLE_ONLY: true;

type
  context_index_t: 0..CONTEXTS-1;
  sequence_t: 0..SEQUENCES-1;
  generation_t: 0..SEQUENCES/CONTEXTS-1;
  index_t: 0..CELLS-1;
  count_t: 0..CELLS;
  handle_t: 0..HANDLES-1;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_position_t: 0..FIFO_DEPTH-1;
  request_credit_t: 0..REQUEST_CREDITS;
  descriptor_credit_t: 0..DESCRIPTOR_CREDITS;
  outstanding_t: 0..OUTSTANDING;

  ownership_t: enum { FREE, QUEUED, LINKED };
  status_t: enum { COMPLETE, TIMEOUT, MALFORMED };
  slot_kind_t: enum { CELL_SLOT, TIMEOUT_SLOT };

  cell_t: record
    sequence: sequence_t;
    index: index_t;
    last: boolean;
  end;

  entry_t: record
    cell: cell_t;
    handle: handle_t;
  end;

  context_t: record
    generation: generation_t;
    head: handle_t;
    tail: handle_t;
    count: count_t;
    last_known: boolean;
    last_index: index_t;
    closed: boolean;
    status: status_t;
  end;

  staging_t: record
    head: handle_t;
    count: count_t;
    status: status_t;
    waiting: outstanding_t;
  end;

  slot_t: record
    kind: slot_kind_t;
    entry: entry_t;
    sequence: sequence_t;
  end;

var
  -- SRAMs and flops of the engine
  context_sram: array [context_index_t] of context_t;
  bitmap_sram: array [context_index_t] of array [index_t] of boolean;
  staging_sram: array [context_index_t] of staging_t;
  valid: array [context_index_t] of boolean;
  complete: array [context_index_t] of boolean;
  release: sequence_t;
  started: boolean;
  outstanding: outstanding_t;

  -- loop and release pipeline registers
  slot_valid: boolean;
  slot: slot_t;
  timeout_pending: boolean;
  staging_read_valid: boolean;
  staging_data: staging_t;

  -- engine input FIFO and ports
  fifo: array [fifo_position_t] of entry_t;
  fifo_count: fifo_count_t;
  request_credits: request_credit_t;
  network_requests: request_credit_t;
  descriptor_credits: descriptor_credit_t;

  -- lane and configuration
  enable: boolean;
  lane_valid: boolean;
  lane_cell: cell_t;
  lane_release: sequence_t;
  start_sequence: sequence_t;

  -- reference state
  owner: array [handle_t] of ownership_t;
  cell_of: array [handle_t] of cell_t;
  next_of: array [handle_t] of handle_t;
  expected: sequence_t;

function distance(sequence: sequence_t; base: sequence_t): sequence_t;
begin
  return (sequence + SEQUENCES - base) % SEQUENCES;
end;

function lane_waiting(): boolean;
begin
  return lane_valid & distance(lane_cell.sequence, lane_release) >= CONTEXTS &
         distance(lane_cell.sequence, lane_release) < SEQUENCES/2;
end;

function timer_running(): boolean;
begin
  return lane_waiting() | exists h: handle_t do owner[h] = LINKED end;
end;

function rotated(sequence: sequence_t): sequence_t;
begin
  return (sequence + SEQUENCES - CONTEXTS) % SEQUENCES;
end;

-- Rotate every sequence back by one window
--
-- Only distances between sequences matter, so the release sequence is kept below CONTEXTS.
procedure rebase();
begin
  release := rotated(release);
  lane_release := rotated(lane_release);
  expected := rotated(expected);
  if lane_valid then
    lane_cell.sequence := rotated(lane_cell.sequence);
  end;
  for p: fifo_position_t do
    if p < fifo_count then
      fifo[p].cell.sequence := rotated(fifo[p].cell.sequence);
    end;
  end;
  if slot_valid then
    slot.sequence := rotated(slot.sequence);
    if slot.kind = CELL_SLOT then
      slot.entry.cell.sequence := rotated(slot.entry.cell.sequence);
    end;
  end;
  for c: context_index_t do
    if valid[c] then
      context_sram[c].generation := (context_sram[c].generation + SEQUENCES/CONTEXTS - 1) % (SEQUENCES/CONTEXTS);
    end;
  end;
  for h: handle_t do
    if owner[h] != FREE then
      cell_of[h].sequence := rotated(cell_of[h].sequence);
    end;
  end;
  if !isundefined(start_sequence) then
    start_sequence := rotated(start_sequence);
  end;
end;

procedure free_handle(h: handle_t);
begin
  owner[h] := FREE;
  undefine cell_of[h];
  undefine next_of[h];
end;

-- Check a released descriptor against the cells the engine accepted
procedure check_descriptor(descriptor: staging_t);
var h: handle_t;
var following: handle_t;
var seen: array [index_t] of boolean;
var last_known: boolean;
var last_index: index_t;
begin
  for i: index_t do
    seen[i] := false;
  end;
  last_known := false;
  if descriptor.count = 0 then
    assert descriptor.status = TIMEOUT "empty segment released without timeout status";
  else
    h := descriptor.head;
  end;
  for n: count_t do
    if n < descriptor.count then
      assert owner[h] = LINKED "descriptor chain reaches a handle that is not linked";
      assert cell_of[h].sequence = release "descriptor chain reaches a cell of another segment";
      assert !seen[cell_of[h].index] "descriptor chain holds an index twice";
      seen[cell_of[h].index] := true;
      if cell_of[h].last then
        last_known := true;
        last_index := cell_of[h].index;
      end;
      if n + 1 < descriptor.count then
        assert !isundefined(next_of[h]) "descriptor chain ends early";
        following := next_of[h];
        free_handle(h);
        h := following;
      else
        free_handle(h);
      end;
    end;
  end;
  for g: handle_t do
    if owner[g] = LINKED then
      assert cell_of[g].sequence != release "accepted cell left out of its released segment";
    end;
  end;
  if descriptor.status = COMPLETE then
    assert last_known "complete segment without its last cell";
    for i: index_t do
      assert seen[i] = (i <= last_index) "complete segment with a cell missing";
    end;
  end;
end;

-- Write-back of a cell
procedure write_back_cell(entry: entry_t; var staging_writes: count_t; var request: boolean);
var c: context_index_t;
var generation: generation_t;
var malformed: boolean;
var whole: boolean;
var h: handle_t;
begin
  c := entry.cell.sequence % CONTEXTS;
  generation := entry.cell.sequence / CONTEXTS;
  h := entry.handle;

  -- drop cells behind the window
  if distance(entry.cell.sequence, release) >= CONTEXTS then
    assert distance(entry.cell.sequence, release) >= SEQUENCES/2 "cell ahead of the window reached the loop";
    free_handle(h);
    request := true;
    return;
  end;

  -- treat a context of another generation as empty
  if !valid[c] | context_sram[c].generation != generation then
    valid[c] := true;
    undefine context_sram[c];
    context_sram[c].generation := generation;
    context_sram[c].count := 0;
    context_sram[c].last_known := false;
    context_sram[c].closed := false;
    for i: index_t do
      bitmap_sram[c][i] := false;
    end;
  end;

  alias context: context_sram[c] do
    -- drop closed, duplicate and beyond-last cells
    if context.closed | bitmap_sram[c][entry.cell.index] then
      free_handle(h);
      request := true;
      return;
    end;
    if context.last_known then
      if entry.cell.index > context.last_index then
        free_handle(h);
        request := true;
        return;
      end;
    end;

    malformed := false;
    if entry.cell.last then
      for j: index_t do
        if j > entry.cell.index & bitmap_sram[c][j] then
          malformed := true;
        end;
      end;
      if context.last_known then
        if context.last_index != entry.cell.index then
          malformed := true;
        end;
      end;
    end;

    -- link behind the tail
    owner[h] := LINKED;
    if context.count > 0 then
      next_of[context.tail] := h;
      assert outstanding < OUTSTANDING "too many link writes outstanding";
      outstanding := outstanding + 1;
      request := true;
    else
      context.head := h;
    end;
    context.tail := h;
    context.count := context.count + 1;
    bitmap_sram[c][entry.cell.index] := true;
    if entry.cell.last then
      context.last_known := true;
      context.last_index := entry.cell.index;
    end;

    whole := false;
    if context.last_known then
      whole := true;
      for j: index_t do
        if j <= context.last_index & !bitmap_sram[c][j] then
          whole := false;
        end;
      end;
    end;

    -- stage the descriptor of a finished segment
    if malformed | whole then
      context.closed := true;
      context.status := malformed ? MALFORMED : COMPLETE;
      staging_sram[c].head := context.head;
      staging_sram[c].count := context.count;
      staging_sram[c].status := context.status;
      staging_sram[c].waiting := outstanding;
      staging_writes := staging_writes + 1;
      complete[c] := true;
    end;
  end;
end;

-- Write-back of a timeout slot
procedure write_back_timeout(sequence: sequence_t; var staging_writes: count_t);
var c: context_index_t;
begin
  c := sequence % CONTEXTS;
  if TIMEOUT_RECHECK then
    if sequence != release | complete[c] then
      return;
    end;
  end;
  if !valid[c] | context_sram[c].generation != sequence / CONTEXTS then
    valid[c] := true;
    undefine context_sram[c];
    context_sram[c].generation := sequence / CONTEXTS;
    context_sram[c].count := 0;
    context_sram[c].last_known := false;
    for i: index_t do
      bitmap_sram[c][i] := false;
    end;
  end;
  context_sram[c].closed := true;
  context_sram[c].status := TIMEOUT;
  if context_sram[c].count > 0 then
    staging_sram[c].head := context_sram[c].head;
  else
    undefine staging_sram[c].head;
  end;
  staging_sram[c].count := context_sram[c].count;
  staging_sram[c].status := TIMEOUT;
  staging_sram[c].waiting := outstanding;
  staging_writes := staging_writes + 1;
  complete[c] := true;
end;

-- One core clock cycle
--
-- The inputs of the cycle are the rule's parameters: a timer expiry, a link acknowledgement, and a request
-- credit and a descriptor credit returned.
ruleset expire: boolean; ack: boolean; request_return: boolean; descriptor_return: boolean do
  rule "clock"
    started &
    (!expire | timer_running()) &
    (!ack | outstanding > 0) &
    (!request_return | network_requests > 0) &
    (!descriptor_return | descriptor_credits < DESCRIPTOR_CREDITS & !staging_read_valid)
  ==>
  var staging_writes: count_t;
  var staging_reads: count_t;
  var context_accesses: count_t;
  var request: boolean;
  var write_back: boolean;
  var cell_write_back: boolean;
  var released: boolean;
  var pointer_complete: boolean;
  var c: context_index_t;
  var h: handle_t;
  begin
    staging_writes := 0;
    staging_reads := 0;
    context_accesses := 0;
    request := false;
    released := false;

    -- take this cycle's returned credits
    if request_return then
      network_requests := network_requests - 1;
      request_credits := request_credits + 1;
    end;
    if descriptor_return then
      descriptor_credits := descriptor_credits + 1;
    end;

    -- count this cycle's acknowledgement against every staged mark
    if ack then
      outstanding := outstanding - 1;
      for k: context_index_t do
        if complete[k] then
          if staging_sram[k].waiting > 0 then
            staging_sram[k].waiting := staging_sram[k].waiting - 1;
          end;
        end;
      end;
      if staging_read_valid then
        if staging_data.waiting > 0 then
          staging_data.waiting := staging_data.waiting - 1;
        end;
      end;
    end;

    -- send the descriptor read last cycle
    if staging_read_valid then
      c := release % CONTEXTS;
      if staging_data.waiting = 0 then
        assert release = expected "descriptor out of sequence";
        check_descriptor(staging_data);
        expected := (expected + 1) % SEQUENCES;
        complete[c] := false;
        descriptor_credits := descriptor_credits - 1;
        release := (release + 1) % SEQUENCES;
        released := true;
      end;
      staging_read_valid := false;
      undefine staging_data;
    end;

    -- sample the complete flag before this cycle's write-back sets it
    pointer_complete := !released & complete[release % CONTEXTS];

    -- write back the slot read last cycle
    write_back := slot_valid;
    cell_write_back := false;
    if slot_valid then
      context_accesses := context_accesses + 1;
      if slot.kind = CELL_SLOT then
        cell_write_back := true;
        write_back_cell(slot.entry, staging_writes, request);
      else
        write_back_timeout(slot.sequence, staging_writes);
      end;
      slot_valid := false;
      undefine slot;
    end;

    -- otherwise read for the next slot
    if !write_back then
      if timeout_pending then
        slot_valid := true;
        slot.kind := TIMEOUT_SLOT;
        slot.sequence := release;
        timeout_pending := false;
        context_accesses := context_accesses + 1;
      elsif fifo_count > 0 & request_credits > 0 then
        slot_valid := true;
        slot.kind := CELL_SLOT;
        slot.entry := fifo[0];
        slot.sequence := fifo[0].cell.sequence;
        for p: fifo_position_t do
          if p < fifo_count - 1 then
            fifo[p] := fifo[p + 1];
          end;
        end;
        undefine fifo[fifo_count - 1];
        fifo_count := fifo_count - 1;
        request_credits := request_credits - 1;
        context_accesses := context_accesses + 1;
      end;
    end;

    -- return the credit of a write-back that sent no request
    if cell_write_back then
      if request then
        network_requests := network_requests + 1;
      else
        request_credits := request_credits + 1;
      end;
    end;

    -- read the staging SRAM at the release pointer
    c := release % CONTEXTS;
    if pointer_complete & descriptor_credits > 0 & (!STAGING_READ_IN_READ_CYCLE | !write_back) then
      staging_read_valid := true;
      staging_data := staging_sram[c];
      staging_reads := staging_reads + 1;
    end;

    assert context_accesses <= 1 "context SRAM accessed twice in one cycle";
    assert staging_reads + staging_writes <= 1 "staging SRAM accessed twice in one cycle";

    -- start a timeout for an unfinished oldest segment
    if expire & !complete[release % CONTEXTS] & !timeout_pending then
      timeout_pending := true;
    end;

    -- pass the lane's cell to the engine
    if enable & lane_valid & !lane_waiting() & fifo_count < FIFO_DEPTH &
       (exists g: handle_t do owner[g] = FREE end) then
      for g: handle_t do
        if owner[g] = FREE then
          h := g;
        end;
      end;
      owner[h] := QUEUED;
      cell_of[h] := lane_cell;
      fifo[fifo_count].cell := lane_cell;
      fifo[fifo_count].handle := h;
      fifo_count := fifo_count + 1;
      lane_valid := false;
      undefine lane_cell;
    end;

    -- update the lane's delayed copy of the release sequence
    lane_release := release;
    if released & release = CONTEXTS then
      rebase();
    end;
  end;
end;

-- Sender
ruleset offset: 0..CONTEXTS; i: index_t; last: boolean do
  rule "sender presents a cell"
    started & !lane_valid
  ==>
  begin
    lane_valid := true;
    lane_cell.sequence := (release + offset) % SEQUENCES;
    lane_cell.index := i;
    lane_cell.last := last;
  end;
end;

-- Configuration and reset
ruleset offset: sequence_t do
  rule "software enables the stream"
    !enable & (offset = 0 | offset = CONTEXTS)
  ==>
  begin
    enable := true;
    if !started then
      start_sequence := offset;
      release := start_sequence;
      lane_release := start_sequence;
      expected := start_sequence;
      started := true;
      if release >= CONTEXTS then
        rebase();
      end;
    elsif !START_AT_FIRST_ENABLE_ONLY then
      release := start_sequence;
    end;
    if START_AT_FIRST_ENABLE_ONLY then
      undefine start_sequence;
    end;
  end;
end;

rule "software disables the stream"
  enable
==>
begin
  enable := false;
end;

procedure core_reset();
begin
  undefine context_sram;
  undefine bitmap_sram;
  undefine staging_sram;
  for c: context_index_t do
    valid[c] := false;
    complete[c] := false;
  end;
  release := 0;
  started := false;
  outstanding := 0;
  slot_valid := false;
  undefine slot;
  timeout_pending := false;
  staging_read_valid := false;
  undefine staging_data;
  undefine fifo;
  fifo_count := 0;
  request_credits := REQUEST_CREDITS;
  network_requests := 0;
  descriptor_credits := DESCRIPTOR_CREDITS;
  enable := false;
  lane_valid := false;
  undefine lane_cell;
  lane_release := 0;
  undefine start_sequence;
  for h: handle_t do
    free_handle(h);
  end;
  undefine expected;
end;

rule "core reset"
  started
==>
begin
  core_reset();
end;

startstate
begin
  core_reset();
end;

-- Handle ownership
invariant "queued handles are exactly those waiting for the loop"
  forall h: handle_t do
    (owner[h] = QUEUED) =
    ((exists p: fifo_position_t do p < fifo_count & fifo[p].handle = h end) |
     slot_valid & slot.kind = CELL_SLOT & slot.entry.handle = h)
  end;

invariant "every outstanding link write has a linked cell behind it"
  outstanding <= (HANDLES - 1);
