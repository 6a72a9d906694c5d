-- ----------------------------------------------------------------------------
-- push.m    Configuration push to the pix and lnk shadows
-- ----------------------------------------------------------------------------

-- Not modelled: the ring node and the register map (a CONFIG write is a value
-- taken on a ring_clk edge), scan mode, the pix and lnk resets, which
-- cfg_push_rx does not see, and the buffer clear's own handshake, which
-- handoff.m checks. Time is not modelled, so clock stops and every ratio of
-- clock rates are covered. CONFIG holds one of three values, and two values
-- differ in every bit, so a value stands for the whole register. TORN stands
-- for any mix of bits and never equals CONFIG.

-- A destination edge that follows a ring edge which moved req may sample req
-- either way, which covers a destination edge that meets the ring edge. A
-- load on that destination edge after a start takes TORN, because the
-- ring's data register changed on the same edge.

-- A buffer clear runs as in write_unit and read_handoff, each synchronizer
-- taking its fastest path or one edge more. The pix side clears on a pix_clk
-- edge, and the lnk side on its third lnk_clk edge after that, where
-- clear_epoch rises. It falls on the fourth lnk_clk edge after the third
-- pix_clk edge that follows the rise. Each level of clear_epoch lasts until
-- the ring's first synchronizer stage has taken it, because the pulse is at
-- least 41.4 ns long at the fastest clocks against the 40 ns ring_clk period.
-- A new clear may start as soon as the last has ended, so clears meet every
-- state of both handshakes.

-- The inputs (CONFIG writes, ring_rst_n falls and clears) stop only with no
-- clear in flight, and from there both handshakes must end with each shadow
-- equal to CONFIG within FAIR_ROUNDS rounds, a round being a stretch in which
-- every clock ticks. A clear in flight ends its own sequence within a few
-- edges of each clock with no input, and the state it then reaches is one
-- where the inputs may stop, so the bound still covers the push that follows
-- every clear. Letting the inputs stop inside a clear lengthens the bound by
-- the clear's own edges, beyond 30 rounds, and takes about ten times the
-- states.

-- In release 2.3 no push starts while the destination's request
-- synchronizer still holds the last request, so that case has no cover.

-- ============================================================================
-- Options
-- ============================================================================

const
  FAIR_ROUNDS          : 21;    -- rounds in which every clock ticks, after the inputs stop
  CLEARS               : 1;     -- 0 leaves the buffer clear out
  SETTLED_START        : 0;     -- 1 powers the handshakes up settled, every clock run in the reset

  -- 1 selects the faulty variants
  BUG_NO_RESET_CLEAR   : 0;     -- release 2.2, no clear by the ring reset, a clear drops ack
  BUG_SECOND_HANDSHAKE : 0;     -- release 2.2 with two handshakes after each release
  BUG_ACK_CLEAR_ONLY   : 0;     -- the ring reset clears ack but not u_req_sync
  BUG_CLEAR_DROPS_ACK  : 0;     -- release 2.3's ring reset clear, and a clear drops ack

-- ============================================================================
-- Types and state
-- ============================================================================

type
  value_t   : 0..3;
  config_t  : 0..2;
  dest_t    : enum { PIX, LNK };
  clear_t   : enum { CLEAR_IDLE, CLEAR_PIX_DONE, CLEAR_EPOCH_HIGH, CLEAR_ACK_LOW };
  stage_t   : 0..3;                      -- where the last clear_epoch change stands
  round_t   : 0..FAIR_ROUNDS;

const
  RESET_VALUE : 0;
  TORN        : 3;

var
  -- ring domain
  ring_rst      : boolean;               -- ring_rst_n low
  release_s1    : boolean;
  release_s2    : boolean;               -- ring_reset_n
  config        : config_t;
  epoch_s1      : boolean;
  epoch_s2      : boolean;
  epoch_seen    : boolean;
  epoch_armed   : boolean;
  pending       : array [dest_t] of boolean;
  req           : array [dest_t] of boolean;
  data          : array [dest_t] of value_t;
  ack_s1        : array [dest_t] of boolean;
  ack_s2        : array [dest_t] of boolean;
  again         : array [dest_t] of boolean;

  -- destinations
  req_s1        : array [dest_t] of boolean;
  req_s2        : array [dest_t] of boolean;
  ack           : array [dest_t] of boolean;
  shadow        : array [dest_t] of value_t;
  kept          : value_t;               -- the lnk shadow's KEEP bits
  clear_epoch   : boolean;

  -- observer
  req_moved     : array [dest_t] of boolean;
  data_moved    : array [dest_t] of boolean;
  clear_phase   : clear_t;
  clear_edges   : 0..4;
  epoch_stage   : stage_t;
  quiet         : boolean;
  rounds        : round_t;
  ticked        : array [0..2] of boolean;

-- ============================================================================
-- Derived terms
-- ============================================================================

function reset_clears_ack() : boolean;
begin
  return BUG_NO_RESET_CLEAR = 0 & BUG_SECOND_HANDSHAKE = 0;
end;

function reset_clears_req_sync() : boolean;
begin
  return reset_clears_ack() & BUG_ACK_CLEAR_ONLY = 0;
end;

function clear_drops_ack() : boolean;
begin
  return BUG_NO_RESET_CLEAR = 1 | BUG_SECOND_HANDSHAKE = 1 |
         BUG_CLEAR_DROPS_ACK = 1;
end;

function ghost() : boolean;
begin
  return clear_phase != CLEAR_IDLE | epoch_stage != 3;
end;

function idle(d : dest_t) : boolean;
begin
  return release_s2 & epoch_armed & !pending[d] & !req[d];
end;

function agrees(d : dest_t) : boolean;
begin
  return shadow[d] = config & (d = PIX | kept = config);
end;

function settled(d : dest_t) : boolean;
begin
  return !req[d] & !ack_s1[d] & !ack_s2[d] & !req_s1[d] & !req_s2[d] &
         !ack[d] & !req_moved[d];
end;

-- The data register only reaches a shadow through a load, and a settled
-- handshake loads nothing before the next start rewrites it.
procedure canonicalize();
begin
  for d : dest_t do
    data_moved[d] := data_moved[d] & req_s2[d] & !ack[d];
    if settled(d) then
      undefine data[d];
    endif;
    if BUG_SECOND_HANDSHAKE = 0 then
      again[d] := false;
    endif;
  endfor;
  if !quiet then
    rounds := 0;
    for i : 0..2 do
      ticked[i] := false;
    endfor;
  endif;
end;

-- A round ends once every clock has ticked since the last one.
procedure tick(clock : 0..2);
begin
  if quiet then
    ticked[clock] := true;
    if ticked[0] & ticked[1] & ticked[2] then
      if rounds < FAIR_ROUNDS then
        rounds := rounds + 1;
      endif;
      for i : 0..2 do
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
  release_s1  := false;
  release_s2  := false;
  config      := RESET_VALUE;
  epoch_seen  := false;
  epoch_armed := false;
  for d : dest_t do
    cover req[d] & req_s1[d] & !ack[d] "push cut with the request on its way";
    cover req[d] & ack[d] "push cut with the acknowledge high";
    if req[d] then
      req_moved[d] := true;
    endif;
    pending[d] := false;
    req[d]     := false;
    again[d]   := true;
    if reset_clears_ack() then
      ack[d] := false;
      if reset_clears_req_sync() then
        req_s1[d]    := false;
        req_s2[d]    := false;
        req_moved[d] := false;
      endif;
    endif;
  endfor;
  canonicalize();
end;

rule "ring_rst_n rises"
  ring_rst
==>
begin
  ring_rst := false;
  canonicalize();
end;

rule "inputs stop"
  !quiet & !ring_rst & !ghost()
==>
begin
  quiet := true;
end;

-- ============================================================================
-- ring_clk edge
-- ============================================================================

ruleset written : boolean; value : config_t do
rule "ring_clk edge"
  (written -> release_s2 & !quiet) & (!written -> value = 0)
==>
var
  running : boolean;
  mark    : boolean;
  start   : boolean;
  req_was : boolean;
begin
  running := release_s2;

  -- windows of the last ring edge close
  for d : dest_t do
    req_moved[d]  := false;
    data_moved[d] := false;
  endfor;

  if running then
    mark := written | (epoch_armed & epoch_s2 != epoch_seen) | !epoch_armed;

    -- epoch change taken
    if epoch_stage = 2 then
      assert mark "epoch change seen without a mark";
      epoch_stage := 3;
    endif;

    -- requesters
    for d : dest_t do
      start   := pending[d] & !req[d] & !ack_s2[d];
      req_was := req[d];
      if mark then
        pending[d] := true;
      elsif start then
        pending[d] := BUG_SECOND_HANDSHAKE = 1 & again[d];
      endif;
      if start then
        again[d] := false;
        req[d]   := true;
        if isundefined(data[d]) | data[d] != config then
          data_moved[d] := true;
        endif;
        data[d]  := config;
      elsif ack_s2[d] then
        req[d] := false;
      endif;
      req_moved[d] := req[d] != req_was;
    endfor;

    epoch_seen  := epoch_s2;
    epoch_armed := true;
    if written then
      config := value;
    endif;
  endif;

  -- flops without a reset
  if epoch_stage < 2 then
    epoch_stage := epoch_stage + 1;
  endif;
  epoch_s2 := epoch_s1;
  epoch_s1 := clear_epoch;
  for d : dest_t do
    ack_s2[d] := ack_s1[d];
    ack_s1[d] := ack[d];
  endfor;
  release_s2 := release_s1;
  release_s1 := !ring_rst;

  tick(0);
  canonicalize();
end;
endruleset;

-- ============================================================================
-- Destination clock edges
-- ============================================================================

-- Each step of the clear comes on its fastest edge or one edge later, when a
-- synchronizer resolves late.
function step_allowed(d : dest_t) : boolean;
begin
  switch clear_phase
    case CLEAR_IDLE:       return d = PIX & CLEARS = 1 & !quiet;
    case CLEAR_PIX_DONE:   return d = LNK & clear_edges >= 2 & epoch_s1 = clear_epoch;
    case CLEAR_EPOCH_HIGH: return d = PIX & clear_edges >= 2;
    else                   return d = LNK & clear_edges >= 3 & epoch_s1 = clear_epoch;
  endswitch;
end;

function step_due(d : dest_t) : boolean;
begin
  switch clear_phase
    case CLEAR_IDLE:       return false;
    case CLEAR_PIX_DONE:   return d = LNK & clear_edges = 3;
    case CLEAR_EPOCH_HIGH: return d = PIX & clear_edges = 3;
    else                   return d = LNK & clear_edges = 4;
  endswitch;
end;

function counts(d : dest_t) : boolean;
begin
  return (clear_phase = CLEAR_EPOCH_HIGH) = (d = PIX) & clear_phase != CLEAR_IDLE;
end;

ruleset d : dest_t; old : boolean; step : boolean do
rule "destination clock edge"
  (old -> req_moved[d]) &
  (step -> step_allowed(d)) & (step_due(d) -> step)
==>
var
  held_ack : boolean;
  held_req : boolean;
  clearing : boolean;
  load    : boolean;
  sampled : boolean;
  incoming : value_t;
begin
  clearing := step & (clear_phase = CLEAR_IDLE | clear_phase = CLEAR_PIX_DONE);
  held_ack := reset_clears_ack() & !release_s2;
  held_req := reset_clears_req_sync() & !release_s2;
  load    := req_s2[d] & !ack[d];
  sampled := req[d];
  if old then
    sampled := !req[d];
  endif;
  if load then
    if data_moved[d] then
      incoming := TORN;
    else
      incoming := data[d];
    endif;
  endif;

  -- shadow, clear first
  if clearing then
    cover load "clear on a load";
    shadow[d] := RESET_VALUE;
    if d = LNK & load then
      kept := incoming;
    endif;
  elsif load then
    shadow[d] := incoming;
    if d = LNK then
      kept := incoming;
    endif;
  endif;

  -- acknowledge and request synchronizer
  if clearing & clear_drops_ack() then
    ack[d] := false;
  elsif !held_ack then
    ack[d] := req_s2[d];
  endif;
  if !held_req then
    req_s2[d] := req_s1[d];
    req_s1[d] := sampled;
  endif;

  -- clear sequence
  if step then
    clear_edges := 0;
    switch clear_phase
      case CLEAR_IDLE:
        clear_phase := CLEAR_PIX_DONE;
      case CLEAR_PIX_DONE:
        clear_phase := CLEAR_EPOCH_HIGH;
        clear_epoch := true;
        epoch_stage := 0;
      case CLEAR_EPOCH_HIGH:
        clear_phase := CLEAR_ACK_LOW;
      else
        clear_phase := CLEAR_IDLE;
        clear_epoch := false;
        epoch_stage := 0;
    endswitch;
  elsif counts(d) then
    clear_edges := clear_edges + 1;
  endif;

  req_moved[d]  := false;
  data_moved[d] := false;
  if d = PIX then
    tick(1);
  else
    tick(2);
  endif;
  canonicalize();
end;
endruleset;

-- ============================================================================
-- Power-up
-- ============================================================================

-- ring_rst_n is low at power-up. Every flop without a reset powers up with
-- any value. The shadows and data registers start TORN, which fails every
-- comparison that another power-up value would fail.
ruleset e1 : boolean; e2 : boolean; epoch0 : boolean;
        pa1 : boolean; pa2 : boolean; la1 : boolean; la2 : boolean;
        pr1 : boolean; pr2 : boolean; pack : boolean;
        lr1 : boolean; lr2 : boolean; lack : boolean do
startstate "power-up"
begin
  ring_rst    := true;
  release_s1  := false;
  release_s2  := false;
  config      := RESET_VALUE;
  epoch_s1    := e1;
  epoch_s2    := e2;
  epoch_seen  := false;
  epoch_armed := false;
  clear_epoch := epoch0;

  for d : dest_t do
    pending[d]    := false;
    req[d]        := false;
    again[d]      := true;
    data[d]       := TORN;
    shadow[d]     := TORN;
    req_moved[d]  := false;
    data_moved[d] := false;
  endfor;
  kept        := TORN;
  ack_s1[PIX] := pa1;
  ack_s2[PIX] := pa2;
  ack_s1[LNK] := la1;
  ack_s2[LNK] := la2;

  req_s1[PIX] := pr1;
  req_s2[PIX] := pr2;
  ack[PIX]    := pack;
  req_s1[LNK] := lr1;
  req_s2[LNK] := lr2;
  ack[LNK]    := lack;
  for d : dest_t do
    if reset_clears_ack() | SETTLED_START = 1 then
      ack[d] := false;
    endif;
    if reset_clears_req_sync() | SETTLED_START = 1 then
      req_s1[d] := false;
      req_s2[d] := false;
    endif;
    if SETTLED_START = 1 then
      ack_s1[d] := false;
      ack_s2[d] := false;
    endif;
  endfor;

  if epoch0 then
    clear_phase := CLEAR_ACK_LOW;
    clear_edges := 4;
    epoch_stage := 0;
  else
    clear_phase := CLEAR_IDLE;
    clear_edges := 0;
    epoch_stage := 3;
  endif;
  quiet       := false;
  rounds      := 0;
  for i : 0..2 do
    ticked[i] := false;
  endfor;
  canonicalize();
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "an idle requester's shadow equals CONFIG"
  forall d : dest_t do
    (idle(d) & !ghost()) -> agrees(d)
  endforall;

invariant "handshakes end and the shadows agree within the fair rounds"
  (quiet & rounds = FAIR_ROUNDS) ->
  (forall d : dest_t do idle(d) & agrees(d) endforall & !ghost());

liveness "handshakes end once the inputs stop"
  !quiet | forall d : dest_t do idle(d) endforall;

liveness "shadows agree with CONFIG once the inputs stop"
  !quiet | (forall d : dest_t do idle(d) & agrees(d) endforall & !ghost());

cover "push cut and the shadow loads after the release"
  release_s2 & !quiet & shadow[PIX] != config & req[PIX] & ack_s2[PIX];
