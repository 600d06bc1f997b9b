-- ----------------------------------------------------------------------------
-- tracker_rmw.m
-- Tracker state read, update and commit on bank 8
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  DECIDED         : 0;
  UNGUARDED       : 1;
  WINDOW          : 2;

  -- Same anchor conditions as in the bank schedule model. A request for the
  -- user two edges before an anchor holds it one edge under DECIDED, and a
  -- stream every 8 edges holds it for good under WINDOW.
  SCHEDULE        : DECIDED;

  AFTER_COMMIT    : 0;
  AFTER_HANDOVER  : 1;

  -- AFTER_HANDOVER lets the next state read start as soon as the previous
  -- report is handed over, without waiting for its commit.
  READ_RULE       : AFTER_COMMIT;

  -- Turn off to let a sweep clear a valid bit that a commit set after the
  -- sweep's read.
  SWEEP_GUARD     : true;

  USERS           : 2;
  NONE            : USERS;
  STAMP_LAST      : 1;
  BUFFERS         : 2;
  FILL_CYCLES     : 18;
  TRACKER_MIN     : 3;
  TRACKER_MAX     : 21;
  COMMIT_LAST     : 12;

  HOLD_LIMIT      : 1;
  WAIT_LIMIT      : 9;
  QUEUE_LIMIT     : 5;

-- ----------------------------------------------------------------------------
-- Types and state
-- ----------------------------------------------------------------------------

type
  user_t          : 0..USERS-1;
  choice_t        : 0..USERS;
  source_t        : 0..2*USERS*(STAMP_LAST+1);
  stamp_t         : 0..STAMP_LAST;
  version_t       : 0..2;
  commit_age_t    : 0..COMMIT_LAST;
  step_t          : 0..TRACKER_MAX;
  wait_t          : 0..WAIT_LIMIT+1;
  hold_t          : 0..HOLD_LIMIT+1;
  fill_age_t      : 0..FILL_CYCLES+QUEUE_LIMIT+1;
  sweep_age_t     : 1..2;

  fill_t : record
    live          : boolean;
    user          : user_t;
    stamp         : stamp_t;
    age           : fill_age_t;
  end;

  tracker_t : record
    live          : boolean;
    user          : user_t;
    stamp         : stamp_t;
    step          : step_t;
    version       : version_t;
    older         : boolean;
    valid_read    : boolean;
  end;

  pending_t : record
    live          : boolean;
    user          : user_t;
    stamp         : stamp_t;
    version       : version_t;
    valid_read    : boolean;
    wait          : wait_t;
    hold          : hold_t;
  end;

  commit_t : record
    live          : boolean;
    user          : user_t;
    age           : commit_age_t;
    version       : version_t;
  end;

  sweep_t : record
    live          : boolean;
    user          : user_t;
    version       : version_t;
    suppressed    : boolean;
  end;

var
  version_a       : array [user_t] of version_t;
  version_b       : array [user_t] of version_t;
  stamp           : array [user_t] of stamp_t;
  valid           : array [user_t] of boolean;
  fill            : fill_t;
  tracker         : tracker_t;
  pending         : pending_t;
  commit          : commit_t;
  sweep           : array [sweep_age_t] of sweep_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function NextVersion(v : version_t) : version_t;
begin
  if v = 1 then
    return 2;
  endif;
  return 1;
end;

function BuffersInUse() : 0..4;
var
  n : 0..4;
begin
  n := 0;
  if fill.live then n := n + 1; endif;
  if tracker.live then n := n + 1; endif;
  if pending.live then n := n + 1; endif;
  if commit.live then n := n + 1; endif;
  return n;
end;

-- A request can hold an anchor only once under DECIDED, because requests
-- are 8 edges apart.
function HoldAllowed() : boolean;
begin
  if SCHEDULE = DECIDED then
    return pending.hold = 0;
  endif;
  return SCHEDULE = WINDOW;
end;

function ReadAllowed() : boolean;
begin
  if READ_RULE = AFTER_COMMIT then
    return !pending.live & (!commit.live | commit.age >= 2);
  endif;
  return true;
end;

procedure ClearFill();
begin
  fill.live := false;
  undefine fill.user;
  undefine fill.stamp;
  undefine fill.age;
end;

procedure ClearTracker();
begin
  tracker.live := false;
  undefine tracker.user;
  undefine tracker.stamp;
  undefine tracker.step;
  undefine tracker.version;
  undefine tracker.older;
  undefine tracker.valid_read;
end;

procedure ClearPending();
begin
  pending.live := false;
  undefine pending.user;
  undefine pending.stamp;
  undefine pending.version;
  undefine pending.valid_read;
  undefine pending.wait;
  undefine pending.hold;
end;

procedure ClearCommit();
begin
  commit.live := false;
  undefine commit.user;
  undefine commit.age;
  undefine commit.version;
end;

procedure ClearSweep(a : sweep_age_t);
begin
  sweep[a].live := false;
  undefine sweep[a].user;
  undefine sweep[a].version;
  undefine sweep[a].suppressed;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for u : user_t do
    version_a[u] := 0;
    version_b[u] := 0;
    stamp[u] := 0;
    valid[u] := false;
  endfor;
  ClearFill();
  ClearTracker();
  ClearPending();
  ClearCommit();
  for a : sweep_age_t do
    ClearSweep(a);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

-- held says that a request for the user of a waiting commit was sampled two
-- edges before, handover ends the tracker's work on a report when it is
-- allowed to, and k is the user whose state the sweep finds expired. A
-- nonzero source starts a report into a free staging buffer. Sources 1 to 4
-- come from lane 0 and 5 to 8 from lane 1, each giving user and stamp as
-- (0, 0), (0, 1), (1, 0) and (1, 1).
ruleset held : boolean; handover : boolean; k : choice_t; source : source_t do
  rule "edge"
    (!held | pending.live | (tracker.live & tracker.step >= TRACKER_MIN))
    & (!handover | (tracker.live & tracker.step >= TRACKER_MIN & tracker.step < TRACKER_MAX))
    & (k = NONE | valid[k])
    & (source = 0 | (!fill.live & BuffersInUse() < BUFFERS))
  ==>
  var
    port          : 0..4;
    anchor        : boolean;
    anchored      : user_t;
    swept         : boolean;
  begin
    port := 0;

    -- Start state read
    if !tracker.live & fill.live & fill.age >= FILL_CYCLES & ReadAllowed() then
      tracker.live := true;
      tracker.user := fill.user;
      tracker.stamp := fill.stamp;
      tracker.step := 0;
      ClearFill();
    endif;

    -- Read words A and B
    if tracker.live & tracker.step = 0 then
      port := port + 1;
      tracker.version := version_a[tracker.user];
      tracker.older := valid[tracker.user] & tracker.stamp < stamp[tracker.user];
      tracker.valid_read := valid[tracker.user];
    endif;
    if tracker.live & tracker.step = 1 then
      port := port + 1;
      assert version_b[tracker.user] = tracker.version "state read mixes two versions";
    endif;

    -- Hand-over or drop
    if tracker.live & tracker.step >= TRACKER_MIN & !pending.live
       & (handover | tracker.step = TRACKER_MAX) then
      if tracker.older then
        ClearTracker();
      else
        pending.live := true;
        pending.user := tracker.user;
        pending.stamp := tracker.stamp;
        pending.version := tracker.version;
        pending.valid_read := tracker.valid_read;
        pending.wait := 0;
        pending.hold := 0;
        ClearTracker();
      endif;
    endif;

    -- Anchor
    anchor := false;
    if pending.live & !commit.live then
      if held & HoldAllowed() then
        pending.hold := pending.hold + 1;
      else
        anchor := true;
      endif;
    endif;
    if anchor then
      anchored := pending.user;
      assert pending.version = version_a[anchored] "commit not derived from the last committed state";
      assert !valid[anchored] | pending.stamp >= stamp[anchored] "older timestamp committed over a newer one";
      commit.live := true;
      commit.user := anchored;
      commit.age := 0;
      commit.version := NextVersion(pending.version);
      for a : sweep_age_t do
        if SWEEP_GUARD & sweep[a].live & sweep[a].user = anchored then
          sweep[a].suppressed := true;
        endif;
      endfor;
    endif;

    -- Sweep clear
    if sweep[2].live & !sweep[2].suppressed then
      assert version_a[sweep[2].user] = sweep[2].version "sweep cleared a state committed after its read";
      valid[sweep[2].user] := false;
    endif;

    -- Commit writes on bank 8
    if commit.live & commit.age = 0 then
      port := port + 1;
      version_a[commit.user] := commit.version;
      stamp[commit.user] := pending.stamp;
      valid[commit.user] := true;
      ClearPending();
    endif;
    if commit.live & commit.age = 1 then
      port := port + 1;
      version_b[commit.user] := commit.version;
    endif;

    -- Sweep read in an idle cycle
    swept := false;
    if k != NONE & port = 0 then
      swept := true;
      port := port + 1;
    endif;
    assert port <= 1 "two uses of bank 8 port 0 at one edge";

    -- Parser takes a report from a lane
    if source != 0 then
      fill.live := true;
      fill.user := ((source - 1) / (STAMP_LAST + 1)) % USERS;
      fill.stamp := (source - 1) % (STAMP_LAST + 1);
      fill.age := 0;
    endif;

    -- Advance
    if fill.live then
      fill.age := fill.age + 1;
    endif;
    if tracker.live then
      if tracker.step < TRACKER_MAX then
        tracker.step := tracker.step + 1;
      endif;
    endif;
    if pending.live then
      pending.wait := pending.wait + 1;
    endif;
    if commit.live then
      if commit.age = COMMIT_LAST then
        ClearCommit();
      else
        commit.age := commit.age + 1;
      endif;
    endif;
    sweep[2] := sweep[1];
    if swept then
      sweep[1].live := true;
      sweep[1].user := k;
      sweep[1].version := version_a[k];
      sweep[1].suppressed := false;
    else
      ClearSweep(1);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "more staging buffers in use than exist"
  BuffersInUse() <= BUFFERS;

invariant "anchor held by requests past its limit"
  pending.live -> pending.hold <= HOLD_LIMIT;

invariant "anchor later than its limit after hand-over"
  pending.live -> pending.wait <= WAIT_LIMIT;

invariant "full buffer waits for the tracker past its limit"
  fill.live -> fill.age <= FILL_CYCLES + QUEUE_LIMIT;

cover "older report dropped"
  tracker.live & tracker.step >= 2 & tracker.older;

cover "valid bit cleared after the state read of a report"
  (tracker.live & tracker.step >= 1 & tracker.valid_read & !valid[tracker.user])
  | (pending.live & pending.valid_read & !valid[pending.user]);

cover "anchor held by a request"
  pending.live & pending.hold = 1;
