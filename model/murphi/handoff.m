-- ----------------------------------------------------------------------------
-- handoff.m    Line handoff and buffer clear, two banks
-- ----------------------------------------------------------------------------

-- Not modelled: pixel data and beat addresses (a line is two beats, accept and
-- commit), frame-end flags, marker counters, configuration shadows, the stop
-- handshake and the lane pipeline (see readout.m). Time is not modelled, so
-- clock stops and every ratio of clock rates are covered, but the 600 ns and
-- 100 ns reset lengths are not. A shift register of SHIFT_LENGTH samples stands
-- for the 16-bit one. Registers outside every functional reset start from
-- arbitrary values with both resets held, and the resets are released only
-- after a clear in which both sides took part.

-- ============================================================================
-- Options
-- ============================================================================

const
  SHIFT_LENGTH      : 2;

  -- 1 selects the faulty variants
  BUG_TOGGLE_BANK   : 0;     -- bank register toggled at each accepted line
  BUG_CLEAR_HOLD    : 0;     -- clear controller holds until both_in_reset falls
  BUG_READ_IN_CLEAR : 0;     -- read start not blocked on the clear's first edge

-- ============================================================================
-- Types and state
-- ============================================================================

type
  gray_t    : 0..3;
  count_t   : 0..3;
  bank_t    : 0..1;
  line_t    : 0..2;
  queue_t   : 0..2;
  shift_t   : 0..SHIFT_LENGTH;
  mask_t    : 0..2;
  input_t   : enum { IN_NONE, IN_SOL, IN_SOF, IN_BEAT, IN_LAST_SOL, IN_LAST_SOF };
  writer_t  : enum { W_FRAME, W_IDLE, W_LINE };
  reader_t  : enum { R_IDLE, R_READ };
  clear_t   : enum { C_IDLE, C_REQ, C_ACKWAIT, C_HOLD };

var
  -- pix domain
  pix_rst        : boolean;
  pix_rst_s1     : boolean;
  pix_rst_s2     : boolean;
  writer         : writer_t;
  writer_line    : line_t;
  bank_reg       : bank_t;
  wr_ptr         : gray_t;
  wr_prev        : gray_t;
  rd_s1          : gray_t;
  rd_s2          : gray_t;
  req_s1         : boolean;
  req_s2         : boolean;
  clear_ack      : boolean;

  -- lnk domain
  lnk_rst        : boolean;
  lnk_rst_s1     : boolean;
  lnk_rst_s2     : boolean;
  reader         : reader_t;
  reader_bank    : bank_t;
  rd_ptr         : gray_t;
  rd_prev        : gray_t;
  wr_s1          : gray_t;
  wr_s2          : gray_t;
  ack_s1         : boolean;
  ack_s2         : boolean;
  both_s1        : boolean;
  both_s2        : boolean;
  shift          : shift_t;
  clear_state    : clear_t;

  -- observer
  known          : boolean;
  doomed         : boolean;
  quiet_start    : boolean;
  pix_cleared    : boolean;
  queue_count    : queue_t;
  queue_line     : array [0..1] of line_t;
  queue_bank     : array [0..1] of bank_t;
  bank_line      : array [bank_t] of line_t;
  bank_whole     : array [bank_t] of boolean;

-- clear_req is decoded from clear_state. A separate flop could power up low
-- in C_REQ and wait for an acknowledge that never comes.

-- ============================================================================
-- Gray code helpers
-- ============================================================================

function to_gray(n : count_t) : gray_t;
begin
  switch n
    case 0: return 0;
    case 1: return 1;
    case 2: return 3;
    else    return 2;
  endswitch;
end;

function from_gray(g : gray_t) : count_t;
begin
  switch g
    case 0: return 0;
    case 1: return 1;
    case 3: return 2;
    else    return 3;
  endswitch;
end;

function parity(g : gray_t) : bank_t;
begin
  return from_gray(g) % 2;
end;

function distance(newer : gray_t; older : gray_t) : count_t;
begin
  return (from_gray(newer) + 4 - from_gray(older)) % 4;
end;

-- A synchronizer edge that coincides with a change of two bits may resolve
-- each bit either way. Mask 1 or 2 keeps the old value of that one bit. The
-- old value equals the pointer once the far side has sampled it.
function mix_allowed(old : gray_t; new : gray_t; m : mask_t) : boolean;
begin
  if m = 0 then
    return true;
  endif;
  return (old = 0 & new = 3) | (old = 3 & new = 0) |
         (old = 1 & new = 2) | (old = 2 & new = 1);
end;

function sample(old : gray_t; new : gray_t; m : mask_t) : gray_t;
var low : 0..1; high : 0..1;
begin
  low  := new % 2;
  high := new / 2;
  if m = 1 then low  := old % 2; endif;
  if m = 2 then high := old / 2; endif;
  return high * 2 + low;
end;

-- ============================================================================
-- Observer
-- ============================================================================

function new_line_id() : line_t;
begin
  for i : line_t do
    if (isundefined(bank_line[0]) | bank_line[0] != i) &
       (isundefined(bank_line[1]) | bank_line[1] != i) then
      return i;
    endif;
  endfor;
  error "no free line id";
  return 0;
end;

procedure write_bank(b : bank_t; id : line_t; whole : boolean);
begin
  if known & !doomed then
    for i : 0..1 do
      if i < queue_count then
        assert queue_bank[i] != b "writer overwrites a committed unread line";
      endif;
    endfor;
  endif;
  bank_line[b]  := id;
  bank_whole[b] := whole;
end;

procedure push_line(b : bank_t; id : line_t);
begin
  if known & !doomed then
    assert queue_count < 2 "commit with both banks full";
  endif;
  if queue_count < 2 then
    queue_line[queue_count] := id;
    queue_bank[queue_count] := b;
    queue_count := queue_count + 1;
  endif;
end;

procedure pop_line();
begin
  if queue_count = 2 then
    queue_line[0] := queue_line[1];
    queue_bank[0] := queue_bank[1];
    undefine queue_line[1];
    undefine queue_bank[1];
  else
    undefine queue_line[0];
    undefine queue_bank[0];
  endif;
  queue_count := queue_count - 1;
end;

procedure forget_lines();
begin
  queue_count := 0;
  undefine queue_line;
  undefine queue_bank;
  undefine bank_line;
  for b : bank_t do
    bank_whole[b] := false;
  endfor;
end;

-- ============================================================================
-- Environment
-- ============================================================================

rule "pix_rst_n falls"
  !pix_rst
==>
begin
  pix_rst := true;
end;

rule "pix_rst_n rises"
  pix_rst & known
==>
begin
  pix_rst := false;
end;

rule "lnk_rst_n falls"
  !lnk_rst
==>
begin
  lnk_rst := true;
end;

rule "lnk_rst_n rises"
  lnk_rst & known
==>
begin
  lnk_rst := false;
end;

-- ============================================================================
-- pix_clk edge
-- ============================================================================

ruleset input : input_t; m : mask_t do
rule "pix_clk edge"
  mix_allowed(rd_prev, rd_ptr, m) &
  ((input = IN_LAST_SOL | input = IN_LAST_SOF) -> writer = W_LINE)
==>
var
  in_reset   : boolean;
  req_seen   : boolean;
  rd_seen    : gray_t;
  ack_was    : boolean;
  unread     : count_t;
  committing : boolean;
  judge      : boolean;
  sof        : boolean;
  wr_next    : gray_t;
  b          : bank_t;
begin
  in_reset := pix_rst_s2;
  req_seen := req_s2;
  rd_seen  := rd_s2;
  ack_was  := clear_ack;

  -- synchronized pointer outside a clear
  if known & !doomed & !req_seen & !ack_was then
    assert distance(rd_ptr, rd_s2) <= distance(wr_ptr, rd_s2) &
           distance(wr_ptr, rd_s2) <= 2
      "pix side sees a read pointer that was never sent";
  endif;

  -- clear handshake, pix side
  if req_seen & !ack_was then
    wr_prev  := wr_ptr;
    wr_ptr   := 0;
    bank_reg := 0;
    writer   := W_FRAME;
    undefine writer_line;
    clear_ack   := true;
    pix_cleared := doomed & clear_state = C_REQ;
    doomed      := false;
    forget_lines();
  elsif !req_seen & ack_was then
    clear_ack := false;
  endif;

  -- write unit
  if req_seen | ack_was then
    writer := W_FRAME;
    undefine writer_line;
  elsif in_reset then
    cover known & writer = W_LINE "pix reset in the middle of a line";
    writer := W_FRAME;
    undefine writer_line;
  else
    committing := writer = W_LINE & (input = IN_BEAT | input = IN_LAST_SOL | input = IN_LAST_SOF);
    judge      := input = IN_SOL | input = IN_SOF | input = IN_LAST_SOL | input = IN_LAST_SOF;
    sof        := input = IN_SOF | input = IN_LAST_SOF;
    wr_next    := wr_ptr;

    -- commit on the last beat
    if committing then
      write_bank(bank_reg, writer_line, true);
      push_line(bank_reg, writer_line);
      wr_next  := to_gray((from_gray(wr_ptr) + 1) % 4);
      wr_prev  := wr_ptr;
      wr_ptr   := wr_next;
      writer   := W_IDLE;
      undefine writer_line;
    endif;

    -- new line at pix_sol
    if judge then
      if writer = W_LINE then
        cover known & !doomed "line ended early";
        writer := W_IDLE;
        undefine writer_line;
      endif;
      unread := distance(wr_next, rd_seen);
      if (writer = W_IDLE | sof) & unread < 2 then
        if BUG_TOGGLE_BANK = 1 then
          b := 1 - bank_reg;
        else
          b := parity(wr_next);
        endif;
        cover known & committing "commit and accept on one edge";
        bank_reg    := b;
        writer      := W_LINE;
        writer_line := new_line_id();
        write_bank(b, writer_line, false);
      endif;
    endif;
  endif;

  -- synchronizers and reset sampling
  rd_s2      := rd_s1;
  rd_s1      := sample(rd_prev, rd_ptr, m);
  rd_prev    := rd_ptr;
  req_s2     := req_s1;
  req_s1     := clear_state = C_REQ;
  pix_rst_s2 := pix_rst_s1;
  pix_rst_s1 := pix_rst;
end;
endruleset;

-- ============================================================================
-- lnk_clk edge
-- ============================================================================

ruleset finish : boolean; m : mask_t do
rule "lnk_clk edge"
  mix_allowed(wr_prev, wr_ptr, m) &
  (finish -> reader = R_READ)
==>
var
  in_reset   : boolean;
  ack_seen   : boolean;
  wr_seen    : gray_t;
  both       : boolean;
  detect     : boolean;
  start      : boolean;
  clearing   : boolean;
  rearm      : boolean;
begin
  in_reset := lnk_rst_s2;
  ack_seen := ack_s2;
  wr_seen  := wr_s2;
  both     := both_s2;
  detect   := shift = SHIFT_LENGTH;
  start    := detect & clear_state = C_IDLE;
  clearing := clear_state = C_REQ | clear_state = C_ACKWAIT;
  rearm    := false;

  -- synchronized pointer outside a clear
  if known & !clearing & !start & !doomed then
    assert distance(wr_s2, rd_ptr) <= distance(wr_ptr, rd_ptr)
      "lnk side sees a write pointer that was never sent";
  endif;

  -- clear handshake, lnk side
  switch clear_state
    case C_IDLE:
      if known then
        assert !ack_seen | start "clear_ack seen with no clear";
      endif;
      if start then
        assert reader = R_IDLE "clear starts with a packet in flight";
        cover known & queue_count > 0 "clear with lines in the buffer";
        cover known & writer = W_LINE "clear during a line";
        quiet_start := !clear_ack & !ack_s1 & !ack_s2 & !req_s1 & !req_s2;
        if known then
          assert quiet_start "clear starts before the last one has settled";
        endif;
        rd_prev     := rd_ptr;
        rd_ptr      := 0;
        clear_state := C_REQ;
        doomed      := true;
        pix_cleared := false;
      endif;
    case C_REQ:
      if ack_seen then
        clear_state := C_ACKWAIT;
      endif;
    case C_ACKWAIT:
      if !ack_seen then
        if known then
          assert pix_cleared "clear ends without the pix side";
        endif;
        if pix_cleared & quiet_start then
          known := true;
        endif;
        pix_cleared := false;
        quiet_start := false;
        -- Re-arm through an empty shift register rather than hold until
        -- both_in_reset falls, because a hold state that powers up with both
        -- resets held looks exactly like a finished clear.
        if BUG_CLEAR_HOLD = 1 then
          clear_state := C_HOLD;
        else
          clear_state := C_IDLE;
          rearm       := true;
        endif;
      endif;
    case C_HOLD:
      if !both | BUG_CLEAR_HOLD = 0 then
        clear_state := C_IDLE;
      endif;
  endswitch;

  -- read controller
  -- A read must not start on the edge that starts a clear, because the read
  -- side can leave reset on that same edge.
  if in_reset then
    cover known & reader = R_READ "packet cut by a lnk reset";
    reader := R_IDLE;
    undefine reader_bank;
  elsif reader = R_IDLE then
    if rd_ptr != wr_seen & !clearing & (!start | BUG_READ_IN_CLEAR = 1) then
      if known then
        assert queue_count > 0 "read of a line that was never committed";
      endif;
      reader      := R_READ;
      reader_bank := parity(rd_ptr);
    endif;
  elsif finish then
    if known then
      assert !doomed "packet read during a clear";
      assert queue_count > 0 "read of a line that was never committed";
      assert reader_bank = queue_bank[0] "line read out of order";
      assert !isundefined(bank_line[reader_bank]) & bank_whole[reader_bank]
        "line read is not whole";
      assert bank_line[reader_bank] = queue_line[0] "line read is not the line written";
    endif;
    if queue_count > 0 then
      pop_line();
    endif;
    rd_prev  := rd_ptr;
    rd_ptr   := to_gray((from_gray(rd_ptr) + 1) % 4);
    reader   := R_IDLE;
    undefine reader_bank;
  endif;

  -- both_in_reset detect
  cover known & m != 0 "pointer sampled while two bits change";
  if rearm | !both then
    shift := 0;
  elsif shift < SHIFT_LENGTH then
    shift := shift + 1;
  endif;

  -- synchronizers and reset sampling
  wr_s2      := wr_s1;
  wr_s1      := sample(wr_prev, wr_ptr, m);
  wr_prev    := wr_ptr;
  ack_s2     := ack_s1;
  ack_s1     := clear_ack;
  both_s2    := both_s1;
  both_s1    := pix_rst & lnk_rst;
  lnk_rst_s2 := lnk_rst_s1;
  lnk_rst_s1 := lnk_rst;
end;
endruleset;

-- ============================================================================
-- Power-up
-- ============================================================================

-- Retained registers take every value. Synchronizer stages start equal to
-- each other, since a differing pair is reached from an equal one in an edge.
ruleset wr0 : gray_t; rd0 : gray_t; wrs0 : gray_t; rds0 : gray_t;
        cs0 : clear_t; ack0 : boolean;
        reqs0 : boolean; acks0 : boolean; bank0 : bank_t; shift0 : shift_t do
startstate "power-up"
begin
  pix_rst    := true;
  pix_rst_s1 := true;
  pix_rst_s2 := true;
  writer     := W_FRAME;
  undefine writer_line;
  bank_reg   := bank0;
  wr_ptr     := wr0;
  wr_prev    := wr0;
  rd_s1      := rds0;
  rd_s2      := rds0;
  req_s1     := reqs0;
  req_s2     := reqs0;
  clear_ack  := ack0;

  lnk_rst    := true;
  lnk_rst_s1 := true;
  lnk_rst_s2 := true;
  reader     := R_IDLE;
  undefine reader_bank;
  rd_ptr     := rd0;
  rd_prev    := rd0;
  wr_s1      := wrs0;
  wr_s2      := wrs0;
  ack_s1     := acks0;
  ack_s2     := acks0;
  both_s1    := true;
  both_s2    := true;
  shift      := shift0;
  clear_state := cs0;

  known       := false;
  doomed      := false;
  quiet_start := false;
  pix_cleared := false;
  forget_lines();
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointer difference matches the committed lines"
  (known & !doomed & !clear_ack & !req_s1 & !req_s2 &
   (clear_state = C_IDLE | clear_state = C_HOLD))
  -> distance(wr_ptr, rd_ptr) = queue_count;

invariant "at most two committed lines"
  (known & !doomed) -> distance(wr_ptr, rd_ptr) <= 2;

invariant "reader reads a committed line"
  (known & reader = R_READ) -> (queue_count > 0 & reader_bank = queue_bank[0]);

cover "both banks full"
  known & queue_count = 2;

liveness "power-up clear completes"
  known;

liveness "buffer drains"
  known & queue_count = 0 & reader = R_IDLE & writer != W_LINE &
  clear_state != C_REQ & clear_state != C_ACKWAIT & !clear_ack;

liveness "writer can take a line"
  known & !pix_rst & !pix_rst_s2 & writer = W_IDLE & distance(wr_ptr, rd_s2) = 0 &
  !req_s2 & !clear_ack;
