-- ----------------------------------------------------------------------------
-- request_path.m
-- Decoder ports, batch queue, lane launch and responses
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and fault switch
-- ----------------------------------------------------------------------------

const
  WRITE_PORTS   : 2;
  READ_PORTS    : 2;
  LANES         : 2;
  SYMBOLS       : 3;
  QUEUE_DEPTH   : 2;
  WRITES        : 3;
  READS         : 2;

  READ_EDGE     : 2;
  WRITE_EDGE    : 7;
  RESPONSE_EDGE : 8;
  HAZARD_WINDOW : 5;
  BANK_HOLD     : 2;
  STALL_LIMIT   : 6;

  -- 0 as specified, 1 reads of a batch launch ahead of its writes,
  -- 2 a lane takes the second batch once it has nothing left in the head batch,
  -- 3 write ports of a batch launch in descending order
  FAULT         : 0;

  NO_SLOT       : 4;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  write_port_t : 0..WRITE_PORTS-1;
  read_port_t  : 0..READ_PORTS-1;
  lane_t       : 0..LANES-1;
  symbol_t     : 0..SYMBOLS-1;
  position_t   : 0..1;
  slot_t       : 0..3;
  slot_pick_t  : 0..NO_SLOT;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  age_t        : 0..RESPONSE_EDGE;
  tag_t        : 0..WRITES;
  read_id_t    : 1..READS;
  id_t         : 1..WRITES + READS;
  hold_t       : 0..BANK_HOLD-1;
  stall_t      : 0..STALL_LIMIT;

  -- merge abstracted as appending the write's tag, so order is visible
  history_t    : array[0..WRITES-1] of tag_t;
  word_t       : array[position_t] of history_t;

  -- slots 0 and 1 are write ports 0 and 1, slots 2 and 3 read ports 0 and 1
  request_t    : record
    pending : boolean;
    symbol  : symbol_t;
    id      : id_t;
  end;
  batch_t      : array[slot_t] of request_t;

  operation_t  : record
    valid  : boolean;
    write  : boolean;
    symbol : symbol_t;
    id     : id_t;
    port   : read_port_t;
    word   : word_t;
  end;
  pipe_t       : array[age_t] of operation_t;

  expected_t   : record
    id    : read_id_t;
    value : history_t;
  end;
  port_fifo_t  : record
    count : 0..READS;
    entry : array[0..READS-1] of expected_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  write_valid   : array[write_port_t] of boolean;
  write_symbol  : array[write_port_t] of symbol_t;
  write_tag     : array[write_port_t] of id_t;
  read_valid    : array[read_port_t] of boolean;
  read_symbol   : array[read_port_t] of symbol_t;
  read_id       : array[read_port_t] of id_t;
  writes_offered: 0..WRITES;
  reads_offered : 0..READS;

  ready         : boolean;
  queue         : array[queue_index_t] of batch_t;
  queue_count   : queue_count_t;

  pipe          : array[lane_t] of pipe_t;
  hold          : array[lane_t] of hold_t;
  stall         : stall_t;

  store         : array[lane_t] of word_t;
  reference     : array[symbol_t] of history_t;
  outstanding   : array[read_port_t] of port_fifo_t;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

-- Symbols 0 and 1 share the E word of lane 0, symbol 2 is alone in lane 1.
function lane_of(s: symbol_t): lane_t;
begin
  if s = 2 then return 1; end;
  return 0;
end;

function position_of(s: symbol_t): position_t;
begin
  if s = 1 then return 1; end;
  return 0;
end;

function slot_is_write(j: slot_t): boolean;
begin
  return j < 2;
end;

-- k-th slot of a batch in launch order
function launch_slot(k: slot_t): slot_t;
begin
  if FAULT = 1 then return (k + 2) % 4; end;
  if FAULT = 3 & k < 2 then return 1 - k; end;
  return k;
end;

-- ----------------------------------------------------------------------------
-- Histories
-- ----------------------------------------------------------------------------

procedure clear_history(var h: history_t);
begin
  for i: 0..WRITES-1 do h[i] := 0; end;
end;

procedure append(var h: history_t; tag: id_t);
var done: boolean;
begin
  done := false;
  for i: 0..WRITES-1 do
    if !done & h[i] = 0 then
      h[i] := tag;
      done := true;
    end;
  end;
  assert done "history overflow";
end;

-- ----------------------------------------------------------------------------
-- Idle fields
-- ----------------------------------------------------------------------------

procedure empty_request(var r: request_t);
begin
  r.pending := false;
  undefine r.symbol;
  undefine r.id;
end;

procedure empty_operation(var op: operation_t);
begin
  op.valid := false;
  undefine op.write;
  undefine op.symbol;
  undefine op.id;
  undefine op.port;
  undefine op.word;
end;

procedure empty_batch(var b: batch_t);
begin
  for j: slot_t do empty_request(b[j]); end;
end;

-- ----------------------------------------------------------------------------
-- Hold rules
-- ----------------------------------------------------------------------------

-- A write launched k edges ago sits at age k-1 before the edge.
function hazard(l: lane_t; write: boolean; s: symbol_t): boolean;
begin
  for a := 0 to HAZARD_WINDOW - 1 do
    if pipe[l][a].valid then
      if pipe[l][a].write then
        if write | pipe[l][a].symbol = s then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Every symbol of a lane lies in one E bank here, so any write five edges
-- back collides.
function bank_hit(l: lane_t): boolean;
begin
  if pipe[l][WRITE_EDGE - READ_EDGE - 1].valid then
    return pipe[l][WRITE_EDGE - READ_EDGE - 1].write;
  end;
  return false;
end;

function batch_has_lane(b: queue_index_t; l: lane_t): boolean;
begin
  for j: slot_t do
    if queue[b][j].pending then
      if lane_of(queue[b][j].symbol) = l then return true; end;
    end;
  end;
  return false;
end;

function batch_done(b: queue_index_t): boolean;
begin
  for j: slot_t do
    if queue[b][j].pending then return false; end;
  end;
  return true;
end;

function next_slot(b: queue_index_t; l: lane_t): slot_pick_t;
var j: slot_t;
begin
  for k: slot_t do
    j := launch_slot(k);
    if queue[b][j].pending then
      if lane_of(queue[b][j].symbol) = l then return j; end;
    end;
  end;
  return NO_SLOT;
end;

-- ----------------------------------------------------------------------------
-- Responses
-- ----------------------------------------------------------------------------

procedure deliver(p: read_port_t; id: id_t; value: history_t);
begin
  if outstanding[p].count = 0 then
    error "response on a port with no read outstanding";
  end;
  assert outstanding[p].entry[0].id = id "response out of request order";
  assert outstanding[p].entry[0].value = value "read value differs from acceptance order";

  for i := 0 to READS - 2 do
    outstanding[p].entry[i] := outstanding[p].entry[i + 1];
  end;
  undefine outstanding[p].entry[READS - 1];
  outstanding[p].count := outstanding[p].count - 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p: write_port_t do
    write_valid[p] := false;
    undefine write_symbol[p];
    undefine write_tag[p];
  end;
  for p: read_port_t do
    read_valid[p] := false;
    undefine read_symbol[p];
    undefine read_id[p];
  end;
  writes_offered := 0;
  reads_offered := 0;

  ready := true;
  for b: queue_index_t do empty_batch(queue[b]); end;
  queue_count := 0;

  for l: lane_t do
    for a: age_t do empty_operation(pipe[l][a]); end;
    hold[l] := 0;
    for q: position_t do clear_history(store[l][q]); end;
  end;
  stall := 0;

  for s: symbol_t do clear_history(reference[s]); end;
  for p: read_port_t do
    outstanding[p].count := 0;
    undefine outstanding[p].entry;
  end;
end;

-- ----------------------------------------------------------------------------
-- Decoder
-- ----------------------------------------------------------------------------

-- valid stays high until the handshake
ruleset p: write_port_t; s: symbol_t do
  rule "decoder offers a write"
    !write_valid[p] & writes_offered < WRITES
  ==>
  begin
    writes_offered := writes_offered + 1;
    write_valid[p] := true;
    write_symbol[p] := s;
    write_tag[p] := writes_offered;
  end;
end;

ruleset p: read_port_t; s: symbol_t do
  rule "decoder offers a read"
    !read_valid[p] & reads_offered < READS
  ==>
  begin
    reads_offered := reads_offered + 1;
    read_valid[p] := true;
    read_symbol[p] := s;
    read_id[p] := reads_offered;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

rule "edge"
  true
==>
var
  pick       : array[lane_t] of slot_pick_t;
  pick_batch : array[lane_t] of queue_index_t;
  launched_any : boolean;
  was_busy   : boolean;
  responded  : array[read_port_t] of boolean;
  op         : operation_t;
  j          : slot_t;
  b          : batch_t;
  accepted   : boolean;
begin
  was_busy := queue_count > 0;
  launched_any := false;

  -- launch decisions, from the state before the edge
  for l: lane_t do
    pick[l] := NO_SLOT;
    pick_batch[l] := 0;
    if hold[l] > 0 then
      hold[l] := hold[l] - 1;
    elsif queue_count > 0 then
      if FAULT = 2 & queue_count > 1 & !batch_has_lane(0, l) then
        pick_batch[l] := 1;
      end;
      pick[l] := next_slot(pick_batch[l], l);
      if pick[l] != NO_SLOT then
        j := pick[l];
        if bank_hit(l) then
          hold[l] := BANK_HOLD - 1;
          pick[l] := NO_SLOT;
        elsif hazard(l, slot_is_write(j), queue[pick_batch[l]][j].symbol) then
          pick[l] := NO_SLOT;
        end;
      end;
    end;
  end;

  -- pipeline advance
  for l: lane_t do
    for a := RESPONSE_EDGE to 1 by -1 do
      pipe[l][a] := pipe[l][a - 1];
    end;
    empty_operation(pipe[l][0]);
  end;

  -- E reads see the word as it was before this edge's writes
  for l: lane_t do
    if pipe[l][READ_EDGE].valid then
      pipe[l][READ_EDGE].word := store[l];
      if !pipe[l][READ_EDGE].write then
        undefine pipe[l][READ_EDGE].word[1 - position_of(pipe[l][READ_EDGE].symbol)];
      end;
    end;
  end;

  -- E writes
  for l: lane_t do
    if pipe[l][WRITE_EDGE].valid then
      if pipe[l][WRITE_EDGE].write then
        op := pipe[l][WRITE_EDGE];
        assert store[l] = op.word "E word changed between read and write of a merge";
        append(op.word[position_of(op.symbol)], op.id);
        store[l] := op.word;
        empty_operation(pipe[l][WRITE_EDGE]);
      end;
    end;
  end;

  -- read responses
  for p: read_port_t do responded[p] := false; end;
  for l: lane_t do
    if pipe[l][RESPONSE_EDGE].valid then
      op := pipe[l][RESPONSE_EDGE];
      assert !op.write "write operation reached the response stage";
      assert !responded[op.port] "two responses on one port in one cycle";
      responded[op.port] := true;
      deliver(op.port, op.id, op.word[position_of(op.symbol)]);
      empty_operation(pipe[l][RESPONSE_EDGE]);
    end;
  end;

  -- lane register
  for l: lane_t do
    if pick[l] != NO_SLOT then
      j := pick[l];
      pipe[l][0].valid := true;
      pipe[l][0].write := slot_is_write(j);
      pipe[l][0].symbol := queue[pick_batch[l]][j].symbol;
      pipe[l][0].id := queue[pick_batch[l]][j].id;
      if !slot_is_write(j) then
        pipe[l][0].port := j - 2;
      end;
      empty_request(queue[pick_batch[l]][j]);
      launched_any := true;
    end;
  end;

  -- head batch leaves once every request of it has launched
  while queue_count > 0 & batch_done(0) do
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    empty_batch(queue[QUEUE_DEPTH - 1]);
    queue_count := queue_count - 1;
  end;

  -- handshake, in acceptance order: write ports, then read ports
  if ready then
    empty_batch(b);
    accepted := false;
    for p: write_port_t do
      if write_valid[p] then
        b[p].pending := true;
        b[p].symbol := write_symbol[p];
        b[p].id := write_tag[p];
        append(reference[write_symbol[p]], write_tag[p]);
        write_valid[p] := false;
        undefine write_symbol[p];
        undefine write_tag[p];
        accepted := true;
      end;
    end;
    for p: read_port_t do
      if read_valid[p] then
        b[p + 2].pending := true;
        b[p + 2].symbol := read_symbol[p];
        b[p + 2].id := read_id[p];
        outstanding[p].entry[outstanding[p].count].id := read_id[p];
        outstanding[p].entry[outstanding[p].count].value := reference[read_symbol[p]];
        outstanding[p].count := outstanding[p].count + 1;
        read_valid[p] := false;
        undefine read_symbol[p];
        undefine read_id[p];
        accepted := true;
      end;
    end;
    if accepted then
      assert queue_count < QUEUE_DEPTH "handshake with the batch queue full";
      queue[queue_count] := b;
      queue_count := queue_count + 1;
    end;
  end;

  -- ready is registered
  ready := queue_count < QUEUE_DEPTH;

  -- progress
  if was_busy & !launched_any then
    assert stall < STALL_LIMIT "batch queue stalled";
    stall := stall + 1;
  else
    stall := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Restart after the last request, so the end is not taken for a deadlock
-- ----------------------------------------------------------------------------

rule "restart"
  writes_offered = WRITES & reads_offered = READS & queue_count = 0
  & (forall l: lane_t do forall a: age_t do !pipe[l][a].valid end end)
  & (forall p: write_port_t do !write_valid[p] end)
  & (forall p: read_port_t do !read_valid[p] end)
==>
begin
  writes_offered := 0;
  reads_offered := 0;
  for l: lane_t do
    for q: position_t do clear_history(store[l][q]); end;
  end;
  for s: symbol_t do clear_history(reference[s]); end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "store matches acceptance order when idle"
  (queue_count = 0 & (forall l: lane_t do forall a: age_t do !pipe[l][a].valid end end))
  -> (forall s: symbol_t do store[lane_of(s)][position_of(s)] = reference[s] end);

invariant "every read answered when idle"
  (queue_count = 0 & (forall l: lane_t do forall a: age_t do !pipe[l][a].valid end end))
  -> (forall p: read_port_t do outstanding[p].count = 0 end);
