-- ----------------------------------------------------------------------------
-- snapshot.m    Status snapshot from a source domain to the ring
-- ----------------------------------------------------------------------------

-- Not modelled: the counters' values, the copy's clock gate and scan. One
-- source domain stands for both, since u_pix_status and u_lnk_status are the
-- same module on their own clocks and resets and share only ring_clk and the
-- ring's reset. Time is not modelled, so clock stops and every ratio of clock
-- rates are covered. A reset asserts at any point and releases between two
-- edges of its own clock, which covers a release on the edge. HELD_EDGES sets
-- how many edges of the other domain's clock each reset must span, and
-- OWN_EDGES how many of its own. At 0 that clock may also stop through it.

-- The toggle loop runs req, u_req_sync, ack, u_ack_sync and back to req,
-- which takes the inverse of the second acknowledge stage. It holds one level
-- change in normal running, counting a req equal to the second acknowledge
-- stage as one, and every register only ever takes its own value or that of
-- the register before it, so no clock edge adds a change.

-- Release 2.4 keeps the loop through each domain's own reset. A ring reset
-- holds req and lets u_ack_sync run, and a source reset holds ack and lets
-- u_req_sync run, so neither can add a change. Only the ring's reset and the
-- source's reset low together set the whole loop, to req high and the rest
-- low, which is how power-up leaves it. Release 2.3 (RELEASE_2_3) cleared each
-- side with its own reset: a reset over fewer than three edges of the other
-- clock can then leave three changes, and the ring copies at points that no
-- longer follow the captures.

-- The hold register is not a value. A capture makes it fresh. A copy takes it
-- as stale when no capture has come since the last copy, since it then
-- repeats that copy. It takes it as mixed when a capture meets the copy's
-- ring_clk edge or comes in the ring_clk period before it, or when a source
-- reset met the capture that loaded hold, which then holds old and cleared
-- counters. Any other copy is exact. The hold to copy path is bounded only to
-- one ring_clk period, so a capture just before an edge may still be on its
-- way then. A capture that meets one ring_clk edge is taken as clear of the
-- next. In release 2.4 a source in reset captures nothing.

-- Two exact copies with no reset between settle the loop, and until then each
-- reset may let one mixed copy through (Interface Specification, section 8).

-- The ring's reset holds req, so the first load after its release answers a
-- request sent before or during the reset. Release 2.5 keeps that load from
-- the copy with armed, which the ring's reset clears and the first load sets,
-- so that no copy takes a capture made before the release. Release 2.4
-- (RELEASE_2_4) copied it.

-- ============================================================================
-- Options
-- ============================================================================

const
  FAIR_ROUNDS       : 20;    -- rounds in which both clocks tick, after the resets stop
  HELD_EDGES        : 0;     -- edges of the other domain's clock that each reset spans
  OWN_EDGES         : 0;     -- edges of its own clock that each reset spans
  RELEASE_2_3       : 0;     -- 1 models release 2.3's snapshot
  RELEASE_2_4       : 0;     -- 1 models release 2.4's copy, which takes the first load

  -- 1 selects the faulty variants of release 2.3
  BUG_REQ_RESET_LOW : 0;     -- the ring reset sets req low
  BUG_SYNC_KEPT     : 0;     -- the source reset leaves u_req_sync

  -- 1 selects the faulty variants of release 2.4
  BUG_ACK_CLEARED   : 0;     -- the source reset clears ack
  BUG_RING_CLEARS   : 0;     -- the ring reset sets req and clears u_ack_sync
  BUG_NO_LOOP_SET   : 0;     -- no reset sets the loop, which powers up at random

-- ============================================================================
-- Types and state
-- ============================================================================

type
  copy_t  : enum { COPY_RESET, COPY_EXACT, COPY_STALE, COPY_MIXED };
  round_t : 0..FAIR_ROUNDS;

var
  -- ring domain
  ring_rst      : boolean;               -- ring_reset_n low
  req           : boolean;
  ack_s1        : boolean;
  ack_s2        : boolean;
  copy          : copy_t;
  armed         : boolean;               -- a load since the ring's reset

  -- source domain
  source_rst    : boolean;               -- pix_reset_n or lnk_reset_n low
  req_s1        : boolean;
  req_s2        : boolean;
  ack           : boolean;

  -- observer
  fresh         : boolean;               -- a capture since the last copy
  old_hold      : boolean;               -- hold captured before the ring's release
  old_copy      : boolean;               -- a copy took such a capture
  torn          : boolean;               -- hold mixes old and cleared counters
  captured      : boolean;               -- the last source edge captured
  hold_moved    : boolean;               -- a capture since the last ring_clk edge
  copy_open     : boolean;               -- a copy on the last edge of either clock
  req_moved     : boolean;
  near_capture  : boolean;               -- a copy met a capture or followed it too closely
  started       : boolean;               -- both resets released since power-up
  ring_edges    : 0..3;                  -- ring_clk edges in the source reset
  source_edges  : 0..3;                  -- source edges in the ring reset
  own_edges     : array [0..1] of 0..3;  -- own edges in the ring and the source reset
  mixed         : 0..3;                  -- mixed copies since the loop settled
  resets        : 0..3;                  -- resets since the loop settled
  exact_run     : 0..2;                  -- exact copies since the last reset
  quiet         : boolean;
  rounds        : round_t;
  exact_copies  : 0..2;                  -- exact copies since the resets stopped
  ticked        : array [0..1] of boolean;

-- ============================================================================
-- Design
-- ============================================================================

function keeps_loop() : boolean;
begin
  return RELEASE_2_3 = 0;
end;

function skips_first_load() : boolean;
begin
  return RELEASE_2_3 = 0 & RELEASE_2_4 = 0;
end;

-- both resets low hold the loop at its set value
function loop_held() : boolean;
begin
  return keeps_loop() & BUG_NO_LOOP_SET = 0 & ring_rst & source_rst;
end;

procedure set_loop();
begin
  req    := true;
  req_s1 := false;
  req_s2 := false;
  ack    := false;
  ack_s1 := false;
  ack_s2 := false;
end;

-- level changes around the loop
function loop_changes() : 0..6;
var
  changes : 0..6;
begin
  changes := 0;
  if req != req_s1 then changes := changes + 1; endif;
  if req_s1 != req_s2 then changes := changes + 1; endif;
  if req_s2 != ack then changes := changes + 1; endif;
  if ack != ack_s1 then changes := changes + 1; endif;
  if ack_s1 != ack_s2 then changes := changes + 1; endif;
  if ack_s2 = req then changes := changes + 1; endif;
  return changes;
end;

-- ============================================================================
-- Observer
-- ============================================================================

-- A copy counts once no later edge can meet it.
procedure close_copy();
begin
  if copy_open then
    if copy = COPY_MIXED then
      if mixed < 3 then
        mixed := mixed + 1;
      endif;
    elsif copy = COPY_EXACT then
      if exact_run < 2 then
        exact_run := exact_run + 1;
      endif;
      if exact_run = 2 then
        mixed  := 0;
        resets := 0;
      endif;
      if quiet & exact_copies < 2 then
        exact_copies := exact_copies + 1;
      endif;
    endif;
  endif;
  copy_open := false;
end;

procedure count_reset();
begin
  if resets < 3 then
    resets := resets + 1;
  endif;
  exact_run := 0;
end;

procedure hold_changes(meets : boolean);
begin
  fresh    := true;
  torn     := false;
  old_hold := ring_rst;
  if meets then
    copy         := COPY_MIXED;
    near_capture := true;
  else
    hold_moved := true;
  endif;
end;

-- A round ends once both clocks have ticked since the last one.
procedure tick(clock : 0..1);
begin
  if quiet then
    ticked[clock] := true;
    if ticked[0] & ticked[1] then
      if rounds < FAIR_ROUNDS then
        rounds := rounds + 1;
      endif;
      ticked[0] := false;
      ticked[1] := false;
    endif;
  endif;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "ring reset asserts"
  !ring_rst & !quiet
==>
begin
  cover req != ack "ring reset in a snapshot";
  cover req_s2 != ack "ring reset with a capture due";
  close_copy();
  ring_rst     := true;
  if !keeps_loop() | BUG_RING_CLEARS = 1 then
    req    := BUG_REQ_RESET_LOW = 0;
    ack_s1 := false;
    ack_s2 := false;
  endif;
  if loop_held() then
    set_loop();
  endif;
  copy         := COPY_RESET;
  armed        := false;
  old_hold     := true;
  req_moved    := false;
  source_edges := 0;
  own_edges[0] := 0;
  count_reset();
end;

rule "ring reset releases"
  ring_rst & source_edges >= HELD_EDGES & own_edges[0] >= OWN_EDGES
==>
begin
  ring_rst := false;
  if !source_rst then
    started := true;
  endif;
end;

rule "source reset asserts"
  !source_rst & !quiet
==>
begin
  cover req_s2 != ack "source reset in a capture";
  cover ack != ack_s2 & !ring_rst "source reset with the acknowledge on its way";
  source_rst := true;
  if captured then
    torn := true;
  endif;
  if !keeps_loop() then
    if BUG_SYNC_KEPT = 0 then
      req_s1 := false;
      req_s2 := false;
    endif;
    ack := false;
  elsif BUG_ACK_CLEARED = 1 then
    ack := false;
  endif;
  if loop_held() then
    set_loop();
  endif;
  close_copy();
  ring_edges := 0;
  own_edges[1] := 0;
  count_reset();
end;

rule "source reset releases"
  source_rst & ring_edges >= HELD_EDGES & own_edges[1] >= OWN_EDGES
==>
begin
  source_rst := false;
  if !ring_rst then
    started := true;
  endif;
end;

rule "resets stop"
  !quiet & !ring_rst & !source_rst
==>
begin
  quiet := true;
end;

-- ============================================================================
-- ring_clk edge
-- ============================================================================

rule "ring_clk edge"
  true
==>
begin
  close_copy();
  req_moved := false;
  if !ring_rst then
    if ack_s2 = req & skips_first_load() & !armed then
      fresh     := false;
      armed     := true;
      req       := !req;
      req_moved := true;
    elsif ack_s2 = req then
      if old_hold then
        old_copy := true;
      endif;
      if !fresh then
        copy := COPY_STALE;
      elsif hold_moved | torn then
        copy := COPY_MIXED;
        if hold_moved then
          near_capture := true;
        endif;
      else
        copy := COPY_EXACT;
      endif;
      fresh     := false;
      copy_open := true;
      req       := !req;
      req_moved := true;
    endif;
  endif;
  if !ring_rst | (keeps_loop() & BUG_RING_CLEARS = 0 & !loop_held()) then
    ack_s2 := ack_s1;
    ack_s1 := ack;
  endif;
  hold_moved := false;
  if source_rst & ring_edges < 3 then
    ring_edges := ring_edges + 1;
  endif;
  if OWN_EDGES > 0 & ring_rst & own_edges[0] < 3 then
    own_edges[0] := own_edges[0] + 1;
  endif;
  tick(0);
end;

-- ============================================================================
-- Source clock edge
-- ============================================================================

-- A source edge that meets the ring_clk edge before it may sample req either
-- way, and its capture may reach that edge's copy.
ruleset meets : boolean; old : boolean do
rule "source clock edge"
  (meets -> copy_open) & (old -> meets & req_moved)
==>
var
  sampled : boolean;
begin
  captured := false;
  sampled  := req;
  if old then
    sampled := !req;
  endif;
  if !source_rst then
    if req_s2 != ack then
      hold_changes(meets);
      captured := true;
    endif;
    ack    := req_s2;
    req_s2 := req_s1;
    req_s1 := sampled;
  elsif keeps_loop() & !loop_held() then
    req_s2 := req_s1;
    req_s1 := sampled;
  endif;
  close_copy();
  req_moved := false;
  if ring_rst & source_edges < 3 then
    source_edges := source_edges + 1;
  endif;
  if OWN_EDGES > 0 & source_rst & own_edges[1] < 3 then
    own_edges[1] := own_edges[1] + 1;
  endif;
  tick(1);
end;
endruleset;

-- ============================================================================
-- Power-up
-- ============================================================================

-- Both resets are low at power-up, and every register of the loop and hold
-- come up at any value, so a copy before the first capture is mixed.
ruleset up_req : boolean; up_req_s1 : boolean; up_req_s2 : boolean;
        up_ack : boolean; up_ack_s1 : boolean; up_ack_s2 : boolean do
startstate "power-up"
begin
  ring_rst     := true;
  source_rst   := true;
  req          := up_req;
  req_s1       := up_req_s1;
  req_s2       := up_req_s2;
  ack          := up_ack;
  ack_s1       := up_ack_s1;
  ack_s2       := up_ack_s2;
  if !keeps_loop() | BUG_RING_CLEARS = 1 then
    req    := BUG_REQ_RESET_LOW = 0;
    ack_s1 := false;
    ack_s2 := false;
  endif;
  if !keeps_loop() then
    req_s1 := false;
    req_s2 := false;
    ack    := false;
  endif;
  if loop_held() then
    set_loop();
  endif;
  copy         := COPY_RESET;
  armed        := false;
  fresh        := true;
  torn         := true;
  old_hold     := false;
  old_copy     := false;
  captured     := false;
  hold_moved   := false;
  copy_open    := false;
  req_moved    := false;
  near_capture := false;
  started      := false;
  ring_edges   := 0;
  source_edges := 0;
  own_edges[0] := 0;
  own_edges[1] := 0;
  mixed        := 0;
  resets       := 0;
  exact_run    := 2;
  quiet        := false;
  rounds       := 0;
  exact_copies := 0;
  ticked[0]    := false;
  ticked[1]    := false;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- Release 2.3 clears one side of the loop in a reset, so its loop is judged
-- only with both resets high.
invariant "the loop holds one level change once both resets have released"
  (started & (keeps_loop() | !ring_rst & !source_rst)) -> loop_changes() <= 1;

invariant "every copy follows a capture"
  !keeps_loop() | !(copy = COPY_STALE & copy_open);

invariant "no copy meets a capture or follows it within one ring_clk period"
  !near_capture;

invariant "each reset lets at most one mixed snapshot through"
  mixed <= resets;

-- Release 2.3's copy is judged as it was, without this property.
invariant "no copy takes a capture made before the ring's release"
  !keeps_loop() | !old_copy;

invariant "two exact copies within the fair rounds once the resets stop"
  (quiet & rounds = FAIR_ROUNDS) -> exact_copies = 2;

liveness "copies continue"
  copy_open;

cover "mixed copy"
  copy = COPY_MIXED & copy_open;
