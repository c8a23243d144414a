-- Register protocol replay rules

const
  -- Sequence and session numbers stand for 32-bit serial numbers.
  SEQ_SIZE: 8;
  SESSION_SIZE: 8;
  HALF: 4;

  NET_SIZE: 3;
  WRITE_LIMIT: 2;
  RESTART_LIMIT: 1;
  ID_LIMIT: 7;

  -- RULES 0 is the draft (an open is accepted at any time), 1 keeps an
  -- open of the current session under the sequence rules, 2 also
  -- refuses an open whose session is not newer than the current one.
  RULES: 2;

  -- FAULT 1 executes stale requests, 2 executes duplicates again,
  -- 3 lets a restarted host reuse its last session number.
  FAULT: 0;

type
  seq_t: 0..SEQ_SIZE-1;
  session_t: 0..SESSION_SIZE-1;
  id_t: 0..ID_LIMIT;
  slot_t: scalarset(NET_SIZE);
  opcode_t: enum { OPEN, WRITE };
  status_t: enum { OK, STALE, SESSION };
  kind_t: enum { REQUEST, RESPONSE };
  phase_t: enum { DOWN, OPENING, IDLE, WAITING };

  -- The id is a ghost that names the request a message belongs to.
  message_t: record
    kind: kind_t;
    opcode: opcode_t;
    session: session_t;
    seq: seq_t;
    id: id_t;
    status: status_t;
    info: session_t;
  end;

var
  net: array [slot_t] of message_t;

  -- station
  open: boolean;
  current: session_t;
  last: seq_t;
  cached_opcode: opcode_t;
  cached_id: id_t;

  -- host
  phase: phase_t;
  session: session_t;
  seq: seq_t;
  opcode: opcode_t;
  id: id_t;
  restarts: 0..RESTART_LIMIT;
  writes: 0..WRITE_LIMIT;

  -- ghosts
  next_id: id_t;
  used: array [session_t] of boolean;
  last_write: id_t;
  current_hint: session_t;

-- serial number arithmetic
function distance(a: 0..SEQ_SIZE-1; b: 0..SEQ_SIZE-1): 0..SEQ_SIZE-1;
begin
  return (a + SEQ_SIZE - b) % SEQ_SIZE;
end;

function newer(a: 0..SEQ_SIZE-1; b: 0..SEQ_SIZE-1): boolean;
begin
  return distance(a, b) > 0 & distance(a, b) < HALF;
end;

function in_flight(): 0..NET_SIZE;
var count: 0..NET_SIZE;
begin
  count := 0;
  for s: slot_t do
    if !isundefined(net[s].kind) then count := count + 1; endif;
  endfor;
  return count;
end;

-- Check that a set of numbers fits in less than half the number space.
-- This stands for a message lifetime far below 2^31 requests or opens.
function seq_window_ok(candidate: seq_t): boolean;
var fits: boolean;
begin
  for base: seq_t do
    fits := distance(candidate, base) < HALF;
    if open then
      fits := fits & distance(last, base) < HALF;
    endif;
    for s: slot_t do
      if !isundefined(net[s].kind) & net[s].session = session then
        fits := fits & distance(net[s].seq, base) < HALF;
      endif;
    endfor;
    if fits then return true; endif;
  endfor;
  return false;
end;

function session_window_ok(candidate: session_t): boolean;
var fits: boolean;
begin
  for base: session_t do
    fits := distance(candidate, base) < HALF;
    if open then
      fits := fits & distance(current, base) < HALF;
    endif;
    for s: slot_t do
      if !isundefined(net[s].kind) then
        fits := fits & distance(net[s].session, base) < HALF;
      endif;
    endfor;
    if fits then return true; endif;
  endfor;
  return false;
end;

procedure send(m: message_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & isundefined(net[s].kind) then
      net[s] := m;
      placed := true;
    endif;
  endfor;
end;

procedure send_request();
var m: message_t;
begin
  undefine m;
  m.kind := REQUEST;
  m.opcode := opcode;
  m.session := session;
  m.seq := seq;
  m.id := id;
  send(m);
end;

procedure respond(request: message_t; status: status_t);
var m: message_t;
begin
  m := request;
  m.kind := RESPONSE;
  m.status := status;
  if status = SESSION & open then
    m.info := current;
  else
    undefine m.info;
  endif;
  send(m);
end;

procedure start_open(new_session: session_t; new_seq: seq_t);
begin
  phase := OPENING;
  session := new_session;
  seq := new_seq;
  opcode := OPEN;
  id := next_id;
  next_id := next_id + 1;
  used[new_session] := true;
end;

-- Execute a request and cache its response.
procedure execute(request: message_t);
begin
  -- Write ids rise in issue order, so this also catches a second execution.
  if request.opcode = WRITE then
    assert request.id != last_write "write executed twice";
    assert request.id > last_write "writes out of order";
    last_write := request.id;
  endif;
  last := request.seq;
  cached_opcode := request.opcode;
  cached_id := request.id;
  respond(request, OK);
end;

procedure answer_from_cache(request: message_t);
var m: message_t;
begin
  m := request;
  m.kind := RESPONSE;
  m.opcode := cached_opcode;
  m.id := cached_id;
  m.status := OK;
  undefine m.info;
  send(m);
end;

-- Station receive path
procedure station(request: message_t);
begin
  if request.opcode = OPEN & (RULES = 0 | !open |
      (RULES = 1 & request.session != current) |
      (RULES = 2 & newer(request.session, current))) then
    open := true;
    current := request.session;
    execute(request);

  elsif !open | request.session != current then
    respond(request, SESSION);

  elsif request.seq = last & FAULT != 2 then
    answer_from_cache(request);

  elsif request.opcode = OPEN then
    respond(request, SESSION);

  elsif newer(request.seq, last) | FAULT = 1 then
    execute(request);

  else
    respond(request, STALE);
  endif;
end;

-- Host receive path
procedure host(response: message_t);
begin
  if (phase = OPENING | phase = WAITING) & response.session = session &
      response.seq = seq & response.opcode = opcode then
    switch response.status
    case OK:
      assert response.id = id "host took the response to another request";
      phase := IDLE;
      undefine id;
    case STALE:
      error "outstanding request refused as stale";
    case SESSION:
      -- Leave the reopen to the rules below with the reported session.
      phase := DOWN;
      if isundefined(response.info) then
        undefine current_hint;
      else
        current_hint := response.info;
      endif;
      undefine id;
      undefine opcode;
      undefine seq;
    endswitch;
  endif;
end;

startstate "power up"
begin
  undefine net;
  open := false;
  undefine current;
  undefine last;
  undefine cached_opcode;
  undefine cached_id;
  phase := DOWN;
  undefine session;
  undefine seq;
  undefine opcode;
  undefine id;
  restarts := 0;
  writes := 0;
  next_id := 1;
  for s: session_t do used[s] := false; endfor;
  last_write := 0;
  undefine current_hint;
end;

-- Host opens a session from any sequence number. A first open and an
-- open after a session refusal use this rule, and a restart uses the
-- one below.
ruleset new_session: session_t; new_seq: seq_t do
  rule "open session"
    phase = DOWN & next_id < ID_LIMIT & !used[new_session] &
    (next_id > 1 | (new_session = 0 & new_seq = 0)) &
    (RULES != 2 | isundefined(current_hint) | newer(new_session, current_hint)) &
    session_window_ok(new_session)
  ==>
  begin
    start_open(new_session, new_seq);
    undefine current_hint;
  end;

  rule "host restart"
    phase != DOWN & restarts < RESTART_LIMIT & next_id < ID_LIMIT &
    (!used[new_session] | (FAULT = 3 & new_session = session)) &
    session_window_ok(new_session)
  ==>
  begin
    restarts := restarts + 1;
    undefine current_hint;
    start_open(new_session, new_seq);
  end;
end;

rule "issue write"
  phase = IDLE & writes < WRITE_LIMIT & next_id < ID_LIMIT &
  seq_window_ok((seq + 1) % SEQ_SIZE)
==>
begin
  phase := WAITING;
  seq := (seq + 1) % SEQ_SIZE;
  opcode := WRITE;
  id := next_id;
  next_id := next_id + 1;
  writes := writes + 1;
  send_request();
end;

rule "send or retry"
  (phase = OPENING | phase = WAITING) & in_flight() < NET_SIZE
==>
begin
  send_request();
end;

-- Network
ruleset s: slot_t do
  rule "deliver"
    !isundefined(net[s].kind)
  ==>
  var m: message_t;
  begin
    m := net[s];
    undefine net[s];
    if m.kind = REQUEST then
      station(m);
    else
      host(m);
    endif;
  end;

  rule "lose"
    !isundefined(net[s].kind)
  ==>
  begin
    undefine net[s];
  end;

  rule "duplicate"
    !isundefined(net[s].kind) & in_flight() < NET_SIZE
  ==>
  begin
    send(net[s]);
  end;
end;

-- A host that retries can always complete its current request.
liveness "host makes progress"
  phase = IDLE;
