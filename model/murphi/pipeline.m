-- ============================================================================
-- pipeline.m : bank pipeline against one-at-a-time execution
-- ============================================================================

-- One rule firing is one clock edge of the bank. The dispatch register (E3)
-- and the front end's credit counter stand in for the front end, which
-- chooses any operation allowed by the slot rule and its credits. Two entries
-- share one SRAM pair, so the pair select and the 4:1 read mux are left out.
-- Parity is kept as one bad bit for the address word and one for the data
-- word. A table write inverts the field that it writes, so that every write
-- changes the entry and a stale view cannot hide. ECO selects revision B, in
-- which an event merges into a replay of its entry that sent one or two
-- cycles before it.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  ENTRIES    : 2;
  CREDITS    : 2;
  SPARE      : 1;
  SLOTS      : CREDITS + SPARE;
  OPERATIONS : 4;
  INJECTIONS : 1;
  DRAIN      : 7;
  WINDOW     : 2;

  -- make model also checks a copy with ECO true
  ECO        : false;

type
  index_t  : scalarset(ENTRIES);
  value_t  : 0..1;
  slot_t   : 0..SLOTS-1;
  count_t  : 0..SLOTS;
  return_t : 0..2;
  age_t    : 0..WINDOW+1;

  kind_t  : enum { EVENT, REPLAY, TWRITE, TREAD, PBA };
  write_t : enum { ADDRESS_FULL, ADDRESS_PARTIAL, DATA_FULL, DATA_PARTIAL };

  entry_t : record
    address     : value_t;
    data        : value_t;
    mask        : boolean;
    bad_address : boolean;
    bad_data    : boolean;
  end;

  -- live is Enable & !Function Mask as read at E2
  operation_t : record
    kind   : kind_t;
    entry  : index_t;
    live   : boolean;
    write  : write_t;
    mask   : boolean;
    inject : boolean;
    qword  : value_t;
  end;

  stage_t : record
    valid     : boolean;
    operation : operation_t;
  end;

  read_stage_t : record
    valid     : boolean;
    operation : operation_t;
    word      : entry_t;
    pending   : boolean;
  end;

  -- sent, replay_near and replay_sent are the ECO's flags of the decide
  -- register (stage 1) and of stage 2, false in the base revision
  forward_t : record
    valid       : boolean;
    entry       : index_t;
    word        : entry_t;
    pending     : boolean;
    write       : boolean;
    sent        : boolean;
    replay_near : boolean;
    replay_sent : boolean;
  end;

  outcome_t : record
    word              : entry_t;
    pending           : boolean;
    send              : boolean;
    credited          : boolean;
    return_at_decide  : boolean;
    defer             : boolean;
    parity_error      : boolean;
    completion        : boolean;
    completion_value  : value_t;
    completion_mask   : boolean;
    completion_error  : boolean;
  end;

  message_t : record
    address  : value_t;
    data     : value_t;
    credited : boolean;
  end;

  bank_t : record
    sram               : array[index_t] of entry_t;
    pba                : array[index_t] of boolean;

    dispatch           : stage_t;
    operation_register : stage_t;
    read               : read_stage_t;
    read_data          : read_stage_t;
    stage1             : forward_t;
    stage2             : forward_t;

    queue              : array[slot_t] of message_t;
    queue_count        : count_t;
    message_valid      : boolean;
    credit_return      : return_t;
    credits            : 0..CREDITS;

    reference          : array[index_t] of entry_t;
    reference_pending  : array[index_t] of boolean;
    reference_age      : array[index_t] of age_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  bank            : bank_t;
  operations_left : 0..OPERATIONS;
  injections_left : 0..INJECTIONS;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------
function credited_kind(kind : kind_t) : boolean;
begin
  return kind = EVENT | kind = REPLAY;
end;

function parity_good(word : entry_t) : boolean;
begin
  return !word.bad_address & !word.bad_data;
end;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  return a.address = b.address & a.data = b.data & a.mask = b.mask
       & a.bad_address = b.bad_address & a.bad_data = b.bad_data;
end;

function same_outcome(a : outcome_t; b : outcome_t) : boolean;
begin
  return same_entry(a.word, b.word)
       & a.pending = b.pending & a.send = b.send & a.credited = b.credited
       & a.return_at_decide = b.return_at_decide & a.defer = b.defer
       & a.parity_error = b.parity_error & a.completion = b.completion
       & a.completion_value = b.completion_value
       & a.completion_mask = b.completion_mask
       & a.completion_error = b.completion_error;
end;

function spare_in_use(s : bank_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : slot_t do
    if i < s.queue_count then
      if !s.queue[i].credited then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credited_in_flight(s : bank_t) : 0..CREDITS + SLOTS;
var n : 0..CREDITS + SLOTS;
begin
  n := 0;
  if s.dispatch.valid then
    if credited_kind(s.dispatch.operation.kind) then n := n + 1; end;
  end;
  if s.operation_register.valid then
    if credited_kind(s.operation_register.operation.kind) then n := n + 1; end;
  end;
  if s.read.valid then
    if credited_kind(s.read.operation.kind) then n := n + 1; end;
  end;
  if s.read_data.valid then
    if credited_kind(s.read_data.operation.kind) then n := n + 1; end;
  end;
  for i : slot_t do
    if i < s.queue_count then
      if s.queue[i].credited then n := n + 1; end;
    end;
  end;
  return n;
end;

function pipeline_empty(s : bank_t) : boolean;
begin
  return !s.dispatch.valid & !s.operation_register.valid & !s.read.valid
       & !s.read_data.valid & !s.stage1.valid;
end;

function drained(s : bank_t) : boolean;
begin
  return pipeline_empty(s) & s.queue_count = 0 & !s.message_valid
       & s.credits = CREDITS & s.credit_return = 0;
end;

-- ----------------------------------------------------------------------------
-- Bank rules of one operation
-- ----------------------------------------------------------------------------
-- Shared by the pipeline and the reference, which differ only in the entry
-- and pending bit that they hand in.
procedure execute(operation : operation_t; old : entry_t; old_pending : boolean;
                  spare_free : boolean; merge : boolean; var result : outcome_t);
var unmasked : boolean;
begin
  result.word             := old;
  result.pending          := old_pending;
  result.send             := false;
  result.credited         := credited_kind(operation.kind);
  result.return_at_decide := false;
  result.defer            := false;
  result.parity_error     := false;
  result.completion       := false;
  result.completion_value := 0;
  result.completion_mask  := false;
  result.completion_error := false;

  switch operation.kind
  case EVENT:
    if !parity_good(old) then
      result.parity_error     := true;
      result.return_at_decide := true;
    elsif old.mask | !operation.live then
      result.pending          := true;
      result.return_at_decide := true;
    elsif merge then
      result.return_at_decide := true;
    else
      result.send    := true;
      result.pending := false;
    end;

  case REPLAY:
    if old_pending & !old.mask & operation.live then
      if parity_good(old) then
        result.send    := true;
        result.pending := false;
      else
        result.parity_error     := true;
        result.return_at_decide := true;
      end;
    else
      result.return_at_decide := true;
    end;

  case TWRITE:
    switch operation.write
    case ADDRESS_FULL:
      result.word.address     := 1 - old.address;
      result.word.bad_address := operation.inject;
    case ADDRESS_PARTIAL:
      result.word.address     := 1 - old.address;
      result.word.bad_address := operation.inject | old.bad_address;
    case DATA_FULL:
      result.word.data     := 1 - old.data;
      result.word.mask     := operation.mask;
      result.word.bad_data := operation.inject;
    case DATA_PARTIAL:
      result.word.data     := 1 - old.data;
      result.word.bad_data := operation.inject | old.bad_data;
    end;

    unmasked := old.mask & !result.word.mask;
    if unmasked & old_pending & operation.live then
      if !parity_good(result.word) then
        result.parity_error := true;
      elsif spare_free then
        result.send    := true;
        result.pending := false;
      else
        result.defer := true;
      end;
    end;

  case TREAD:
    result.completion := true;
    if operation.qword = 0 then
      result.completion_value := old.address;
      result.completion_error := old.bad_address;
    else
      result.completion_value := old.data;
      result.completion_mask  := old.mask;
      result.completion_error := old.bad_data;
    end;
    result.parity_error := result.completion_error;

  case PBA:
    result.completion := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
procedure clock(var s : bank_t; issue : boolean; operation : operation_t; ready : boolean);
var
  old_sram     : array[index_t] of entry_t;
  old_pba      : array[index_t] of boolean;
  view         : entry_t;
  view_pending : boolean;
  view_window  : boolean;
  behind       : boolean;
  outcome      : outcome_t;
  expected     : outcome_t;
  spare_free   : boolean;
  decided      : forward_t;
  fetched      : read_stage_t;
  head         : message_t;
  returned     : return_t;
  taken        : 0..1;
  e            : index_t;
begin
  old_sram   := s.sram;
  old_pba    := s.pba;
  spare_free := spare_in_use(s) < SPARE;
  returned   := 0;

  -- Cycles since each entry's last sent replay, counted in the reference
  if ECO then
    for i : index_t do
      if s.reference_age[i] < WINDOW + 1 then
        s.reference_age[i] := s.reference_age[i] + 1;
      end;
    end;
  end;

  -- E5 read of the operation register's op
  fetched.valid := s.operation_register.valid;
  if s.operation_register.valid then
    fetched.operation := s.operation_register.operation;
    if s.operation_register.operation.kind = PBA then
      undefine fetched.word;
      undefine fetched.pending;
    else
      e := s.operation_register.operation.entry;
      fetched.word    := old_sram[e];
      fetched.pending := old_pba[e];
    end;
  else
    undefine fetched.operation;
    undefine fetched.word;
    undefine fetched.pending;
  end;

  -- E8 write-back of the decide register
  if s.stage1.valid & s.stage1.write then
    assert !s.operation_register.valid "SRAM read and write-back in one cycle";
    s.sram[s.stage1.entry] := s.stage1.word;
  end;

  -- E7 decide with forwarding
  undefine decided;
  decided.valid := false;
  if s.read_data.valid & s.read_data.operation.kind = PBA then
    for i : index_t do
      assert old_pba[i] = s.reference_pending[i] "PBA read differs from one-at-a-time execution";
    end;
  elsif s.read_data.valid then
    e            := s.read_data.operation.entry;
    view         := s.read_data.word;
    view_pending := s.read_data.pending;
    view_window  := false;
    behind       := false;
    if s.stage2.valid & s.stage2.entry = e then
      view         := s.stage2.word;
      view_pending := s.stage2.pending;
      view_window  := s.stage2.replay_sent;
    end;
    if s.stage1.valid & s.stage1.entry = e then
      view         := s.stage1.word;
      view_pending := s.stage1.pending;
      view_window  := s.stage1.replay_near;
      behind       := s.stage1.replay_near & s.stage1.sent;
    end;

    execute(s.read_data.operation, view, view_pending, spare_free, view_window, outcome);
    execute(s.read_data.operation, s.reference[e], s.reference_pending[e], spare_free,
            ECO & s.reference_age[e] >= 1 & s.reference_age[e] <= WINDOW, expected);
    assert same_outcome(outcome, expected) "decide differs from one-at-a-time execution";
    s.reference[e]         := expected.word;
    s.reference_pending[e] := expected.pending;
    if ECO & expected.send & s.read_data.operation.kind != EVENT then
      s.reference_age[e] := 0;
    end;

    s.pba[e]            := outcome.pending;
    decided.valid       := true;
    decided.entry       := e;
    decided.word        := outcome.word;
    decided.pending     := outcome.pending;
    decided.write       := s.read_data.operation.kind = TWRITE;
    decided.sent        := ECO & outcome.send;
    decided.replay_near := ECO & ((outcome.send & s.read_data.operation.kind != EVENT) | behind);
    decided.replay_sent := false;
    if outcome.return_at_decide then
      returned := returned + 1;
    end;
  end;

  -- E9 pop at the merge grant
  if s.message_valid & ready then
    head := s.queue[0];
    for i : slot_t do
      if i < SLOTS - 1 then
        s.queue[i] := s.queue[i + 1];
      end;
    end;
    undefine s.queue[SLOTS - 1];
    s.queue_count := s.queue_count - 1;
    if head.credited then
      returned := returned + 1;
    end;
  end;
  s.message_valid := s.queue_count > 0;

  -- E7 push
  if decided.valid then
    if outcome.send then
      if s.queue_count = SLOTS then
        error "message queue overflow";
      end;
      s.queue[s.queue_count].address  := outcome.word.address;
      s.queue[s.queue_count].data     := outcome.word.data;
      s.queue[s.queue_count].credited := outcome.credited;
      s.queue_count := s.queue_count + 1;
    end;
  end;

  -- Front end counter sees last cycle's return
  taken := 0;
  if issue then
    if credited_kind(operation.kind) then
      taken := 1;
    end;
  end;
  s.credits       := s.credits - taken + s.credit_return;
  s.credit_return := returned;

  -- Stage shifts
  s.stage2 := s.stage1;
  if s.stage2.valid then
    s.stage2.write       := false;
    s.stage2.replay_sent := s.stage1.replay_near & s.stage1.sent;
    s.stage2.sent        := false;
    s.stage2.replay_near := false;
  else
    undefine s.stage2;
    s.stage2.valid := false;
  end;
  s.stage1             := decided;
  s.read_data          := s.read;
  s.read               := fetched;
  s.operation_register := s.dispatch;
  s.dispatch.valid     := issue;
  if issue then
    s.dispatch.operation := operation;
  else
    undefine s.dispatch.operation;
  end;
end;

-- With no new operation and the merge granting every cycle, the bank must
-- come to rest within DRAIN cycles from any state.
function drains_when_idle(s : bank_t) : boolean;
var
  t    : bank_t;
  none : operation_t;
begin
  t := s;
  undefine none;
  for i : 1..DRAIN do
    if drained(t) then
      return true;
    end;
    clock(t, false, none, true);
  end;
  return drained(t);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "after initialization"
begin
  undefine bank;
  for i : index_t do
    bank.sram[i].address     := 0;
    bank.sram[i].data        := 0;
    bank.sram[i].mask        := true;
    bank.sram[i].bad_address := false;
    bank.sram[i].bad_data    := false;
    bank.pba[i]               := false;
    bank.reference[i]         := bank.sram[i];
    bank.reference_pending[i] := false;
    bank.reference_age[i]     := WINDOW + 1;
  end;

  bank.dispatch.valid           := false;
  bank.operation_register.valid := false;
  bank.read.valid               := false;
  bank.read_data.valid          := false;
  bank.stage1.valid             := false;
  bank.stage2.valid             := false;

  bank.queue_count   := 0;
  bank.message_valid := false;
  bank.credit_return := 0;
  bank.credits       := CREDITS;
  operations_left    := OPERATIONS;
  injections_left    := INJECTIONS;
end;

-- ----------------------------------------------------------------------------
-- Front end choices
-- ----------------------------------------------------------------------------
-- Slot rule: nothing is dispatched while a table write sits at E5, because
-- the op would read the SRAM at that write's write-back edge. The merge
-- grant matters only while a message is shown.
function slot_free(ready : boolean) : boolean;
begin
  return operations_left > 0
       & !(bank.read.valid & bank.read.operation.kind = TWRITE)
       & (bank.message_valid | !ready);
end;

procedure issue(operation : operation_t; ready : boolean);
begin
  operations_left := operations_left - 1;
  clock(bank, true, operation, ready);
end;

ruleset ready : boolean do
  rule "idle cycle"
    bank.message_valid | !ready
  ==>
  var none : operation_t;
  begin
    undefine none;
    clock(bank, false, none, ready);
  end;
end;

ruleset e : index_t; live : boolean; ready : boolean do
  rule "dispatch event"
    slot_free(ready) & bank.credits > 0
  ==>
  var operation : operation_t;
  begin
    undefine operation;
    operation.kind  := EVENT;
    operation.entry := e;
    operation.live  := live;
    issue(operation, ready);
  end;
end;

ruleset e : index_t; live : boolean; ready : boolean do
  rule "dispatch replay"
    slot_free(ready) & bank.credits > 0
  ==>
  var operation : operation_t;
  begin
    undefine operation;
    operation.kind  := REPLAY;
    operation.entry := e;
    operation.live  := live;
    issue(operation, ready);
  end;
end;

-- live matters only to a write that can clear the mask
ruleset e : index_t; write : write_t; mask : boolean;
        live : boolean; inject : boolean; ready : boolean do
  rule "dispatch table write"
    slot_free(ready)
    & (write = DATA_FULL | (!mask & !live))
    & (!inject | injections_left > 0)
  ==>
  var operation : operation_t;
  begin
    undefine operation;
    operation.kind   := TWRITE;
    operation.entry  := e;
    operation.write  := write;
    operation.mask   := mask;
    operation.live   := live;
    operation.inject := inject;
    if inject then
      injections_left := injections_left - 1;
    end;
    issue(operation, ready);
  end;
end;

ruleset e : index_t; qword : value_t; ready : boolean do
  rule "dispatch table read"
    slot_free(ready)
  ==>
  var operation : operation_t;
  begin
    undefine operation;
    operation.kind  := TREAD;
    operation.entry := e;
    operation.qword := qword;
    issue(operation, ready);
  end;
end;

ruleset ready : boolean do
  rule "dispatch PBA read"
    slot_free(ready)
  ==>
  var operation : operation_t;
  begin
    undefine operation;
    operation.kind := PBA;
    issue(operation, ready);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "credits conserved"
  bank.credits + bank.credit_return + credited_in_flight(bank) = CREDITS;

invariant "spare slots"
  spare_in_use(bank) <= SPARE;

invariant "tables equal one-at-a-time execution when idle"
  pipeline_empty(bank)
  -> forall i : index_t do
       same_entry(bank.sram[i], bank.reference[i])
       & bank.pba[i] = bank.reference_pending[i]
     end;

invariant "bank drains when the front end stops"
  drains_when_idle(bank);
