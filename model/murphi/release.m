-- Release of frames across planes

const
  PLANES: 4;
  DEPTH: 4;
  FRAME_LEN: 5;
  FRAME_MOD: 3;
  LIMIT: 2;
  SKEW: 1;
  SLOTS: 3;
  READS: 2;
  PAUSE_OK: 1;
  PAUSE_MAX: 3;
  RECOVER: 2;
  TOGGLES: 1;
  STREAM: FRAME_LEN * FRAME_MOD;

type
  plane_t: 0..PLANES-1;
  addr_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  pos_t: 0..STREAM-1;
  frame_t: 0..FRAME_MOD-1;
  lag_t: 0..FRAME_LEN-1;
  timer_t: 0..LIMIT;
  pause_t: 0..PAUSE_MAX;
  phase_t: enum { ALIGN, RUN };
  message_t: enum { MARKER, ALIGN_DONE, OVERFLOW, JOIN, REALIGN, LEAVE };

  plane_s: record
    lag: lag_t;
    bad: boolean;
    eligible: boolean;
    synced: boolean;
    stage: array [0..1] of pos_t;
    staged: 0..2;
    slots: 0..SLOTS;
    mem: array [addr_t] of pos_t;
    waddr: addr_t;
    raddr: addr_t;
    count: count_t;
    recorded: boolean;
    recFrame: frame_t;
    recAddr: addr_t;
    inWindow: boolean;
    lead: timer_t;
    member: boolean;
    mayArm: boolean;
  end;

var
  plane: array [plane_t] of plane_s;
  now: pos_t;
  phase: phase_t;
  alignArmed: boolean;
  alignFrame: frame_t;
  alignTimer: timer_t;
  timerValid: boolean;
  timerFrame: frame_t;
  timerCount: timer_t;
  unreadValid: boolean;
  unreadFrame: frame_t;
  lastReadValid: boolean;
  lastRead: frame_t;
  rpos: pos_t;
  atStart: boolean;
  reads: 0..READS;
  room: boolean;
  pause: pause_t;
  recover: 0..RECOVER;
  worstPause: pause_t;
  worstSkew: lag_t;
  toggles: 0..TOGGLES;
  justRead: boolean;

function frameOf(x: pos_t): frame_t;
begin
  return x / FRAME_LEN;
end;

function indexOf(x: pos_t): lag_t;
begin
  return x % FRAME_LEN;
end;

function nextAddr(a: addr_t): addr_t;
begin
  return (a + 1) % DEPTH;
end;

function memberCount(): 0..PLANES;
var n: 0..PLANES;
begin
  n := 0;
  for p: plane_t do
    if plane[p].member then n := n + 1; end;
  end;
  return n;
end;

function eligibleCount(): 0..PLANES;
var n: 0..PLANES;
begin
  n := 0;
  for p: plane_t do
    if plane[p].eligible then n := n + 1; end;
  end;
  return n;
end;

function memberSkew(): lag_t;
var low: lag_t; high: lag_t;
begin
  low := FRAME_LEN - 1;
  high := 0;
  for p: plane_t do
    if plane[p].member then
      if plane[p].lag < low then low := plane[p].lag; end;
      if plane[p].lag > high then high := plane[p].lag; end;
    end;
  end;
  if high < low then return 0; end;
  return high - low;
end;

-- Find the join frame, the next frame boundary release reaches
function boundaryKnown(): boolean;
begin
  return phase = RUN | alignArmed;
end;

function boundaryFrame(): frame_t;
begin
  if phase = ALIGN then
    return (alignFrame + 1) % FRAME_MOD;
  elsif indexOf(rpos) = 0 & !atStart then
    return frameOf(rpos);
  else
    return (frameOf(rpos) + 1) % FRAME_MOD;
  end;
end;

function atBoundary(): boolean;
begin
  return phase = RUN & indexOf(rpos) = 0 & !atStart;
end;

function timerExpired(): boolean;
begin
  return timerValid & timerFrame = frameOf(rpos) & timerCount = LIMIT;
end;

function candidate(p: plane_t): boolean;
begin
  return plane[p].eligible & !plane[p].member & plane[p].recorded;
end;

function heldInWindow(p: plane_t): boolean;
begin
  return plane[p].recorded & plane[p].recFrame = frameOf(rpos) & plane[p].inWindow;
end;

function holdsJoinFrame(p: plane_t): boolean;
begin
  return plane[p].recorded & plane[p].recFrame = boundaryFrame();
end;

function membersHoldJoinFrame(): boolean;
begin
  return forall p: plane_t do plane[p].member -> holdsJoinFrame(p) end;
end;

-- A write ahead of every member closes the window once it is LIMIT old
function leadClosed(): boolean;
begin
  return membersHoldJoinFrame() &
         exists p: plane_t do !isundefined(plane[p].lead) & plane[p].lead = LIMIT end;
end;

function windowClosed(): boolean;
begin
  return timerExpired() | leadClosed();
end;

-- Check that release may read entry rpos on every member
function readReady(): boolean;
begin
  return phase = RUN & room & reads < READS
    & (forall p: plane_t do
         plane[p].member -> plane[p].count > 0 & plane[p].slots < SLOTS
       end)
    & (!atBoundary() | windowClosed() |
       forall p: plane_t do candidate(p) -> holdsJoinFrame(p) end);
end;

-- Free a plane's buffer and record
procedure ClearBuffer(p: plane_t);
begin
  undefine plane[p].mem;
  plane[p].waddr := 0;
  plane[p].raddr := 0;
  plane[p].count := 0;
  plane[p].recorded := false;
  undefine plane[p].recFrame;
  undefine plane[p].recAddr;
  undefine plane[p].inWindow;
  undefine plane[p].lead;
end;

-- Drop a non-member's entries older than its latest marker
procedure KeepFromRecord(p: plane_t);
var a: addr_t;
begin
  a := plane[p].raddr;
  while a != plane[p].recAddr do
    undefine plane[p].mem[a];
    a := nextAddr(a);
    plane[p].count := plane[p].count - 1;
  end;
  plane[p].raddr := plane[p].recAddr;
end;

procedure StopTimer();
begin
  timerValid := false;
  undefine timerFrame;
  undefine timerCount;
  for p: plane_t do undefine plane[p].lead; end;
end;

-- Empty every buffer and wait for a common frame
procedure EnterAlign(outsideOnly: boolean);
begin
  -- keep the first frame that the old set has not read
  if phase = RUN then
    unreadValid := true;
    unreadFrame := boundaryFrame();
  end;

  for p: plane_t do
    plane[p].mayArm := !outsideOnly | !plane[p].member;
    plane[p].member := false;
    ClearBuffer(p);
  end;
  phase := ALIGN;
  alignArmed := false;
  undefine alignFrame;
  undefine alignTimer;
  undefine rpos;
  undefine atStart;
  StopTimer();
  pause := 0;
  worstPause := 0;
  worstSkew := 0;
end;

function mayArm(p: plane_t): boolean;
begin
  return plane[p].mayArm |
         forall q: plane_t do plane[q].eligible -> !plane[q].mayArm end;
end;

function holdsCandidate(p: plane_t): boolean;
begin
  return plane[p].recorded & plane[p].recFrame = alignFrame & plane[p].inWindow;
end;

-- Take the planes holding the candidate frame
procedure StartRelease();
var n: 0..PLANES;
begin
  n := 0;
  for p: plane_t do
    plane[p].member := plane[p].eligible & holdsCandidate(p);
    if plane[p].member then n := n + 1; end;
  end;

  if n > 0 & lastReadValid & alignFrame = lastRead then
    error "release: alignment on a frame already read";
  end;

  if n = 0 then
    cover "alignment repeated" true;
    EnterAlign(false);
  else
    phase := RUN;
    rpos := alignFrame * FRAME_LEN;
    atStart := true;
    alignArmed := false;
    undefine alignFrame;
    undefine alignTimer;
    worstSkew := memberSkew();
    unreadValid := false;
    undefine unreadFrame;
    for p: plane_t do
      plane[p].mayArm := true;
      if plane[p].member then undefine plane[p].recAddr; end;
    end;
  end;
end;

procedure CheckAligned();
begin
  if forall p: plane_t do
       plane[p].eligible -> holdsCandidate(p)
     end then
    StartRelease();
  end;
end;

-- Start the join timer at the first member's marker write of the join
-- frame, and time a write made ahead of every member on its own
procedure SeeMarker(p: plane_t; f: frame_t);
begin
  undefine plane[p].lead;
  if phase = ALIGN & alignArmed & f = alignFrame then
    plane[p].inWindow := true;
    return;
  end;
  if !boundaryKnown() | f != boundaryFrame() then
    plane[p].inWindow := false;
    return;
  end;
  if plane[p].member & !(timerValid & timerFrame = f) then
    timerValid := true;
    timerFrame := f;
    timerCount := 0;
  end;
  if timerValid & timerFrame = f then
    plane[p].inWindow := timerCount < LIMIT & !leadClosed();
  else
    plane[p].inWindow := true;
    plane[p].lead := 0;
  end;
end;

-- Handle a message in release
procedure Receive(m: message_t; p: plane_t; f: frame_t);
begin
  switch phase
  case ALIGN:
    switch m
    case MARKER:
      cover "marker of a frame already read refused"
        !alignArmed & mayArm(p) & unreadValid & (f + 1) % FRAME_MOD = unreadFrame;
      if !alignArmed & mayArm(p) & !(unreadValid & (f + 1) % FRAME_MOD = unreadFrame) then
        alignArmed := true;
        alignFrame := f;
        alignTimer := 0;

        -- discount records made before the candidate write
        for q: plane_t do
          if plane[q].recorded then plane[q].inWindow := false; end;
        end;
      end;
      SeeMarker(p, f);
      if alignArmed then CheckAligned(); end;
    case ALIGN_DONE:
      StartRelease();
    case LEAVE:
      if alignArmed then CheckAligned(); end;
    else
      error "release: unexpected message while aligning";
    end;

  case RUN:
    switch m
    case MARKER:
      if plane[p].member & f != boundaryFrame() then
        error "release: member marker out of frame order";
      end;
      SeeMarker(p, f);
    case OVERFLOW:
      if !plane[p].member then
        error "release: overflow from a plane outside the release set";
      end;
      if worstSkew <= SKEW & worstPause <= PAUSE_OK then
        error "release: overflow within the usable skew and tolerated pause";
      end;
      cover "overflow" true;
      cover "member overflow before its first read" atStart;
      EnterAlign(false);
    case JOIN:
      if !candidate(p) | !heldInWindow(p) then
        error "release: join of a plane that does not hold the frame";
      end;
      plane[p].member := true;
      undefine plane[p].recAddr;
      cover "join" true;
      if memberSkew() > worstSkew then worstSkew := memberSkew(); end;
    case REALIGN:
      cover "realign for a larger set" true;
      EnterAlign(true);
    case LEAVE:
      if memberCount() = 0 then EnterAlign(false); end;
    else
      error "release: unexpected message while running";
    end;
  end;
end;

-- Deliver the link's entry for this entry time
procedure Deliver(p: plane_t);
var x: pos_t;
begin
  x := (now + STREAM - plane[p].lag) % STREAM;

  -- resume the link at a marker
  if plane[p].synced | indexOf(x) = 0 then
    plane[p].synced := true;
    if plane[p].staged = 2 then
      error "deskew: staging buffer full";
    end;
    plane[p].stage[plane[p].staged] := x;
    plane[p].staged := plane[p].staged + 1;
  end;
end;

ruleset l0: lag_t; l1: lag_t; l2: lag_t; l3: lag_t; off: 0..PLANES do
  startstate "start"
  var low: lag_t; gap: lag_t;
  begin
    for p: plane_t do
      switch p
      case 0: plane[p].lag := l0;
      case 1: plane[p].lag := l1;
      case 2: plane[p].lag := l2;
      else plane[p].lag := l3;
      end;
      plane[p].bad := p = PLANES - 1;
    end;

    -- The last plane is the bad one. Runs that start with it disabled have
    -- three good planes, so runs without a bad plane are covered too.

    -- keep good planes within the skew and the bad one outside every window
    low := FRAME_LEN - 1;
    for p: plane_t do
      if plane[p].lag < low then low := plane[p].lag; end;
    end;
    assume "normalized lags" low = 0;
    for p: plane_t do
      for q: plane_t do
        if plane[p].lag > plane[q].lag then
          gap := plane[p].lag - plane[q].lag;
        else
          gap := plane[q].lag - plane[p].lag;
        end;
        if plane[p].bad != plane[q].bad then
          assume "bad plane outside the window" gap >= LIMIT;
        else
          assume "good planes within the skew" gap <= SKEW;
        end;
      end;
    end;

    -- Take the good planes in lag order, and disable only the first of
    -- good planes with one lag, because they are alike. Keep every lag
    -- within LIMIT + 1 of the earliest plane.
    for p: plane_t do
      assume "lags within LIMIT + 1" plane[p].lag <= LIMIT + 1;
      for q: plane_t do
        if p < q & !plane[p].bad & !plane[q].bad then
          assume "good planes in lag order" plane[p].lag <= plane[q].lag;
        end;
      end;
    end;
    assume "first of alike planes disabled"
      off = PLANES | off = 0 | plane[off].bad | plane[off - 1].lag != plane[off].lag;

    for p: plane_t do
      plane[p].eligible := p != off;
      plane[p].synced := false;
      plane[p].staged := 0;
      undefine plane[p].stage;
      plane[p].slots := 0;
      plane[p].waddr := 0;
      plane[p].member := false;
    end;
    now := 0;
    phase := ALIGN;
    unreadValid := false;
    lastReadValid := false;
    EnterAlign(false);
    reads := 0;
    room := true;
    recover := 0;
    -- change eligibility only in runs that start with a plane disabled
    if off = PLANES then toggles := TOGGLES; else toggles := 0; end;
    justRead := false;
    for p: plane_t do
      if plane[p].eligible then Deliver(p); end;
    end;
  end;
endruleset;

-- Write a staged entry to the macros
ruleset p: plane_t do
  rule "commit"
    plane[p].staged > 0 & plane[p].slots < SLOTS
  ==>
  var x: pos_t; f: frame_t; a: addr_t;
  begin
    justRead := false;
    x := plane[p].stage[0];
    if plane[p].staged = 2 then
      plane[p].stage[0] := plane[p].stage[1];
    else
      undefine plane[p].stage[0];
    end;
    undefine plane[p].stage[1];
    plane[p].staged := plane[p].staged - 1;
    plane[p].slots := plane[p].slots + 1;
    f := frameOf(x);

    if !plane[p].member & !plane[p].recorded & indexOf(x) != 0 then
      -- drop entries ahead of the first marker
      plane[p].waddr := 0;
      plane[p].raddr := 0;
    elsif plane[p].count = DEPTH then
      if plane[p].member then
        Receive(OVERFLOW, p, f);
      else
        cover "non-member record dropped" plane[p].recorded;
        ClearBuffer(p);
      end;
    else
      if !isundefined(plane[p].mem[plane[p].waddr]) then
        error "deskew: write over an unread entry";
      end;
      plane[p].mem[plane[p].waddr] := x;
      a := plane[p].waddr;
      plane[p].waddr := nextAddr(plane[p].waddr);
      plane[p].count := plane[p].count + 1;

      -- record the marker at the write of entry 0
      if indexOf(x) = 0 then
        -- Forget the last frame read once a plane is two frames past it,
        -- because frame numbers wrap after three frames
        if lastReadValid & f = (lastRead + 2) % FRAME_MOD then
          lastReadValid := false;
          undefine lastRead;
        end;
        plane[p].recorded := true;
        plane[p].recFrame := f;
        if !plane[p].member then
          plane[p].recAddr := a;
          KeepFromRecord(p);
        end;
        Receive(MARKER, p, f);
      end;
    end;
  end;
endruleset;

-- Read entry rpos on every member
rule "read"
  readReady()
==>
var x: pos_t; admit: boolean; missed: boolean;
begin
  justRead := true;

  -- admit joiners at the join frame
  missed := false;
  if atBoundary() then
    admit := forall p: plane_t do plane[p].member -> heldInWindow(p) end;
    for p: plane_t do
      if candidate(p) then
        if admit & heldInWindow(p) then
          if plane[p].slots = SLOTS then
            error "release: joiner has no free port cycle";
          end;
          Receive(JOIN, p, frameOf(rpos));
        else
          missed := true;
        end;
      end;
    end;
  end;

  if missed & 2 * memberCount() < eligibleCount() then
    Receive(REALIGN, 0, 0);
  else
    lastReadValid := true;
    lastRead := frameOf(rpos);

    for p: plane_t do
      if plane[p].member then
        if isundefined(plane[p].mem[plane[p].raddr]) then
          error "release: read of an entry before its write";
        end;
        x := plane[p].mem[plane[p].raddr];
        if x != rpos then
          error "release: members read different entries";
        end;
        undefine plane[p].mem[plane[p].raddr];
        plane[p].raddr := nextAddr(plane[p].raddr);
        plane[p].count := plane[p].count - 1;
        plane[p].slots := plane[p].slots + 1;

        -- Reset the pointers of an empty buffer. Only their difference
        -- matters, and this keeps the state space small.
        if plane[p].count = 0 then
          plane[p].waddr := 0;
          plane[p].raddr := 0;
        end;
      end;
    end;
    if atBoundary() then
      cover "join frame passed by the timer" timerExpired() & exists p: plane_t do candidate(p) end;
      StopTimer();
    end;
    atStart := false;
    rpos := (rpos + 1) % STREAM;
    reads := reads + 1;
  end;
end;

-- Take a plane out of the eligible set
ruleset p: plane_t do
  rule "leave"
    plane[p].eligible & toggles < TOGGLES
  ==>
  begin
    justRead := false;
    toggles := toggles + 1;
    plane[p].eligible := false;
    plane[p].synced := false;
    plane[p].staged := 0;
    undefine plane[p].stage;
    plane[p].member := false;
    ClearBuffer(p);
    Receive(LEAVE, p, 0);
  end;
endruleset;

-- Make a plane eligible
ruleset p: plane_t do
  rule "become eligible"
    !plane[p].eligible & toggles < TOGGLES
  ==>
  begin
    justRead := false;
    toggles := toggles + 1;
    plane[p].eligible := true;
  end;
endruleset;

-- End one entry time
ruleset next: boolean do
  rule "tick"
    (forall p: plane_t do plane[p].staged > 0 -> plane[p].slots = SLOTS end)
    & !readReady()
    & (!next -> (room & recover = 0) | (!room & pause < PAUSE_MAX - 1))
  ==>
  begin
    justRead := false;
    now := (now + 1) % STREAM;
    for p: plane_t do
      plane[p].slots := 0;
    end;
    reads := 0;

    -- count the merge pause
    if phase = RUN & !room & pause < PAUSE_MAX then
      pause := pause + 1;
      if pause > worstPause then worstPause := pause; end;
    else
      pause := 0;
    end;
    if !room & next then
      recover := RECOVER;
    elsif recover > 0 then
      recover := recover - 1;
    end;
    room := next;

    if timerValid & timerCount < LIMIT then
      timerCount := timerCount + 1;
    end;

    -- drop a write ahead of the members once a member is LIMIT behind it
    for p: plane_t do
      if !isundefined(plane[p].lead) then
        if plane[p].lead < LIMIT then plane[p].lead := plane[p].lead + 1; end;
        if plane[p].lead = LIMIT & phase = RUN & !membersHoldJoinFrame() then
          cover "write ahead of the members dropped" true;
          plane[p].inWindow := false;
          undefine plane[p].lead;
        end;
      end;
    end;

    if phase = ALIGN & alignArmed then
      alignTimer := alignTimer + 1;
      if alignTimer = LIMIT then
        Receive(ALIGN_DONE, 0, alignFrame);
      end;
    end;

    for p: plane_t do
      if plane[p].eligible then Deliver(p); end;
    end;
  end;
endruleset;

invariant "members hold the next entry in order"
  phase = RUN ->
  forall p: plane_t do
    (plane[p].member & plane[p].count > 0) -> plane[p].mem[plane[p].raddr] = rpos
  end;

invariant "bad plane never runs with a good plane"
  !(exists p: plane_t do plane[p].member & plane[p].bad end &
    exists p: plane_t do plane[p].member & !plane[p].bad end);

liveness "release makes progress"
  justRead | forall p: plane_t do !plane[p].eligible end;

function goodCount(): 0..PLANES;
var n: 0..PLANES;
begin
  n := 0;
  for p: plane_t do
    if plane[p].eligible & !plane[p].bad then n := n + 1; end;
  end;
  return n;
end;

liveness "good planes join"
  2 * goodCount() <= eligibleCount() |
  forall p: plane_t do (plane[p].eligible & !plane[p].bad) -> plane[p].member end;

cover "bad plane left out of a running set"
  phase = RUN & exists p: plane_t do plane[p].eligible & plane[p].bad & !plane[p].member end
  & memberCount() = PLANES - 1;
