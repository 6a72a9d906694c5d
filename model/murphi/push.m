-- ----------------------------------------------------------------------------
-- push.m    Configuration push to the pix and lnk shadows
-- ----------------------------------------------------------------------------

-- Not modelled: the ring node and the register map (a CONFIG write is a value
-- taken on a ring_clk edge), scan mode, the pix and lnk resets, which
-- cfg_push_rx does not see, the buffer clear's own handshake, which
-- handoff.m checks, and the clear epoch's handshake, which epoch.m checks:
-- here the ring takes each clear on its next edge. Time is not modelled, so clock stops and every ratio of
-- clock rates are covered. CONFIG holds one of three values, and two values
-- differ in every bit, so a value stands for the whole register. TORN stands
-- for any mix of bits, which no shadow may ever load, and POWER_UP for any
-- power-up content. Neither equals CONFIG.

-- A destination edge that follows a ring edge which moved req may sample req
-- either way, which covers a destination edge that meets the ring edge. A
-- load on that destination edge after a start takes TORN, because the
-- ring's data register changed on the same edge.

-- The ring reset's fall is taken between edges, and its two meetings with an
-- edge are chosen by the rule's torn flag. With torn set it met the start
-- edge just passed, or the one that comes next, and the capture of CONFIG
-- (which the same reset clears) is TORN, and launch is cleared before the
-- request rises. Otherwise it meets the edge that would raise the request,
-- or cuts a request that is high, which may then rise and fall inside the
-- destination's sampling window.

-- The ring reset also clears flush. After the release the
-- ring raises flush once it sees the answer low, drops it once it sees the
-- answer high and starts no push until the answer is low again. The
-- destination holds its acknowledge low and loads nothing while its copy of
-- flush is high, so whatever the reset cut, it loads only the push
-- register's unchanged value and its acknowledge has gone before the next
-- push starts.

-- A buffer clear runs as in write_unit and read_handoff, each synchronizer
-- taking its fastest path or one edge more. The pix side clears on a pix_clk
-- edge, and the lnk side on its third lnk_clk edge after that. A new clear
-- may start as soon as the last has ended, so clears meet every state of the
-- handshakes.

-- The inputs (CONFIG writes, ring_rst_n falls and clears) stop only with no
-- clear in flight, and from there the handshake must end with the shadow
-- equal to CONFIG within FAIR_ROUNDS rounds, a round being a stretch in
-- which every clock ticks. The two pushes share only the ring's edges, its
-- marks and CONFIG, so one push is checked at a time (PUSHES); both at once
-- take more states than the time limit allows. The ring reset spans two
-- ring_clk edges at least (its minimum length is eight, with ring_clk
-- running), which flushes the ring's own synchronizers.

-- The faulty variants of release 2.3 and earlier keep that release's
-- requester (request and data on one edge, both cleared or held by the ring
-- reset) and its clear_epoch pulse, whose levels each last until the ring's
-- first synchronizer stage has taken them (the pulse is at least 41.4 ns long
-- against the 40 ns ring_clk period). In BUG_RELEASE_2_3 a ring reset that
-- falls while a destination's load term is high gives that shadow TORN, as
-- the asynchronous clear of the load term can.

-- ============================================================================
-- Options
-- ============================================================================

const
  FAIR_ROUNDS          : 23;    -- rounds in which every clock ticks, after the inputs stop
  CLEARS               : 1;     -- 0 leaves the buffer clear out
  PUSHES               : 0;     -- 0 checks the pix push, 1 the lnk push, 2 both
  SETTLED_START        : 0;     -- 1 powers the handshakes up settled, every clock run in the reset

  -- 1 selects the faulty variants
  BUG_RELEASE_2_3      : 0;     -- release 2.3, the ring reset clears the destination's handshake
  BUG_NO_RESET_CLEAR   : 0;     -- release 2.2, no clear by the ring reset, a clear drops ack
  BUG_SECOND_HANDSHAKE : 0;     -- release 2.2 with two handshakes after each release
  BUG_ACK_CLEAR_ONLY   : 0;     -- the ring reset clears ack but not u_req_sync
  BUG_CLEAR_DROPS_ACK  : 0;     -- release 2.3's ring reset clear, and a clear drops ack

-- ============================================================================
-- Types and state
-- ============================================================================

type
  value_t   : 0..4;
  config_t  : 0..2;
  dest_t    : enum { PIX, LNK };
  clear_t   : enum { CLEAR_IDLE, CLEAR_PIX_DONE, CLEAR_LNK_DONE, CLEAR_ACK_LOW };
  stage_t   : 0..3;                      -- where the last pulse edge stands
  round_t   : 0..FAIR_ROUNDS;

const
  RESET_VALUE : 0;
  TORN        : 3;
  POWER_UP    : 4;

var
  -- ring domain
  ring_rst      : boolean;               -- ring_rst_n low
  release_s1    : boolean;
  release_s2    : boolean;               -- ring_reset_n
  config        : config_t;
  epoch_s1      : boolean;
  epoch_s2      : boolean;
  epoch_seen    : boolean;               -- epoch_taken
  epoch_armed   : boolean;
  pending       : array [dest_t] of boolean;
  launch        : array [dest_t] of boolean;
  req           : array [dest_t] of boolean;
  data          : array [dest_t] of value_t;
  ack_s1        : array [dest_t] of boolean;
  ack_s2        : array [dest_t] of boolean;
  flush         : array [dest_t] of boolean;
  flush_done    : array [dest_t] of boolean;
  flushed_s1    : array [dest_t] of boolean;
  flushed_s2    : array [dest_t] of boolean;
  again         : array [dest_t] of boolean;

  -- destinations
  req_s1        : array [dest_t] of boolean;
  req_s2        : array [dest_t] of boolean;
  ack           : array [dest_t] of boolean;
  flush_s1      : array [dest_t] of boolean;
  flush_s2      : array [dest_t] of boolean;
  shadow        : array [dest_t] of value_t;
  kept          : value_t;               -- the lnk shadow's KEEP bits
  clear_epoch   : boolean;
  epoch_due     : boolean;               -- a clear's epoch change not yet taken

  -- observer
  req_moved     : array [dest_t] of boolean;
  data_moved    : array [dest_t] of boolean;
  reset_edges   : 0..2;                  -- ring_clk edges in the ring reset
  clear_phase   : clear_t;
  clear_edges   : 0..4;
  epoch_stage   : stage_t;
  quiet         : boolean;
  rounds        : round_t;
  ticked        : array [0..2] of boolean;

-- ============================================================================
-- Derived terms
-- ============================================================================

function checked(d : dest_t) : boolean;
begin
  return PUSHES = 2 | (PUSHES = 0) = (d = PIX);
end;

-- the requester and epoch pulse of release 2.3 and earlier
function legacy() : boolean;
begin
  return BUG_RELEASE_2_3 = 1 | BUG_NO_RESET_CLEAR = 1 | BUG_SECOND_HANDSHAKE = 1 |
         BUG_ACK_CLEAR_ONLY = 1 | BUG_CLEAR_DROPS_ACK = 1;
end;


function reset_clears_ack() : boolean;
begin
  return legacy() & BUG_NO_RESET_CLEAR = 0 & BUG_SECOND_HANDSHAKE = 0;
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

function epoch_settled() : boolean;
begin
  if legacy() then
    return epoch_stage = 3;
  endif;
  return !epoch_due;
end;

function ghost() : boolean;
begin
  return clear_phase != CLEAR_IDLE | !epoch_settled();
end;

function idle(d : dest_t) : boolean;
begin
  return !checked(d) | release_s2 & epoch_armed & !pending[d] & !req[d] & !launch[d] &
         (legacy() | (flush_done[d] & !flushed_s2[d]));
end;

function agrees(d : dest_t) : boolean;
begin
  return !checked(d) | (shadow[d] = config & (d = PIX | kept = config));
end;

function settled(d : dest_t) : boolean;
begin
  return !req[d] & !launch[d] & !ack_s1[d] & !ack_s2[d] & !req_s1[d] & !req_s2[d] &
         !ack[d] & !req_moved[d];
end;

-- ready equals !launch but for the first edge after the reset, as does
-- epoch_armed's rise.
function ready(d : dest_t) : boolean;
begin
  return !launch[d] & epoch_armed;
end;

function push_now() : boolean;
begin
  if legacy() then
    return (epoch_armed & epoch_s2 != epoch_seen) | !epoch_armed;
  endif;
  return (epoch_armed & epoch_due) | !epoch_armed;
end;

function start_due(d : dest_t) : boolean;
begin
  return release_s2 & (pending[d] | push_now()) & ready(d) & !req[d] & !ack_s2[d] &
         (legacy() | (flush_done[d] & !flushed_s2[d]));
end;

-- The data register only reaches a shadow through a load, and a settled
-- handshake loads nothing before the next start rewrites it.
procedure canonicalize();
begin
  for d : dest_t do
    if !checked(d) then
      pending[d]    := false;
      launch[d]     := false;
      req[d]        := false;
      ack_s1[d]     := false;
      ack_s2[d]     := false;
      flush[d]      := false;
      flush_done[d] := true;
      flushed_s1[d] := false;
      flushed_s2[d] := false;
      req_s1[d]     := false;
      req_s2[d]     := false;
      ack[d]        := false;
      flush_s1[d]   := false;
      flush_s2[d]   := false;
      shadow[d]     := RESET_VALUE;
      req_moved[d]  := false;
      data_moved[d] := false;
      if d = LNK then
        kept := RESET_VALUE;
      endif;
    endif;
    data_moved[d] := data_moved[d] & req_s2[d] & !ack[d] & !flush_s2[d];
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

ruleset torn : boolean do
rule "ring_rst_n falls"
  !ring_rst & !quiet
==>
begin
  for d : dest_t do
    cover req[d] & req_s1[d] & !ack[d] "push cut with the request on its way";
    cover req[d] & ack[d] "push cut with the acknowledge high";
    if legacy() then
      if req[d] then
        req_moved[d] := true;
      endif;
      req[d]   := false;
      again[d] := true;
      if reset_clears_ack() then
        if BUG_RELEASE_2_3 = 1 & torn & req_s2[d] & !ack[d] then
          assert false "a shadow takes a mix";
        endif;
        ack[d] := false;
        if reset_clears_req_sync() then
          req_s1[d]    := false;
          req_s2[d]    := false;
          req_moved[d] := false;
        endif;
      endif;
    else
      cover launch[d] "reset at the request's edge";
      cover start_due(d) "reset at a start edge";
      if torn & (launch[d] | start_due(d)) then
        data[d] := TORN;
      elsif launch[d] | req[d] then
        req_moved[d] := true;
      endif;
      req[d]        := false;
      launch[d]     := false;
      flush[d]      := false;
      flush_done[d] := false;
    endif;
    pending[d] := false;
  endfor;
  ring_rst    := true;
  reset_edges := 0;
  release_s1  := false;
  release_s2  := false;
  config      := RESET_VALUE;
  epoch_armed := false;
  epoch_seen  := false;
  canonicalize();
end;
endruleset;

rule "ring_rst_n rises"
  ring_rst & reset_edges = 2
==>
begin
  ring_rst := false;
  canonicalize();
end;

rule "inputs stop"
  !quiet & !ring_rst & clear_phase = CLEAR_IDLE & (!legacy() | !ghost())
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
  now     : boolean;
  start    : boolean;
  req_was  : boolean;
  incoming : value_t;
begin
  running := release_s2;

  -- windows of the last ring edge close
  for d : dest_t do
    req_moved[d]  := false;
    data_moved[d] := false;
  endfor;

  now  := push_now();
  mark := written | now;

  -- pulse edge taken
  if running & legacy() & epoch_stage = 2 then
    assert mark "epoch change seen without a mark";
    epoch_stage := 3;
  endif;

  -- requesters
  for d : dest_t do
    req_was := req[d];
    if legacy() then
      if running then
        start := pending[d] & !req[d] & !ack_s2[d];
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
      endif;
    else
      start := start_due(d) | (written & release_s2 & ready(d) & !req[d] & !ack_s2[d] &
                               flush_done[d] & !flushed_s2[d]);
      if start then
        if written then
          incoming := value;
        else
          incoming := config;
        endif;
        if isundefined(data[d]) | data[d] != incoming then
          data_moved[d] := true;
        endif;
        data[d] := incoming;
      endif;
      if running then
        if launch[d] then
          req[d] := true;
        elsif ack_s2[d] then
          req[d] := false;
        endif;
        pending[d] := (pending[d] | now | written) & !start;
        launch[d]  := start;
        if flush[d] then
          if flushed_s2[d] then
            flush[d]      := false;
            flush_done[d] := true;
          endif;
        elsif !flush_done[d] & !flushed_s2[d] then
          flush[d] := true;
        endif;
      endif;
    endif;
    req_moved[d] := req[d] != req_was;
  endfor;

  if running then
    epoch_seen := epoch_s2;
    epoch_due  := false;
  endif;
  if running then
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
    ack_s2[d]     := ack_s1[d];
    ack_s1[d]     := ack[d];
    flushed_s2[d] := flushed_s1[d];
    flushed_s1[d] := flush_s2[d];
  endfor;
  release_s2 := release_s1;
  release_s1 := !ring_rst;
  if ring_rst & reset_edges < 2 then
    reset_edges := reset_edges + 1;
  endif;

  tick(0);
  canonicalize();
end;
endruleset;

-- ============================================================================
-- Destination clock edges
-- ============================================================================

-- Each step of the clear comes on its fastest edge or one edge later, when a
-- synchronizer resolves late. Only release 2.3's pulse waits for the ring.
function step_allowed(d : dest_t) : boolean;
var
  taken : boolean;
begin
  taken := !legacy() | epoch_s1 = clear_epoch;
  switch clear_phase
    case CLEAR_IDLE:     return d = PIX & CLEARS = 1 & !quiet;
    case CLEAR_PIX_DONE: return d = LNK & clear_edges >= 2 & taken;
    case CLEAR_LNK_DONE: return d = PIX & clear_edges >= 2;
    else                 return d = LNK & clear_edges >= 3 & taken;
  endswitch;
end;

function step_due(d : dest_t) : boolean;
begin
  switch clear_phase
    case CLEAR_IDLE:     return false;
    case CLEAR_PIX_DONE: return d = LNK & clear_edges = 3;
    case CLEAR_LNK_DONE: return d = PIX & clear_edges = 3;
    else                 return d = LNK & clear_edges = 4;
  endswitch;
end;

function counts(d : dest_t) : boolean;
begin
  return (clear_phase = CLEAR_LNK_DONE) = (d = PIX) & clear_phase != CLEAR_IDLE;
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
  load     : boolean;
  sampled  : boolean;
  incoming : value_t;
begin
  clearing := step & (clear_phase = CLEAR_IDLE | clear_phase = CLEAR_PIX_DONE);
  held_ack := reset_clears_ack() & !release_s2;
  held_req := reset_clears_req_sync() & !release_s2;
  load     := req_s2[d] & !ack[d] & !flush_s2[d];
  sampled  := req[d];
  if old then
    sampled := !req[d];
  endif;
  if load then
    if data_moved[d] then
      incoming := TORN;
    else
      incoming := data[d];
    endif;
    assert legacy() | incoming != TORN "a shadow takes a mix";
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
    ack[d] := req_s2[d] & !flush_s2[d];
  endif;
  if !held_req then
    req_s2[d] := req_s1[d];
    req_s1[d] := sampled;
  endif;
  flush_s2[d] := flush_s1[d];
  flush_s1[d] := flush[d];

  -- clear sequence
  if step then
    clear_edges := 0;
    switch clear_phase
      case CLEAR_IDLE:
        clear_phase := CLEAR_PIX_DONE;
      case CLEAR_PIX_DONE:
        clear_phase := CLEAR_LNK_DONE;
        if legacy() then
          clear_epoch := true;
          epoch_stage := 0;
        else
          epoch_due := true;
        endif;
      case CLEAR_LNK_DONE:
        clear_phase := CLEAR_ACK_LOW;
      else
        clear_phase := CLEAR_IDLE;
        if legacy() then
          clear_epoch := false;
          epoch_stage := 0;
        endif;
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
-- any value, POWER_UP in the shadows and data registers. The ring's flush
-- synchronizers start low, since the reset's two edges flush them.
ruleset e1 : boolean; e2 : boolean; epoch0 : boolean; pf : 0..3; lf : 0..3;
        pa1 : boolean; pa2 : boolean; la1 : boolean; la2 : boolean;
        pr1 : boolean; pr2 : boolean; pack : boolean;
        lr1 : boolean; lr2 : boolean; lack : boolean do
startstate "power-up"
begin
  ring_rst    := true;
  release_s1  := false;
  release_s2  := false;
  config      := RESET_VALUE;
  epoch_s1    := e1 & legacy();
  epoch_s2    := e2 & legacy();
  epoch_seen  := false;
  epoch_armed := false;
  clear_epoch := epoch0 & legacy();
  epoch_due   := false;

  for d : dest_t do
    pending[d]    := false;
    launch[d]     := false;
    again[d]      := true;
    data[d]       := POWER_UP;
    shadow[d]     := POWER_UP;
    req_moved[d]  := false;
    data_moved[d] := false;
  endfor;
  kept        := POWER_UP;
  for d : dest_t do
    req[d]        := false;
    flush[d]      := false;
    flush_done[d] := legacy();
    flushed_s1[d] := false;
    flushed_s2[d] := false;
    flush_s1[d]   := false;
    flush_s2[d]   := false;
  endfor;
  if !legacy() then
    flush_s1[PIX] := pf >= 2;
    flush_s2[PIX] := pf = 1 | pf = 3;
    flush_s1[LNK] := lf >= 2;
    flush_s2[LNK] := lf = 1 | lf = 3;
  endif;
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

  if legacy() & epoch0 then
    clear_phase := CLEAR_ACK_LOW;
    clear_edges := 4;
    epoch_stage := 0;
  else
    clear_phase := CLEAR_IDLE;
    clear_edges := 0;
    epoch_stage := 3;
  endif;
  reset_edges := 0;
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
  release_s2 & !quiet &
  exists d : dest_t do checked(d) & shadow[d] != config & req[d] & ack_s2[d] endexists;
