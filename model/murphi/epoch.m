-- ----------------------------------------------------------------------------
-- epoch.m    Clear epoch from the link side to the ring
-- ----------------------------------------------------------------------------

-- Not modelled: the push handshakes, which push.m checks with every clear
-- taken on the ring's next edge, CONFIG, and the buffer clear's own
-- handshake, which handoff.m checks. The clear runs as in push.m, each step
-- on its fastest edge or one edge later, and a new clear may start as soon
-- as the last has ended. Time is not modelled, so ring_clk may run at any
-- period or stop across any number of clears.

-- clear_epoch stands here for read_handoff's level clear_hold. Release 2.3's
-- pulse, which read_handoff still sends and the ring still marks on either
-- edge, only adds marks and is left out. The link side raises the level on
-- the edge of each clear's link step if the last handshake has ended, and
-- keeps the clear pending otherwise. It drops the level once epoch_taken is
-- seen high and raises it again for a pending clear once epoch_taken is seen
-- low. The ring takes the level into epoch_taken on every edge, in the ring
-- reset too, and marks every field for a push on a running edge on which the
-- level has risen, and on its first edge after a ring reset. epoch_taken has
-- no reset, so no reset can return a level that the ring has not marked.
-- The faulty variants send release 2.3's pulse or a plain toggle alone, and
-- the ring marks either edge.

-- A clear is owed until a change sent after it has been taken by a marking
-- ring edge. A pending flag of the power-up state owes nothing. Once the inputs (clears and ring resets) stop, no clear may be
-- owed and the handshake must rest within FAIR_ROUNDS rounds, a round being
-- a stretch in which every clock ticks.

-- ============================================================================
-- Options
-- ============================================================================

const
  FAIR_ROUNDS          : 23;    -- rounds in which every clock ticks, after the inputs stop

  -- 1 selects the faulty variants
  BUG_EPOCH_PULSE      : 0;     -- release 2.3's pulse, high from the link step to the clear's end
  BUG_EPOCH_TOGGLE     : 0;     -- a toggle on every clear, with no return

-- ============================================================================
-- Types and state
-- ============================================================================

type
  clear_t   : enum { CLEAR_IDLE, CLEAR_PIX_DONE, CLEAR_LNK_DONE, CLEAR_ACK_LOW };
  clock_t   : 0..2;                      -- ring, pix, lnk
  round_t   : 0..FAIR_ROUNDS;

var
  -- ring domain
  ring_rst      : boolean;
  reset_edges   : 0..2;
  release_s1    : boolean;
  release_s2    : boolean;
  epoch_s1      : boolean;
  epoch_s2      : boolean;
  epoch_seen    : boolean;               -- epoch_taken
  epoch_armed   : boolean;

  -- link side
  clear_epoch   : boolean;
  taken_s1      : boolean;
  taken_s2      : boolean;
  epoch_pending : boolean;

  -- observer
  clear_phase   : clear_t;
  clear_edges   : 0..4;
  owed          : boolean;               -- a clear that no sent change covers
  in_flight     : boolean;               -- the covering change, not yet taken
  quiet         : boolean;
  rounds        : round_t;
  ticked        : array [clock_t] of boolean;

-- ============================================================================
-- Derived terms
-- ============================================================================

function handshake() : boolean;
begin
  return BUG_EPOCH_PULSE = 0 & BUG_EPOCH_TOGGLE = 0;
end;

function rested() : boolean;
begin
  return !owed & !in_flight & clear_phase = CLEAR_IDLE & !ring_rst & epoch_armed &
         clear_epoch = epoch_s1 & epoch_s1 = epoch_s2 & epoch_s2 = epoch_seen &
         (!handshake() | (!epoch_pending & !clear_epoch & !taken_s1 & !taken_s2));
end;

procedure restart_rounds();
begin
  if !quiet then
    rounds := 0;
    for i : clock_t do
      ticked[i] := false;
    endfor;
  endif;
end;

procedure tick(clock : clock_t);
begin
  if quiet then
    ticked[clock] := true;
    if ticked[0] & ticked[1] & ticked[2] then
      if rounds < FAIR_ROUNDS then
        rounds := rounds + 1;
      endif;
      for i : clock_t do
        ticked[i] := false;
      endfor;
    endif;
  endif;
end;

-- ============================================================================
-- Environment
-- ============================================================================

rule "ring_rst_n falls"
  !ring_rst & !quiet
==>
begin
  ring_rst    := true;
  reset_edges := 0;
  release_s1  := false;
  release_s2  := false;
  epoch_armed := false;
end;

rule "ring_rst_n rises"
  ring_rst & reset_edges = 2
==>
begin
  ring_rst := false;
end;

rule "inputs stop"
  !quiet & !ring_rst & clear_phase = CLEAR_IDLE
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
  if release_s2 then
    if !epoch_armed then
      owed      := false;
      in_flight := false;
    elsif handshake() & epoch_s2 & !epoch_seen then
      in_flight := false;
    elsif !handshake() & epoch_s2 != epoch_seen & epoch_s2 = clear_epoch then
      in_flight := false;
    endif;
    epoch_armed := true;
  endif;
  epoch_seen := epoch_s2;
  epoch_s2   := epoch_s1;
  epoch_s1   := clear_epoch;
  release_s2 := release_s1;
  release_s1 := !ring_rst;
  if ring_rst & reset_edges < 2 then
    reset_edges := reset_edges + 1;
  endif;
  tick(0);
  restart_rounds();
end;

-- ============================================================================
-- Destination clock edges
-- ============================================================================

function step_allowed(clock : clock_t) : boolean;
begin
  switch clear_phase
    case CLEAR_IDLE:     return clock = 1 & !quiet;
    case CLEAR_PIX_DONE: return clock = 2 & clear_edges >= 2;
    case CLEAR_LNK_DONE: return clock = 1 & clear_edges >= 2;
    else                 return clock = 2 & clear_edges >= 3;
  endswitch;
end;

function step_due(clock : clock_t) : boolean;
begin
  switch clear_phase
    case CLEAR_IDLE:     return false;
    case CLEAR_PIX_DONE: return clock = 2 & clear_edges = 3;
    case CLEAR_LNK_DONE: return clock = 1 & clear_edges = 3;
    else                 return clock = 2 & clear_edges = 4;
  endswitch;
end;

function counts(clock : clock_t) : boolean;
begin
  return (clear_phase = CLEAR_LNK_DONE) = (clock = 1) & clear_phase != CLEAR_IDLE;
end;

ruleset clock : 1..2; step : boolean do
rule "destination clock edge"
  (step -> step_allowed(clock)) & (step_due(clock) -> step)
==>
var
  link_step : boolean;
  free      : boolean;
begin
  link_step := step & clear_phase = CLEAR_PIX_DONE;

  -- link side of the epoch
  if clock = 2 then
    free := !clear_epoch & !taken_s2;
    if link_step then
      owed := true;
    endif;
    if BUG_EPOCH_PULSE = 1 then
      if link_step then
        clear_epoch := true;
        owed        := false;
        in_flight   := true;
      elsif step & clear_phase = CLEAR_ACK_LOW then
        clear_epoch := false;
      endif;
    elsif BUG_EPOCH_TOGGLE = 1 then
      if link_step then
        clear_epoch := !clear_epoch;
        owed        := false;
        in_flight   := true;
      endif;
    elsif link_step then
      cover !free "clear with the last handshake still running";
      if free then
        clear_epoch := true;
        owed        := false;
        in_flight   := true;
      else
        epoch_pending := true;
      endif;
    elsif clear_epoch & taken_s2 then
      clear_epoch := false;
    elsif epoch_pending & free then
      cover true "pending clear raised";
      clear_epoch   := true;
      epoch_pending := false;
      in_flight     := owed | in_flight;
      owed          := false;
    endif;
    taken_s2 := taken_s1;
    taken_s1 := epoch_seen;
  endif;

  -- clear sequence
  if step then
    clear_edges := 0;
    switch clear_phase
      case CLEAR_IDLE:     clear_phase := CLEAR_PIX_DONE;
      case CLEAR_PIX_DONE: clear_phase := CLEAR_LNK_DONE;
      case CLEAR_LNK_DONE: clear_phase := CLEAR_ACK_LOW;
      else                 clear_phase := CLEAR_IDLE;
    endswitch;
  elsif counts(clock) then
    clear_edges := clear_edges + 1;
  endif;

  tick(clock);
  restart_rounds();
end;
endruleset;

-- ============================================================================
-- Power-up
-- ============================================================================

-- ring_rst_n is low at power-up, and the handshake starts at rest, with the
-- level, both synchronizers and epoch_taken equal and nothing pending. A
-- power-up state with a change already on its way round is not covered: its
-- false return can let a clear that meets it while ring_clk stands still go
-- unpushed, which the ring's first edge after its reset covers only for the
-- clears before that edge.

startstate "power-up"
begin
  ring_rst      := true;
  reset_edges   := 0;
  release_s1    := false;
  release_s2    := false;
  epoch_s1      := false;
  epoch_s2      := false;
  epoch_seen    := false;
  epoch_armed   := false;
  clear_epoch   := false;
  taken_s1      := false;
  taken_s2      := false;
  epoch_pending := false;
  clear_phase   := CLEAR_IDLE;
  clear_edges   := 0;
  owed          := false;
  in_flight     := false;
  quiet         := false;
  rounds        := 0;
  for i : clock_t do
    ticked[i] := false;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every clear is pushed within the fair rounds"
  (quiet & rounds = FAIR_ROUNDS) -> rested();

liveness "every clear is pushed once the inputs stop"
  !quiet | rested();

cover "a clear pending behind one that the ring has not taken"
  epoch_pending & in_flight;
