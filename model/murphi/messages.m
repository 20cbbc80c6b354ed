-- ============================================================================
-- messages.m : mask, pending and replay rules of one function
-- ============================================================================

-- One function with two vectors in one bank. The bank executes every
-- operation at once, in dispatch order. pipeline.m holds the bank's pipeline
-- to that order. Credits, the message queue, the sweep engine, credit_defer
-- and the completion's wait for older messages take time of their own, so
-- each of them is a separate rule.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  VECTORS        : 2;
  CREDITS        : 1;
  SPARE          : 1;
  SLOTS          : CREDITS + SPARE;
  EVENTS         : 3;
  TABLE_WRITES   : 3;
  CONTROL_WRITES : 3;
  READS          : 1;

type
  vector_t : 0..VECTORS-1;
  value_t  : 0..1;
  slot_t   : 0..SLOTS-1;
  count_t  : 0..SLOTS;

  entry_t : record
    mask    : boolean;
    address : value_t;
    data    : value_t;
    pending : boolean;
  end;

  message_t : record
    vector      : vector_t;
    address     : value_t;
    data        : value_t;
    credited    : boolean;
    stale       : boolean;
    before_read : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  enable              : boolean;
  function_mask       : boolean;
  table               : array[vector_t] of entry_t;

  credits             : 0..CREDITS;
  returning           : 0..CREDITS;
  queue               : array[slot_t] of message_t;
  queue_count         : count_t;

  sweep_active        : boolean;
  sweep_next          : vector_t;
  sweep_queued        : boolean;
  defer_pending       : boolean;

  read_waiting        : boolean;
  read_ahead          : count_t;

  unserved            : array[vector_t] of boolean;
  events_left         : 0..EVENTS;
  table_writes_left   : 0..TABLE_WRITES;
  control_writes_left : 0..CONTROL_WRITES;
  reads_left          : 0..READS;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------
function live(v : vector_t) : boolean;
begin
  return enable & !function_mask & !table[v].mask;
end;

function spare_in_use() : count_t;
var n : count_t;
begin
  n := 0;
  for i : slot_t do
    if i < queue_count then
      if !queue[i].credited then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credited_in_queue() : count_t;
var n : count_t;
begin
  n := 0;
  for i : slot_t do
    if i < queue_count then
      if queue[i].credited then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A message is decided only for a live vector that has an interrupt that no
-- earlier message carried.
procedure push(v : vector_t; credited : boolean);
begin
  if queue_count = SLOTS then
    error "message queue overflow";
  end;
  assert live(v) "message decided while masked";
  assert unserved[v] "message without an interrupt to carry";

  queue[queue_count].vector      := v;
  queue[queue_count].address     := table[v].address;
  queue[queue_count].data        := table[v].data;
  queue[queue_count].credited    := credited;
  queue[queue_count].stale       := false;
  queue[queue_count].before_read := false;
  queue_count := queue_count + 1;
  unserved[v] := false;
end;

procedure return_credit();
begin
  if credits + returning + credited_in_queue() >= CREDITS then
    error "credit returned that was never taken";
  end;
  returning := returning + 1;
end;

procedure mark_stale(v : vector_t);
begin
  for i : slot_t do
    if i < queue_count then
      if queue[i].vector = v then
        queue[i].stale := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "after reset"
begin
  enable        := false;
  function_mask := false;
  for v : vector_t do
    table[v].mask    := true;
    table[v].address := 0;
    table[v].data    := 0;
    table[v].pending := false;
    unserved[v]      := false;
  end;

  credits     := CREDITS;
  returning   := 0;
  queue_count := 0;
  for i : slot_t do
    undefine queue[i];
  end;

  sweep_active  := false;
  undefine sweep_next;
  sweep_queued  := false;
  defer_pending := false;

  read_waiting := false;
  undefine read_ahead;

  events_left         := EVENTS;
  table_writes_left   := TABLE_WRITES;
  control_writes_left := CONTROL_WRITES;
  reads_left          := READS;
end;

-- ----------------------------------------------------------------------------
-- Events
-- ----------------------------------------------------------------------------
-- An event without a credit is squashed and retried, so the rule simply waits.
ruleset v : vector_t do
  rule "event"
    events_left > 0 & (!enable | credits > 0)
  ==>
  begin
    events_left := events_left - 1;
    if enable then
      credits     := credits - 1;
      unserved[v] := true;
      if table[v].mask | function_mask then
        table[v].pending := true;
        return_credit();
      else
        push(v, true);
        table[v].pending := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host writes
-- ----------------------------------------------------------------------------
-- Software changes address and data only while the vector is not live.
ruleset v : vector_t do
  rule "table write, address qword"
    table_writes_left > 0 & !live(v)
  ==>
  begin
    table_writes_left := table_writes_left - 1;
    table[v].address  := 1 - table[v].address;
    mark_stale(v);
  end;
end;

ruleset v : vector_t; d : value_t; m : boolean do
  rule "table write, data and control qword"
    table_writes_left > 0
    & !(d = table[v].data & m = table[v].mask)
    & (d != table[v].data -> (!live(v) | m))
  ==>
  var unmasked : boolean;
  begin
    table_writes_left := table_writes_left - 1;
    unmasked      := table[v].mask & !m;
    table[v].mask := m;
    if d != table[v].data then
      table[v].data := d;
      mark_stale(v);
    end;

    if unmasked & table[v].pending & enable & !function_mask then
      if spare_in_use() < SPARE then
        push(v, false);
        table[v].pending := false;
      else
        defer_pending := true;
      end;
    end;
  end;
end;

ruleset new_enable : boolean; new_mask : boolean do
  rule "control write"
    control_writes_left > 0
    & !(new_enable = enable & new_mask = function_mask)
  ==>
  var rose : boolean;
  begin
    control_writes_left := control_writes_left - 1;
    rose          := !(enable & !function_mask) & new_enable & !new_mask;
    enable        := new_enable;
    function_mask := new_mask;
    if rose then
      sweep_queued := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sweep engine
-- ----------------------------------------------------------------------------
-- A request that arrives during a sweep is queued behind it, because the
-- running sweep may already have passed the vector that needs it.
rule "sweep starts"
  !sweep_active & sweep_queued
==>
begin
  sweep_active := true;
  sweep_next   := 0;
  sweep_queued := false;
end;

rule "sweep replay"
  sweep_active & credits > 0
==>
begin
  credits := credits - 1;
  if table[sweep_next].pending & !table[sweep_next].mask & enable & !function_mask then
    push(sweep_next, true);
    table[sweep_next].pending := false;
  else
    return_credit();
  end;

  if sweep_next = VECTORS - 1 then
    sweep_active := false;
    undefine sweep_next;
  else
    sweep_next := sweep_next + 1;
  end;
end;

rule "deferred replay requests a full sweep"
  defer_pending
==>
begin
  defer_pending := false;
  sweep_queued  := true;
end;

-- ----------------------------------------------------------------------------
-- Credits and messages
-- ----------------------------------------------------------------------------
rule "credit return"
  returning > 0
==>
begin
  returning := returning - 1;
  credits   := credits + 1;
end;

rule "message transfer"
  queue_count > 0
==>
var head : message_t;
begin
  head := queue[0];
  if !head.stale then
    assert head.address = table[head.vector].address
         & head.data = table[head.vector].data "message carries an old address or data";
  end;
  for i : slot_t do
    if i < SLOTS - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[SLOTS - 1];

  if head.credited then
    return_credit();
  end;
  if read_waiting & read_ahead > 0 then
    read_ahead := read_ahead - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- PBA read and its completion
-- ----------------------------------------------------------------------------
rule "PBA read"
  reads_left > 0 & !read_waiting
==>
begin
  reads_left   := reads_left - 1;
  read_waiting := true;
  read_ahead   := queue_count;
  for i : slot_t do
    if i < queue_count then
      queue[i].before_read := true;
    end;
  end;
end;

rule "PBA completion"
  read_waiting & read_ahead = 0
==>
begin
  for i : slot_t do
    if i < queue_count then
      assert !queue[i].before_read "completion passed an older message";
    end;
  end;
  read_waiting := false;
  undefine read_ahead;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "no pending bit left on a live vector"
  (!sweep_active & !sweep_queued & !defer_pending)
  -> forall v : vector_t do !(table[v].pending & live(v)) end;

invariant "pending bit holds an interrupt"
  forall v : vector_t do table[v].pending -> unserved[v] end;

invariant "credits conserved"
  credits + returning + credited_in_queue() = CREDITS;

invariant "spare slots"
  spare_in_use() <= SPARE;

liveness "front end and queue return to idle"
  queue_count = 0 & credits = CREDITS & !sweep_active & !sweep_queued
  & !defer_pending & !read_waiting;
