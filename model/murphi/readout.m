-- ----------------------------------------------------------------------------
-- readout.m    Read controller, lane commit and PHY capture
-- ----------------------------------------------------------------------------

-- Not modelled: the buffer clear and the pix side (ready lines appear through
-- the synchronized write pointer, at most two ahead of the read pointer), byte
-- content, 8b/10b and Reed-Solomon, lane credit below eight lanes and lanes
-- beyond LANE_COUNT. A packet is a start code, DATA_WORDS code words and an
-- end code on every lane. An idle pair may stand before any payload word or
-- end code, at most once per lane and packet. The PHY and the core sample the
-- lane word at separate instants before each edge, in either order, and a
-- reset may fall between them.

-- ============================================================================
-- Options
-- ============================================================================

const
  LANE_COUNT           : 2;
  DATA_WORDS           : 2;

  -- 1 selects the faulty variants
  BUG_ASYNC_LANE_CLEAR : 0;     -- lane word register cleared by the reset tree
  BUG_ACK_IN_RESET     : 0;     -- lnk_stop_ack forced high while in reset
  BUG_KEEP_ENDED       : 0;     -- end flags not cleared at packet start

-- ============================================================================
-- Types and state
-- ============================================================================

type
  lane_t    : 0..LANE_COUNT - 1;
  count_t   : 0..3;
  step_t    : 0..DATA_WORDS + 2;          -- 0 start, 1..DATA_WORDS data, then end, then done
  kind_t    : enum { W_IDLE, W_START, W_DATA, W_END };
  word_t    : record
                kind : kind_t;
                line : count_t;
              end;
  ctrl_t    : enum { CTRL_IDLE, CTRL_RUN, CTRL_WAIT };
  rx_t      : enum { RX_WAIT, RX_BODY, RX_END };
  stall_t   : 0..(1 << LANE_COUNT) - 1;

var
  -- inputs
  lnk_rst        : boolean;
  stop_req       : boolean;

  -- reset synchronizer and sampled reset
  release_s1     : boolean;
  release_s2     : boolean;
  sampled_s1     : boolean;
  sampled_s2     : boolean;

  -- read controller and lane pipeline, reset by the tree
  ctrl           : ctrl_t;
  ctrl_line      : count_t;
  step           : array [lane_t] of step_t;
  stalled        : array [lane_t] of boolean;
  stage1         : array [lane_t] of word_t;
  stage2         : array [lane_t] of word_t;

  -- lane word registers and commit, reset from the sampled reset
  lane_word      : array [lane_t] of word_t;
  ended          : array [lane_t] of boolean;

  -- retained
  rd_ptr         : count_t;
  wr_sync        : count_t;
  stop_s1        : boolean;
  stop_s2        : boolean;
  stop_ack       : boolean;

  -- sampling within a cycle
  phy_sampled    : boolean;
  core_sampled   : boolean;
  core_word      : array [lane_t] of word_t;

  -- PHY receiver
  rx             : array [lane_t] of rx_t;
  rx_data        : array [lane_t] of step_t;
  rx_line        : count_t;
  delivered      : count_t;
  ack_hold       : 0..4;

-- ============================================================================
-- Functions
-- ============================================================================

procedure set_idle(var w : word_t);
begin
  w.kind := W_IDLE;
  undefine w.line;
end;

function is_idle(w : word_t) : boolean;
begin
  return w.kind = W_IDLE;
end;

function pipeline_empty() : boolean;
begin
  for l : lane_t do
    if !is_idle(stage1[l]) | !is_idle(stage2[l]) | !is_idle(lane_word[l]) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure reset_tree();
begin
  release_s1 := false;
  release_s2 := false;
  ctrl       := CTRL_IDLE;
  undefine ctrl_line;
  for l : lane_t do
    undefine step[l];
    stalled[l] := false;
    set_idle(stage1[l]);
    set_idle(stage2[l]);
    if BUG_ASYNC_LANE_CLEAR = 1 then
      set_idle(lane_word[l]);
    endif;
  endfor;
end;

-- ============================================================================
-- Asynchronous inputs
-- ============================================================================

rule "lnk_rst_n falls"
  !lnk_rst
==>
begin
  cover stop_ack "reset under the acknowledge";
  cover exists l : lane_t do lane_word[l].kind = W_END endexists
    "reset with an end code in the lane word";
  cover phy_sampled & !core_sampled &
        exists l : lane_t do lane_word[l].kind = W_END endexists
    "reset between the PHY and the core sampling an end code";
  lnk_rst := true;
  reset_tree();
end;

rule "lnk_rst_n rises"
  lnk_rst
==>
begin
  lnk_rst := false;
end;

-- The PHY raises the request only with the acknowledge low, and drops it
-- only after the acknowledge
rule "lnk_stop_req rises"
  !stop_req & !stop_ack
==>
begin
  stop_req := true;
  ack_hold := 0;
end;

rule "lnk_stop_req falls"
  stop_req & stop_ack
==>
begin
  stop_req := false;
  ack_hold := 0;
end;

-- ============================================================================
-- Sampling before the edge
-- ============================================================================

rule "PHY samples the lane word"
  !phy_sampled
==>
var
  whole : boolean;
begin
  phy_sampled := true;

  -- a start code on any lane restarts the packet on every lane
  for l : lane_t do
    if lane_word[l].kind = W_START then
      cover rx[l] != RX_WAIT "packet restarted after a reset";
      for k : lane_t do
        assert lane_word[k].kind = W_START "start code missing on a lane";
      endfor;
    endif;
  endfor;

  for l : lane_t do
    switch lane_word[l].kind
      case W_IDLE:
      case W_START:
        rx[l]      := RX_BODY;
        rx_data[l] := 0;
        rx_line    := lane_word[l].line;
      case W_DATA:
        assert rx[l] = RX_BODY & lane_word[l].line = rx_line "payload outside a packet";
        rx_data[l] := rx_data[l] + 1;
      case W_END:
        assert rx[l] = RX_BODY & lane_word[l].line = rx_line "end code outside a packet";
        assert rx_data[l] = DATA_WORDS "end code after a short payload";
        rx[l] := RX_END;
    endswitch;
  endfor;

  -- line taken when every lane has its end code
  whole := true;
  for l : lane_t do
    if rx[l] != RX_END then
      whole := false;
    endif;
  endfor;
  if whole then
    assert rx_line = delivered "PHY receives a line out of order";
    delivered := (delivered + 1) % 4;
    for l : lane_t do
      rx[l] := RX_WAIT;
      undefine rx_data[l];
    endfor;
    undefine rx_line;
  endif;
end;

rule "core samples the lane word"
  !core_sampled
==>
begin
  core_sampled := true;
  core_word    := lane_word;
end;

-- ============================================================================
-- lnk_clk edge
-- ============================================================================

ruleset stall : stall_t; new_line : boolean do
rule "lnk_clk edge"
  phy_sampled & core_sampled &
  (new_line -> (wr_sync + 4 - rd_ptr) % 4 < 2)
==>
var
  running   : boolean;
  sampled   : boolean;
  ready     : boolean;
  hit       : boolean;
  all_ended : boolean;
  advance   : boolean;
  start     : boolean;
  done      : boolean;
  emit      : array [lane_t] of word_t;
  ack_was   : boolean;
  quiet     : boolean;
begin
  running := release_s2;
  sampled := sampled_s2;
  ready   := rd_ptr != wr_sync;
  ack_was := stop_ack;
  quiet   := ctrl = CTRL_IDLE & pipeline_empty() & !ready;

  -- commit from the lane word that the PHY takes on this edge
  hit       := false;
  all_ended := true;
  for l : lane_t do
    if core_word[l].kind = W_END then
      hit := true;
    elsif !ended[l] then
      all_ended := false;
    endif;
  endfor;
  advance := hit & all_ended;

  -- read controller
  start := false;
  for l : lane_t do
    set_idle(emit[l]);
  endfor;
  if running then
    switch ctrl
      case CTRL_IDLE:
        if ready & !stop_ack then
          start     := true;
          ctrl      := CTRL_RUN;
          ctrl_line := rd_ptr;
          for l : lane_t do
            step[l]    := 0;
            stalled[l] := false;
          endfor;
        endif;
      case CTRL_RUN:
        done := true;
        for l : lane_t do
          if step[l] = 0 then
            emit[l].kind := W_START;
            emit[l].line := ctrl_line;
            step[l]      := 1;
          elsif step[l] <= DATA_WORDS + 1 then
            if ((stall >> l) & 1) = 1 & !stalled[l] then
              stalled[l] := true;
            else
              if step[l] <= DATA_WORDS then
                emit[l].kind := W_DATA;
              else
                emit[l].kind := W_END;
              endif;
              emit[l].line := ctrl_line;
              step[l]      := step[l] + 1;
              stalled[l]   := false;
            endif;
          endif;
          if step[l] <= DATA_WORDS + 1 then
            done := false;
          endif;
        endfor;
        if done then
          ctrl := CTRL_WAIT;
          for l : lane_t do
            undefine step[l];
            stalled[l] := false;
          endfor;
        endif;
      case CTRL_WAIT:
        if advance then
          ctrl := CTRL_IDLE;
          undefine ctrl_line;
        endif;
    endswitch;
  endif;

  -- lane word registers and end flags
  for l : lane_t do
    if sampled then
      set_idle(lane_word[l]);
    else
      lane_word[l] := stage2[l];
    endif;
    if sampled | advance | (start & BUG_KEEP_ENDED = 0) then
      ended[l] := false;
    elsif core_word[l].kind = W_END then
      ended[l] := true;
    endif;
  endfor;

  -- lane pipeline
  if running then
    stage2 := stage1;
    stage1 := emit;
  endif;

  if advance then
    rd_ptr := (rd_ptr + 1) % 4;
  endif;
  assert delivered = rd_ptr "read pointer and PHY disagree on the lines sent";

  -- stop acknowledge, held through a reset
  if running then
    if stop_s2 & quiet then
      stop_ack := true;
    elsif !stop_s2 then
      stop_ack := false;
    endif;
  elsif BUG_ACK_IN_RESET = 1 then
    stop_ack := true;
  endif;
  if stop_ack & !ack_was then
    assert stop_req "lnk_stop_ack rises with no request";
    assert quiet "lnk_stop_ack rises with a line left to send";
  endif;
  cover stop_ack & !ack_was "acknowledge rises";
  if !stop_ack & ack_was then
    assert !stop_req "lnk_stop_ack falls under a request";
  endif;
  if stop_ack & !stop_req & running then
    ack_hold := ack_hold + 1;
    assert ack_hold < 3 "lnk_stop_ack held past the third edge";
  endif;

  -- synchronizers
  if new_line then
    wr_sync := (wr_sync + 1) % 4;
  endif;
  stop_s2    := stop_s1;
  stop_s1    := stop_req;
  sampled_s2 := sampled_s1;
  sampled_s1 := lnk_rst;
  release_s2 := release_s1 & !lnk_rst;
  release_s1 := !lnk_rst;

  phy_sampled  := false;
  core_sampled := false;
  for l : lane_t do
    set_idle(core_word[l]);
  endfor;
end;
endruleset;

-- ============================================================================
-- Start
-- ============================================================================

startstate "running and idle"
begin
  lnk_rst    := false;
  stop_req   := false;
  release_s1 := true;
  release_s2 := true;
  sampled_s1 := false;
  sampled_s2 := false;
  ctrl       := CTRL_IDLE;
  undefine ctrl_line;
  for l : lane_t do
    undefine step[l];
    stalled[l] := false;
    set_idle(stage1[l]);
    set_idle(stage2[l]);
    set_idle(lane_word[l]);
    set_idle(core_word[l]);
    ended[l] := false;
    rx[l]    := RX_WAIT;
    undefine rx_data[l];
  endfor;
  rd_ptr       := 0;
  wr_sync      := 0;
  stop_s1      := false;
  stop_s2      := false;
  stop_ack     := false;
  phy_sampled  := false;
  core_sampled := false;
  undefine rx_line;
  delivered    := 0;
  ack_hold     := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no packet starts under the acknowledge"
  stop_ack -> (ctrl = CTRL_IDLE & pipeline_empty());

liveness "every ready line is sent"
  rd_ptr = wr_sync & ctrl = CTRL_IDLE;

liveness "stop request answered"
  stop_ack | !stop_req;
