-- Speed bridge window ownership

const
  HALVES: 2;
  WINDOWS: 4;
  RESET_LIMIT: 2;

  -- RULES 0 reads a half as soon as it is taken and acts on the
  -- synchronizers right after a reset. RULES 1 reads only after the lane
  -- has dropped full and waits for both chains to settle after a reset.
  RULES: 1;

  -- FAULT 1 lets the lane ignore busy, 2 skips the settle wait after a
  -- lane reset, 3 takes the lowest full half rather than the oldest, 4
  -- clears the tags at a lane reset, 5 skips the settle wait after a core
  -- reset.
  FAULT: 0;

type
  half_t: 0..HALVES-1;
  window_t: 0..WINDOWS;
  lane_state_t: enum { LANE_SETTLE, LANE_IDLE, LANE_WRITING };
  core_state_t: enum { CORE_SETTLE, CORE_IDLE, CORE_TAKEN, CORE_READING, CORE_RELEASE };

var
  -- lane domain
  full: array [half_t] of boolean;
  tag: array [half_t] of window_t;
  busy_sync1: array [half_t] of boolean;
  busy_sync2: array [half_t] of boolean;
  lane_state: lane_state_t;
  write_half: half_t;
  write_step: 0..1;
  next_window: 1..WINDOWS+1;

  -- core domain
  busy: array [half_t] of boolean;
  full_sync1: array [half_t] of boolean;
  full_sync2: array [half_t] of boolean;
  core_state: core_state_t;
  read_half: half_t;
  read_tag: window_t;
  read_step: 0..1;

  -- ghosts: memory contents (0 is a partly written half), windows that
  -- must still be delivered, and the last window delivered
  data: array [half_t] of window_t;
  pending: array [half_t] of boolean;
  delivered: window_t;
  resets: 0..RESET_LIMIT;

function settled(): boolean;
begin
  for h: half_t do
    if full_sync1[h] != full[h] | full_sync2[h] != full[h] |
       busy_sync1[h] != busy[h] | busy_sync2[h] != busy[h] then
      return false;
    endif;
  endfor;
  return true;
end;

function core_holds(h: half_t): boolean;
begin
  return (core_state = CORE_TAKEN | core_state = CORE_READING |
          core_state = CORE_RELEASE) & read_half = h;
end;

procedure check_write(h: half_t);
begin
  assert !(core_state = CORE_READING & read_half = h)
    "half written while the core reads it";
end;

startstate "host reset"
begin
  for h: half_t do
    full[h] := false;
    tag[h] := 0;
    busy_sync1[h] := false;
    busy_sync2[h] := false;
    busy[h] := false;
    full_sync1[h] := false;
    full_sync2[h] := false;
    data[h] := 0;
    pending[h] := false;
  endfor;
  lane_state := LANE_IDLE;
  undefine write_half;
  undefine write_step;
  next_window := 1;
  core_state := CORE_IDLE;
  undefine read_half;
  undefine read_tag;
  undefine read_step;
  delivered := 0;
  resets := 0;
end;

-- Lane clock edge. The lane may or may not see a window start.
ruleset arrive: boolean do
  rule "lane clock"
    true
  ==>
  var
    seen_busy: array [half_t] of boolean;
    free_half: 0..HALVES;
  begin
    -- sample the core's busy levels
    seen_busy := busy_sync2;
    busy_sync2 := busy_sync1;
    busy_sync1 := busy;

    -- drop full once the core has taken the half
    for h: half_t do
      if full[h] & seen_busy[h] then
        full[h] := false;
      endif;
    endfor;

    switch lane_state
    case LANE_SETTLE:
      if settled() then
        lane_state := LANE_IDLE;
      endif;

    case LANE_IDLE:
      if arrive & next_window <= WINDOWS then
        free_half := HALVES;
        for h: half_t do
          if free_half = HALVES & !full[h] & (!seen_busy[h] | FAULT = 1) then
            free_half := h;
          endif;
        endfor;

        -- skip the window on overrun
        if free_half = HALVES then
          next_window := next_window + 1;
        else
          check_write(free_half);
          assert !pending[free_half] "window lost";
          lane_state := LANE_WRITING;
          write_half := free_half;
          write_step := 0;
          data[free_half] := 0;
        endif;
      endif;

    case LANE_WRITING:
      check_write(write_half);
      if write_step = 0 then
        write_step := 1;
      else
        data[write_half] := next_window;
        tag[write_half] := next_window;
        full[write_half] := true;
        pending[write_half] := true;
        next_window := next_window + 1;
        lane_state := LANE_IDLE;
        undefine write_half;
        undefine write_step;
      endif;
    endswitch;
  end;
end;

-- Core clock edge
rule "core clock"
  true
==>
var
  seen_full: array [half_t] of boolean;
  oldest: 0..HALVES;
begin
  -- sample the lane's full levels
  seen_full := full_sync2;
  full_sync2 := full_sync1;
  full_sync1 := full;

  switch core_state
  case CORE_SETTLE:
    if settled() then
      core_state := CORE_IDLE;
    endif;

  case CORE_IDLE:
    -- take the full half with the oldest tag
    oldest := HALVES;
    for h: half_t do
      if seen_full[h] & !busy[h] then
        if oldest = HALVES then
          oldest := h;
        elsif tag[h] < tag[oldest] & FAULT != 3 then
          oldest := h;
        endif;
      endif;
    endfor;
    if oldest != HALVES then
      busy[oldest] := true;
      read_half := oldest;
      read_tag := tag[oldest];
      if RULES = 0 then
        core_state := CORE_READING;
        read_step := 0;
      else
        core_state := CORE_TAKEN;
      endif;
    endif;

  case CORE_TAKEN:
    if !seen_full[read_half] then
      core_state := CORE_READING;
      read_step := 0;
    endif;

  case CORE_READING:
    if read_step = 0 then
      read_step := 1;
    else
      -- deliver the window
      assert data[read_half] != 0 "partly written window delivered";
      assert data[read_half] = read_tag "tag differs from the data";
      assert read_tag > delivered "window delivered twice or out of order";
      delivered := read_tag;
      pending[read_half] := false;
      undefine read_step;
      if RULES = 0 then
        core_state := CORE_RELEASE;
      else
        busy[read_half] := false;
        core_state := CORE_IDLE;
        undefine read_half;
        undefine read_tag;
      endif;
    endif;

  case CORE_RELEASE:
    if !seen_full[read_half] then
      busy[read_half] := false;
      core_state := CORE_IDLE;
      undefine read_half;
      undefine read_tag;
    endif;
  endswitch;
end;

-- A lane reset drops every window that the core has not taken.
rule "lane reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  for h: half_t do
    if pending[h] & !core_holds(h) then
      pending[h] := false;
    endif;
    full[h] := false;
    if FAULT = 4 then
      tag[h] := 0;
    endif;
  endfor;
  if lane_state = LANE_WRITING then
    data[write_half] := 0;
  endif;
  undefine write_half;
  undefine write_step;
  if RULES = 0 | FAULT = 2 then
    lane_state := LANE_IDLE;
  else
    lane_state := LANE_SETTLE;
  endif;
end;

-- A core reset drops the window that the core holds.
rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  for h: half_t do
    if pending[h] & core_holds(h) then
      pending[h] := false;
    endif;
    busy[h] := false;
  endfor;
  undefine read_half;
  undefine read_tag;
  undefine read_step;
  if RULES = 0 | FAULT = 5 then
    core_state := CORE_IDLE;
  else
    core_state := CORE_SETTLE;
  endif;
end;

-- Every window written is delivered or dropped by a reset, and both
-- sides can always return to idle.
liveness "bridge drains"
  lane_state = LANE_IDLE & core_state = CORE_IDLE &
  !pending[0] & !pending[1] & !busy[0] & !busy[1];
