-- ----------------------------------------------------------------------------
-- bank_schedule.m
-- Request reads against commit writes in the banks
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  DECIDED         : 0;
  UNGUARDED       : 1;
  WINDOW          : 2;

  -- DECIDED keeps an anchor off the edge two after a request for the same user.
  -- UNGUARDED drops that condition, and WINDOW holds the anchor while any
  -- request for the user is inside its read window.
  SCHEDULE        : DECIDED;

  -- Turn off to let a colliding read return old or new data and so reach
  -- the mixed-read check.
  CHECK_COLLISION : true;

  USERS           : 2;
  NONE            : USERS;
  BANKS           : 9;
  STATE_BANK      : 8;
  REQUEST_GAP     : 8;
  REQUEST_LAST    : 14;
  COMMIT_LAST     : 12;

  -- The next report's state read waits two edges after an anchor and the
  -- tracker needs at least three more, so no hand-over comes sooner than this.
  HANDOVER_GAP    : 5;

  HOLD_LIMIT      : 1;
  WAIT_LIMIT      : 9;

-- ----------------------------------------------------------------------------
-- Types and state
-- ----------------------------------------------------------------------------

type
  user_t          : 0..USERS-1;
  choice_t        : 0..USERS;
  bank_t          : 0..BANKS-1;
  word_t          : 0..1;
  address_t       : 0..2*USERS-1;
  version_t       : 0..2;
  request_age_t   : 0..REQUEST_LAST;
  commit_age_t    : 0..COMMIT_LAST;
  gap_t           : 0..REQUEST_GAP;
  wait_t          : 0..WAIT_LIMIT+1;
  hold_t          : 0..HOLD_LIMIT+1;
  slot_t          : 0..1;

  request_t : record
    live          : boolean;
    user          : user_t;
    age           : request_age_t;
    version       : version_t;
  end;

  commit_t : record
    live          : boolean;
    user          : user_t;
    age           : commit_age_t;
    version       : version_t;
  end;

  handover_t : record
    live          : boolean;
    user          : user_t;
    wait          : wait_t;
    hold          : hold_t;
  end;

var
  memory          : array [bank_t] of array [address_t] of version_t;
  valid           : array [user_t] of boolean;
  valid_version   : array [user_t] of version_t;
  committed       : array [user_t] of version_t;
  request         : array [slot_t] of request_t;
  gap             : gap_t;
  periodic        : boolean;
  started         : boolean;
  pending         : handover_t;
  commit          : commit_t;

-- ----------------------------------------------------------------------------
-- Schedules
-- ----------------------------------------------------------------------------

-- Port 1 read edge after the request, word 0 is A or 2u, word 1 is B or 2u+1
function ReadAge(b : bank_t; w : word_t) : request_age_t;
begin
  if b = STATE_BANK then
    return 2 + w;
  endif;
  return 7 + b / 2 + 4 * w;
end;

-- Port 0 write edge after the anchor
function WriteAge(b : bank_t; w : word_t) : commit_age_t;
begin
  return ReadAge(b, w) - 2;
end;

function NextVersion(v : version_t) : version_t;
begin
  if v = 1 then
    return 2;
  endif;
  return 1;
end;

function ValidVersion(u : user_t) : version_t;
begin
  if valid[u] then
    return valid_version[u];
  endif;
  return 0;
end;

-- Anchor condition on the request stream
function RequestClear(u : user_t) : boolean;
begin
  for s : slot_t do
    if request[s].live & request[s].user = u then
      if SCHEDULE = DECIDED & request[s].age = 2 then
        return false;
      endif;
      if SCHEDULE = WINDOW & request[s].age >= 2 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Stream shape
function RequestAllowed(r : choice_t) : boolean;
begin
  if periodic then
    if started & gap = REQUEST_GAP then
      return r = 0;
    endif;
    return r = NONE | (r = 0 & !started);
  endif;
  return r = NONE | gap = REQUEST_GAP;
end;

function HandoverAllowed(h : choice_t) : boolean;
begin
  if h = NONE then
    return true;
  endif;
  if pending.live then
    return false;
  endif;
  return !commit.live | commit.age >= HANDOVER_GAP;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- A true mode requests user 0 exactly every 8 edges from its first request.
ruleset mode : boolean do
  startstate "reset"
  begin
    for b : bank_t do
      for a : address_t do
        memory[b][a] := 0;
      endfor;
    endfor;
    for u : user_t do
      valid[u] := false;
      valid_version[u] := 0;
      committed[u] := 0;
    endfor;
    for s : slot_t do
      request[s].live := false;
      undefine request[s].user;
      undefine request[s].age;
      undefine request[s].version;
    endfor;
    gap := REQUEST_GAP;
    periodic := mode;
    started := false;
    pending.live := false;
    undefine pending.user;
    undefine pending.wait;
    undefine pending.hold;
    commit.live := false;
    undefine commit.user;
    undefine commit.age;
    undefine commit.version;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

-- r and h pick the request and hand-over of this edge, and race picks the
-- data returned by a read that meets a write of its address.
ruleset r : choice_t; h : choice_t; race : boolean do
  rule "edge"
    RequestAllowed(r) & HandoverAllowed(h)
  ==>
  var
    anchor        : boolean;
    seen          : version_t;
    address       : address_t;
    reads         : array [bank_t] of 0..2;
    writes        : array [bank_t] of 0..2;
  begin
    -- Sample request
    if r != NONE then
      assert !request[1].live "three requests in flight";
      request[1] := request[0];
      request[0].live := true;
      request[0].user := r;
      request[0].age := 0;
      undefine request[0].version;
      gap := 0;
      started := true;
    endif;

    -- Hand-over
    if h != NONE then
      pending.live := true;
      pending.user := h;
      pending.wait := 0;
      pending.hold := 0;
    endif;

    -- Anchor
    anchor := false;
    if pending.live & !commit.live then
      if RequestClear(pending.user) then
        anchor := true;
      else
        pending.hold := pending.hold + 1;
      endif;
    endif;
    if anchor then
      commit.live := true;
      commit.user := pending.user;
      commit.age := 0;
      commit.version := NextVersion(committed[pending.user]);
      committed[pending.user] := commit.version;
      pending.live := false;
      undefine pending.user;
      undefine pending.wait;
      undefine pending.hold;
    endif;

    -- Port 1 reads
    for b : bank_t do
      reads[b] := 0;
      writes[b] := 0;
    endfor;
    for s : slot_t do
      if request[s].live then
        for b : bank_t do
          for w : word_t do
            if request[s].age = ReadAge(b, w) then
              reads[b] := reads[b] + 1;
              address := 2 * request[s].user + w;
              seen := memory[b][address];
              if commit.live & commit.user = request[s].user & commit.age = WriteAge(b, w) then
                assert !CHECK_COLLISION "read and write of one address at one edge";
                if race then
                  seen := commit.version;
                endif;
              endif;
              if b = STATE_BANK & w = 0 then
                request[s].version := seen;
                assert seen = ValidVersion(request[s].user) "valid bit and word A from different versions";
              else
                assert seen = request[s].version "mixed read";
              endif;
            endif;
          endfor;
        endfor;
      endif;
    endfor;

    -- Port 0 writes
    if commit.live then
      for b : bank_t do
        for w : word_t do
          if commit.age = WriteAge(b, w) then
            writes[b] := writes[b] + 1;
            memory[b][2 * commit.user + w] := commit.version;
          endif;
        endfor;
      endfor;
      if commit.age = 0 then
        valid[commit.user] := true;
        valid_version[commit.user] := commit.version;
      endif;
    endif;

    -- Port ownership
    for b : bank_t do
      assert reads[b] <= 1 "two reads on port 1 at one edge";
      assert writes[b] <= 1 "two writes on port 0 at one edge";
    endfor;

    -- Advance
    for s : slot_t do
      if request[s].live then
        if request[s].age = REQUEST_LAST then
          request[s].live := false;
          undefine request[s].user;
          undefine request[s].age;
          undefine request[s].version;
        else
          request[s].age := request[s].age + 1;
        endif;
      endif;
    endfor;
    if gap < REQUEST_GAP then
      gap := gap + 1;
    endif;
    if commit.live then
      if commit.age = COMMIT_LAST then
        commit.live := false;
        undefine commit.user;
        undefine commit.age;
        undefine commit.version;
      else
        commit.age := commit.age + 1;
      endif;
    endif;
    if pending.live then
      pending.wait := pending.wait + 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "anchor held by requests past its limit"
  pending.live -> pending.hold <= HOLD_LIMIT;

invariant "anchor later than its limit after hand-over"
  pending.live -> pending.wait <= WAIT_LIMIT;

liveness "every hand-over is anchored"
  !pending.live;

cover "anchor held by an every-8 stream for its user"
  periodic & pending.live & pending.user = 0 & pending.hold = 1;
