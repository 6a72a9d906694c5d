-- ----------------------------------------------------------------------------
-- handoff.m    Line handoff and buffer clear, two banks
-- ----------------------------------------------------------------------------

-- Not modelled: pixel data and beat addresses (a line is two beats, accept and
-- commit, with the commit register folded into the edge of the last beat),
-- frame-end flags, marker counters, metadata, configuration shadows,
-- clear_epoch, the stop handshake and the lane pipeline (see readout.m). Time
-- is not modelled, so clock stops and every ratio of clock rates are covered,
-- but the 600 ns and 100 ns overlap lengths are not. An overlap register of
-- SHIFT_LENGTH samples stands for the 16-bit one.

-- Every flop of the clear handshake, its synchronizers and the overlap
-- register powers up with any value, and so do the pointers and the bank
-- register. To keep the count of states down, each pointer synchronizer
-- starts equal to its pointer and the reset samplers start as held. Both
-- resets stay held from power-up until a clear that started from a settled
-- handshake has cleared both sides, which stands for the 600 ns minimum.
-- After that either reset may fall and rise at any point.

-- The start bound after a combined reset is a time, which this model cannot
-- give. It checks instead that a handshake which the write side declined no
-- longer holds a waiting line once the link side runs, so the hold ends
-- with the request's round trip. The edges of that round trip are counted
-- in the Transmitter Specification.

-- ============================================================================
-- Options
-- ============================================================================

const
  SHIFT_LENGTH          : 2;

  -- 1 selects the faulty variants
  BUG_TOGGLE_BANK       : 0;     -- bank register toggled at each accepted line
  BUG_READ_IN_CLEAR     : 0;     -- read start not blocked on the clear's first edge
  BUG_READ_CLEARS_FIRST : 0;     -- read side clears as it raises the request
  BUG_IGNORE_TAKEN      : 0;     -- read side clears on any acknowledge
  BUG_LATE_WRITE_CLEAR  : 0;     -- write side clears after its reset is released
  BUG_DONE_HOLD         : 0;     -- clear_done holds while both resets are held
  BUG_HOLD_DECLINED     : 0;     -- release 2.3, start held to the end of a declined clear
  BUG_NO_LATE_REQUEST   : 0;     -- as 2.3, and no request once the sampled lnk reset is low

-- ============================================================================
-- Types and state
-- ============================================================================

type
  gray_t    : 0..3;
  count_t   : 0..3;
  bank_t    : 0..1;
  line_t    : 0..2;
  queue_t   : 0..2;
  mask_t    : 0..3;
  input_t   : enum { IN_NONE, IN_SOL, IN_SOF, IN_BEAT, IN_LAST_SOL, IN_LAST_SOF };
  writer_t  : enum { W_FRAME, W_IDLE, W_LINE };
  reader_t  : enum { R_IDLE, R_READ };
  overlap_t : array [1..SHIFT_LENGTH] of boolean;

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
  clear_taken    : boolean;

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
  overlap        : overlap_t;
  clear_req      : boolean;
  clear_drop     : boolean;
  clear_done     : boolean;
  clear_seen     : boolean;

  -- observer
  known          : boolean;
  settled_start  : boolean;
  wr_cleared     : boolean;
  rd_cleared     : boolean;
  held_cleared   : boolean;
  queue_count    : queue_t;
  queue_line     : array [0..1] of line_t;
  queue_bank     : array [0..1] of bank_t;
  bank_line      : array [bank_t] of line_t;
  bank_whole     : array [bank_t] of boolean;

-- ============================================================================
-- Gray code functions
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

-- A synchronizer edge that meets a clear's pointer change may take each
-- changed bit old or new. Mask bit 0 keeps the low bit old, mask bit 1 the
-- high bit. A commit or a read changes one bit, and an old sample of it only
-- delays the far side by an edge, so they leave the previous value equal to
-- the pointer.
function mix_allowed(old : gray_t; new : gray_t; m : mask_t) : boolean;
begin
  return (m % 2 = 0 | old % 2 != new % 2) &
         (m / 2 = 0 | old / 2 != new / 2);
end;

function two_bits(old : gray_t; new : gray_t) : boolean;
begin
  return old % 2 != new % 2 & old / 2 != new / 2;
end;

function sample(old : gray_t; new : gray_t; m : mask_t) : gray_t;
var low : 0..1; high : 0..1;
begin
  low  := new % 2;
  high := new / 2;
  if m % 2 = 1 then low  := old % 2; endif;
  if m / 2 = 1 then high := old / 2; endif;
  return high * 2 + low;
end;

-- ============================================================================
-- Overlap register
-- ============================================================================

function overlap_full() : boolean;
begin
  for i : 1..SHIFT_LENGTH do
    if !overlap[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function overlap_empty() : boolean;
begin
  for i : 1..SHIFT_LENGTH do
    if overlap[i] then
      return false;
    endif;
  endfor;
  return true;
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
  if known then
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
  if known then
    assert queue_count < 2 "commit with both banks full";
  endif;
  if queue_count < 2 then
    queue_line[queue_count] := id;
    queue_bank[queue_count] := b;
    queue_count := queue_count + 1;
  endif;
end;

-- Once a bank holds nothing that will be read, its content is dropped from the
-- state, which keeps the count of states down and still fails a later read.
procedure drop_bank(b : bank_t);
begin
  undefine bank_line[b];
  bank_whole[b] := false;
end;

procedure pop_line();
begin
  drop_bank(queue_bank[0]);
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
  for b : bank_t do
    drop_bank(b);
  endfor;
end;

-- ============================================================================
-- Read start
-- ============================================================================

function clear_trusted() : boolean;
begin
  return (clear_req | clear_drop | clear_done) & overlap_empty();
end;

-- The start is held from the request until the acknowledge is seen, and on
-- to the end of the handshake only when the read side cleared.
function read_blocked() : boolean;
var blocked : boolean;
begin
  blocked := clear_req | (clear_drop & clear_seen);
  if BUG_HOLD_DECLINED = 1 | BUG_NO_LATE_REQUEST = 1 then
    blocked := clear_req | clear_drop;
  endif;
  if BUG_READ_IN_CLEAR = 0 then
    blocked := blocked | (!clear_trusted() & overlap_full());
  endif;
  return blocked;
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
  pix_rst      := false;
  held_cleared := false;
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
  lnk_rst      := false;
  held_cleared := false;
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
  ack_was    : boolean;
  take       : boolean;
  wr_clear   : boolean;
  committing : boolean;
  judge      : boolean;
  sof        : boolean;
  rd_seen    : gray_t;
  wr_before  : gray_t;
  wr_next    : gray_t;
  unread     : count_t;
  b          : bank_t;
begin
  in_reset   := pix_rst_s2;
  req_seen   := req_s2;
  rd_seen    := rd_s2;
  ack_was    := clear_ack;
  wr_before  := wr_ptr;
  committing := false;

  -- synchronized read pointer between handshakes
  if known & !req_seen & !ack_was then
    assert distance(rd_ptr, rd_seen) <= distance(wr_ptr, rd_seen) &
           distance(wr_ptr, rd_seen) <= 2
      "pix side sees a read pointer that was never sent";
  endif;

  -- clear handshake, write side
  take := req_seen & !ack_was;
  if BUG_LATE_WRITE_CLEAR = 1 then
    wr_clear := take;
  else
    wr_clear := take & in_reset;
  endif;
  clear_ack := req_seen;
  if take then
    cover known & !in_reset "request declined by a running write side";
    clear_taken := wr_clear;
  endif;
  if wr_clear then
    if wr_ptr != 0 then
      wr_prev := wr_ptr;
      wr_ptr  := 0;
    endif;
    bank_reg   := 0;
    wr_cleared := true;
    forget_lines();
  endif;

  -- write unit
  if in_reset then
    cover known & writer = W_LINE "pix reset in the middle of a line";
    if writer = W_LINE then
      drop_bank(bank_reg);
    endif;
    writer := W_FRAME;
    undefine writer_line;
  elsif wr_clear then
    if writer = W_LINE then
      writer := W_IDLE;
      undefine writer_line;
    endif;
  else
    committing := writer = W_LINE & (input = IN_BEAT | input = IN_LAST_SOL | input = IN_LAST_SOF);
    judge      := input = IN_SOL | input = IN_SOF | input = IN_LAST_SOL | input = IN_LAST_SOF;
    sof        := input = IN_SOF | input = IN_LAST_SOF;
    wr_next    := wr_ptr;

    -- commit on the last beat
    if committing then
      cover known & wr_cleared & !rd_cleared "commit between the two clears";
      write_bank(bank_reg, writer_line, true);
      push_line(bank_reg, writer_line);
      wr_next  := to_gray((from_gray(wr_ptr) + 1) % 4);
      wr_prev  := wr_next;
      wr_ptr   := wr_next;
      writer   := W_IDLE;
      undefine writer_line;
    endif;

    -- new line at pix_sol
    if judge then
      if writer = W_LINE then
        cover known "line ended early";
        drop_bank(bank_reg);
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
        cover known & (req_seen | ack_was) "line accepted during a clear handshake";
        bank_reg    := b;
        writer      := W_LINE;
        writer_line := new_line_id();
        write_bank(b, writer_line, false);
      endif;
    endif;
  endif;

  -- running write side keeps its pointer
  if known & !in_reset then
    assert wr_ptr = wr_before | committing
      "write pointer of a running write side moved without a commit";
  endif;

  -- synchronizers and reset sampling
  rd_s2      := rd_s1;
  rd_s1      := sample(rd_prev, rd_ptr, m);
  rd_prev    := rd_ptr;
  req_s2     := req_s1;
  req_s1     := clear_req;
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
  both       : boolean;
  detect     : boolean;
  trusted    : boolean;
  start      : boolean;
  busy       : boolean;
  blocked    : boolean;
  rd_clear   : boolean;
  ending     : boolean;
  req_next   : boolean;
  drop_next  : boolean;
  done_next  : boolean;
  wr_seen    : gray_t;
  rd_next    : gray_t;
  quiet      : boolean;
begin
  in_reset := lnk_rst_s2;
  ack_seen := ack_s2;
  wr_seen  := wr_s2;
  both     := both_s2;
  detect   := overlap_full();
  trusted  := clear_trusted();
  start    := !trusted & detect;
  busy     := start | clear_req | clear_drop;
  quiet    := !clear_ack & !ack_s1 & !ack_s2 & !req_s1 & !req_s2;
  rd_next  := rd_ptr;

  -- synchronized write pointer outside a handshake
  if known & !busy then
    assert distance(wr_seen, rd_ptr) <= distance(wr_ptr, rd_ptr)
      "lnk side sees a write pointer that was never sent";
  endif;

  -- clear handshake, read side
  if known & !clear_req & !clear_drop then
    assert !ack_seen "clear_ack seen with no request";
  endif;
  rd_clear := false;
  if BUG_READ_CLEARS_FIRST = 1 then
    rd_clear := start;
  elsif trusted & clear_req & ack_seen then
    rd_clear := BUG_IGNORE_TAKEN = 1 | clear_taken;
  endif;
  ending := trusted & !clear_req & clear_drop & !ack_seen;

  if trusted then
    req_next  := clear_req & !ack_seen;
    drop_next := (clear_req | clear_drop) & ack_seen;
    done_next := !clear_req & clear_drop & !ack_seen;
    if BUG_DONE_HOLD = 1 then
      done_next := done_next | (clear_done & both);
    endif;
  else
    req_next  := detect;
    drop_next := false;
    done_next := false;
    if BUG_NO_LATE_REQUEST = 1 then
      req_next := detect & in_reset;
    endif;
  endif;

  if start then
    if known then
      assert reader = R_IDLE "clear starts with a packet in flight";
      assert quiet "clear starts before the last one has settled";
    endif;
    cover known & queue_count > 0 "clear with lines in the buffer";
    cover known & writer = W_LINE "clear during a line";
    settled_start := quiet & !known;
    wr_cleared    := false;
    rd_cleared    := false;
  endif;

  if start then
    clear_seen := false;
  elsif rd_clear then
    clear_seen := true;
  endif;

  if rd_clear then
    cover known & !lnk_rst "read side clears after the lnk release";
    cover known & held_cleared & pix_rst & lnk_rst "clear repeated while both resets are held";
    held_cleared := pix_rst & lnk_rst;
    rd_cleared   := true;
  endif;

  -- end of handshake, both pointers or neither
  if ending then
    if known then
      assert wr_cleared = rd_cleared "clear ends with one pointer cleared";
    endif;
    if settled_start & wr_cleared & rd_cleared then
      known := true;
    endif;
    settled_start := false;
    wr_cleared    := false;
    rd_cleared    := false;
  endif;

  -- read controller
  blocked := read_blocked();
  if in_reset then
    cover known & reader = R_READ "packet cut by a lnk reset";
    reader := R_IDLE;
    undefine reader_bank;
  elsif reader = R_IDLE then
    if rd_ptr != wr_seen & !blocked then
      if known then
        assert queue_count > 0 "read of a line that was never committed";
      endif;
      cover known & clear_drop & !clear_seen "packet starts as a declined clear ends";
      reader      := R_READ;
      reader_bank := parity(rd_ptr);
    endif;
  elsif finish then
    if known then
      assert queue_count > 0 "read of a line that was never committed";
      assert reader_bank = queue_bank[0] "line read out of order";
      assert !isundefined(bank_line[reader_bank]) & bank_whole[reader_bank]
        "line read is not whole";
      assert bank_line[reader_bank] = queue_line[0] "line read is not the line written";
    endif;
    if queue_count > 0 then
      pop_line();
    endif;
    rd_next := to_gray((from_gray(rd_ptr) + 1) % 4);
    reader  := R_IDLE;
    undefine reader_bank;
  endif;

  -- read pointer, the clear taking priority
  if rd_clear then
    if rd_ptr != 0 then
      rd_prev := rd_ptr;
      rd_ptr  := 0;
    endif;
  elsif rd_next != rd_ptr then
    rd_prev := rd_next;
    rd_ptr  := rd_next;
  endif;

  -- overlap register and handshake flops
  if trusted | detect then
    for i : 1..SHIFT_LENGTH do
      overlap[i] := false;
    endfor;
  else
    for i := SHIFT_LENGTH to 2 by -1 do
      overlap[i] := overlap[i - 1];
    endfor;
    overlap[1] := both;
  endif;
  clear_req  := req_next;
  clear_drop := drop_next;
  clear_done := done_next;

  -- synchronizers and reset sampling
  cover known & m != 0 & two_bits(wr_prev, wr_ptr) "write pointer sampled while two bits change";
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

ruleset wr0 : gray_t; rd0 : gray_t; bank0 : bank_t;
        ack0 : boolean; taken0 : boolean; req1 : boolean; req2 : boolean;
        ack1 : boolean; ack2 : boolean; both1 : boolean; both2 : boolean;
        over0 : 0..(1 << SHIFT_LENGTH) - 1; req0 : boolean; drop0 : boolean;
        done0 : boolean; seen0 : boolean do
startstate "power-up"
var bits : 0..(1 << SHIFT_LENGTH) - 1;
begin
  pix_rst     := true;
  pix_rst_s1  := true;
  pix_rst_s2  := true;
  writer      := W_FRAME;
  undefine writer_line;
  bank_reg    := bank0;
  wr_ptr      := wr0;
  wr_prev     := wr0;
  rd_s1       := rd0;
  rd_s2       := rd0;
  req_s1      := req1;
  req_s2      := req2;
  clear_ack   := ack0;
  clear_taken := taken0;

  lnk_rst     := true;
  lnk_rst_s1  := true;
  lnk_rst_s2  := true;
  reader      := R_IDLE;
  undefine reader_bank;
  rd_ptr      := rd0;
  rd_prev     := rd0;
  wr_s1       := wr0;
  wr_s2       := wr0;
  ack_s1      := ack1;
  ack_s2      := ack2;
  both_s1     := both1;
  both_s2     := both2;
  bits        := over0;
  for i : 1..SHIFT_LENGTH do
    overlap[i] := bits % 2 = 1;
    bits       := bits / 2;
  endfor;
  clear_req   := req0;
  clear_drop  := drop0;
  clear_done  := done0;
  clear_seen  := seen0;

  known         := false;
  settled_start := false;
  wr_cleared    := false;
  rd_cleared    := false;
  held_cleared  := false;
  forget_lines();
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointer difference matches the committed lines"
  (known & wr_cleared = rd_cleared) -> distance(wr_ptr, rd_ptr) = queue_count;

invariant "reader reads a committed line"
  (known & reader = R_READ) -> (queue_count > 0 & reader_bank = queue_bank[0]);

-- The handshake was declined when the acknowledge came back and the read
-- side did not clear.
invariant "a declined clear holds no waiting line after the lnk release"
  (known & clear_trusted() & clear_drop & !clear_req & !rd_cleared &
   !lnk_rst_s2 & reader = R_IDLE & rd_ptr != wr_s2) -> !read_blocked();

cover "both banks full"
  known & queue_count = 2;

cover "line waits through a declined clear after the lnk release"
  known & clear_trusted() & clear_drop & !rd_cleared & !lnk_rst &
  !lnk_rst_s2 & queue_count > 0;

liveness "power-up clear completes"
  known;

liveness "buffer drains and the writer can take a line"
  known & queue_count = 0 & reader = R_IDLE & !clear_req & !clear_drop &
  !clear_ack & !pix_rst & !pix_rst_s2 & writer = W_IDLE &
  distance(wr_ptr, rd_s2) = 0;
