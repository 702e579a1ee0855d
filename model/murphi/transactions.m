-- Transaction tracker message model

const
  BUFFER_RECORDS: 4;
  COUNT_TOP: 3;

type
  Direction: enum {DIRECTION_IN, DIRECTION_OUT};
  Endpoint: enum {DIRECT, HUB};
  Pid: enum {PID_OUT, PID_IN, PID_SETUP, PID_PING, PID_SOF, PID_SPLIT,
             PID_DATA, PID_MDATA, PID_ACK, PID_NAK, PID_STALL, PID_NYET,
             PID_ERR, PID_BAD};
  Token: enum {TOKEN_NONE, TOKEN_OUT, TOKEN_IN, TOKEN_SETUP, TOKEN_PING,
               TOKEN_SOF};
  Split: enum {SPLIT_NONE, SPLIT_START, SPLIT_COMPLETE};
  Handshake: enum {HANDSHAKE_NONE, HANDSHAKE_ACK, HANDSHAKE_NAK,
                   HANDSHAKE_STALL, HANDSHAKE_NYET, HANDSHAKE_ERR};
  Data: enum {DATA_NONE, DATA_LAST, DATA_MORE};
  Phase: enum {AT_SPLIT, AT_TOKEN, AT_DATA, AT_CLOSED};
  Form: enum {FORM_SOF, FORM_NOISE,
              FORM_IN_DATA, FORM_IN_REFUSED, FORM_IN_START, FORM_IN_COMPLETE,
              FORM_OUT_DATA, FORM_SETUP, FORM_PING, FORM_OUT_START,
              FORM_OUT_COMPLETE};
  Mode: enum {CAPTURING, SWEEPING, DISABLED};
  Count: 0..COUNT_TOP;
  Fill: 0..BUFFER_RECORDS;
  Step: 0..4;
  SweepRow: 0..2;

  EndpointState: record
    nak_count: Count;
    nak_run: boolean;
    split_folded: boolean;
    split_seen: boolean;
  end;

  Transaction: record
    phase: Phase;
    token: Token;
    split: Split;
    handshake: Handshake;
    data: Data;
    has_endpoint: boolean;
    endpoint: Endpoint;
    marked: boolean;
    failed: boolean;
    stored: Fill;
    flagged: boolean;
    hub_ready: boolean;
  end;

  Packet: record
    pid: Pid;
    endpoint: Endpoint;
    complete: boolean;
    step: Step;
    seen: boolean;
  end;

var
  direction: Direction;
  mode: Mode;
  sweep_row: SweepRow;

  open: boolean;
  transaction: Transaction;
  state: array [Endpoint] of EndpointState;
  sof_run: boolean;
  sof_count: Count;

  committed: Fill;
  uncommitted: Fill;
  lost_since_commit: boolean;
  loss_pending: boolean;

  scripted: boolean;
  form: Form;
  step: Step;
  in_packet: boolean;
  packet: Packet;
  clean: boolean;
  hub_holds_start: boolean;

  unreported_naks: array [Endpoint] of Count;
  unreported_sofs: Count;
  unreported_split: array [Endpoint] of boolean;

-- Bus transactions

function form_length(kind: Form): Step;
begin
  switch kind
  case FORM_SOF, FORM_NOISE: return 1;
  case FORM_IN_REFUSED, FORM_PING: return 2;
  case FORM_OUT_START: return 4;
  else return 3;
  end;
end;

function form_endpoint(kind: Form): Endpoint;
begin
  switch kind
  case FORM_IN_START, FORM_IN_COMPLETE, FORM_OUT_START, FORM_OUT_COMPLETE:
    return HUB;
  else
    return DIRECT;
  end;
end;

function form_allowed(kind: Form): boolean;
begin
  switch kind
  case FORM_SOF, FORM_NOISE:
    return true;
  case FORM_IN_DATA, FORM_IN_REFUSED:
    return direction = DIRECTION_IN;
  case FORM_OUT_DATA, FORM_SETUP, FORM_PING:
    return direction = DIRECTION_OUT;
  case FORM_IN_START:
    return direction = DIRECTION_IN & !hub_holds_start;
  case FORM_OUT_START:
    return direction = DIRECTION_OUT & !hub_holds_start;
  case FORM_IN_COMPLETE:
    return direction = DIRECTION_IN & hub_holds_start;
  case FORM_OUT_COMPLETE:
    return direction = DIRECTION_OUT & hub_holds_start;
  end;
  return false;
end;

function is_data(pid: Pid): boolean;
begin
  return pid = PID_DATA | pid = PID_MDATA;
end;

function is_handshake(pid: Pid): boolean;
begin
  return pid = PID_ACK | pid = PID_NAK | pid = PID_STALL | pid = PID_NYET
         | pid = PID_ERR;
end;

function step_allows(kind: Form; position: Step; pid: Pid): boolean;
begin
  switch kind
  case FORM_SOF:
    return pid = PID_SOF;
  case FORM_NOISE:
    return pid = PID_BAD;
  case FORM_IN_DATA:
    switch position
    case 0: return pid = PID_IN;
    case 1: return pid = PID_DATA;
    else return pid = PID_ACK;
    end;
  case FORM_IN_REFUSED:
    if position = 0 then return pid = PID_IN; end;
    return pid = PID_NAK | pid = PID_STALL;
  case FORM_IN_START:
    switch position
    case 0: return pid = PID_SPLIT;
    case 1: return pid = PID_IN;
    else return pid = PID_ACK | pid = PID_NAK;
    end;
  case FORM_IN_COMPLETE:
    switch position
    case 0: return pid = PID_SPLIT;
    case 1: return pid = PID_IN;
    else return is_data(pid) | pid = PID_NAK | pid = PID_STALL
                | pid = PID_NYET | pid = PID_ERR;
    end;
  case FORM_OUT_DATA:
    switch position
    case 0: return pid = PID_OUT;
    case 1: return pid = PID_DATA;
    else return pid = PID_ACK | pid = PID_NAK | pid = PID_STALL
                | pid = PID_NYET;
    end;
  case FORM_SETUP:
    switch position
    case 0: return pid = PID_SETUP;
    case 1: return pid = PID_DATA;
    else return pid = PID_ACK;
    end;
  case FORM_PING:
    if position = 0 then return pid = PID_PING; end;
    return pid = PID_ACK | pid = PID_NAK | pid = PID_STALL;
  case FORM_OUT_START:
    switch position
    case 0: return pid = PID_SPLIT;
    case 1: return pid = PID_OUT;
    case 2: return pid = PID_DATA;
    else return pid = PID_ACK | pid = PID_NAK;
    end;
  case FORM_OUT_COMPLETE:
    switch position
    case 0: return pid = PID_SPLIT;
    case 1: return pid = PID_OUT;
    else return is_handshake(pid);
    end;
  end;
  return false;
end;

-- Capture buffer

function room(): boolean;
begin
  return committed + uncommitted < BUFFER_RECORDS;
end;

-- Store a record that is committed on its own
procedure store_committed(var stored: boolean);
begin
  if room() then
    committed := committed + 1;
    loss_pending := false;
    stored := true;
  else
    lost_since_commit := true;
    loss_pending := true;
    stored := false;
  end;
end;

procedure store_packet_record();
begin
  if room() then
    uncommitted := uncommitted + 1;
    transaction.stored := transaction.stored + 1;
    if loss_pending then
      transaction.flagged := true;
    end;
    loss_pending := false;
  else
    lost_since_commit := true;
    loss_pending := true;
  end;
end;

-- Counts

procedure report_naks(endpoint: Endpoint);
begin
  unreported_naks[endpoint] := unreported_naks[endpoint]
                               - state[endpoint].nak_count;
  state[endpoint].nak_count := 0;
  state[endpoint].split_folded := false;
  unreported_split[endpoint] := false;
end;

procedure report_sofs();
begin
  unreported_sofs := unreported_sofs - sof_count;
  sof_count := 0;
end;

-- The count record of a saturated count goes into the room that the fold
-- has just freed, ahead of any staged record. Running out of room here
-- would need the retry at the next fold, so it is flagged as an error.
procedure saturate_naks(endpoint: Endpoint);
var stored: boolean;
begin
  store_committed(stored);
  if !stored then
    error "no room for the count record at saturation";
  end;
  cover "NAK count saturates" true;
  report_naks(endpoint);
end;

procedure saturate_sofs();
var stored: boolean;
begin
  store_committed(stored);
  if !stored then
    error "no room for the SOF count record at saturation";
  end;
  cover "SOF count saturates" true;
  report_sofs();
end;

-- Decision

function fold_rule(): boolean;
var endpoint: Endpoint;
begin
  if transaction.token = TOKEN_SOF then
    return sof_run;
  end;
  if !transaction.has_endpoint then
    return false;
  end;
  endpoint := transaction.endpoint;
  if !state[endpoint].nak_run then
    return false;
  end;
  return transaction.handshake = HANDSHAKE_NAK
         | (transaction.split = SPLIT_START & transaction.token = TOKEN_IN);
end;

-- The host retries a complete-split that gets no answer, NYET, MDATA or a
-- damaged packet, so only a final answer clears the start-split flag.
function split_finished(): boolean;
begin
  if transaction.failed then
    return false;
  end;
  switch transaction.handshake
  case HANDSHAKE_ACK, HANDSHAKE_NAK, HANDSHAKE_STALL, HANDSHAKE_ERR:
    return true;
  case HANDSHAKE_NONE:
    return transaction.data = DATA_LAST;
  else
    return false;
  end;
end;

procedure update_split_flags(endpoint: Endpoint);
begin
  if transaction.split = SPLIT_START then
    state[endpoint].split_seen := true;
  end;
  if transaction.split = SPLIT_COMPLETE & split_finished() then
    state[endpoint].split_seen := false;
  end;
end;

procedure fold_transaction();
var endpoint: Endpoint;
begin
  assert !transaction.marked "fold erases a trigger mark";
  assert !transaction.flagged "fold erases the loss flag";
  assert !transaction.failed "fold erases a packet with an error";
  assert !lost_since_commit "fold after a lost record";
  assert uncommitted = transaction.stored "fold reaches beyond its transaction";

  -- Return the write pointer to the first record
  uncommitted := 0;

  -- Count a folded SOF
  if transaction.token = TOKEN_SOF then
    sof_count := sof_count + 1;
    unreported_sofs := unreported_sofs + 1;
    if sof_count = COUNT_TOP then
      saturate_sofs();
    end;
    return;
  end;

  -- Flag a folded start-split IN; a start-split OUT folds only as a NAK and sets no flag
  endpoint := transaction.endpoint;
  if transaction.split = SPLIT_START & transaction.token = TOKEN_IN then
    cover "start-split folded" true;
    state[endpoint].split_folded := true;
    unreported_split[endpoint] := true;
  end;
  cover "start-split OUT folded as a NAK" transaction.split = SPLIT_START
    & transaction.token = TOKEN_OUT;
  cover "complete-split folded" transaction.split = SPLIT_COMPLETE;
  update_split_flags(endpoint);

  -- Count a folded NAK
  if transaction.handshake = HANDSHAKE_NAK then
    state[endpoint].nak_count := state[endpoint].nak_count + 1;
    unreported_naks[endpoint] := unreported_naks[endpoint] + 1;
    if state[endpoint].nak_count = COUNT_TOP then
      saturate_naks(endpoint);
    end;
  end;
end;

procedure commit_transaction();
var endpoint: Endpoint;
begin
  assert uncommitted = transaction.stored "commit reaches beyond its transaction";

  -- Write the transaction record with the counts it carries
  if room() then
    uncommitted := uncommitted + 1;
    loss_pending := false;
    if transaction.has_endpoint then
      report_naks(transaction.endpoint);
    end;
    report_sofs();
  else
    cover "counts stay pending" transaction.has_endpoint
      & state[transaction.endpoint].nak_count > 0;
    lost_since_commit := true;
    loss_pending := true;
  end;
  cover "loss flag committed" transaction.flagged;

  -- Move the commit pointer
  committed := committed + uncommitted;
  uncommitted := 0;
  lost_since_commit := false;

  -- Update the runs and the split flags
  sof_run := transaction.token = TOKEN_SOF;
  if transaction.has_endpoint then
    endpoint := transaction.endpoint;
    state[endpoint].nak_run := transaction.handshake = HANDSHAKE_NAK;
    if transaction.split = SPLIT_COMPLETE & clean & transaction.hub_ready
       & !state[endpoint].split_seen then
      error "complete-split reported without a start-split";
    end;
    cover "complete-split retried" transaction.split = SPLIT_COMPLETE
      & !split_finished();
    update_split_flags(endpoint);
  end;
end;

procedure decide(force_commit: boolean);
begin
  assert open "transaction decided twice";
  if !force_commit & !transaction.marked & !lost_since_commit
     & !transaction.flagged & !transaction.failed & fold_rule() then
    fold_transaction();
  else
    commit_transaction();
  end;
  open := false;
  undefine transaction;
end;

-- Continuation table

function continues(pid: Pid): boolean;
begin
  switch transaction.phase
  case AT_SPLIT:
    return pid = PID_IN | pid = PID_OUT | pid = PID_SETUP;
  case AT_TOKEN:
    switch transaction.token
    case TOKEN_OUT, TOKEN_SETUP:
      if transaction.split = SPLIT_COMPLETE then
        return is_handshake(pid);
      end;
      return is_data(pid);
    case TOKEN_IN:
      if transaction.split = SPLIT_COMPLETE & pid = PID_NYET then
        return true;
      end;
      if transaction.split = SPLIT_START & pid = PID_ACK then
        return true;
      end;
      return is_data(pid) | pid = PID_NAK | pid = PID_STALL | pid = PID_ERR;
    case TOKEN_PING:
      return is_handshake(pid);
    else
      error "token phase without a token";
    end;
  case AT_DATA:
    return is_handshake(pid);
  case AT_CLOSED:
    error "packet starts while the transaction waits for its decision";
  end;
  return false;
end;

function token_of(pid: Pid): Token;
begin
  switch pid
  case PID_OUT: return TOKEN_OUT;
  case PID_IN: return TOKEN_IN;
  case PID_SETUP: return TOKEN_SETUP;
  case PID_PING: return TOKEN_PING;
  case PID_SOF: return TOKEN_SOF;
  else return TOKEN_NONE;
  end;
end;

function handshake_of(pid: Pid): Handshake;
begin
  switch pid
  case PID_ACK: return HANDSHAKE_ACK;
  case PID_NAK: return HANDSHAKE_NAK;
  case PID_STALL: return HANDSHAKE_STALL;
  case PID_NYET: return HANDSHAKE_NYET;
  case PID_ERR: return HANDSHAKE_ERR;
  else return HANDSHAKE_NONE;
  end;
end;

procedure join_transaction();
begin
  if packet.step = 0 then
    error "transaction joins the first packet of another bus transaction";
  end;
  switch transaction.phase
  case AT_SPLIT:
    transaction.token := token_of(packet.pid);
    transaction.has_endpoint := true;
    transaction.endpoint := packet.endpoint;
    transaction.phase := AT_TOKEN;
  else
    if is_data(packet.pid) then
      transaction.phase := AT_DATA;
      transaction.data := packet.pid = PID_MDATA ? DATA_MORE : DATA_LAST;
    else
      transaction.handshake := handshake_of(packet.pid);
      transaction.phase := AT_CLOSED;
    end;
  end;
end;

procedure open_transaction();
begin
  if clean & packet.step > 0 then
    error "bus transaction split into two transactions";
  end;
  open := true;
  transaction.token := token_of(packet.pid);
  transaction.split := SPLIT_NONE;
  transaction.handshake := handshake_of(packet.pid);
  transaction.data := DATA_NONE;
  transaction.has_endpoint := false;
  transaction.marked := false;
  transaction.failed := false;
  transaction.stored := 0;
  transaction.flagged := false;
  transaction.hub_ready := false;
  switch packet.pid
  case PID_SPLIT:
    if packet.complete then
      transaction.split := SPLIT_COMPLETE;
    else
      transaction.split := SPLIT_START;
    end;
    transaction.hub_ready := hub_holds_start;
    transaction.phase := AT_SPLIT;
  case PID_OUT, PID_IN, PID_SETUP, PID_PING:
    transaction.has_endpoint := true;
    transaction.endpoint := packet.endpoint;
    transaction.phase := AT_TOKEN;
  else
    transaction.phase := AT_CLOSED;
  end;
end;

-- Tracker events

procedure packet_start();
begin
  if open then
    if continues(packet.pid) then
      join_transaction();
      return;
    end;
    decide(false);
  end;
  open_transaction();
end;

procedure packet_end(failed: boolean; marked: boolean);
begin
  store_packet_record();
  if marked then
    transaction.marked := true;
  end;
  if failed then
    transaction.failed := true;
  end;
  if failed | transaction.phase = AT_CLOSED then
    decide(false);
  end;
end;

-- Bus

procedure finish_script();
begin
  scripted := false;
  undefine form;
  undefine step;
end;

procedure send_pid(pid: Pid);
begin
  in_packet := true;
  packet.pid := pid;
  packet.step := step;
  packet.complete := form = FORM_IN_COMPLETE | form = FORM_OUT_COMPLETE;
  if form = FORM_SOF | form = FORM_NOISE then
    undefine packet.endpoint;
  else
    packet.endpoint := form_endpoint(form);
  end;
  packet.seen := mode = CAPTURING;
  if packet.seen then
    packet_start();
  end;
end;

ruleset kind: Form do
  rule "bus transaction begins"
    !scripted & !in_packet & form_allowed(kind)
  ==>
  var first: Pid;
  begin
    scripted := true;
    form := kind;
    step := 0;
    for pid: Pid do
      if step_allows(kind, 0, pid) then
        first := pid;
      end;
    end;
    send_pid(first);
  end;
end;

ruleset pid: Pid do
  rule "next packet"
    scripted & !in_packet & step < form_length(form)
    & step_allows(form, step, pid)
  ==>
  begin
    send_pid(pid);
  end;
end;

ruleset failed: boolean do
  ruleset marked: boolean do
    rule "packet ends"
      in_packet
    ==>
    begin
      if failed then
        clean := false;
      end;
      if packet.seen then
        packet_end(failed, marked);
      end;

      -- Follow the hub's split state
      if step = form_length(form) - 1 then
        switch form
        case FORM_IN_START, FORM_OUT_START:
          hub_holds_start := packet.pid = PID_ACK;
        case FORM_IN_COMPLETE, FORM_OUT_COMPLETE:
          hub_holds_start := packet.pid = PID_NYET | packet.pid = PID_MDATA;
        else
        end;
      end;

      in_packet := false;
      undefine packet;
      step := step + 1;
      if step = form_length(form) then
        finish_script();
      end;
    end;
  end;
end;

-- The last packet of every form is either a device answer that can be
-- missing or the handshake that isochronous and periodic start-split
-- transactions leave out.
rule "bus transaction ends without its last packet"
  scripted & !in_packet & form_length(form) > 1
  & step = form_length(form) - 1
==>
begin
  if form = FORM_IN_START | form = FORM_OUT_START then
    hub_holds_start := true;
  end;
  finish_script();
end;

rule "turnaround timeout"
  !scripted & !in_packet & open
==>
begin
  decide(false);
end;

rule "line event"
  !scripted & !in_packet & mode = CAPTURING
==>
var stored: boolean;
begin
  if open then
    decide(false);
  end;
  store_committed(stored);
  sof_run := false;
  hub_holds_start := false;
end;

-- Consumer

rule "record delivered"
  committed > 0
==>
begin
  committed := committed - 1;
end;

-- Disable and sweep

function sweep_endpoint(): Endpoint;
begin
  return sweep_row = 0 ? DIRECT : HUB;
end;

function sweep_needs_record(): boolean;
begin
  if sweep_row = 2 then
    return sof_count > 0;
  end;
  return state[sweep_endpoint()].nak_count > 0
         | state[sweep_endpoint()].split_folded;
end;

rule "channel disabled"
  mode = CAPTURING
==>
begin
  if in_packet & packet.seen then
    store_packet_record();
    transaction.failed := true;
    packet.seen := false;
  end;
  if open then
    decide(true);
  end;
  clean := false;
  mode := SWEEPING;
  sweep_row := 0;
end;

rule "sweep step"
  mode = SWEEPING & (!sweep_needs_record() | room())
==>
var stored: boolean;
begin
  -- Write the count record of this row
  if sweep_needs_record() then
    cover "sweep writes a count record" sweep_row != 2;
    cover "sweep writes a start-split flag alone" sweep_row != 2
      & state[sweep_endpoint()].nak_count = 0;
    store_committed(stored);
    if sweep_row = 2 then
      report_sofs();
    else
      report_naks(sweep_endpoint());
    end;
  end;

  -- Clear the row and step on
  if sweep_row = 2 then
    sof_run := false;
    sof_count := 0;
    mode := DISABLED;
    undefine sweep_row;
  else
    assert !unreported_split[sweep_endpoint()] "sweep clears a folded start-split";
    state[sweep_endpoint()].nak_count := 0;
    state[sweep_endpoint()].nak_run := false;
    state[sweep_endpoint()].split_folded := false;
    state[sweep_endpoint()].split_seen := false;
    sweep_row := sweep_row + 1;
  end;
end;

rule "channel enabled"
  mode = DISABLED
==>
begin
  mode := CAPTURING;
end;

-- Reset

ruleset profile: Direction do
  startstate "reset"
  begin
    direction := profile;
    mode := CAPTURING;
    undefine sweep_row;
    open := false;
    undefine transaction;
    for endpoint: Endpoint do
      state[endpoint].nak_count := 0;
      state[endpoint].nak_run := false;
      state[endpoint].split_folded := false;
      state[endpoint].split_seen := false;
      unreported_naks[endpoint] := 0;
      unreported_split[endpoint] := false;
    end;
    sof_run := false;
    sof_count := 0;
    unreported_sofs := 0;
    committed := 0;
    uncommitted := 0;
    lost_since_commit := false;
    loss_pending := false;
    scripted := false;
    undefine form;
    undefine step;
    in_packet := false;
    undefine packet;
    clean := true;
    hub_holds_start := false;
  end;
end;

-- Properties

invariant "one transaction uncommitted"
  open ? uncommitted = transaction.stored : uncommitted = 0;

invariant "NAK counts match the folded NAKs"
  forall endpoint: Endpoint do
    unreported_naks[endpoint] = state[endpoint].nak_count
  end;

invariant "SOF count matches the folded SOFs"
  unreported_sofs = sof_count;

invariant "start-split flag matches the folded start-splits"
  forall endpoint: Endpoint do
    unreported_split[endpoint] = state[endpoint].split_folded
  end;

liveness "committed records are delivered"
  committed = 0;

liveness "open transaction is decided"
  !open;
