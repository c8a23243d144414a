-- Event buffer ownership

const
  BUFFERS: 2;
  EVENTS: 4;
  RESET_LIMIT: 2;

  -- RULES 0 frees a buffer as soon as it has been sent. RULES 1 frees it
  -- only once the core has dropped its full level.
  RULES: 1;

  -- FAULT 1 clears the full levels at a core reset, 2 lets the core
  -- record without the synchronized free level, 3 clears the tags at a
  -- core reset, 4 sends the newest frozen buffer first.
  FAULT: 0;

type
  buffer_t: 0..BUFFERS-1;
  event_t: 0..EVENTS;
  core_state_t: enum { CORE_IDLE, CORE_RECORDING };
  host_state_t: enum { HOST_IDLE, HOST_SENDING, HOST_RELEASE };

var
  -- core domain (full and tag are reset by the host reset only)
  full: array [buffer_t] of boolean;
  tag: array [buffer_t] of event_t;
  free_sync1: array [buffer_t] of boolean;
  free_sync2: array [buffer_t] of boolean;
  core_state: core_state_t;
  record_buffer: buffer_t;
  next_event: 1..EVENTS+1;

  -- host domain
  free: array [buffer_t] of boolean;
  full_sync1: array [buffer_t] of boolean;
  full_sync2: array [buffer_t] of boolean;
  host_state: host_state_t;
  send_buffer: buffer_t;
  send_tag: event_t;
  send_step: 0..1;

  -- ghosts: memory contents (0 is a partly recorded trace), events that
  -- must still be sent, and the last event sent
  data: array [buffer_t] of event_t;
  pending: array [buffer_t] of boolean;
  sent: event_t;
  resets: 0..RESET_LIMIT;

startstate "host reset"
begin
  for b: buffer_t do
    full[b] := false;
    tag[b] := 0;
    free_sync1[b] := true;
    free_sync2[b] := true;
    free[b] := true;
    full_sync1[b] := false;
    full_sync2[b] := false;
    data[b] := 0;
    pending[b] := false;
  endfor;
  core_state := CORE_IDLE;
  undefine record_buffer;
  next_event := 1;
  host_state := HOST_IDLE;
  undefine send_buffer;
  undefine send_tag;
  undefine send_step;
  sent := 0;
  resets := 0;
end;

-- Core clock edge. A trigger may or may not freeze the recording buffer.
ruleset trigger: boolean do
  rule "core clock"
    true
  ==>
  var
    seen_free: array [buffer_t] of boolean;
    chosen: 0..BUFFERS;
  begin
    -- sample the host's free levels
    seen_free := free_sync2;
    free_sync2 := free_sync1;
    free_sync1 := free;

    -- drop full once the host has taken the buffer
    for b: buffer_t do
      if full[b] & !seen_free[b] then
        full[b] := false;
      endif;
    endfor;

    switch core_state
    case CORE_IDLE:
      chosen := BUFFERS;
      for b: buffer_t do
        if chosen = BUFFERS & !full[b] & (seen_free[b] | FAULT = 2) then
          chosen := b;
        endif;
      endfor;
      if chosen != BUFFERS & next_event <= EVENTS then
        assert !(host_state != HOST_IDLE & send_buffer = chosen)
          "buffer written while the host sends it";
        assert !pending[chosen] "event lost";
        core_state := CORE_RECORDING;
        record_buffer := chosen;
        data[chosen] := 0;
      endif;

    case CORE_RECORDING:
      assert !(host_state != HOST_IDLE & send_buffer = record_buffer)
        "buffer written while the host sends it";
      if trigger then
        full[record_buffer] := true;
        tag[record_buffer] := next_event;
        data[record_buffer] := next_event;
        pending[record_buffer] := true;
        next_event := next_event + 1;
        core_state := CORE_IDLE;
        undefine record_buffer;
      endif;
    endswitch;
  end;
end;

-- Host clock edge
rule "host clock"
  true
==>
var
  seen_full: array [buffer_t] of boolean;
  oldest: 0..BUFFERS;
begin
  -- sample the core's full levels
  seen_full := full_sync2;
  full_sync2 := full_sync1;
  full_sync1 := full;

  switch host_state
  case HOST_IDLE:
    -- take the frozen buffer with the oldest tag
    oldest := BUFFERS;
    for b: buffer_t do
      if seen_full[b] & free[b] then
        if oldest = BUFFERS then
          oldest := b;
        elsif (tag[b] < tag[oldest]) = (FAULT != 4) then
          oldest := b;
        endif;
      endif;
    endfor;
    if oldest != BUFFERS then
      free[oldest] := false;
      send_buffer := oldest;
      send_tag := tag[oldest];
      send_step := 0;
      host_state := HOST_SENDING;
    endif;

  case HOST_SENDING:
    if send_step = 0 then
      send_step := 1;
    else
      -- send the event
      assert data[send_buffer] != 0 "partly recorded event sent";
      assert data[send_buffer] = send_tag "tag differs from the data";
      assert send_tag > sent "event sent twice or out of order";
      sent := send_tag;
      pending[send_buffer] := false;
      undefine send_step;
      undefine send_tag;
      host_state := HOST_RELEASE;
    endif;

  case HOST_RELEASE:
    if !seen_full[send_buffer] | RULES = 0 then
      free[send_buffer] := true;
      host_state := HOST_IDLE;
      undefine send_buffer;
    endif;
  endswitch;
end;

-- A core reset discards the trace being recorded and keeps frozen ones.
rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  if core_state = CORE_RECORDING then
    data[record_buffer] := 0;
  endif;
  core_state := CORE_IDLE;
  undefine record_buffer;
  for b: buffer_t do
    if FAULT = 1 then
      full[b] := false;
    endif;
    if FAULT = 3 then
      tag[b] := 0;
    endif;
  endfor;
end;

-- Every frozen event is sent and every buffer comes back free.
liveness "buffers drain"
  host_state = HOST_IDLE & !pending[0] & !pending[1] & free[0] & free[1];
