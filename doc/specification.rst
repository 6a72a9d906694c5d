===================================
slvsec_tx Transmitter Specification
===================================

1 Design
========

slvsec_tx is the SLVS-EC transmitter of the sensor's readout die, a flat digital
block in IHP SG13G2. The column sequencer delivers eight 12-bit pixels per
``pix_clk`` cycle, and the block sends each 4,096-pixel line as one packet over
eight lanes to the PHY serializer. Each lane receives a 20-bit word of two
8b/10b symbols per ``lnk_clk`` cycle, which the PHY sends at 2.3 Gb/s.

The pixel inputs are registered at the west edge. A write unit permutes the
eight pixels of each beat into line order and writes them into a ping-pong line
buffer of two banks, each bank three 512x32 two-port SRAMs. Two Gray-coded line
pointers hand each committed line to the read side, which runs on ``lnk_clk``.
There a packer forms RAW12 or RAW10 bytes, a framer adds the header with its
CRC-16 and the CRC-32 footer and deals byte pairs to the lanes, and each lane
adds the parity of two interleaved Reed-Solomon codes and encodes its symbols
into the lane word register at the east edge. Configuration and status are
reached over a daisy-chained register ring on ``ring_clk``.

The main figures of the block are listed in the table below.

=====================================  ================================
Figure                                 Value
=====================================  ================================
Pixels per line                        4,096 of 12 bits
Line write time                        512 ``pix_clk`` cycles (5.12 us)
Line drain time                        at most 540 ``lnk_clk`` cycles
Buffer read to lane word               at most 10 ``lnk_clk`` cycles
Lanes (parameter ``LANES``)            8, or 7 (section 6.7)
Lane word                              20 bits, two 8b/10b symbols
Buffer                                 2 lines, 6 SRAMs of 512x32
Restart after clock or reset           within 4 cycles of each domain
=====================================  ================================

Six lanes are not supported, because the last Reed-Solomon block of a RAW10
lane would then be too short for the parity schedule of section 4.8.

2 Clocks, modes and corners
===========================

The four clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty is 0.05 ns. The clocks are listed in the table
below.

============  ======================  =========  ===========  ==========  ======
Clock         Source                  Frequency  Period (ns)  Setup unc.  Edge
============  ======================  =========  ===========  ==========  ======
``lnk_clk``   PHY PLL                 115 MHz    8.6957       0.261 ns    east
``pix_clk``   column sequencer        100 MHz    10.000       0.300 ns    west
``ring_clk``  sensor controller       25 MHz     40.000       1.200 ns    south
``scan_clk``  tester, shift only      25 MHz     40.000       1.200 ns    south
============  ======================  =========  ===========  ==========  ======

The PHY stops ``lnk_clk`` glitch-free in frame blanking after the stop
handshake of section 6.5, and ``pix_clk`` stops between frames.

The block has two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0
and each domain runs on its own clock. In ``shift`` both are 1, a clock mux at
the root of each functional tree selects ``scan_clk``, every synchronized reset
is held inactive and every clock gate is open.

Timing, power and IR drop are analyzed at the corners in the following table.
OCV is 5% early and late on cells and nets.

====================  ===========================  ==================================
Corner                Analysis                     Note
====================  ===========================  ==================================
``slow_1p08V_125C``   setup and hold               with 5% OCV
``fast_1p32V_m40C``   hold                         with 5% OCV
``typ_1p20V_25C``     power and static IR drop     workload activity from the bench
====================  ===========================  ==================================

The kit gives the SRAM's fast Liberty at -55 C only, so that view is used with
the cells' -40 C corner.

Paths between clock domains are bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups.
A Gray pointer bit is bounded by one period of the faster clock of its pair
(8.6957 ns). Handshake levels, and data that a handshake holds stable, are
bounded by one period of the destination clock. The asynchronous inputs are
bounded to their synchronizers.

3 Ports
=======

The ports are grouped by interface, and each interface has its own name prefix
and its own edge of the block. The groups are summarized below. Every port,
with its budget and protocol, is specified in the slvsec_tx Interface
Specification, section 2.

==========================  ===================================================  ============  ======
Interface                   Ports                                                Clock         Edge
==========================  ===================================================  ============  ======
Pixel bus                   ``pix_data[95:0]``, ``pix_valid``, ``pix_sol``,      ``pix_clk``   west
                            ``pix_sof``, ``pix_eof``
Lanes                       ``lane_word[20*LANES-1:0]``                          ``lnk_clk``   east
Clock stop                  ``lnk_stop_req``, ``lnk_stop_ack``                   asynchronous  south
Register ring               ``ring_in_data[7:0]``, ``ring_in_valid``,            ``ring_clk``  south
                            ``ring_out_data[7:0]``, ``ring_out_valid``
Resets                      ``pix_rst_n``, ``lnk_rst_n``, ``ring_rst_n``         asynchronous  south
Scan                        ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,        ``scan_clk``  south
                            ``scan_out[7:0]``
==========================  ===================================================  ============  ======

4 Data path
===========

4.1 Pixel and line order
------------------------

The pixel bus carries a line in column-ADC order, as 512 beats of eight pixels.
Beat t (t = 0 to 511, counting cycles with ``pix_valid`` high) holds column
group g = 256 (t mod 2) + floor(t / 2), which interleaves the two halves of the
line. Slot s of a beat (``pix_data[12s+11:12s]``, s = 0 to 7) holds column
8g + p(s), where p is given in the following table.

==========  ===  ===  ===  ===  ===  ===  ===  ===
Slot s      0    1    2    3    4    5    6    7
==========  ===  ===  ===  ===  ===  ===  ===  ===
p(s)        0    2    4    6    1    3    5    7
==========  ===  ===  ===  ===  ===  ===  ===  ===

Output position c (0 to 4095) of the line carries input column c, or column
4095 - c when ``mirror`` is set. With ``test_pattern`` set, the value of input
column c is replaced by c (12 bits) before mirroring.

4.2 Write side
--------------

All pixel-bus inputs are captured in registers at the west edge. The write unit
accepts a line at a beat with ``pix_valid`` and ``pix_sol`` high when all of
the following hold:

* it is not waiting for a frame start (after a ``pix_clk`` domain reset it
  waits for a beat with ``pix_sol`` and ``pix_sof`` high),
* no buffer clear is in progress,
* a bank is free, that is, the committed lines not yet read (write pointer
  less synchronized read pointer, modulo 4) plus the line still being
  committed number fewer than 2.

An accepted line goes to the bank given by the parity of the number of
committed lines, counting a commit on the same edge. The bank register is
loaded from the write pointer at each accepted line and never toggled, so a
refused or abandoned line cannot put it out of step with the pointers.

Each beat of an accepted line is written as one 96-bit word, 32 bits into each
SRAM of the bank. The line is committed on the edge that writes its 512th word.
On that edge the bank's metadata registers take the line number (16 bits), the
frame-start flag (the line began with ``pix_sof``) and the frame-end flag
(``pix_eof`` on beat 511), and the write pointer advances.

A line is refused and counted in ``lines refused`` when it starts while no bank
is free, when it ends early (a new ``pix_sol`` before beat 511, which then
starts a new line judged on its own), or when ``pix_eof`` comes on a beat other
than 511. Valid beats after beat 511 and before the next ``pix_sol`` are ignored
and counted as marker errors, and so is ``pix_sof`` without ``pix_sol``. The
line counter is 0 on a ``pix_sof`` line and counts up at every later
``pix_sol``, accepted or refused.

Every register that decides an SRAM write, its address or data, the metadata
write or the pointer increment takes its reset synchronously from
``pix_rst_sampled``, a two-flop sampling of ``pix_rst_n`` with no reset of its
own. No asynchronously cleared register feeds them. A ``pix_rst_n`` that arrives
near the commit edge therefore gives either a whole committed line or a refused
one.

The working copy of the ``pix_clk`` configuration (``mirror``,
``test_pattern``) is loaded from its shadow in one cycle at each accepted
``pix_sof`` line and applies from beat 0 of that line.

4.3 Buffer and line handoff
---------------------------

Each bank is three ``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs, each behind its own
wrapper. Word a (0 to 511) of a bank holds output positions 8a to 8a + 7, with
position 8a + i in bits [12i+11:12i] of the 96-bit word. Slice k, the SRAM k of
the bank, holds bits [32k+31:32k]. A beat with group g is therefore written at
address g (mirrored, 511 - g), and slot s goes to pixel index p(s) (mirrored,
7 - p(s)).

Port A writes on ``pix_clk`` and port B reads on ``lnk_clk``. The wrapper holds
``A_BM`` at all ones, never writes through port B and never reads through port
A, holds the BIST pins inactive and ties ``A_DLY`` and ``B_DLY`` to 1.
``B_DOUT`` of each SRAM is registered beside it with no logic in between.

Bank ownership is carried by two 2-bit Gray pointers. The write pointer counts
committed lines, and the read pointer counts lines whose packet the PHY has
taken in full. Each crosses to the other side through a two-flop synchronizer,
and the line n is in bank n mod 2. A line is ready to read when the read
pointer differs from the synchronized write pointer. The metadata of a bank is
read only while its line is ready, so it is stable when read.

The read pointer advances on the edge at which the PHY takes the last lane's end
code. That decision is made from the lane word registers and from registers
reset by ``lnk_rst_sampled``, and the lane word registers themselves take their
reset on a clock edge. The PHY and the read pointer therefore always act on the
same word, whenever ``lnk_rst_n`` arrives.

The following registers form the retained class. They are outside every
functional reset, power up unknown and are cleared only by the buffer clear of
section 6.4:

* both pointers and their synchronizers, the write-side bank register and the
  metadata registers,
* the clear handshake logic,
* the configuration shadows and working copies in the ``pix_clk`` and
  ``lnk_clk`` domains, with their push receive flops,
* the ``lnk_stop_ack`` register.

4.4 Read pipeline
-----------------

The read side is a pipeline counted from the edge r that clocks a read address
into the SRAMs. Its stages are listed below.

==========  ===========  ===================================================================
Edge        Stage        Content
==========  ===========  ===================================================================
r           read         address and ``B_REN`` into the three SRAMs of the bank
r+1         capture      ``B_DOUT`` into the capture registers
r+2         pack         bank select, RAW12 or RAW10 byte order
r+3         frame        header, payload or footer select, CRC-32, pairs dealt to lanes
r+4         lane FIFO    pairs written into each lane's byte FIFO
r+5+w       code         next word of symbols, Reed-Solomon update (w is the FIFO wait)
r+6+w       encode       two chained 8b/10b encoders into the lane word register
==========  ===========  ===================================================================

Let p be the edge at which the read controller sees a line ready, with no stop
acknowledge, no packet in flight and no clear, and starts the packet. The first
read is at p+2 and, with 8 lanes, word a is read at p+2+a. The lane word
register takes the start code at p+3, the header at p+4 to p+7 and the first
payload word at p+8 or later, so the read of word a is at the start-code edge
less 1 plus a. The RTL asserts this schedule for 8 lanes. Below 8 lanes the read
waits for lane credit, which holds each lane's FIFO to about 14 bytes.

4.5 Packet format
-----------------

Every lane sends a packet as a sequence of code words of two symbols each, in
the order given below. Idle pairs may stand between any two code words of a
packet when a lane has too few payload bytes, and between packets.

====  ===============  =====================================================
Step  Code words       Content
====  ===============  =====================================================
1     1                start code, slot 0 K28.2, slot 1 K27.7
2     4                header bytes h0 to h7, word i = (h[2i], h[2i+1])
3     variable         payload with Reed-Solomon parity (section 4.8)
4     6                tail parity of the last block (section 4.8)
5     2                footer f0 to f3, word 0 = (f0, f1), word 1 = (f2, f3)
6     1                end code, slot 0 K29.7, slot 1 K30.7
====  ===============  =====================================================

The header and the footer are identical on every lane. An idle pair is K28.5
in both slots and is disparity neutral as a pair. The byte values of the
K-codes are listed below.

=======  ======  ====================
Symbol   Byte    Use
=======  ======  ====================
K28.5    0xBC    idle
K28.2    0x5C    start code, slot 0
K27.7    0xFB    start code, slot 1
K29.7    0xFD    end code, slot 0
K30.7    0xFE    end code, slot 1
=======  ======  ====================

4.6 Header and checks
---------------------

The header bytes are given in the following table.

=====  ================================================
Byte   Content
=====  ================================================
h0     ``line_number[15:8]``
h1     ``line_number[7:0]``
h2     {frame start, frame end, 6'b0}
h3     data type, 0x2C for RAW12 and 0x2B for RAW10
h4     ``LANES``
h5     0x00
h6     ``crc16[15:8]``
h7     ``crc16[7:0]``
=====  ================================================

The two checks are defined in the table below. The CRC-16 covers h0 to h5, and
the CRC-32 covers the line's payload bytes in line order, before striping.

=====================  ==============================  ===================================
Parameter              CRC-16                          CRC-32
=====================  ==============================  ===================================
Polynomial             0x1021                          0x04C11DB7, reflected
Initial value          0xFFFF                          0xFFFFFFFF
Bit order              MSB first, no reflection        reflected in and out
Final XOR              none                            0xFFFFFFFF
Check ("123456789")    0x29B1                          0xCBF43926
Bytes sent             h6 = [15:8], h7 = [7:0]         f0 = [7:0], f1 = [15:8],
                                                       f2 = [23:16], f3 = [31:24]
=====================  ==============================  ===================================

These are the CRC-16/CCITT-FALSE and CRC-32/ISO-HDLC checks. As an example, a
RAW12 header for line 0 with the frame-start flag (h0 to h5 = 00 00 80 2C 08
00) has a CRC-16 of 0xA926.

4.7 Payload bytes and striping
------------------------------

RAW12 packs two pixels P0, P1 (in line order) into three bytes, P0[11:4],
P1[11:4] and {P1[3:0], P0[3:0]}, which gives 6,144 bytes a line. RAW10 uses the
top ten bits Q = P[11:2] and packs four pixels into five bytes, Q0[9:2],
Q1[9:2], Q2[9:2], Q3[9:2] and {Q3[1:0], Q2[1:0], Q1[1:0], Q0[1:0]}, which
gives 5,120 bytes a line. One SRAM word therefore gives 12 bytes in RAW12 and
10 in RAW10.

Pair k of the line (bytes 2k and 2k+1) goes to lane k mod ``LANES`` as that
lane's next two payload bytes. With 8 lanes every lane carries 768 bytes in
RAW12 and 640 in RAW10.

4.8 Reed-Solomon parity
-----------------------

Each lane protects its payload with two shortened RS(38,32) codes over GF(2^8),
with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha =
0x02. The generator is g(x) = (x - a^0)(x - a^1) ... (x - a^5), whose
coefficients from x^6 down to x^0 are 01 3F 01 DA 20 E3 26. The code is
systematic. Its parity is the remainder of d(x) x^6 modulo g(x), with the first
data byte as the highest-degree coefficient, and it is sent highest degree
first (r5, r4, ..., r0). As a check, the 32 data bytes 0x00 to 0x1F give the
parity DB 11 A0 4B F5 D4.

A lane's payload bytes b0 to b(N-1) are cut into blocks of 64 bytes, of which
the last may be shorter. Within block k, the bytes at even offsets form the
codeword of code A and the bytes at odd offsets that of code B, so every full
block gets 12 parity bytes.

Number the lane's payload-phase code words j = 0, 1, ..., starting with the
first word after the header, and let E_k be the word that carries the last byte
of block k. The parity is then placed as follows:

* code A's six parity bytes of block k go in slot 0 of words E_k+1 to E_k+6,
* code B's six parity bytes go in slot 0 of words E_k+14 to E_k+19,
* every other slot of the payload phase carries the next payload byte, slot 0
  before slot 1,
* after the word E of the last block, six tail words follow, each with the
  last block's code A parity in slot 0 and its code B parity in slot 1, r5
  first.

A code word is sent only when the lane FIFO holds every payload byte that it
needs. Otherwise the lane sends an idle pair and waits, so the position of every
symbol follows from the byte count alone.

The parity runs of the second-last block must end before the payload does,
which needs a last block of at least 26 bytes. At 7 and 8 lanes the last block
of every lane holds at least 26 bytes in both RAW10 and RAW12, and the RTL
asserts it. At 6 lanes a RAW10 lane ends with a block of 20 bytes.

4.9 Line coding
---------------

The symbols are coded with the 8b/10b tables of IEEE 802.3 clause 36. Slot 0 is
encoded with the lane's running disparity and slot 1 with the disparity after
slot 0, by two encoders chained in one cycle. Bit ``a`` of a symbol is in bit 0,
and bit 0 is sent first.

In reset the lane word register holds the idle pair encoded from negative
disparity, K28.5- in slot 0 (0x17C) and K28.5+ in slot 1 (0x283), so each lane
reads 0xA0D7C, and the running disparity is negative. The lane word register is
never clock-gated. A receiver takes its running disparity from the idle pairs.

5 Register ring
===============

The ring node registers ``ring_in`` and forwards each byte on ``ring_out`` one
cycle later. It replaces the data bytes of a read addressed to this node, whose
ring address is 0x10 (parameter ``RING_NODE``). The frame format, the registers
and their fields are specified in the slvsec_tx Interface Specification,
section 6. The registers are summarized below.

========  =================  ======  ======================================================
Address   Name               Access  Content
========  =================  ======  ======================================================
0x00      ``ID``             RO      0x5EC0, version 0x01, ``LANES``
0x04      ``CONFIG``         RW      ``raw10``, ``mirror``, ``test_pattern``, ``lane_enable``
0x08      ``PIX_STATUS``     RO      lines refused, lines committed
0x0C      ``LNK_STATUS``     RO      packets sent, frames sent
0x10      ``MARKER_ERRORS``  RO      pixel-bus marker errors
========  =================  ======  ======================================================

Each ``CONFIG`` write is pushed in the background into a shadow register in the
domain that uses the field, through a request and acknowledge handshake, and is
never waited for. ``mirror`` and ``test_pattern`` go to the ``pix_clk`` domain,
and ``raw10`` and ``lane_enable`` to the ``lnk_clk`` domain. The ``pix_clk``
domain loads its working copy at each accepted ``pix_sof`` line and the
``lnk_clk`` domain at the start of each packet with the frame-start flag. The
timing of a push and the outcome of every write that meets a push or a reset are
specified in the slvsec_tx Interface Specification, sections 6.3 and 8.

The status counters live in their own domains and reach the ring through a
continuous snapshot handshake for each source domain. A disabled lane sends idle
pairs only, while its encoders still run, so the packet on the other lanes is
unchanged. ``lane_enable`` is meant for bring-up.

6 Reset and clock control
=========================

6.1 Reset structure
-------------------

Each domain's reset is asserted asynchronously and released through its own
two-flop synchronizer into a buffered reset tree, which is timed for recovery
and removal. A domain runs from the third edge after its reset rises, two edges
in the synchronizer and one into the tree. In ``scan_mode`` the synchronized
resets are held inactive.

Two groups of registers take no asynchronous reset. The lane word registers and
the logic that decides the read-pointer advance take theirs on a clock edge from
``lnk_rst_sampled``, and the write-side registers of section 4.2 take theirs
from ``pix_rst_sampled``. The retained class of section 4.3 has no functional
reset at all.

6.2 Reset and stop events
-------------------------

The effect of each reset and of the stop request is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - ``pix_rst_n`` alone
     - The line being written and the rest of its frame are refused and
       counted. Committed lines are still sent. Writing resumes at the next
       ``pix_sof`` line.
   * - ``lnk_rst_n`` alone
     - The packet in flight stops with no end code and the lanes send idle
       pairs. The same line is then sent again from its start, in the format
       of the kept configuration copies.
   * - Both, overlapping
     - As two single resets, unless the overlap clears the buffer
       (section 6.4).
   * - ``ring_rst_n`` alone
     - ``CONFIG`` returns to its reset value in the ring domain only. The other
       domains keep their copies.
   * - ``lnk_stop_req`` high
     - Committed lines are still sent. ``lnk_stop_ack`` rises when the
       synchronized pointers are equal, the lanes are idle and no packet is in
       flight. While it is high no packet starts.
   * - ``lnk_stop_req`` low
     - ``lnk_stop_ack`` falls within 3 ``lnk_clk`` edges and the read side runs
       again.

``lnk_stop_ack`` is a retained register, which a ``lnk_clk`` domain reset
neither raises nor drops. It is set to 0 only by the buffer clear.

6.3 Minimum reset lengths
-------------------------

Each reset must be held for the length below, with its domain's clock running.
The length covers the two-flop reset synchronizer and the two-flop sampled
reset, with margin.

================  ===========================  =================
Reset             Minimum length               Time
================  ===========================  =================
``pix_rst_n``     8 ``pix_clk`` edges          80 ns
``lnk_rst_n``     8 ``lnk_clk`` edges          70 ns
``ring_rst_n``    8 ``ring_clk`` edges         320 ns
Combined clear    both low together            600 ns
================  ===========================  =================

After release every domain is running within 4 of its own cycles. A ring frame
whose first byte comes in the first two edges after ``ring_rst_n`` rises is not
forwarded, and a ``pix_sof`` line that starts there is refused.

6.4 Combined reset and buffer clear
-----------------------------------

The buffer clear is the only way to empty the buffer and reset the retained
class. In the ``lnk_clk`` domain, the level (``pix_rst_n`` low and
``lnk_rst_n`` low) is synchronized by two flops and shifted into a 16-bit
register. When it holds 16 ones and the clear controller is idle, the clear
runs as a four-phase handshake:

1. The ``lnk_clk`` side clears the read pointer, its metadata view, its
   configuration shadow and working copy, sets ``lnk_stop_ack`` to 0 and raises
   ``clear_req``.
2. The ``pix_clk`` side sees the synchronized request, clears the write
   pointer, the bank register, the metadata and its configuration shadow and
   working copy, and raises ``clear_ack``.
3. The ``lnk_clk`` side sees ``clear_ack`` and drops ``clear_req``.
4. The ``pix_clk`` side sees the request low and drops ``clear_ack``. The clear
   is done when the ``lnk_clk`` side sees the acknowledge low.

The controller then waits for the combined reset to end before it can clear
again. Neither side writes or reads while the clear is in progress. The clear
logic has no functional reset, and its shift register and state machine reach a
known state from any start while both resets are held. After a clear the
``lnk_clk`` side toggles ``clear_epoch``, and the ring pushes every
configuration field again.

The length of the clear is derived below for the worst phases of the
synchronizers.

===============================================  ==================  ===========
Step                                             Edges               Time (ns)
===============================================  ==================  ===========
Overlap seen through the synchronizer            3 ``lnk_clk``       26
16 samples of the shift register                 16 ``lnk_clk``      139
Request raised                                   1 ``lnk_clk``       9
Request synchronized and acknowledged            3 + 1 ``pix_clk``   40
Acknowledge synchronized, request dropped        3 + 1 ``lnk_clk``   35
Request low synchronized, acknowledge dropped    3 + 1 ``pix_clk``   40
Acknowledge low synchronized                     3 ``lnk_clk``       26
Total                                                                315
===============================================  ==================  ===========

A combined reset of at least 600 ns with both clocks running therefore always
clears the buffer and finishes the handshake before release, with 285 ns to
spare. The clear needs 16 consecutive samples, which span at least 15
``lnk_clk`` periods less one for the synchronizer's uncertainty, or 122 ns. An
overlap shorter than 100 ns therefore never clears. An overlap between 100 ns
and 600 ns may clear or not, but always clears both pointers or neither. If such
a clear is still running when the resets end, both domains wait for it, which
can add up to about 150 ns to their start.

6.5 Clock stops
---------------

Before the PHY stops ``lnk_clk`` it raises ``lnk_stop_req`` and waits for
``lnk_stop_ack``. The block sends every committed line first, so the buffer is
empty when the clock stops. After the clock restarts the PHY drops the request,
the acknowledge falls within 3 edges and the read side runs again.

``pix_clk`` must run for at least 4 edges after the edge that takes the
``pix_eof`` beat. The line is committed by then, so the read side can send it
while ``pix_clk`` is stopped. A stopped clock holds its domain's state, and the
other side's synchronizers see stable pointers.

6.6 Line period with a ``lnk_clk`` reset
----------------------------------------

A packet aborted by ``lnk_rst_n`` holds its bank for up to one packet time more.
With lines back to back the read side has about 50 ``lnk_clk`` cycles of slack,
so a later line can find no free bank and be refused. The shortest line period
T at which a ``lnk_rst_n`` of minimum length anywhere in a packet loses no line
is derived below for 8 lanes.

The bank of line N must be free when line N+2 starts. Line N is committed
5.12 us after its ``pix_sol``, and line N+2 starts 2T after it, which leaves
2T - 5.12 us. The worst case is a reset just before the end code, for which the
bank is busy as follows.

=================================================  ===============  ===========
Step                                               Edges            Time (us)
=================================================  ===============  ===========
Write pointer synchronized into ``lnk_clk``        3 ``lnk_clk``    0.026
First packet, aborted at its end                   540 ``lnk_clk``  4.696
Reset of minimum length and start                  8 + 3            0.096
Packet sent again                                  540 ``lnk_clk``  4.696
Read pointer synchronized into ``pix_clk``         3 ``pix_clk``    0.030
Total                                                               9.544
=================================================  ===============  ===========

The condition 2T - 5.12 us >= 9.544 us gives T >= 7.33 us, and the line period
specified for this case is 7.5 us. The 0.34 us left over allows a ``lnk_rst_n``
of up to 46 edges. The period holds for one such reset in any two consecutive
packets. Two resets in consecutive packets delay the second line's bank by
another packet time, and a line can then be refused.

At the full line rate of 5.12 us a ``lnk_rst_n`` more than about 40 cycles into
a packet makes line N+2 find no free bank. That line is refused and counted, and
every line that is sent is whole and sent once. This is a limit of two banks with
no back-pressure, not a fault.

6.7 Seven lanes
---------------

With fewer than 8 lanes the lanes, not the SRAM reads, limit a RAW12 line. At 7
lanes a lane carries up to 878 bytes and 156 parity bytes in slot 0, which take
517 payload-phase words, and the read side must wait for lane credit to keep the
latency within 10 cycles. A cycle model of the schedule with a credit of 14
bytes a lane puts the end code at p+543, so a line needs about 546 cycles
(4.75 us). Seven lanes therefore keep the line period of 5.12 us but miss the
540-cycle drain limit by about 6 cycles, which would be listed as a miss. RAW10
at 7 lanes drains in about 532 cycles. The loss-free line period of section 6.6
becomes 7.39 us, so 7.5 us still holds.

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the first estimate of the cell area. Utilization is
the area of the placed standard cells (without filler and decap) plus the SRAM
area, over the core area less the part of the keep-out inside the core. The
height is 1.6 times the width, and the margin between core and die is 10 um.
The keep-out is a square a sixth of the die's width on a side. The derivation
is given below.

=====================================  ======================================
Item                                   Value
=====================================  ======================================
Standard cells (first estimate)        0.550 mm2
SRAM, 6 x 685.49 x 219.77 um           0.904 mm2
Target utilization                     52%
Area needed, (0.550 + 0.904) / 0.52    2.796 mm2
Core, W x 1.6 W                        1,334 x 2,134 um, 2.847 mm2
Die, core plus 10 um each side         1,354 x 2,154 um
Keep-out, die width / 6                226 um square, 216 um inside the core
Core less keep-out                     2.801 mm2
Utilization                            51.9%
=====================================  ======================================

The width solves 1.6 W^2 - ((W + 20) / 6 - 10)^2 = 2.796 mm2, which gives
1,333 um, rounded up to 1,334 um. The layout snaps the core to whole sites and
rows. The outline is recomputed from the synthesized cell area at RTL freeze and
then fixed.

7.2 Placement of the SRAMs and regions
--------------------------------------

The six SRAMs form one column of three facing pairs, 140 um from the west edge
of the core. Every signal pin of the SRAM lies on one long edge. In each pair
the bank 0 SRAM is flipped (FS) with its pins up and the bank 1 SRAM (N) has
its pins down, and both face a shared channel about 120 um high. Bit i of both
banks then has its data pins at the same x, so each bit's write-data register,
both capture registers and the bank select sit together in the channel. Slice 0
is the southern pair. A pair is 559.5 um high and the pairs are 60 um apart, so
the column is 1,799 um high and is centred in the core.

The regions of the core are as follows:

* the west strip, 140 um wide, holds the pixel input registers and the write
  unit,
* the channels hold the write-data registers, the capture registers and the
  bank select of each slice,
* the east region holds the read pipeline flowing east (read controller,
  packer, framer with its CRCs and the dealing of pairs),
* the lanes form a column along the east edge, lane 0 at the south and the last
  lane just below the keep-out, each lane's output register within 50 um of
  its pins,
* the south strip holds the ring node, the clock and reset control and the
  test control.

The keep-out sits in the north-east corner of the die and blocks cells, wiring
and the grid on every layer up to TopMetal1. Signals route on Metal1 to Metal5.

8 Power grid
============

The grid has three levels. Metal1 rails run along the cell rows. TopMetal1
straps run vertically over the whole core and are the block's supply pins.
Metal5 straps run horizontally over the SRAM column and cross the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, all three joined to the
block's ``VDD`` and ``VSS``). Metal1 and Metal5 both run horizontally, so every
Metal1 rail is joined by a via stack to each TopMetal1 strap of its net that
crosses it, and each Metal5 strap joins TopMetal1 at its crossings. Nothing is
drawn on TopMetal2, which belongs to the die, or in the keep-out.

The grid is sized from the power estimate below, at the typical corner. The SRAM
figures are the kit's energy per access. The cell figures are an estimate from
about 4,500 registers and 26,500 other cells, to be replaced by the workload's
measured power.

================================================  ===========
Item (estimate)                                   Power (mW)
================================================  ===========
SRAM writes, 3 x 42.3 pJ at 100 MHz               12.7
SRAM reads, 3 x 36.0 pJ at 115 MHz, 512 of 540    11.8
Registers and clock tree                          27
Other logic                                       8
Total                                             60
================================================  ===========

The grid is sized for 80 mW, a third above the estimate, or 67 mA at 1.2 V. Of
this the SRAMs take 33 mW, or 4.6 mA a macro, and the cells 47 mW. Over the
1.9 mm2 of core outside the SRAMs and the keep-out the cell current averages
20.6 nA/um2, and it is taken at twice that (41 nA/um2) to cover the dense lane
column. The static drop allowed on each rail is 3% of 1.2 V, 36 mV. The drop of
each level is derived below for the chosen widths and pitches.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Level
     - Size
     - Drop (mV)
   * - TopMetal1 straps (0.021 ohm/sq), fed only at both ends, 2,134 um
     - 10 um wide, a VDD and a VSS strap every 100 um
     - 4.9
   * - TopMetal1 straps below the keep-out, fed at the south end only,
       1,918 um
     - as above
     - 15.8
   * - Metal1 rails (0.44 um, 0.307 ohm/um) between straps 100 um apart
     - rail current 0.31 uA/um
     - 0.1
   * - Via stack from Metal1 to TopMetal1
     - about 4.4 ohm, 31 uA
     - 0.1
   * - Metal5 straps over an SRAM (0.103 ohm/sq), 4.6 mA on one strap
     - 5 um wide, 3 VDD and 3 VSS a macro
     - 0.2
   * - Worst path, from a strap below the keep-out to a cell
     -
     - 16.0

The worst path is 1.3% of the supply, against 3%. The feed at the ends only is
the pessimistic case. The die's TopMetal2 grid feeds the straps along their
length, and sign-off feeds the net over its whole pins. The drop would allow a
wider pitch, which is kept at 100 um so that every rail meets a via stack of
each net at least every 100 um.

9 Clock trees
=============

Each functional clock has its own tree, with a mux at its root that selects
``scan_clk`` in shift. The skew within each domain is at most 0.6 ns and the
insertion delay at most 2.7 ns, at every corner.

The ``lnk_clk`` tree is the largest. It reaches the SRAM read clocks and capture
registers in the three channels, the read pipeline and the lanes along the east
edge. The ``pix_clk`` tree reaches the west strip and the SRAM write clocks, and
the ``ring_clk`` tree the south strip. The SRAM read clocks may be scheduled
early within the skew limit, to give the 6.56 ns clock-to-output of the SRAM
(slow corner) its margin into the capture registers.

Clock gates use ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` as the
test enable. They gate each lane's encoders between packets, the write unit
between lines and the ring's register groups. The lane word register is never
gated, so the PHY never sees a frozen word other than the idle pair.

10 Budgets
==========

10.1 Line drain
---------------

The drain of a RAW12 line with 8 lanes is bounded by the sum below, counted
from the edge at which the read controller sees the line ready.

===============================================  ================
Item                                             ``lnk_clk`` cycles
===============================================  ================
Line seen ready to packet start                  1
Start code and header ahead of the first read    1
512 SRAM reads, one word a cycle                 512
Pipeline to the lane word for the last word      6
Lane FIFO wait, at most                          3
Last parity of codes A and B, in parallel        6
Footer                                           2
End code                                         1
Read pointer advance                             1
Total, against 540                               533
===============================================  ================

Counted from the commit edge, as the testbench measures it, the write pointer's
synchronizer adds up to 3 edges, which gives at most 536. A bank is released at
most 540 cycles (4.70 us) after its line became ready, while the other bank takes
512 ``pix_clk`` cycles (5.12 us) to fill.

10.2 Latency
------------

The buffer read to lane word latency is 6 + w cycles, with the lane FIFO wait w
at most 3, so at most 9 against the 10 allowed. The latency of word a is the
edge of the last lane word that carries one of its bytes, less the edge of its
read.

10.3 Lane outputs
-----------------

The PHY needs 4.2 ns of setup and 0.2 ns of hold at its flops, counted from the
clock edge at the block's ``lnk_clk`` pin. The lane word registers launch with
insertion delay L. With clock-to-output and the output wire at about 0.8 ns and
5% derate, 1.05 (L + 0.8 ns) <= 8.696 - 0.261 - 4.2 ns allows L up to 3.2 ns.
The 2.7 ns insertion limit therefore binds first.

10.4 Pixel inputs
-----------------

The pixel bus is valid from 0.3 ns to 4.5 ns after the ``pix_clk`` edge at the
pin. The input registers are clocked after the insertion delay of up to 2.7 ns,
so their paths need a hold delay of about that insertion delay, about 2.6 ns at
the slow corner. The setup side has 10 - 0.3 - 4.5 ns plus the insertion delay
for the input wire and those delay cells.

10.5 SRAM read
--------------

The SRAM's clock-to-output is 6.56 ns at the slow corner, 6.89 ns with the 5%
derate. With 0.261 ns uncertainty and about 0.2 ns for setup and the short wire
to the capture register, 1.3 ns is left in the 8.696 ns period at equal clock
arrival. An early SRAM clock adds to that margin.

11 Verification
===============

11.1 Testbench
--------------

The self-checking testbench drives the block at its ports only. A pixel source
models the column sequencer, a PHY model takes the lane words and controls the
stop handshake and ``lnk_clk``, and a ring driver writes and reads registers and
checks the forwarded bytes. Every run starts with a combined reset of 600 ns with
all clocks running. The runs are selected by plusargs, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained RAW12 lines with no gap over several frames. Prints the drain
       and latency figures and gives the activity for power.
   * - ``+test=config``
     - RAW10, mirror, test pattern, and configuration writes at random times,
       also with ``pix_clk`` stopped and with the ring in reset.
   * - ``+test=stop_restart``
     - At least 40 events in 50,000 ``lnk_clk`` cycles at random phases:
       ``lnk_clk`` stops through the handshake, ``pix_clk`` stops between
       frames and single-domain resets at their minimum lengths, at the line
       period of 7.5 us. Prints the restart figure.
   * - ``+test=lnk_reset_full_rate``
     - ``lnk_rst_n`` at the full line rate. The refused line is counted and
       every line sent is whole and sent once.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after each
       reset ends, every reset at its minimum length, and resets in each cycle
       of a pointer transfer, a push and a snapshot.
   * - ``+test=clear``
     - Overlapping resets shorter than 100 ns, between 100 and 600 ns, and
       longer than 600 ns.
   * - ``+test=markers``
     - Short and long lines, ``pix_sof`` in mid-line, ``pix_eof`` on a wrong
       beat, lines with no free bank, and the status counters.
   * - ``+test=second_review``
     - ``pix_rst_n`` in each cycle around the commit edge, an abandoned line
       followed by a line after about 3 us, a ``lnk_rst_n`` with the stop
       request high and a packet in flight, a ``lnk_rst_n`` in a RAW10 frame,
       and the combined reset at exactly 600 ns.

The receiver model decodes each lane as a receiver would. It checks the 8b/10b
code and running disparity, finds the start code, header, payload, parity,
footer and end code by the schedule of section 4.8, checks both Reed-Solomon
codes of every block and both CRCs, rejects an aborted packet and a repeated end
code, and reassembles the line with its format and mirroring. Every accepted
line must arrive exactly once, whole and in order, and the refused lines must be
those that section 4.2 names.

The runs print ``FIGURE drain_cycles``, ``FIGURE latency_cycles`` and ``FIGURE
restart_cycles``. The restart figure is the most edges of its own clock that a
domain needs after its clock restarts or its reset is released before it runs.
The same runs are repeated on the netlists from random start states.

11.2 Reference model
--------------------

A bit-exact reference model in Python (``model/slvsec_ref.py``) takes pixel
lines with their markers and configuration and gives each lane's sequence of code
words, 8b/10b encoded. A comparison drops idle pairs, which depend on cycle
timing. The model carries its own checks of the CRC check values, the
Reed-Solomon syndromes, the disparity balance and the parity positions, and a
driver compares it with the RTL's lane words.

11.3 Protocol models
--------------------

The line handoff is checked in two Murphi models at two banks, the smallest
size at which a write and a read can meet on a bank. ``model/murphi/handoff.m``
models the write and read sides with the Gray pointers and
their synchronizers, single and overlapping resets of each side, the buffer
clear and clock stops of either side. A message that a state does not expect is
an error, and the model checks ownership (no write into a bank that holds an
unread committed line), data, order and freedom from deadlock.
``model/murphi/pointer_commit.m`` models the read controller and the lane
pipeline's commit of the read pointer cycle by cycle, with the lane word
register's clock-edge reset and the PHY's capture. A ``lnk_rst_n`` in any cycle
around the end code must give neither a lost nor a repeated line. Each model is
also shown to fail on a planted fault, and each counterexample becomes a
testbench case.

11.4 Sign-off
-------------

Sign-off runs the testbench on the RTL and the netlists with coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at both
corners with extracted parasitics, port budgets, electrical limits, placement,
routing, antennas, the power grid, static IR drop, DRC and LVS. It is configured
for this block with the specification's limits. The project's own scripts cover
the scan shift through every chain, a short four-state simulation in which no
control output is unknown after reset, and the floorplan targets.

12 Results
==========

The figures that only runs can give are collected in the table below. Those not
yet measured are marked.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Target
     - Measured
   * - Placed standard cells
     - about 31,000
     - to be measured
   * - Utilization
     - 52%
     - to be measured
   * - Setup WNS, each clock, slow corner
     - >= 0 ns
     - to be measured
   * - Hold WNS, slow and fast corners
     - >= 0 ns
     - to be measured
   * - Recovery and removal, every domain
     - >= 0 ns
     - to be measured
   * - Clock skew, each domain
     - <= 0.6 ns
     - to be measured
   * - Insertion delay, each domain
     - <= 2.7 ns
     - to be measured
   * - Power, workload, typical corner
     - none, 60 mW estimated
     - to be measured
   * - Static IR drop, each rail
     - <= 3%
     - to be measured
   * - Drain, workload (``lnk_clk`` cycles)
     - <= 540
     - to be measured
   * - Read to lane word latency, all runs
     - <= 10
     - to be measured
   * - Restart, all runs (own cycles)
     - <= 4
     - to be measured
   * - Stop and restart run
     - no lost, repeated or corrupted line
     - to be measured
   * - Protocol models
     - no error, no deadlock
     - to be measured
   * - DRC and LVS
     - clean
     - to be measured
