-- Transaction tracker pipeline model

const
  QUEUE_SIZE: 4;
  MARK_DELAY: 4;
  PACKET_SPACING: 4;

type
  Layout: enum {SEPARATE_BANKS, SHARED_ROW};
  StateId: enum {STATE_A, STATE_B};
  Bank: 0..1;
  Half: 0..1;
  Value: 0..1;
  Phase: 0..3;
  Wait: 0..MARK_DELAY;
  Spacing: 0..PACKET_SPACING;
  QueueIndex: 0..QUEUE_SIZE - 1;
  QueueCount: 0..QUEUE_SIZE;
  Operation: enum {OPERATION_NONE, OPERATION_READ, OPERATION_WRITE};
  Action: enum {ACTION_NONE, ACTION_START_OPENS, ACTION_START_CONTINUES,
                ACTION_END_CLOSES, ACTION_END_KEEPS, ACTION_TIMEOUT,
                ACTION_LINE_EVENT};

  Close: record
    has_state: boolean;
    id: StateId;
    wait: Wait;
  end;

  BankInput: record
    operation: Operation;
    half: Half;
    value: Value;
  end;

var
  layout: Layout;
  phase: Phase;

  since_start: Spacing;
  in_packet: boolean;
  open: boolean;
  open_has_state: boolean;
  open_id: StateId;
  mark_wait: Wait;

  queue: array [QueueIndex] of Close;
  queued: QueueCount;

  busy: boolean;
  current: Close;
  pending_write: boolean;
  pending_id: StateId;
  input: array [Bank] of BankInput;
  sram: array [Bank] of array [Half] of Value;
  read_register: array [Half] of Value;

  expected: array [StateId] of Value;

-- State placement

function bank_of(id: StateId): Bank;
begin
  if layout = SEPARATE_BANKS & id = STATE_B then
    return 1;
  end;
  return 0;
end;

function half_of(id: StateId): Half;
begin
  if layout = SHARED_ROW & id = STATE_B then
    return 1;
  end;
  return 0;
end;

-- Close-event queue

procedure enqueue(has_state: boolean; id: StateId; wait: Wait);
begin
  if queued = QUEUE_SIZE then
    error "close-event queue overflows";
  end;
  queue[queued].has_state := has_state;
  if has_state then
    queue[queued].id := id;
  end;
  queue[queued].wait := wait;
  queued := queued + 1;
end;

procedure close_open(wait: Wait);
begin
  if open_has_state then
    enqueue(true, open_id, wait);
  else
    enqueue(false, STATE_A, wait);
  end;
  open := false;
  undefine open_has_state;
  undefine open_id;
end;

procedure dequeue();
begin
  current := queue[0];
  for i: QueueIndex do
    if i < QUEUE_SIZE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_SIZE - 1];
  queued := queued - 1;
end;

-- Banks

-- Bank inputs are registered at the pins, so a bank performs a request in
-- the cycle after the pipeline issues it.
procedure bank_cycle();
begin
  for b: Bank do
    switch input[b].operation
    case OPERATION_READ:
      read_register := sram[b];
    case OPERATION_WRITE:
      sram[b][input[b].half] := input[b].value;
    case OPERATION_NONE:
    end;
    input[b].operation := OPERATION_NONE;
    undefine input[b].half;
    undefine input[b].value;
  end;
end;

procedure issue(b: Bank; operation: Operation);
begin
  assert input[b].operation = OPERATION_NONE "read and write in one cycle of a bank";
  input[b].operation := operation;
end;

-- Slot schedule

procedure read_slot();
var b: Bank;
begin
  if queued = 0 then
    return;
  end;
  if queue[0].wait > 0 then
    return;
  end;
  dequeue();
  busy := true;
  if !current.has_state then
    return;
  end;

  -- The previous slot's write reaches the bank in this cycle, one cycle ahead of this read
  if pending_write then
    cover "read follows a write to the same state" pending_id = current.id;
  end;

  b := bank_of(current.id);
  issue(b, OPERATION_READ);
end;

procedure modify_and_write_slot();
var value: Value;
var b: Bank;
begin
  if !busy then
    return;
  end;
  busy := false;
  if !current.has_state then
    undefine current;
    return;
  end;

  value := read_register[half_of(current.id)];
  assert value = expected[current.id] "close misses the previous update";

  value := 1 - value;
  expected[current.id] := value;
  b := bank_of(current.id);
  issue(b, OPERATION_WRITE);
  input[b].half := half_of(current.id);
  input[b].value := value;
  pending_write := true;
  pending_id := current.id;
  undefine current;
  undefine read_register;
end;

procedure pipeline_cycle();
begin
  switch phase
  case 0:
    read_slot();
    pending_write := false;
    undefine pending_id;
  case 3:
    modify_and_write_slot();
  else
  end;
end;

-- Packet source

function action_allowed(action: Action): boolean;
begin
  switch action
  case ACTION_NONE:
    return true;
  case ACTION_START_OPENS:
    return !in_packet & since_start = PACKET_SPACING;
  case ACTION_START_CONTINUES:
    return !in_packet & open & since_start = PACKET_SPACING;
  case ACTION_END_CLOSES, ACTION_END_KEEPS:
    return in_packet & since_start > 0;
  case ACTION_TIMEOUT:
    return !in_packet & open & queued = 0 & !busy & mark_wait = 0;
  case ACTION_LINE_EVENT:
    return !in_packet & since_start = PACKET_SPACING;
  end;
  return false;
end;

procedure packet_source(action: Action; has_state: boolean; id: StateId);
begin
  switch action
  case ACTION_START_OPENS:
    if open then
      close_open(mark_wait);
    end;
    open := true;
    open_has_state := has_state;
    if has_state then
      open_id := id;
    end;
    in_packet := true;
    since_start := 0;
  case ACTION_START_CONTINUES:
    in_packet := true;
    since_start := 0;
  case ACTION_END_CLOSES:
    in_packet := false;
    mark_wait := 0;
    close_open(MARK_DELAY);
  case ACTION_END_KEEPS:
    in_packet := false;
    mark_wait := MARK_DELAY;
  case ACTION_TIMEOUT:
    close_open(0);
  case ACTION_LINE_EVENT:
    if open then
      close_open(mark_wait);
    end;
    enqueue(false, STATE_A, 0);
    since_start := 0;
  case ACTION_NONE:
  end;
end;

procedure count_cycle();
begin
  for i: QueueIndex do
    if i < queued then
      if queue[i].wait > 0 then
        queue[i].wait := queue[i].wait - 1;
      end;
    end;
  end;
  if mark_wait > 0 then
    mark_wait := mark_wait - 1;
  end;
  if since_start < PACKET_SPACING then
    since_start := since_start + 1;
  end;
  phase := (phase + 1) % 4;
end;

-- One core cycle

ruleset action: Action do
  ruleset has_state: boolean do
    ruleset id: StateId do
      rule "core cycle"
        action_allowed(action)
        & (action = ACTION_START_OPENS | (has_state & id = STATE_A))
      ==>
      begin
        bank_cycle();
        pipeline_cycle();
        packet_source(action, has_state, id);
        count_cycle();
      end;
    end;
  end;
end;

-- Reset

ruleset placement: Layout do
  startstate "reset"
  begin
    layout := placement;
    phase := 0;
    since_start := PACKET_SPACING;
    in_packet := false;
    open := false;
    undefine open_has_state;
    undefine open_id;
    mark_wait := 0;
    undefine queue;
    queued := 0;
    busy := false;
    undefine current;
    pending_write := false;
    undefine pending_id;
    for b: Bank do
      input[b].operation := OPERATION_NONE;
      undefine input[b].half;
      undefine input[b].value;
      for h: Half do
        sram[b][h] := 0;
      end;
    end;
    undefine read_register;
    for s: StateId do
      expected[s] := 0;
    end;
  end;
end;

-- Properties

cover "queue holds three closes" queued = 3;

liveness "close queue drains"
  queued = 0 & !busy;
