===================================
slvsec_tx Transmitter Specification
===================================

1 Design
========

slvsec_tx is the SLVS-EC transmitter of the sensor's readout die, a flat digital
block in IHP SG13G2. The column sequencer delivers eight 12-bit pixels per
``pix_clk`` cycle, and the block sends each 4,096-pixel line as one packet over
eight lanes to the PHY serializer. Each lane receives a 20-bit word of two
8b/10b symbols per ``lnk_clk`` cycle, which the PHY sends at the lane rate of
the speed grade, 2.3 Gb/s or 2.8 Gb/s.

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

This specification describes release 2.1, which is the layout of release 2.0
changed in metal and vias only and is signed off at both speed grades. The
clock stop acknowledge waits while a line is being written, so a line
committed before the acknowledge is never held over a stop (section 6.5).
The ring pushes every ``CONFIG`` field on its first edge after reset, so
the lanes' polarity follows ``CONFIG`` in any order of the resets' releases,
and the power-up order of release 1.3 is withdrawn (section 6.4). ``ID``
reads version 0x05. The change uses ten spare cells and moves the worst SRAM
write-data holds of 2.0 (section 7.3). Release 2.0 was built again from RTL
on the outline, pins, pin order and keep-out of release 1.3 for the second
speed grade, and the earlier releases are described in section 13.
Derivative 1K, release 1K-1.0, holds the buffer in three 1024x32 SRAMs on an
outline of its own at 2.3 Gb/s only, and is described in section 14.

Release 2.2 has release 2.1's function with clock gates on the lanes' code
stage registers, built again from RTL on the same outline (section 15).
Release 2.3 is the layout of release 2.2 changed in metal and vias only. The
ring's reset now also clears each destination's push handshake, a buffer
clear no longer drops the push's acknowledge, and ``ID`` reads version 0x06
(section 16). Release 2.4 is release 2.3's function with five faults fixed in
the RTL and ``ID`` at version 0x07, built again from RTL on the same outline
(section 17). Release 2.5 is release 2.4's function with three faults fixed
in the RTL and ``ID`` at version 0x08, built again from RTL on the same
outline (section 18).

2 Clocks, modes and corners
===========================

The four clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty is 0.05 ns. The clocks are listed in the table
below, with ``lnk_clk`` at each speed grade.

============  ======================  =========  ===========  ==========  ======
Clock         Source                  Frequency  Period (ns)  Setup unc.  Edge
============  ======================  =========  ===========  ==========  ======
``lnk_clk``   PHY PLL, 2.8 Gb/s       140 MHz    7.1428       0.215 ns    east
``lnk_clk``   PHY PLL, 2.3 Gb/s       115 MHz    8.6957       0.261 ns    east
``pix_clk``   column sequencer        100 MHz    10.000       0.300 ns    west
``ring_clk``  sensor controller       25 MHz     40.000       1.200 ns    south
``scan_clk``  tester, scan modes       25 MHz     40.000       1.200 ns    south
============  ======================  =========  ===========  ==========  ======

The constraints take the 2.8 Gb/s grade unless the variables ``LNK_PERIOD``
and ``LNK_UNCERTAINTY`` give another period and setup uncertainty. Every other
clock, budget and limit is the same at both grades.

The PHY stops ``lnk_clk`` glitch-free in frame blanking after the stop
handshake of section 6.5, and ``pix_clk`` stops between frames.

The block has two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0
and each domain runs on its own clock. In ``shift`` both are 1, a clock mux at
the root of each functional tree selects ``scan_clk``, every synchronized reset
is held inactive and every clock gate is open. ``scan_mode`` also masks each
raw reset input ahead of its synchronizer, so the synchronizer's clear pins and
sampling flops are constant in shift and carry no removal or hold check against
``scan_clk``.

With ``scan_mode`` at 1 and ``scan_en`` at 0 (capture) the root muxes still
select ``scan_clk`` and the resets stay masked, while the clock gates follow
their enables, so the block runs its function on ``scan_clk`` alone. Only
``func`` and ``shift`` are timed. What capture does at the ports is given in
the slvsec_tx Interface Specification, section 2.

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
A Gray pointer bit is bounded by one period of the faster clock of its pair,
which is ``lnk_clk`` (8.6957 ns at 2.3 Gb/s and 7.1428 ns at 2.8 Gb/s). The
write pointer is held to 3.5 ns at both grades, because the clock stop
acknowledge counts on seeing it move (section 6.5). Handshake levels, and data
that a handshake holds stable, are bounded by one period of the destination
clock, and so is the write side's writing level. The asynchronous inputs are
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
* the beat does not also carry ``pix_eof``,
* a bank is free, that is, the committed lines not yet read (write pointer
  less synchronized read pointer, modulo 4) plus the line still being
  committed number fewer than 2.

The wait for a frame start ends at the first ``pix_sof`` line that the write
unit sees, whether that line is accepted or refused, and the later lines of the
frame are then judged as usual. The buffer clear takes the write side only in a
cycle of its own reset, in which no beat is taken, so a clear never meets a
line.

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
``pix_sof`` line and applies from beat 0 of that line. A refused ``pix_sof``
line leaves the working copy as it was, so the later lines of that frame are
written with the setting of the last accepted frame start.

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

The ``lane_invert`` bits of the ``lnk_clk`` shadow and the lanes' polarity
copies belong to the class but ignore the buffer clear too, so no reset or
clear initializes them (section 5).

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
waits for lane credit (section 6.7).

The bank select of the pack stage is held in three copies
(``u_lnk_datapath.u_read.slice_bank[2:0]``), one beside the multiplexers of
each 32-bit buffer slice. Each copy is reset and loaded exactly as
``packet_bank``. In release 1.3 a single select net ran the length of the SRAM
column.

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

The parity runs of a block take words E_k+1 to E_k+19, which carry the first
26 bytes of the next block. The lane therefore takes a payload of N bytes, N
even, in the cases of the following table.

=====================  ===============================================
Payload                Condition
=====================  ===============================================
one block              2 <= N <= 64
several blocks         N > 64 and a last block of at least 26 bytes
=====================  ===============================================

The last block holds N mod 64 bytes, or 64 where N is a multiple of 64. A
payload of 66 to 88 bytes, or of any length whose last block holds 2 to 24
bytes, is not taken, since its last byte comes before the second-last block's
code B parity has been sent. The RTL asserts that this parity is sent in full
when the last word leaves. At 7 and 8 lanes the last block of every lane holds
at least 26 bytes in both RAW10 and RAW12. At 6 lanes a RAW10 lane ends with a
block of 20 bytes.

The shortest payload is one word, whose block holds one byte of each code, b0
for code A and b1 for code B. Its parity is sent in the tail like that of any
last block. As a check, the payload 0x01 0x02 gives the tail words (3F, 7E),
(01, 02), (DA, A9), (20, 40), (E3, DB) and (26, 4C).

Each code divides one byte a cycle into its remainder register, and the first
byte of a block enters the division from a remainder of zero. At the word that
ends a block, the lane loads each code's parity from the division's result of
that word when the word carries a byte of the code, and from the remainder
register when it does not. A block of one word is the case in which both codes
start and finish in the same word. No word that ends a block carries a byte of
the next block, since every data word starts at an even block offset and the
parity words carry bytes at offsets 0 to 5 and 20 to 25. Every restart seen at
a block end therefore belongs to the block that ends, and the RTL asserts that
no word at offset 63 ends a block. Release 2.3 took the remainder register on
a restart and sent the previous packet's remainders as the tail of a one-word
payload (section 17.5).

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

An exclusive-OR stage ahead of the lane word register inverts all 20 bits of
lane n while the lane's polarity copy (section 5) is set, so that a package
that swaps the P and N wires of a lane can be corrected from the register ring.
The reset idle pair goes through the same stage and reads 0x5F283 on an
inverted lane. The running disparity and the encoders are those of the plain
word, so the receiver sees an ordinary 8b/10b stream once the package has
swapped the pair back. The stage has no ``scan_mode`` term, so in capture the
lane words also take the polarity of the copy (section 7.4).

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
0x00      ``ID``             RO      0x5EC0, version 0x08, ``LANES``
0x04      ``CONFIG``         RW      ``raw10``, ``mirror``, ``test_pattern``, ``lane_enable``, ``lane_invert``
0x08      ``PIX_STATUS``     RO      lines refused, lines committed
0x0C      ``LNK_STATUS``     RO      packets sent, frames sent
0x10      ``MARKER_ERRORS``  RO      pixel-bus marker errors
========  =================  ======  ======================================================

Each ``CONFIG`` write is pushed in the background into a shadow register in the
domain that uses the field, through a request and acknowledge handshake, and is
never waited for. ``mirror`` and ``test_pattern`` go to the ``pix_clk`` domain,
and ``raw10``, ``lane_enable`` and ``lane_invert`` to the ``lnk_clk`` domain, in
one push register of 2 x ``LANES`` + 1 bits. The ``pix_clk`` domain loads its
working copy at each accepted ``pix_sof`` line and the ``lnk_clk`` domain its
copy of ``raw10`` and ``lane_enable`` at the first start of each packet with the
frame-start flag.

The ``lnk_clk`` load marks its line's buffer bank (``sof_loaded`` and
``sof_bank`` in ``u_lnk_datapath``), and no start loads again while the read
pointer stays on that bank, so a line that ``lnk_rst_n`` cuts is sent again
with the copy of its first start. The mark falls once the pointer has moved
on, which follows the pointer's own decision when a reset meets the last end
code. The load term also takes ``link_running = rst_n | ~rst_sampled``, since
a line waiting in reset holds ``start`` high. The sampled reset keeps the term
open until the reset's second edge, so that the reset's assertion cannot tear
a load, and ``rst_n`` opens it again on the release edge. A load on an edge at
which ``rst_n`` was already low comes from a line waiting in reset, so two
registers without reset (``load_running``, which samples ``rst_n``, and
``load_last``) drop its mark on the next edge, and the line's start after the
release loads again. Where the reset falls inside the setup window of a
start edge, ``load_running`` can resolve either way, and the line keeps the
copy of that edge or loads again after the release.

Each destination (``cfg_push_rx``) synchronizes the request in two flops,
loads its shadow while the synchronized request is high and its acknowledge
low, and sets the acknowledge to the synchronized request on every edge. The
ring's push register (``cfg_push_tx``) takes ``CONFIG`` on a start edge and
raises the request one ``ring_clk`` edge later from a launch register, which
the ring's reset clears with ``CONFIG``, so a capture that the reset tears is
never requested. No reset of the ring reaches a destination. After each ring
reset the ring runs a four-phase flush handshake with each destination before
it starts any push, and while the destination's synchronized copy of
``flush`` is high its acknowledge is held low and its shadow loads nothing,
so no acknowledge of a push that the reset cut can end the next push. Every
shadow therefore holds a value that ``CONFIG`` held before or after a ring
reset (section 17.1). A buffer clear sets the shadow's fields to their reset
values, except the ``KEEP`` bits, and leaves the handshake as it is. In
release 2.3 the ring's reset cleared the destination's request synchronizer
and acknowledge asynchronously (section 16.1), and in releases 2.2 and
earlier the clear also dropped the acknowledge.

With 8 lanes ``ID`` reads 0x5EC00808 in release 2.5. Release 2.4 reads
version 0x07, release 2.3 0x06, releases 2.2 and 2.1
read version 0x05, releases 2.0 and 1.3, whose function is the same, 0x04,
release 1.2 0x03, release 1.1 0x02 and release 1.0 0x01, so software can tell
the release from the version, and with it whether ``lane_invert`` exists,
whether the ring pushes ``CONFIG`` after its own reset and whether a ring
reset clears the push handshakes.

Each lane holds its own working copy of its ``lane_invert`` bit
(``u_lnk_datapath.g_lane[n].u_lane.invert``), which is loaded from the shadow
on every ``lnk_clk`` edge at which the load term ``invert_load`` is high. The
polarity is set during bring-up, often before any frame or while frames are
still being tried lane by lane, so it takes effect at the next gap between
packets rather than at the next frame. It must never change inside a packet,
whose lanes the receiver aligns and decodes together. An inverted K28.5 is the
K28.5 of the other disparity, so the idle pairs and the start and end codes
decode in either polarity, and the polarity shows only in the data bytes, as
running disparity errors, and in the reset idle pair, whose disparity is
fixed.

The load term is a single register in the read pipeline,
``invert_load <= !in_flight && !(start && rst_n) && &quiet_held``. Here
``start`` is the read controller's packet start, ``rst_n`` is the read
pipeline's reset, which is the synchronizer's output (section 6.1), and
``quiet_held`` holds each lane's quiet flag, registered. In release 1.1 the
term gathered the quiet flags of all eight lanes without a register and
reached every lane across 1.6 mm in the same cycle, which was the ECO's worst
new path, with 0.5 ns of margin. The registered term leaves the timing on an
idle link as it was in 1.1. The ``quiet_held`` registers and the polarity copies belong to the lanes
in the RTL, while placement puts them by their loads, near the load term, and
their paths have over 4.7 ns of slack.

The last load before a packet still comes on the packet's start edge, so the
polarity changes at least two words before a start code. After a packet the
term rises two edges later than in 1.1, and a value held back by the packet
shows from the fifth lane word after the last end code. When a line is waiting
and the next packet starts at once, its start code comes within those words
and holds the term low, so the value waits until after that packet and shows
from the fifth lane word after its last end code. A packet never changes
polarity part way.

The term is the registered form of the idle condition that the clock stop
handshake uses, so a stopped or reset link, which is idle, takes the new
polarity once its push ends. The start term counts only outside the read
pipeline's reset, because a ``lnk_rst_n`` that cuts a packet leaves its line
waiting, and the waiting line holds ``start`` high through the reset. A push
that ends in such a reset therefore changes the reset idle pairs at once, as
in release 1.1, and the line is sent again in the new polarity. The timing of
a push and the outcome of every write that meets a packet, a push, a clock
stop or a reset are specified in the slvsec_tx Interface Specification,
sections 6.3 and 8.

The ``lane_invert`` bits of the ``lnk_clk`` shadow
(``u_lnk_config.shadow[16:9]``) and the working copies are retained through
``lnk_rst_n``, and from release 1.3 on they are kept through the buffer
clear as well. The shadow's bits ignore the clear (parameter ``KEEP`` of
``cfg_push_rx``). They load on every push load, during a clear too, and hold
otherwise. A working copy has no clear and loads the shadow only on
``invert_load``. The other ``lnk_clk`` fields, ``raw10`` and
``lane_enable``, are still cleared. The ring marks every ``CONFIG`` field for a
push at each edge of ``clear_epoch`` and at each rise of ``clear_hold``, a
level that the link side holds for each clear until the ring returns it on
``epoch_taken`` (section 17.2), so after a clear it pushes its ``CONFIG``
value again, which rewrites the same polarity and changes no lane. In release
1.2 a clear set the shadow and the copies to 0, so an inverted lane sent plain
idle pairs for up to about 0.2 us after every clear, and a receiver saw a
running disparity error at each change.

The ring also marks every ``CONFIG`` field for a push on its first
``ring_clk`` edge after its own reset, while ``u_ring_ctrl.epoch_armed`` is
still low, so both domains take ``CONFIG``'s reset value after every ring
reset, whatever the other resets do. Each lane then equals ``CONFIG``'s
``lane_invert`` within 11 ``ring_clk`` periods and then 8 ``lnk_clk`` edges of
the ring's release (about 0.5 us), which take in the flush handshake, or from the fifth lane word after the last
end code when a packet is in flight (slvsec_tx Interface Specification,
section 7.2). Releases 1.3 and 2.0 pushed only after a clear epoch that
followed the ring's release.

The outcome of each event for ``lane_invert`` in the ``lnk_clk`` domain is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Shadow bits and working copies
   * - Buffer clear
     - Both keep their value. The ring's push after the clear carries the
       same value, so no lane changes polarity.
   * - Push in flight across a clear
     - The shadow's ``lane_invert`` bits take the pushed value when the
       synchronized request loads, during the clear too. The other shadow
       bits are cleared and take the value again when the ring pushes after
       the clear. The acknowledge follows the synchronized request through
       the clear, so the push ends once. The copies load from the shadow on
       ``invert_load``.
   * - ``ring_rst_n`` alone
     - ``CONFIG`` returns to its reset value, with ``lane_invert`` 0. The
       shadow and the copies keep their value while the ring is in reset, and
       the push on the ring's first edge after the release sets them to 0.
       In releases 1.2 to 2.0 they kept their value until the next push.
   * - ``lnk_rst_n`` alone
     - Not touched, since both are in the retained class. The copies load
       from the shadow on ``invert_load`` as before.

Because neither a reset nor a clear initializes these bits, they power up
unknown and take a value only from a push. The push on the ring's release
gives them ``CONFIG``'s reset value in any order of the resets' releases
(section 6.4).

The status counters live in their own domains and reach the ring through a
continuous snapshot handshake for each source domain, a toggle loop of six
registers. The ring toggles ``req``, the source takes it through
``u_req_sync``, captures its counters into ``hold`` and toggles ``ack``, and
the ring takes ``ack`` through ``u_ack_sync`` and copies ``hold`` on the edge
at which the second acknowledge stage equals ``req``. In normal running the
loop holds exactly one level change, counting a ``req`` equal to the second
acknowledge stage as one, and the copy then never comes within one
``ring_clk`` period of a capture. Every register of the loop only ever takes
its own value or that of the register before it (``req`` takes the inverse),
so no clock edge adds a level change, whatever the two clock rates.

From release 2.4 the loop is kept through each domain's own reset. The
registers of the loop and the resets that act on them are given in the
following table.

=========================================  ==========  ===========================  ==============================
Register                                   Domain      Held by                      Set or cleared by
=========================================  ==========  ===========================  ==============================
``u_ring_ctrl.u_*_snapshot.req``           ring        ``ring_rst_n`` (no toggle)   set, ``loop_rst_n``
``u_ring_ctrl.u_*_snapshot.u_ack_sync``    ring        runs through every reset     cleared, ``loop_rst_n``
``u_*_status.u_req_sync``                  source      runs through every reset     cleared, ``loop_rst_n``
``u_*_status.ack``                         source      the source's own reset       cleared, ``loop_rst_n``
``u_*_status.hold``                        source      no capture in reset          none
``u_ring_ctrl.u_*_snapshot.copy``          ring        none                         cleared, ``ring_rst_n``
=========================================  ==========  ===========================  ==============================

``loop_rst_n`` is the OR of the ring's synchronized reset and the source's
(``pix_snap_rst_n`` and ``lnk_snap_rst_n`` in ``slvsec_tx``), so it is low
only while both domains are in reset. It sets ``req`` high and the other five
registers low, one level change, and the first copy then waits for a
capture. Every reset is low at power-up (slvsec_tx Integration Notes, section
7.2), so power-up sets the loop from any register values. A single reset can
only hold registers of the loop, which adds no level change, so after a
source reset of any length, at any phase of a snapshot and with ``ring_clk``
running at any period or stopped, the loop holds one level change and the
copies follow the captures. The capture term is ``(req_sync ^ ack) & rst_n``,
so no capture runs while the source is in reset and the ring keeps the last
snapshot until the source runs again. A capture at the instant of a source
reset can tear ``hold`` between old and cleared counters, which costs the one
mixed snapshot of the slvsec_tx Interface Specification, section 8. Release
2.3 cleared each half of the loop with its own domain's reset (section 17.3).

The ring's reset clears the copy but holds ``req``, so the first load after
the release answers a request sent before or during the reset, and its
capture can be older than a read may return. A flop ``armed``
(``u_ring_ctrl.u_*_snapshot.armed``), which the ring's reset clears and the
first load sets, keeps that load from the copy, whose clock gate takes
``(load & armed) | ~rst_n``. The load still toggles ``req``, so the next
capture is made after the release and is the first one copied. Release 2.4
copied the first load.

The ages of the slvsec_tx Interface Specification, sections 6.4 and 8,
follow from one round of the loop. From the ``ring_clk`` edge that toggles
``req`` the capture comes within 4 source periods Ts (two synchronizer
stages, the capture edge and one edge for a toggle that meets an edge), and
the copy within 4 ``ring_clk`` periods Tr after the capture. A copy is
therefore at most 4 Tr old when it loads and is replaced within 4 Ts + 4 Tr,
so a value read is at most 8 Tr + 4 Ts old, 9.4 cycles with the 13.5 ns
longest ``pix_clk`` period at 40 ns. The bound of 12 cycles holds for any
``ring_clk`` period of at least the source period. After the ring's release
the first load comes on edge 3, or 4 after a release at an edge, since any
round in flight ends within the minimum reset of 8 edges, and the first copy
one round later, within 8 Tr + 4 Ts of the release. With the source clock
stopped across the release, the first load can wait for the capture after
the restart, and the first copy then comes within 8 Ts + 8 Tr of the
restart, 10.7 cycles at 40 ns, which stays within 12 cycles while Ts is at
most half of Tr. ``make status-fresh`` measured the first copy at most 6.4
cycles after the source runs, and every non-zero value that it read was the
counters' current one (run 030).

A disabled lane sends idle
pairs only, while its encoders still run, so the packet on the other lanes is
unchanged. ``lane_enable`` is meant for bring-up.

6 Reset and clock control
=========================

6.1 Reset structure
-------------------

Each domain's reset is asserted asynchronously and released through its own
two-flop synchronizer into buffered reset trees, which are timed for recovery
and removal. Beside the synchronizer, two plain flops with no reset of their
own sample the same input and give the domain's sampled reset
(``pix_rst_sampled``, ``lnk_rst_sampled``), which changes only on a clock edge.
In ``scan_mode`` the raw reset is masked ahead of both, the synchronized reset
is held inactive and the sampled reset is held low.

In every domain the synchronizer's output, ORed with ``scan_mode`` so that it
is held inactive in scan, drives the domain's reset tree. The domain runs from
the third edge after its reset rises, two edges in the synchronizer and one
into the tree. In the ``lnk_clk`` domain one tree from
``u_lnk_reset_sync.release_stage[1]`` reaches every unit, the read pipeline,
each lane and the status snapshot, so every asynchronously reset ``lnk_clk``
register leaves reset on the same edge.

Release 1.2 had a release register (``reset_release``) between the
synchronizer and each of these ten units, so the ``lnk_clk`` domain ran from
the fourth edge, the limit of section 6.3, and from the fifth with a late
release. Release 1.3 removes them in the RTL to win back an edge of restart
margin. The sampled reset is unchanged.

Two groups of registers take no asynchronous reset. The lane word registers and
the logic that decides the read-pointer advance take theirs on a clock edge from
``lnk_rst_sampled``, and the write-side registers of section 4.2 take theirs
from ``pix_rst_sampled``. The retained class of section 4.3 has no functional
reset at all.

The trees are built during placement, by location. Placement first takes out the buffers that
timing-driven global placement has put on the reset nets (111 on the first
layout of release 1.2, run 020). The loads of each net are then halved along
the longer side of their spread until every group holds at most 8, a
``sg13g2_buf_8`` is placed at the centre of each group, and the same is
repeated one level up until the driver has at most 8 loads. A
``sg13g2_buf_8`` beside the driver closes the tree.

A tree that drives a unit's registers is then held from repair, with
``dont_touch`` on its nets and on its buffers, so repair neither adds buffers
there nor resizes them. Every net of a tree whose pins span more than
300 um (half perimeter of their box) is left free. The router's repair
warned that coupling could disturb such a long held net, and a
glitch there could release or reset a whole unit, so repair buffers these
wires like any other long net.

Repair that strings buffers along the reset nets costs recovery. In release
1.0 it cost 1.25 ns (run 017), and the first attempts at release 1.2 without a
hold reached 3.93 ns and then 4.53 ns. The first layout of release 1.2 held
every tree and reached 6.61 ns, but repair resized most of its held buffers
and warned that coupling could disturb the held feed to the release registers
(run 020). The final 1.2 layout gives part of that margin to the buffers on
the long nets.

The reset trees of release 2.1 are those of the 2.0 layout, since the metal
change touches no reset net. The recovery and removal of each domain of
release 2.1 are given in the following table (run 025), recovery at the slow
corner and removal at the fast corner, at 2.8 Gb/s. The ``lnk_clk`` recovery
is held to a target of at least 2.0 ns at 2.8 Gb/s. At 2.3 Gb/s the
``lnk_clk`` recovery is 4.891 ns, and the other domains do
not depend on the grade.

============  ==========================  =========================
Domain        Recovery (ns)               Removal (ns)
============  ==========================  =========================
``lnk_clk``   3.384    0.526
``pix_clk``   7.836        0.363
``ring_clk``  37.243       0.369
============  ==========================  =========================

The figures of release 2.0 are given in section 13.1, and the reset trees of
releases 1.3 and 1.2 in section 13.2.

6.2 Reset and stop events
-------------------------

The effect of each reset and of the stop request is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - ``pix_rst_n`` alone
     - The line being written is dropped. The status counters of the domain
       restart from 0, and the rest of the frame is refused and counted.
       Committed lines are still sent. Writing resumes with the next
       ``pix_sof`` line that the write unit sees (section 4.2).
   * - ``lnk_rst_n`` alone
     - The packet in flight stops with no end code and the lanes send idle
       pairs. The same line is then sent again from its start, with the
       working copies of its first start. A start counts only outside the
       reset.
   * - Both, overlapping
     - As two single resets, unless the overlap clears the buffer
       (section 6.4).
   * - ``ring_rst_n`` alone
     - ``CONFIG`` returns to its reset value, and the ring pushes it to both
       domains on its first edge after the release (section 5). The ring's
       reset also clears each destination's push handshake, so that push
       lands whatever the reset cut (section 16.1). The working copies take
       it as they take any push.
   * - ``lnk_stop_req`` high
     - Committed lines are still sent, and a line being written is sent once
       it is committed. ``lnk_stop_ack`` rises when the synchronized pointers
       are equal, no line is being written, the lanes are idle and no packet
       is in flight (section 6.5). While it is high no packet starts.
   * - ``lnk_stop_req`` low
     - ``lnk_stop_ack`` falls within 3 ``lnk_clk`` edges and the read side runs
       again.

``lnk_stop_ack`` is a retained register, which a ``lnk_clk`` domain reset
neither raises nor drops. It is set to 0 only by a falling request or by a
buffer clear that the write side has taken.

6.3 Minimum reset lengths
-------------------------

Each reset must be held for the length below, with its domain's clock running.
The length covers the two-flop reset synchronizer and the two-flop sampled
reset, with margin.

================  ===========================  ========================
Reset             Minimum length               Time
================  ===========================  ========================
``pix_rst_n``     8 ``pix_clk`` edges          80 ns
``lnk_rst_n``     8 ``lnk_clk`` edges          70 ns, 57 ns at 2.8 Gb/s
``ring_rst_n``    8 ``ring_clk`` edges         320 ns
Combined clear    both low together            600 ns
================  ===========================  ========================

After release every domain must run within 4 of its own cycles. Every domain,
``lnk_clk`` included, runs from the third edge after its reset rises
(section 6.1). A release inside the synchronizer's setup window of an edge is
taken one edge later, so the domain then runs from the fourth edge, still
within the limit. Release 1.1 also ran from the third edge. In release 1.2 the
release registers put the ``lnk_clk`` domain on the fourth edge, and a late
release on the fifth, one over the limit.

The testbench counts the late release on its own (section 11.1). On the 2.1
RTL, as on those of 2.0 and 1.3, the ``lnk_clk`` domain runs 3 edges after a
release clear of the setup window and 4 after one inside it, and on the 1.2 RTL
4 and 5.

The synchronizer and the two flops of the sampled reset sit on different
clock leaves and see ``lnk_rst_n`` at slightly different times, so a release
in a narrow band after an edge (0.42 to 0.61 ns at the slow corner and 0.23 to
0.30 ns at the fast corner, on the final layout of release 1.3) is taken by the synchronizer
on that edge and by the sampler one edge later. The lane word registers then
leave reset one edge after the units with an asynchronous reset. This is
harmless, since the first start code reaches the lane words on the sixth edge
after the release (design review, Q5), and the testbench does not split the
two in its late release case.

The first access that each domain takes after its reset is given in the
slvsec_tx Interface Specification, section 7.3.

6.4 Combined reset and buffer clear
-----------------------------------

The buffer clear is the only way to empty the buffer and reset the retained
class. It is a four-phase handshake, in which the ``lnk_clk`` side detects the
combined reset and requests the clear and the ``pix_clk`` side clears first. In
the ``lnk_clk`` domain the level ``both_in_reset`` (``pix_rst_n`` and
``lnk_rst_n`` both low) is synchronized by two flops and shifted into a 16-bit
register. When the register holds 16 ones and no handshake is running, the
clear proceeds as follows:

1. The ``lnk_clk`` side empties the shift register, raises ``clear_req`` and
   starts no packet until the handshake ends.
2. The ``pix_clk`` side sees the synchronized request. In its first cycle with
   the request high and ``clear_ack`` low it clears the write pointer, the bank
   register, the metadata and its configuration shadow and working copy, but
   only if ``pix_rst_sampled`` is still asserted. On the same edge it raises
   ``clear_ack`` and loads ``clear_taken``, which says whether it cleared and
   stays stable while ``clear_ack`` is high.
3. The ``lnk_clk`` side sees ``clear_ack``. If ``clear_taken`` is set it clears
   the read pointer, ``lnk_stop_ack`` and its configuration shadow and working
   copy except ``lane_invert``, which the shadow and the lanes' polarity copies
   keep (section 5). On the same edge it drops ``clear_req``.
4. The ``pix_clk`` side sees the request low and drops ``clear_ack``. The
   handshake ends when the ``lnk_clk`` side sees the acknowledge low, and the
   shift register then samples again from empty.

From release 2.3 the clear of a configuration shadow in steps 2 and 3 leaves
its push handshake as it is, and a push that meets the clear ends once on its
own acknowledge (section 16.1).

A request that reaches the write side after ``pix_rst_n`` has risen is declined,
so a running write side is never held or cut. The read side clears only when
the write side did, so both pointers clear or neither does. While both resets
stay low, a new clear runs about every 0.3 us (at most 26 ``lnk_clk`` and 8
``pix_clk`` edges apart, 0.27 us at 2.8 Gb/s), and a clear of an empty buffer changes nothing that
the lanes show, since the polarity is kept.

The clear logic has no functional reset. A handshake state is trusted only while
the shift register is empty, which every handshake ensures, so other power-up
contents drop back to sampling at once. A power-up state that looks like a
running or finished handshake runs to its end, and because the controller
samples again after every handshake, the real clear follows while the resets
are held.

The write side is busy only in its clearing cycle, which lies inside its own
reset. The read side starts no packet from the request until it sees the
acknowledge, and on to the end of the handshake only when it has cleared its
own pointer (``u_read_handoff.clear_seen``). A clear that the write side
declined changes neither pointer, so a waiting line can start on the edge
after the request drops. At the end of every handshake the ``lnk_clk`` side
pulses ``clear_epoch`` and raises ``clear_hold``, which it holds until the
ring returns it, and the ring then pushes every configuration field again
(section 5).

In the overlap band a release can come just as the 16th sample of the
combined reset enters the shift register, so the request can still rise up to
three ``lnk_clk`` periods after ``lnk_rst_n`` (12 to 26 ns in the runs of
release 2.3). The write side has then left reset and declines. The latest
start of a waiting packet after ``lnk_rst_n`` rises, with ``pix_clk`` running,
is derived in the following table for the 2.3 Gb/s grade.

=================================================  ==================  ===========
Step                                               Edges               Time (ns)
=================================================  ==================  ===========
Last sample of the combined reset, request raised  3 ``lnk_clk``       26.1
Request synchronized, declined, acknowledge high   3 + 1 ``pix_clk``   40.0
Acknowledge synchronized, request dropped          3 + 1 ``lnk_clk``   34.8
Start on the next edge, start code 3 edges later   4 ``lnk_clk``       34.8
Total                                                                  135.7
=================================================  ==================  ===========

At 2.8 Gb/s the 11 ``lnk_clk`` edges take 78.6 ns and the total is 118.6 ns.
Both lie within the bound that the Integration Notes, section 7.3, give, 150
and 140 ns. Release 2.3 also held the start while the request's fall and the
acknowledge's fall crossed back (3 + 1 edges of each clock, 74.8 ns more at
2.3 Gb/s), so a waiting packet started up to 164.2 ns after ``lnk_rst_n`` at
2.3 Gb/s and 146.6 ns at 2.8 Gb/s (run 028).

The bound needs ``pix_clk`` to run through the handshake. A ``pix_clk`` that
stops just after its release leaves a raised request at its synchronizer, and
the start waits for the acknowledge. The read side cannot tell a write side
that has left reset and stopped from one still in reset, and a start before
the answer could meet a clear of its own pointer inside a packet, so the
start stays held until ``pix_clk`` runs again. The bound from the restart is
derived below for the 2.3 Gb/s grade. The first ``pix_clk`` edge after the
restart is edge 1, and a request that rises just before it is taken on edge 2.

=================================================  ==================  ===========
Step                                               Edges               Time (ns)
=================================================  ==================  ===========
Request synchronized, acknowledge high             3 ``pix_clk``       30.0
                                                   after edge 1
Acknowledge synchronized, request dropped          3 + 1 ``lnk_clk``   34.8
Start on the next edge, start code 3 edges later   4 ``lnk_clk``       34.8
Total                                                                  99.6
=================================================  ==================  ===========

At 2.8 Gb/s the total is 87.1 ns. A waiting packet therefore starts within
100 ns at 2.3 Gb/s and 90 ns at 2.8 Gb/s of the first ``pix_clk`` edge after
the restart, or within the bound after ``lnk_rst_n`` when that comes later
(slvsec_tx Interface Specification, section 7.3). When ``pix_clk`` stops
before the write side's sampled reset has seen the release, the write side
can still take the clear after the restart, and both pointers are then
cleared. The line is sent once and whole, or cleared with the buffer.

The time to a clear of both sides is derived below for the worst power-up state
and the worst phases of the synchronizers. The power-up state holds a request
that the write side has already acknowledged with ``clear_taken`` low, so its
handshake clears nothing and must end first.

=================================================  ==================  ===========
Step                                               Edges               Time (ns)
=================================================  ==================  ===========
Request held or raised by the power-up state       1 ``lnk_clk``       8.7
Acknowledge synchronized, request dropped          3 + 1 ``lnk_clk``   34.8
Request low synchronized, acknowledge dropped      3 + 1 ``pix_clk``   40.0
Acknowledge low synchronized, handshake ended      3 + 1 ``lnk_clk``   34.8
Shift register emptied                             1 ``lnk_clk``       8.7
16 samples of the combined reset                   16 ``lnk_clk``      139.1
Request raised                                     1 ``lnk_clk``       8.7
Request synchronized, write side cleared           3 + 1 ``pix_clk``   40.0
Acknowledge synchronized, read side cleared        3 + 1 ``lnk_clk``   34.8
Total                                                                  349.6
=================================================  ==================  ===========

The times are those of the 2.3 Gb/s grade. At 2.8 Gb/s the 31 ``lnk_clk``
edges take 221.4 ns and the total is 301.4 ns. A combined reset of at least
600 ns with both clocks running therefore clears both sides from any power-up
state, with 250 ns to spare at the slower grade. The overlap reaches
the shift register through its synchronizer while the first handshake runs.
The clear needs 16 consecutive samples, which span at least 15 ``lnk_clk``
periods less one for the synchronizer's uncertainty, or 122 ns at 2.3 Gb/s
and 100.0 ns at 2.8 Gb/s. An overlap shorter than 100 ns therefore never
clears at either grade. An overlap between 100 ns and
600 ns may clear or not, but always clears both pointers or neither.

At power-up the retained class is unknown, so the die must hold ``pix_rst_n``
and ``lnk_rst_n`` low together for at least 600 ns with both clocks running,
once, before the buffer carries lines. No reset or clear initializes
``lane_invert`` in the ``lnk_clk`` domain, so the lanes' polarity takes its
first value from a push of the ring. The ring pushes every ``CONFIG`` field on
its first edge after its own reset and again after each clear that ends while
it runs (section 5). The three resets may therefore be released in any order,
and every lane is plain, the reset value of ``CONFIG``, within 11 ``ring_clk``
periods and then 8 ``lnk_clk`` edges of the last release (about 0.5 us), with
``ring_clk`` and ``lnk_clk`` running. Where a buffer clear ends after the
last release, the bound counts from the clear's end (slvsec_tx Interface
Specification, section 7.2). Until the ring's first push has landed the
polarity of each lane is undefined (slvsec_tx Integration Notes, section
7.2).

The four-state simulation of section 11.4 releases ``ring_rst_n`` 1 us before
the other two resets, together with them and 1 us after them, and in each
case every lane sends the idle pair from the polarity bound on. Releases 1.3
and 2.0 pushed only after a clear that ended while the ring ran, so they
needed ``ring_rst_n`` released at least 1 us before the other two (design
review, Q3). Released all at once, their lane words stay unknown until the
first ``CONFIG`` write, which the check's self-test shows on the RTL of
release 2.0.

6.5 Clock stops
---------------

Before the PHY stops ``lnk_clk`` it raises ``lnk_stop_req`` and waits for
``lnk_stop_ack``. The block sends every committed line first, and every line
that is being written once it is committed, so the buffer is empty when the
clock stops. After the clock restarts the PHY drops the request, the
acknowledge falls within 3 edges and the read side runs again.

The write unit keeps a level, ``u_write_unit.line_writing``, high from the
edge that takes beat 0 of an accepted line to the edge that takes its beat
511, and its write pointer moves one ``pix_clk`` edge later, on the commit.
The ``lnk_clk`` side takes the level through a two-flop synchronizer
(``u_read_handoff.u_line_writing_sync``) and two delay registers
(``u_read_handoff.line_writing_delay[1:0]``), and sets the acknowledge only
while ``line_writing_delay[1]`` is low, the synchronized write pointer equals
the read pointer, no clear runs and the lanes are idle. The four registers
have no reset, like the pointer synchronizers, and follow the level, which
``pix_rst_sampled`` clears.

The delay registers hold the level's fall back by two ``lnk_clk`` periods.
The pointer of the committed line must reach the output of its synchronizer
before the delayed level falls, which holds while one ``pix_clk`` period, the
pointer's crossing and the first stage's setup time of about 0.34 ns take at
most two ``lnk_clk`` periods. The constraints hold the write pointer's
crossing to 3.5 ns (section 2), which leaves the longest ``pix_clk`` period
derived below.

==========  ==================  ======================  ====================
Grade       Two ``lnk_clk``     Longest ``pix_clk``     ``pix_clk`` period
            periods             period allowed          required
==========  ==================  ======================  ====================
2.8 Gb/s    14.286 ns           10.446 ns               10.000 ns
2.3 Gb/s    17.391 ns           13.551 ns               10.000 ns
==========  ==================  ======================  ====================

The project's check of the clock stop ordering (section 11.4) takes the
same sum from the final layout's own delays and keeps 0.2 ns below two
``lnk_clk`` periods. Its margin is 3.128 ns at 2.8 Gb/s
and 6.234 ns at 2.3 Gb/s at the slow corner (run 025).

With the buffer empty and the lanes idle the acknowledge rises on edge 3
after the request, or on edge 4 after a request inside a setup window. With
a line being written it rises at most 4 edges after the last end code once no
line is being written and every committed line is sent, so with lines back to
back it waits for the last line of the frame. The latency in each case is
given in the slvsec_tx Interface Specification, section 5. A line is held
over a stop only when it is accepted while the acknowledge is high or within
5 edges of its rise, and it then waits in the buffer until the handshake
ends.

Releases 1.0 to 2.0 set the acknowledge from the pointers alone, so a request
within about one ``lnk_clk`` edge of a line's commit was acknowledged before
the synchronized write pointer showed the line (design review, T1). The line
then waited in its bank over the stop, and its drain reached 542 to 543
cycles, over the limit of 540. The test ``+test=stop_at_commit`` of section
11.1 fails on the RTL of release 2.0 and passes on that of 2.1.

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
Reset of minimum length and start                  8 + 4            0.104
Packet sent again                                  540 ``lnk_clk``  4.696
Read pointer synchronized into ``pix_clk``         3 ``pix_clk``    0.030
Total                                                               9.552
=================================================  ===============  ===========

The times are those of the 2.3 Gb/s grade. The condition 2T - 5.12 us >=
9.552 us gives T >= 7.336 us, and the line period specified for this case is
7.5 us at both grades. The 0.33 us left over allows a ``lnk_rst_n`` of up to
45 edges. At 2.8 Gb/s the total is 7.851 us, which gives T >= 6.486 us. The period holds for one such reset in any
two consecutive packets. Two resets in consecutive packets delay the second
line's bank by another packet time, and a line can then be refused.

At the full line rate of 5.12 us at 2.3 Gb/s a ``lnk_rst_n`` more than about 40
cycles into a packet makes line N+2 find no free bank. That line is refused and counted, and
every line that is sent is whole and sent once. This is a limit of two banks with
no back-pressure, not a fault.

6.7 Seven lanes
---------------

With fewer than 8 lanes the lanes, not the SRAM reads, limit a RAW12 line. At 7
lanes a lane carries up to 878 bytes and 156 parity bytes in slot 0, which take
517 payload-phase words, and the read side must wait for lane credit to keep the
latency within 10 cycles. Each read claims 2 bytes of credit on every lane that
one of its pairs will reach, found as the framer deals them, and a read is
issued only while no lane owes more than 16 bytes. A lane owes the bytes in its
FIFO and those of the reads still in flight to it, so the reads run on through
their own round trip of about five cycles. The credit is above the 14 bytes
that would bound the 16-byte FIFO by itself, but the schedule of a packet is
fixed by its format, and in both formats no FIFO holds more than 10 bytes
(run 030).

At 7 lanes a RAW12 line takes up to 556 edges instead of 540 from each point
of the slvsec_tx Interface Specification, section 5, and in capture mode, and
a RAW10 line up to 543. From its start code a packet runs 540 edges for RAW12
and 527 for RAW10, against 525 at 8 lanes. The start code comes latest after
a combined reset that keeps the line: by the steps of section 6.4 it leaves at
most 10 edges and 40 ns after the first edge that follows ``lnk_rst_n``
rising, and the PHY takes it on the next edge, 15 edges after that first edge
at 2.3 Gb/s and 16 at 2.8 Gb/s. After the other points it comes at most 9
edges later in the runs. Run 031 measured at most 553 edges for RAW12 and 541
for RAW10 over both grades, and ``+test=line_drain`` at most 548 from the
commit on an idle link at 2.3 Gb/s, with a buffer read to lane word latency of
at most 10 cycles (run 030). Seven lanes keep the line period of 5.12 us but
miss the drain limit, which would be listed as a miss. With 556 cycles for
each packet the loss-free line period of section 6.6 becomes 7.48 us, so
7.5 us still holds.

6.8 Reset-domain crossings
--------------------------

Every asynchronous reset of the block is released through the synchronizer
of its own domain, but its assertion reaches each register that it clears at
any instant. A register that the reset does not clear, or that runs on
another clock, can then take a ``D``, an enable or a clock gate's enable that
changes inside its setup and hold window, and sign-off's timing does not
judge these paths. The resets are ``pix_rst_n``, ``lnk_rst_n`` and
``ring_rst_n``, each with the trees below its synchronizer, and ``scan_mode``,
which holds every tree inactive in scan. The buffer clear is synchronous in
every domain (section 6.4) and is no reset here. A register without a reset
of its own that reached an asynchronous pin would count as a reset, named
after the register, so a clear that acted as one would show.

The project's check ``checks/reset_crossings.py`` (``make reset-crossings``)
reads the synthesized netlist and the final layout's netlist with the kit's
Liberty views. It traces each asynchronous pin back to its reset and each
clock pin back through the clock tree, the clock gates and the root muxes to
its clock port, in functional mode (``scan_mode`` and ``scan_en`` low) and in
shift mode (both high). From every register that a reset clears, and from the
raw reset ports, it follows the logic forward to register pins and reports
two classes of endpoint: a pin of another domain, and a pin of the same
domain on a register that the same reset does not clear. The scan data pins
count only in shift mode, and a clock gate's enable counts as an enable. The
endpoints are grouped by reset, source group and target group, each group
being the first two levels of the register's hierarchical name with generate
indices written ``[*]``. The clocks of a row are the source's and the
target's (``ring_clk to lnk_clk``), one clock within a domain,
``asynchronous to`` a clock for a raw reset port and ``static to`` a clock for
``scan_mode``, and its pins are the classes data, enable, reset and clock.
Every endpoint must be covered by a row of the table
below with the same clocks and a listed pin class. A row covers a name that
equals its pattern or lies below it, and ``*`` is the only wildcard. The
first row that covers an endpoint decides. An endpoint that no row covers
fails, and the report then prints the row to add with its clocks and pins,
for the kind and the reason to be written. A row that covers nothing fails
unless its kind names ``RTL-only``. A row of kind ``synchronizer`` also
requires each target register to feed exactly one register of its own domain.
An unreadable table line, a netlist without registers or resets, or a reset
port that clears no register fails as well.

The kinds of the table are the following. The first seven give the reason
that a crossing is safe. The last two list a crossing that is not safe, and
the check prints their endpoints apart from the safe ones and counts them in
its verdict.

================  ==============================================================
Kind              Meaning
================  ==============================================================
synchronizer      The target is the first stage of a two-flop synchronizer.
timed             The constraints bound the path, and recovery and removal are
                  timed at the target.
held              The target's ``D`` equals its own value whenever the reset
                  can fall, or a torn load is made again on the next edge.
unused            Nothing reads the value that the reset can tear before the
                  target is loaded again.
reset             The target is in reset itself, on a clock edge or behind a
                  gate that the reset opens, when the torn value arrives.
outcome           The torn value gives an outcome that the documents allow.
static            The control changes only between tests, with every tree held.
stated outcome    Not safe. The torn value can break a rule of the interface,
                  and the documents state the outcome as undefined.
open              Not safe in a case that the reason names. No document allows
                  that case's outcome, and it is listed as open.
================  ==============================================================

The crossings of the RTL of release 2.5 are given in the following table.
Both netlists give the same groups. In shift mode no asynchronous pin is
live, since ``scan_mode`` holds every tree, so the table has no row of that
mode.

.. list-table::
   :header-rows: 1
   :widths: 9 14 17 11 7 8 34

   * - Reset
     - From
     - To
     - Clocks
     - Pins
     - Kind
     - Reason
   * - ``pix_rst_n``
     - ``pix_rst_n``
     - ``u_pix_reset_sync``
     - asynchronous to pix_clk
     - data, reset
     - synchronizer
     - The domain's reset synchronizer. The raw reset clears both release
       stages at once and is released through them, and the sampled reset's
       first flop takes it as data. The constraints bound the raw reset to
       one ``pix_clk`` period into these flops, with no hold check.
   * - ``lnk_rst_n``
     - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - asynchronous to lnk_clk
     - data, reset
     - synchronizer
     - As for ``pix_rst_n``, bound to one ``lnk_clk`` period.
   * - ``ring_rst_n``
     - ``ring_rst_n``
     - ``u_ring_reset_sync``
     - asynchronous to ring_clk
     - reset
     - synchronizer
     - As for ``pix_rst_n``, bound to one ``ring_clk`` period. The ring has
       no sampled reset.
   * - ``*_rst_n``
     - ``*_rst_n``
     - ``u_read_handoff.u_both_in_reset_sync``
     - asynchronous to lnk_clk
     - data
     - synchronizer
     - The overlap detector of the buffer clear takes both raw resets
       through its own synchronizer, bounded to one ``lnk_clk`` period.
   * - ``ring_rst_n``
     - ``u_ring_reset_sync``
     - ``u_*_status``
     - ring_clk to pix_clk, ring_clk to lnk_clk
     - reset
     - open
     - The ring's reset reaches the source's half of the snapshot loop,
       ``ack`` and ``u_req_sync``, only through ``loop_rst_n``, which falls
       only while the source is in reset as well (section 17.3). The source's
       reset holds ``ack`` and keeps the capture off. At the release ``ack``
       and the second stage are at their cleared value, so only the first
       stage, a synchronizer's, can take a change. The open case is an
       overlap of the two resets shorter than the flops' minimum reset pulse,
       when ``ring_rst_n`` falls just before the source's reset rises. It can
       set part of the loop and leave it off step for long, with copies that
       meet a capture, which no document allows (section 17.3).
   * - ``ring_rst_n``
     - ``u_ring_ctrl.u_pix_push``
     - ``u_pix_config.u_req_sync``
     - ring_clk to pix_clk
     - data
     - synchronizer
     - The push request, which the ring's reset clears, into the
       destination's request synchronizer, which has no reset. The flush
       after each ring reset holds the acknowledge low and the shadow's load
       off until that synchronizer is clear (section 17.1).
   * - ``ring_rst_n``
     - ``u_ring_ctrl.u_lnk_push``
     - ``u_lnk_config.u_req_sync``
     - ring_clk to lnk_clk
     - data
     - synchronizer
     - As for the pixel push.
   * - ``ring_rst_n``
     - ``u_ring_ctrl.u_*_push``
     - ``u_*_config.u_flush_sync``
     - ring_clk to pix_clk, ring_clk to lnk_clk
     - data
     - synchronizer
     - The flush level, which the ring's reset clears, into the
       destination's flush synchronizer, which has no reset. Its second
       stage gives the answer and gates the acknowledge and the load
       (section 17.1). The constraints bound the level to one period of the
       destination clock.
   * - ``ring_rst_n``
     - ``u_ring_ctrl.u_pix_snapshot``
     - ``u_pix_status.u_req_sync``
     - ring_clk to pix_clk
     - data
     - synchronizer
     - The snapshot request into the source's request synchronizer. The
       ring's reset holds the request, and ``loop_rst_n`` sets it high only
       while the source is in reset as well, with the synchronizer cleared
       by the same ``loop_rst_n`` (section 17.3).
   * - ``ring_rst_n``
     - ``u_ring_ctrl.u_lnk_snapshot``
     - ``u_lnk_status.u_req_sync``
     - ring_clk to lnk_clk
     - data
     - synchronizer
     - As for the pixel snapshot.
   * - ``ring_rst_n``
     - ``u_*_status``
     - ``u_ring_ctrl.u_*_snapshot.u_ack_sync``
     - pix_clk to ring_clk, lnk_clk to ring_clk
     - data
     - synchronizer
     - The source's acknowledge, which ``loop_rst_n`` clears only while the
       ring is in reset as well, into the ring's acknowledge synchronizer,
       which the same ``loop_rst_n`` clears (section 17.3).
   * - ``ring_rst_n``
     - ``u_*_status``
     - ``u_*_status.hold``
     - pix_clk, lnk_clk
     - data
     - held
     - The acknowledge and the request synchronizer, which the ring's reset
       reaches through ``loop_rst_n``, into the hold register's capture
       term. The term is gated by the source's own reset, which is low
       whenever ``loop_rst_n`` can move, a runt of ``loop_rst_n`` included,
       so the hold register's ``D`` stays at its own value.
   * - ``pix_rst_n``
     - ``u_pix_reset_sync``
     - ``u_ring_ctrl.u_pix_snapshot``
     - pix_clk to ring_clk
     - reset
     - open
     - The pixel reset reaches the ring's half of the snapshot loop, ``req``
       and ``u_ack_sync``, only through ``loop_rst_n``, which falls only
       while the ring is in reset as well, with the load and so ``req``
       held (section 17.3). At the release ``req`` is at its set value, and
       the acknowledge stays low for two ``pix_clk`` edges, so neither stage
       takes a change. The open case is an overlap of the two resets shorter
       than the flops' minimum reset pulse, when ``pix_rst_n`` falls just
       before ``ring_rst_n`` rises, with the outcome of the ring's row.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_ring_ctrl.u_lnk_snapshot``
     - lnk_clk to ring_clk
     - reset
     - open
     - As for ``pix_rst_n``, with two ``lnk_clk`` edges.
   * - ``pix_rst_n``
     - ``u_ring_ctrl.u_pix_snapshot``
     - ``u_pix_status.u_req_sync``
     - ring_clk to pix_clk
     - data
     - synchronizer
     - The request that ``loop_rst_n`` sets high into the source's request
       synchronizer, which the same ``loop_rst_n`` clears.
   * - ``lnk_rst_n``
     - ``u_ring_ctrl.u_lnk_snapshot``
     - ``u_lnk_status.u_req_sync``
     - ring_clk to lnk_clk
     - data
     - synchronizer
     - As for the pixel snapshot.
   * - ``pix_rst_n``
     - ``u_ring_ctrl.u_pix_snapshot``
     - ``u_ring_ctrl.u_pix_snapshot.u_copy_gate``
     - ring_clk
     - enable
     - held
     - The request and the acknowledge synchronizer, which the pixel reset
       reaches through ``loop_rst_n``, into the enable of the copy's clock
       gate. The ring's reset holds that enable high whenever ``loop_rst_n``
       can move, so the enable does not change.
   * - ``lnk_rst_n``
     - ``u_ring_ctrl.u_lnk_snapshot``
     - ``u_ring_ctrl.u_lnk_snapshot.u_copy_gate``
     - ring_clk
     - enable
     - held
     - As for the pixel snapshot.
   * - ``pix_rst_n``
     - ``u_ring_ctrl.u_pix_snapshot``
     - ``u_ring_ctrl.u_pix_snapshot.armed``
     - ring_clk
     - data
     - held
     - The request and the acknowledge synchronizer, which the pixel reset
       reaches through ``loop_rst_n``, into the load term of ``armed``
       (section 5). The ring's reset holds ``armed`` cleared whenever
       ``loop_rst_n`` can move, and at the release the loop's set value
       keeps the load low, so ``armed`` does not change.
   * - ``lnk_rst_n``
     - ``u_ring_ctrl.u_lnk_snapshot``
     - ``u_ring_ctrl.u_lnk_snapshot.armed``
     - ring_clk
     - data
     - held
     - As for the pixel snapshot.
   * - ``pix_rst_n``
     - ``u_pix_status``
     - ``u_ring_ctrl.u_pix_snapshot.u_ack_sync``
     - pix_clk to ring_clk
     - data
     - synchronizer
     - The snapshot acknowledge into the ring's acknowledge synchronizer.
       The source's reset holds the acknowledge, and ``loop_rst_n`` clears
       it only while the ring is in reset as well, with the synchronizer
       cleared by the same ``loop_rst_n`` (section 17.3).
   * - ``lnk_rst_n``
     - ``u_lnk_status``
     - ``u_ring_ctrl.u_lnk_snapshot.u_ack_sync``
     - lnk_clk to ring_clk
     - data
     - synchronizer
     - As for the pixel snapshot.
   * - ``pix_rst_n``
     - ``u_write_unit``
     - ``u_pix_status.hold``
     - pix_clk
     - data
     - outcome
     - The status counters, which the reset clears, into the hold register,
       which has no reset. The hold register takes its own value outside a
       capture cycle. A reset in a capture cycle tears that capture, which is
       the mixed snapshot after a source reset that the slvsec_tx Interface
       Specification, section 8, allows.
   * - ``pix_rst_n``
     - ``u_pix_reset_sync``
     - ``u_pix_status.hold``
     - pix_clk
     - data
     - outcome
     - The reset into the hold register's capture term, which it gates. The
       hold register can take a torn capture on the edge at which the reset
       falls, and ``ack``, which this reset holds rather than clears, can
       take the same edge, so the ring can copy one torn snapshot. That is
       the one mixed snapshot after a source reset that the slvsec_tx
       Interface Specification, sections 6.4 and 8, allows.
   * - ``pix_rst_n``
     - ``u_pix_status``
     - ``u_pix_status.hold``
     - pix_clk
     - data
     - held
     - The acknowledge and the request synchronizer into the hold
       register's capture term. The reset reaches them only through
       ``loop_rst_n``, while it already gates the term off, so the hold
       register keeps its value (section 17.3).
   * - ``lnk_rst_n``
     - ``u_lnk_datapath``
     - ``u_lnk_status.hold``
     - lnk_clk
     - data
     - outcome
     - As for the pixel counters, with ``packets_sent`` and ``frames_sent``.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_lnk_status.hold``
     - lnk_clk
     - data
     - outcome
     - As for the pixel reset into the capture term.
   * - ``lnk_rst_n``
     - ``u_lnk_status``
     - ``u_lnk_status.hold``
     - lnk_clk
     - data
     - held
     - As for the pixel capture term.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.g_lane[*]``
     - ``u_lnk_datapath.g_lane[*].u_lane.disparity``
     - lnk_clk
     - data
     - reset
     - The running disparity takes its reset from the sampled reset on the
       second or third edge after ``lnk_rst_n`` falls. Until then a lane
       sends the cut packet's next words or idle pairs, and the receiver
       takes its disparity again from the reset idle pairs (slvsec_tx
       Interface Specification, section 4.3).
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.g_lane[*]``
     - ``u_lnk_datapath.g_lane[*].u_lane.quiet_held``
     - lnk_clk
     - data
     - outcome
     - The registered quiet flags of the polarity load term. The term is
       registered behind them, so a polarity load that a torn flag moves
       comes no earlier than the third edge after ``lnk_rst_n`` falls, with
       the reset idle pairs, which take a pending polarity at once
       (section 5).
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.g_lane[*]``
     - ``u_lnk_datapath.g_lane[*].u_lane.lane_word``
     - lnk_clk
     - data
     - stated outcome
     - The lanes' code registers take ``lnk_rst_n`` at once, while the lane
       word takes it from the sampled reset two or three edges later. The
       word of the ``lnk_clk`` cycle in which the reset falls can therefore
       hold a mix of bits, and when it carries the last end code the read
       pointer can take the other decision from the word that the PHY sees.
       The slvsec_tx Interface Specification, sections 4.3 and 8, states
       that word as undefined (section 17.8).
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.g_lane[*]``
     - ``u_lnk_datapath.g_lane[*].u_lane.word_end``
     - lnk_clk
     - data
     - stated outcome
     - As for the lane word, whose end flag it is.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.u_read``
     - ``u_lnk_datapath.end_seen``
     - lnk_clk
     - data
     - stated outcome
     - The read controller's ``in_flight`` into the packet end flag, which
       decides whether the read pointer advances, with the outcome of the
       lane word.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.g_lane[*]``
     - ``u_lnk_datapath.g_lane[*].u_lane.u_code_*``
     - lnk_clk
     - data, enable
     - unused
     - The Reed-Solomon remainders and their clock gates have no reset. Each
       block starts its remainder from zero on its first byte, so a value
       that the reset tears is not sent. In release 2.3 a lane payload of
       one 2-byte word sent the previous packet's remainders as its tail
       parity in any case (design review G5), which release 2.4 corrects
       (section 4.8).
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.g_lane[*]``
     - ``u_lnk_datapath.g_lane[*].u_lane.*parity_*``
     - lnk_clk
     - data, enable
     - unused
     - The parity registers and their clock gates load from the remainders
       at each block's end, as for the remainders.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath``
     - ``u_lnk_datapath.g_lane[*].u_lane.u_fifo``
     - lnk_clk
     - data, enable
     - unused
     - The lane FIFO's pair store, its end flags and its pair clock gates
       have no reset. The reset clears both FIFO pointers, so no pair that it
       tears is read before the next packet writes it again.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath``
     - ``u_lnk_datapath.u_frame``
     - lnk_clk
     - data
     - unused
     - The framer's byte, header and CRC registers have no reset. The reset
       clears the valid flags and the read controller, and the packet after
       the reset loads them again from its header on.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath``
     - ``u_lnk_datapath.u_pack``
     - lnk_clk
     - data
     - unused
     - The packer's byte registers have no reset, and the reset clears their
       valid flags, as for the framer.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.u_read``
     - ``u_buffer``
     - lnk_clk
     - data
     - unused
     - The SRAM read port's address and enable. A read that the reset tears
       changes no memory content, and its data is dropped, since the capture
       flags clear with the reset.
   * - ``lnk_rst_n``
     - ``u_lnk_*``
     - ``u_lnk_datapath.invert_load``
     - lnk_clk
     - data
     - outcome
     - The polarity load term takes ``in_flight`` and the read pipeline's
       reset. Its value can change with them only while every lane's quiet
       flag is set, so a load that the reset tears falls between packets,
       on idle pairs.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.u_read``
     - ``u_lnk_datapath.lane_enable``
     - lnk_clk
     - data
     - held
     - The working copies of ``lane_enable`` and ``raw10`` load on ``start``
       at a frame-start line's first start, which marks the line's bank. The
       reset raises ``start`` at once only for a packet in flight, whose line
       has no frame-start flag or carries the mark, so the load term stays
       low and the copies take their own value.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.u_read``
     - ``u_lnk_datapath.raw10``
     - lnk_clk
     - data
     - held
     - As for ``lane_enable``.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.u_read``
     - ``u_lnk_datapath.sof_*``
     - lnk_clk
     - data
     - held
     - The load's mark and its bank load with the copies, as for
       ``lane_enable``, and otherwise follow the read pointer, which has no
       reset.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_lnk_datapath.lane_enable``
     - lnk_clk
     - data
     - held
     - The read pipeline's reset reaches the load term only through
       ``link_running``, which the sampled reset holds high until the
       reset's second edge, so the reset's assertion leaves the term as it
       was. ``rst_n`` moves the term only on the release edge, where the
       synchronizer's register changes with the clock.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_lnk_datapath.raw10``
     - lnk_clk
     - data
     - held
     - As for ``lane_enable``.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_lnk_datapath.sof_*``
     - lnk_clk
     - data
     - held
     - As for ``lane_enable``.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_lnk_datapath.load_running``
     - lnk_clk
     - data
     - outcome
     - ``load_running`` samples ``rst_n`` to tell a load made in reset from a
       start. Where the reset falls inside its setup window it can resolve
       either way, and only drops the mark of a load on that edge one edge
       later, so the line keeps the copy of that edge or loads again at its
       start after the release.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath.u_read``
     - ``u_lnk_datapath.load_last``
     - lnk_clk
     - data
     - held
     - ``load_last`` is the load term of the edge before, which the reset
       leaves as it was, as for ``lane_enable``.
   * - ``lnk_rst_n``
     - ``u_lnk_reset_sync``
     - ``u_lnk_datapath.load_last``
     - lnk_clk
     - data
     - held
     - As for ``lane_enable``.
   * - ``lnk_rst_n``
     - ``u_lnk_datapath``
     - ``u_read_handoff.stop_ack``
     - lnk_clk
     - data
     - outcome
     - The idle term of the clock stop acknowledge. The acknowledge is set
       only under a request with no line waiting, so a reset in the cycles
       after the last end code can set it one or two edges before the lanes
       would have gone quiet on their own, or leave it metastable for one
       edge. It never rises where it would not have risen without the
       reset, and its receiver synchronizes it.
   * - ``ring_rst_n``
     - ``u_ring_ctrl``
     - ``u_ring_ctrl.u_*_push.data``
     - ring_clk
     - data
     - unused
     - The push register loads ``CONFIG`` on a start edge alone. A reset on
       that edge can tear it, but it also clears ``launch``, so the torn
       capture is never requested, and the first push after the flush takes
       ``CONFIG`` again one edge before its request rises (section 17.1).
   * - ``ring_rst_n``
     - ``u_ring_ctrl``
     - ``u_ring_ctrl.u_node``
     - ring_clk
     - data, enable
     - unused
     - The node's shift register and its clock gate have no reset. The reset
       clears the frame flags and the output register, so what the shift
       register holds is neither returned nor written until a frame that
       starts after the release has loaded it.
   * - ``ring_rst_n``
     - ``*``
     - ``u_ring_ctrl.u_regs.u_config_gate``
     - ring_clk
     - enable
     - reset
     - The gate of ``CONFIG`` opens in reset, so that the registers behind
       it, which the same reset clears asynchronously, see clock edges. A
       gate that the reset opens or closes inside its window passes or drops
       one edge to registers in reset.
   * - ``ring_rst_n``
     - ``*``
     - ``u_ring_ctrl.u_*_snapshot.u_copy_gate``
     - ring_clk
     - enable
     - reset
     - As for the gate of ``CONFIG``, with the snapshot copies.
   * - ``scan_mode``
     - ``scan_mode``
     - ``*``
     - \*
     - reset
     - static
     - ``scan_mode`` is set before a test and held through it, with the
       clocks stopped when it changes, and in scan every reset tree is held
       inactive. The check's shift mode confirms that no asynchronous pin is
       live there.

The clear hold of section 17.2 adds no crossing, since its registers and
the clear logic that drives them have no reset.

Six rows list crossings that are not safe, and the check passes with them
printed apart from the safe rows. The three rows of kind ``stated outcome``
are the ``lnk_clk`` reset's paths into the lane word, its end flag and
``end_seen``. A reset inside the window of the edge that takes the last end
code can give the PHY a torn word while the read pointer takes the other
decision. The slvsec_tx Interface Specification, section 4.3, states the
lane word of that cycle as undefined, and a later RTL is to remove the
case. The three rows of kind ``open`` are the snapshot loop's reset pins,
which ``loop_rst_n``, the OR of the ring's and a source's reset, reaches.
The runt overlap that they name is covered by neither the snapshot model
nor a test (section 17.3).

In release 2.3 the ring's reset cleared the request synchronizer and the
acknowledge of each push destination, whose outputs form the shadow's load
enable, while it did not clear the shadow (design review X1). Release 2.4
takes the ring's reset out of both destinations (section 17.1), and the six
rows of those paths have left the table. On release 2.3's final netlist the
check therefore fails on the four groups of the following table, which its
self-test (``make reset-crossings-selftest``) requires to be missing.

========================  ======================================  ====================================
Reset                     From                                    To
========================  ======================================  ====================================
``ring_rst_n``            ``u_pix_config.u_req_sync``             ``u_pix_config`` (shadow)
``ring_rst_n``            ``u_pix_config`` (acknowledge)          ``u_pix_config`` (shadow)
``ring_rst_n``            ``u_lnk_config.u_req_sync``             ``u_lnk_config`` (shadow)
``ring_rst_n``            ``u_lnk_config`` (acknowledge)          ``u_lnk_config`` (shadow)
========================  ======================================  ====================================

7 Floorplan
===========

7.1 Outline
-----------

The outline was fixed at RTL freeze from the routed cell area. Utilization is
the area of the placed standard cells, without filler, decap and antenna cells,
plus the SRAM area, over the core area less the part of the keep-out inside the
core, and its target is 52%. The core is 1.6 times as high as it is wide, the
margin between core and die is 10 um, and the keep-out is a square a sixth of
the die's width on a side. The core width is derived below from the routed
layout of the first outline, whose core was 1,334 um wide.

=========================================  ==================
Item                                       Value
=========================================  ==================
Routed standard cells                      479,898 um2
SRAM, 6 x 685.49 x 219.77 um               903,901 um2
Core outside the keep-out, at 52%          2,661,152 um2
Keep-out inside the core, 209.9 x 208.7    43,802 um2
Core, 1.6 W^2                              2,704,954 um2
Core width W                               1,300.2 um
=========================================  ==================

The keep-out's part in the core is its side, (W + 20.16 um) / 6, less the
margins on each axis. The width is set to 1,300 um, and the layout then snaps
the core to whole sites and rows, the margin to 10.08 um and 11.34 um, and the
keep-out to whole sites and rows from the die's north-east corner. The outline
as built is given in the following table.

=========================================  =============================================
Item                                       Value
=========================================  =============================================
Core                                       1,299.84 x 2,079.00 um, 2,708 sites by 550 rows
Core origin                                (10.08, 11.34) um
Die                                        1,320.00 x 2,101.68 um
Keep-out                                   (1,099.68, 1,878.66) um to the die's corner,
                                           220.3 x 223.0 um
Keep-out inside the core                   210.2 x 211.7 um, 44,504 um2
Core less keep-out                         2,657,863 um2
=========================================  =============================================

Releases 1.2 to 2.1 keep this outline. The utilization of the 2.0 layout at
the floorplan check is 52.7% with the spare cells of section 7.3 (run 024),
and release 2.1 adds no cell to it. That of the 1.2 layout was 52.6% (run
021), which the metal change of release 1.3 kept, and that of release 1.0 is
given in section 13.5.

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

The core is divided into regions that follow the data flow. Pixels enter and
are registered in the west, each slice is written from the west end of its
channel and read from its east end, and the read pipeline runs east to the
lanes. The regions are listed in the following table.

=====================  ==========================================  =========================================
Region                 Contents                                    How it is held
=====================  ==========================================  =========================================
West strip, 140 um     pixel input registers, write unit with      placement region of the write unit's
                       its write-data registers and bank select    cells and the logic that feeds only them
Channels               capture registers of each slice             one placement region a channel, with
                                                                   its slice's 64 capture registers and
                                                                   the logic that feeds only them
Gaps between pairs     clock and repair buffers only               soft placement blockage
East region            read controller, packer, framer with its    free, east of the column by the regions
                       CRCs, lanes along the east edge             and blockages on the column
South strip            ring node, clock and reset control,         free
                       test control
=====================  ==========================================  =========================================

The write-data registers stand in the west strip with the write unit, not in
the channels. The permutation into line order takes each input slot to two
slices (one in normal order and one mirrored), so registering the words where
the pixels arrive leaves one net a bit into each channel, the same count as
with the registers in the channels, and keeps the permutation logic in one
place. The channels then carry the capture registers.

Each channel is a region of its own. With one region of three boxes, two
capture registers of slice 1 were placed in slice 2's channel, which cut the
slack of the SRAM read path to 0.41 ns at placement and stopped the hook-up of
the SRAM read clocks in the clock tree stage (section 9). The floorplan is
otherwise that of release 1.0.

The placer keeps every cell that is not a member out of a region, so the
regions hold whole units and are removed once placement has ended. The clock
trees and the later repairs then place their buffers by their loads. Cells that
repair adds during placement join a region when all their loads lie in it, and
an SRAM pin counts for the channel that it faces. Placement is driven by
routability as well as timing.

Every signal pin is placed by script in a fixed order, given in the slvsec_tx
Integration Notes, section 2. The pixel bus runs in bit order up the west edge
over the height of the SRAM column, with ``pix_clk`` in the middle between
``pix_data[47]`` and ``pix_data[48]``, ``pix_valid`` and ``pix_sol`` just south
of it and ``pix_sof`` and ``pix_eof`` just north. The lane words run in bit
order up the east edge, with ``lnk_clk`` between the two halves of the lanes.
On the south edge ``pix_rst_n`` sits under the west strip, and the link stop and
reset, the ring and the scan ports follow in groups from the column's east edge.
The outline, the keep-out and every pin's place, layer and order are those of
release 1.0, which the pin compare check holds against a table made from the
1.0 layout (section 11.4).

The keep-out sits in the north-east corner of the die and blocks cells, wiring
and the grid on every layer up to TopMetal1. Signals route on Metal2 to Metal5.

7.3 Spare cells
---------------

The layout holds spare cells for metal-only changes in 70 clusters. A whole
cluster has one cell of each kind in the following table and three
``sg13g2_tielo`` cells, each of which ties at most 8 inputs. A cluster that
holds a lone flop has one tie.

=========  ====================  ==========================================
Kind       Cell                  Use
=========  ====================  ==========================================
``nand2``  ``sg13g2_nand2_1``    two-input NAND
``nor2``   ``sg13g2_nor2_1``     two-input NOR
``inv``    ``sg13g2_inv_1``      inverter
``xor2``   ``sg13g2_xor2_1``     exclusive-OR
``mux2``   ``sg13g2_mux2_1``     two-input multiplexer
``aoi21``  ``sg13g2_a21oi_1``    AND-OR-invert
``oai21``  ``sg13g2_o21ai_1``    OR-AND-invert
``buf``    ``sg13g2_buf_1``      buffer
``flop``   ``sg13g2_sdfrbpq_1``  scan flop with asynchronous reset
=========  ====================  ==========================================

The flow places the spares by the rules below. The layout of release 1.2
held 58 whole clusters and 12 lone flops, so 464 gates and 70 flops, 534
spares in all. They are 1.79% of the 29,757 placed
standard cells, and they take 186 tie cells (run 021). A spare is named
``spare_<cluster>_<kind>_0`` and a tie ``spare_<cluster>_tie_<n>``. Every
input of a spare is tied low, so a spare flop is held in reset with
``RESET_B``, ``D``, ``SCD`` and ``SCE`` low, and every output is unloaded. The
gates and the ties are ``dont_touch``. The flops are not, because a
``dont_touch`` flop stops the clock tree builder. A spare flop's clock pin is
on the root clock of its cluster's domain (section 9), and a fix rewires its
reset and inputs. The spare flops are on no scan chain (section 7.4).

The stated pitch requires every standard cell to lie within 250 um
(Manhattan) of a spare of each kind. The sites are chosen after legalization,
by a greedy cover with a radius of 210 um. The cover takes the placed logic,
port and repair buffers included, and points every 20 um along the middle of
each gap between SRAM pairs, because the gaps are left to the clock tree and
repair buffers, which come later. A site whose cells all lie within reach of
other sites is dropped, and the cover of the 1.2 layout has 45 clusters.
The 40 um between the radius and the pitch is left to the legalizer and to
the buffers that later stages add where no logic was.

Each unit then gets spares of its own. The units and their clocks are given
in the following table, with the instances that make up each unit.

=================  =====================================================  ============
Unit               Instances                                              Clock
=================  =====================================================  ============
Write unit         ``u_write_unit``                                       ``pix_clk``
SRAM channels      ``u_buffer``                                           ``lnk_clk``
Read pipeline      ``u_lnk_datapath.u_read``, ``u_pack`` and ``u_frame``  ``lnk_clk``
Lane n             ``u_lnk_datapath.g_lane[n]``                           ``lnk_clk``
Ring               ``u_ring_ctrl``                                        ``ring_clk``
=================  =====================================================  ============

The median of a unit is the upper median of the x and of the y of its cells.
While fewer than 20 spare gates lie within 210 um of it, placement adds a
whole cluster at the unit's cell nearest the median, with its flop on the
unit's clock. While fewer than 4 spare flops on the unit's clock lie there,
it adds a lone flop. On the 1.2 layout this added 13 whole clusters and 12
lone flops (run 021), and a second legalization then placed every spare. A
fix of about 20 gates and 4 flops in a unit therefore finds them within the
pitch of the unit's median, the flops on the unit's clock.

The layout of release 2.0 was placed again by the flow and holds 534 spares,
464 gates and 70 flops (1.79% of its 29,869 placed standard cells), at their
mix of kinds and the 250 um pitch. The spare check passed all 28 of its items
on it (run 024). The spares that the metal change of release 1.3 used are
given in section 13.2.

The metal change of release 2.1 uses ten spares of the 2.0 layout, six gates
and four flops, and leaves 524, 458 gates and 66 flops or 1.75% of the placed
standard cells. The spares used are given in the following table.

===================  =========  ============  =============================================================
Spare                Kind       Region        Use in release 2.1
===================  =========  ============  =============================================================
``spare_27_buf_0``   ``buf``    SRAM column   repeater of ``line_writing`` over 534 um to the synchronizer
``spare_42_flop_0``  ``flop``   SRAM column   ``u_read_handoff.u_line_writing_sync.stage1``
``spare_17_flop_0``  ``flop``   SRAM column   ``u_read_handoff.u_line_writing_sync.stage2``
``spare_62_flop_0``  ``flop``   east region   ``u_read_handoff.line_writing_delay[0]``
``spare_57_flop_0``  ``flop``   east region   ``u_read_handoff.line_writing_delay[1]``
``spare_61_mux2_0``  ``mux2``   east region   AND of the acknowledge's set term with the delayed level low
``spare_40_mux2_0``  ``mux2``   south strip   push mark on the first ``ring_clk`` edge after a ring reset
``spare_45_mux2_0``  ``mux2``   SRAM column   ``ID`` bit 8 set while ``ID`` is selected
``spare_39_xor2_0``  ``xor2``   SRAM column   hold delay into ``A_DIN[13]`` of ``u_bank1_slice0``
``spare_39_buf_0``   ``buf``    SRAM column   hold delay into ``A_DIN[14]`` of ``u_bank1_slice0``
===================  =========  ============  =============================================================

The four flops are ``lnk_clk`` spares, so their clock pins already sit on the
``lnk_clk`` tree, and their ``RESET_B`` pins move from their ties to the
nearest tie-high nets of the design. They are on no scan chain (section 7.4).
The cells and pins that the change reconnects are given in the slvsec_tx
Integration Notes, section 12.5, and in the Integration Notes of release 2.1
(commit 08dc3b1), section 12.4.

The change also takes the worst fast-corner holds of the 2.0 layout, by
sign-off's extraction, on the SRAM write data. ``A_DIN[3]`` of
``u_bank1_slice0``, at 0.018 ns (design review, T4), moves to the later copy
of its signal, the output of the delay cell that feeds the same bit of
``u_bank0_slice0``, about 0.16 ns later. ``A_DIN[13]`` and ``A_DIN[14]`` of
that SRAM, at 0.044 ns, pass through the two spares of cluster 39. Six
write-data pins of slice 2, from 0.033 to 0.044 ns, are left as they are,
because no spare within reach of them can be taken without breaking the
250 um pitch of its kind. The worst hold of release 2.1 at sign-off's fast
corner is therefore 0.033 ns, on ``A_DIN[13]`` of both slice 2 SRAMs, short of
the flow's margin of 0.05 ns, which is a listed miss.

The distances after the change are given in the following table, from the
project's spare check on the 2.1 layout, beside the worst distances of the
2.0 layout.

=========  ===================  ====================  ======  ==================
Kind       Worst distance (um)  99th percentile (um)  Spares  Worst in 2.0 (um)
=========  ===================  ====================  ======  ==================
``nand2``  218.8                199.7                 58      218.8
``nor2``   220.6                200.8                 58      220.6
``inv``    218.6                199.8                 58      218.6
``xor2``   234.3                202.3                 57      220.2
``mux2``   224.9                202.2                 55      220.2
``aoi21``  217.8                200.6                 58      217.8
``oai21``  216.2                200.8                 58      216.2
``buf``    249.7                199.7                 56      218.4
``flop``   241.1                204.5                 66      228.6
=========  ===================  ====================  ======  ==================

The ``buf`` kind comes closest to the pitch, with 249.7 um to the clock buffer
``clkbuf_6_6__f__00499_``, since the change used the buffers of clusters 27
and 39. Every unit still has at least 20 gates and 4 flops on its clock
within the pitch of its median, the ring the fewest gates with 23, and the
spare check passes all 28 of its items on the 2.1 layout.

7.4 Scan chains
---------------

Release 2.1 keeps the scan chains of the 2.0 layout, on which every one of the
3,845 functional registers of release 2.0 lies. The layout flow stitched the
eight chains after placement, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The spare flops of section 7.3 are on no chain, and so are
the four that release 2.1 uses as the writing level's synchronizer and delay
registers, which brings the functional registers to 3,849. Those four are
listed with their reason in release 2.1's own list of off-chain flops, which
the floorplan and scan capture checks of its commit hold its layout to.
Release 2.2 puts all 3,849 on the chains (section 15.5).

In shift every domain runs on ``scan_clk`` through its root clock mux, so a
chain may run from one domain into the next, and the chains are cut to equal
length across the domains. The domains follow one another, largest first. Each
domain is ordered in bands by y of one chain's length, with a serpentine over
30 um strips in each band.

The first stage of a synchronizer always stays right before its second stage,
so no cut falls between them. The stitching finds the first stages by their
names as the database holds them, with escaped brackets and bus bits. The
chains of the 2.0 layout (run 024), which release 2.1 keeps, are listed in the
following table.

==========  =========
Chains      Flops
==========  =========
6           481 each
1           480
1           479
Total       3,845
==========  =========

The chains differ in length by 2 flops, within the bound of the floorplan
check (section 11.4). The 1.2 layout, whose chains release 1.3 kept, had
chains of 478 to 482 flops. In release 1.0 each chain lay in one domain, and the
chains held from 178 to 542 flops.

Where a chain runs on into another domain, the link passes an AND with
``scan_mode`` (``sg13g2_and2_1``, instances ``scan_seam_0`` and
``scan_seam_1``). The AND holds the link low in ``func``, where the scan input
is never selected, so that no path joins two clocks there. The two seams get
their hold repair in the shift scene.

In capture every register loads its functional next state on ``scan_clk``
(section 2), and every register that a capture reads is on a chain. The lane
inversion applies in capture, so a lane word captures in the polarity of its
lane's working copy. Release 1.1 forced the inversion off while ``scan_mode``
was 1, because its new registers were on no chain and not set by a
pattern. In release 1.2 every functional register is scanned, so a capture
with ``lane_invert`` set is deterministic, and a force-off would leave the
polarity input of each lane's exclusive-OR untestable in capture. The
force-off is therefore dropped.

In release 2.1 the stop acknowledge reads ``line_writing_delay[1]``, which is
on no chain. The four unscanned registers take ``line_writing``, which is
scanned, one stage an edge of ``scan_clk`` in shift and in capture alike, so
their values follow from the last four shift edges of a pattern. Pattern
generation must model them as unscanned registers with no reset.

8 Power grid
============

The grid has Metal1 rails along the cell rows and TopMetal1 straps over the
whole core, and a third level of Metal5 straps over the SRAM column. The
TopMetal1 straps run vertically, 2.2 um wide, with a ``VDD`` and a ``VSS`` strap
every 75.6 um (20 rows) and the two nets 37.8 um apart. They are the block's
supply pins, 17 of each net. Every Metal1 rail is joined by a via stack to each
TopMetal1 strap of its net that crosses it. Over each SRAM, six horizontal
Metal5 straps of each net, 2.0 um wide and 37.8 um apart, cross the SRAM's
upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, joined to the
block's ``VDD`` and ``VSS``) and join the TopMetal1 straps above. The five
straps in the keep-out's column end at its south edge. Nothing is drawn on
TopMetal2, which belongs to the die, or in the keep-out.

There are no Metal5 straps over the cells. With Metal5 straps over the whole
core the grid generator left the rails unjoined to TopMetal1 in bands along
those straps, both when they were laid on a plain pitch (run 001) and when each
lay over a rail of its own net (run 005). The rails therefore join TopMetal1
directly.

The grid is sized from the power estimate below, at the typical corner. The SRAM
figures are the kit's energy per access. The cell figures are an estimate from
about 4,500 registers and 26,500 other cells. The measured power of the
workload is given in section 12.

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
1.75 mm2 of core outside the SRAMs and the keep-out the cell current averages
22.3 nA/um2, and it is taken at twice that (44.7 nA/um2) to cover the dense lane
column. A TopMetal1 strap then carries 3.38 uA per um of its length and a
Metal1 rail, which serves two rows, 0.34 uA per um. The static drop allowed is
3% of 1.2 V, 36 mV. The drop of each level is derived below with each strap fed
at both ends only, which is the pessimistic case.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Level
     - Size
     - Drop (mV)
   * - TopMetal1 strap (0.021 ohm/sq), 2,079 um, fed at both ends
     - 2.2 um wide, 9.5 mohm/um
     - 17.4
   * - TopMetal1 strap below the keep-out, 1,866 um, fed at both ends
     - as above
     - 14.0
   * - Metal1 rail (0.44 um, 0.307 ohm/um) between straps of its net 75.6 um
       apart
     - 0.34 uA/um
     - 0.1
   * - Via stack from Metal1 to TopMetal1
     - about 22 ohm, 26 uA
     - 0.6
   * - Metal5 strap over an SRAM (0.103 ohm/sq), 0.77 mA along 685 um,
       fed every 75.6 um
     - 2.0 um wide
     - 0.04
   * - Worst path, from the middle of a full-height strap to a cell
     -
     - 18.1

The worst path is 1.5% of the supply, against 3%. The die must feed every strap
at both of its ends at least. A strap below the keep-out fed at its south end
alone would drop 56 mV at this current, so those five straps also need a feed at
their north end, just below the keep-out. The die's TopMetal2 grid, which runs
over the whole block, feeds the straps along their length and lowers the strap
term well below the figure above. The measured static drop is given in
section 12.

9 Clock trees
=============

Each functional clock has its own tree, with a mux at its root that selects
``scan_clk`` in shift. The skew within each domain must be at most 0.6 ns and
the insertion delay at most 2.7 ns, at every corner in both modes.

The ``lnk_clk`` tree is the largest. It reaches the SRAM read clocks and capture
registers in the three channels, the read pipeline and the lanes along the east
edge. The ``pix_clk`` tree reaches the west strip and the SRAM write clocks, and
the ``ring_clk`` tree the south strip. The trees are built with a skew bound of
0.4 ns, clusters of at most eight sinks within 60 um, and buffers from
``sg13g2_buf_2`` to ``sg13g2_buf_16``.

Each SRAM clock pin is set against the registers of its clock at the slow
corner. The SRAM's read clock-to-output takes most of the ``lnk_clk`` period
at 2.8 Gb/s, while its address inputs have nanoseconds to spare (section
10.5). Each read clock (``B_CLK``) therefore leads the latest ``lnk_clk``
register by up to the skew limit of 0.6 ns, and the capture registers of the
read path are clocked at the late end of the ``lnk_clk`` band, with delay
buffers on their leaf nets. The tree builder balances SRAM clock pins against
the registers, and with the read clocks among its sinks it built the
``lnk_clk`` tree about 0.4 ns deeper. The read clock pins are therefore left
off the tree while it is built and join it afterwards. The tree stage sets
the read clocks and the capture registers from its estimates, and the ECO
stage sets them again on the routed wires, because the estimates read long
clock wires up to 0.25 ns slow. On the 2.0 layout the six read clocks lead
the latest ``lnk_clk`` register by 0.532 to 0.593 ns (run 024). In release
1.3 they led the earliest register by 0.11 to 0.28 ns.

The write clocks are built with the tree and may arrive from 0.2 ns before
to 0.4 ns after the earliest ``pix_clk`` register. The late bound is the
tree's own skew bound, so that every write clock keeps its own branch. A write
clock that was hung on a net 973 um away came out 0.24 ns earlier after
extraction than estimated and broke the 0.6 ns skew limit. A pin that leads
its window gets ``sg13g2_buf_2`` delay buffers on its own pin, at most 10 a
pin, since without a bound the tree builder once clocked the middle pair's
write clocks 0.7 ns ahead of the write registers behind the write clock gate
(run 004). Each pin, with the net that it joined and its buffers, is listed in
the clock tree stage's report of SRAM clocks.

The metal change of release 2.1 leaves the clock trees of the 2.0 layout as
they are. Their skew and insertion delay, SRAM pins included, are given in
the following table, from the project's clock tree check on the 2.1 layout
with the change's extraction, and they equal those of the 2.0 layout on the
flow's extraction (run 024). The ``lnk_clk`` tree has 3,316 sinks, 6 of them
SRAM pins, and its skew of 0.593 ns at the slow corner is that of the read
clocks' lead. Those of releases 1.2 and 1.0 are given in sections 13.3
and 13.5.

============  ===========  ===========  ===========================  ============================
Clock         Skew, slow   Skew, fast   Insertion, ``func``, slow    Insertion, ``shift``, slow
============  ===========  ===========  ===========================  ============================
``lnk_clk``   0.593 ns     0.272 ns     1.903 ns                     2.161 ns
``pix_clk``   0.364 ns     0.152 ns     1.540 ns                     1.930 ns
``ring_clk``  0.040 ns     0.020 ns     1.207 ns                     1.928 ns
============  ===========  ===========  ===========================  ============================

The project's clock tree check reads sign-off's own extraction from run 026
on, and on it the same layout has 0.636 ns of ``lnk_clk`` skew at the slow
corner, from ``B_CLK`` of ``u_bank0_slice2`` at 1.395 ns to
``capture_bank1_slice2[11]`` at 2.031 ns, over the limit. The layout is
frozen, and the miss is listed (slvsec_tx Release 2.1 Notes, section 4).

The clock pin of each spare flop (section 7.3) is on the ungated root clock of
its cluster's domain, behind the root mux. A cluster of the cover takes the
domain of the register nearest its site, and a cluster added for a unit takes
the unit's clock. The tree is then built and balanced with the spare flops
among its sinks, so a fix that uses one leaves the tree as it is. The four
spare flops that release 2.1 uses are clocked from 1.739 to 1.820 ns at the
slow corner in ``func``, inside the ``lnk_clk`` band of 1.310 to 1.903 ns, and
the clock tree check names each of them.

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
synchronizer adds up to 3 edges, which gives at most 536. For a line that a
combined reset keeps, counted from the first edge after ``lnk_rst_n`` rises,
the start code comes up to 15 edges later at 2.3 Gb/s and 16 at 2.8 Gb/s
(section 6.7), and the 525 edges from the start code give 540 and 541. At
2.8 Gb/s this sum is one edge over the limit, and the runs measured at most
538 (run 031); the item is open. A bank is released at most 540 cycles
(4.70 us at 2.3 Gb/s, 3.86 us at 2.8 Gb/s) after its line became ready, while
the other bank takes 512 ``pix_clk`` cycles (5.12 us) to fill.

From release 2.1 on a line committed before the stop acknowledge is sent
before the clock stops (section 6.5), so with the stop request in frame
blanking, as the handshake requires, the bound holds from every line's
commit, counted in the edges that ``lnk_clk`` runs. A line that a stop holds
counts from the first edge after the acknowledge falls (slvsec_tx Interface
Specification, section 5). ``+test=stop_at_commit`` measured at most 534
cycles at both grades over 12 seeds, with the request at every offset from 8
edges before a line's commit to 8 after. On the RTL of release 2.0 the same
test reached 543.

10.2 Latency
------------

The buffer read to lane word latency is 6 + w cycles, with the lane FIFO wait w
at most 3 at 8 lanes, so at most 9 against the 10 allowed (10 at 7 lanes,
section 6.7). The latency of word a is the edge of the last lane word that
carries one of its bytes, less the edge of its read.

10.3 Lane outputs
-----------------

The PHY needs 4.2 ns of setup and 0.2 ns of hold at its flops, counted from the
clock edge at the block's ``lnk_clk`` pin. The lane word registers launch with
insertion delay L. With clock-to-output and the output wire at about 0.8 ns and
5% derate, 1.05 (L + 0.8 ns) <= 8.696 - 0.261 - 4.2 ns allows L up to 3.2 ns
at 2.3 Gb/s, where the 2.7 ns insertion limit binds first. At 2.8 Gb/s,
1.05 (L + 0.8 ns) <= 7.143 - 0.215 - 4.2 ns allows L up to about 1.8 ns, so
the lane word registers must sit early in the ``lnk_clk`` band.

The 2.1 layout has 0.204 ns of output setup at 2.8 Gb/s and
1.711 ns at 2.3 Gb/s at the slow corner, and
0.656 ns of output hold at the fast corner (run 025). The metal
change touches no lane word path, and no lane branch of the 2.0 layout
had to be shortened. A branch shortened by D at the slow corner costs about
0.39 D of hold at the fast corner.

10.4 Pixel inputs
-----------------

The pixel bus is valid from 0.3 ns to 4.5 ns after the ``pix_clk`` edge at the
pin. The input registers are clocked after the insertion delay of up to 2.7 ns,
so their paths need a hold delay of about that insertion delay, about 2.6 ns at
the slow corner. The setup side has 10 - 0.3 - 4.5 ns plus the insertion delay
for the input wire and those delay cells.

10.5 SRAM read
--------------

The SRAM's clock-to-``B_DOUT`` is 6.58 ns at the slow corner, 6.91 ns with the
5% derate, and the capture register is a scan flop with 0.32 ns of setup. At
2.8 Gb/s, with 0.215 ns uncertainty, 7.143 - 0.215 - 6.91 - 0.32 ns leaves
-0.30 ns at equal clock arrival, before the short wire. The read clock must
therefore lead its capture registers by most of the 0.6 ns skew limit, which is
why the read clocks lead the latest register and the capture registers sit at
the late end of the band (section 9). The margin aimed at is 0.14 ns, 2% of the
period. The 2.0 layout reached 0.088 ns (run 024), limited by the SRAM's
clock-to-output and the skew limit (design review, T2). The metal change
touches no read path, and release 2.1 reaches 0.088 ns
(run 025). At 2.3 Gb/s the same sum leaves 1.3 ns at equal arrival.

11 Verification
===============

11.1 Testbench
--------------

The self-checking testbench drives the block at its ports only. A pixel source
models the column sequencer, a PHY model takes the lane words and controls the
stop handshake and ``lnk_clk``, and a ring driver writes and reads registers and
checks the forwarded bytes. Every run starts with every reset low for 600 ns
and all clocks running, then ``ring_rst_n`` released, and ``pix_rst_n`` and
``lnk_rst_n`` 1 us later, the order that releases 1.3 and 2.0 need.
``+test=reset_order`` takes the other orders. The runs are selected by
plusargs, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=workload``
     - Three frames of four RAW12 lines with no gap, ``pix_clk`` stopped
       between frames and ``mirror`` written during the second frame. Prints
       the drain and latency figures and gives the activity for power.
   * - ``+test=modes``
     - Register ring checks (read-only and unused addresses, other nodes'
       frames, short and long frames), nine frames over the settings of
       ``raw10``, ``mirror`` and ``test_pattern`` with ``CONFIG`` written at
       random times, with ``pix_clk`` stopped, just before a ring reset and
       during one, and a frame with one lane disabled.
   * - ``+test=stop_restart``
     - At least 40 events in 50,000 ``lnk_clk`` cycles at random phases, at
       the line period of 7.5 us: single-domain resets at their minimum
       lengths inside frames, and in blanking ``lnk_clk`` stops through the
       handshake, ``pix_clk`` stops and ``pix_rst_n`` followed by a frame start
       on one of the first six edges. Frame starts on each of the first five
       edges after ``pix_rst_n`` follow. Prints the restart figure.
   * - ``+test=link_reset_full_rate``
     - ``lnk_rst_n`` of 8 to 12 edges at random points of three frames of five
       lines at the full line rate. The refused lines are counted and every
       line sent is whole and sent once.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, a write on the first edge after a ring
       reset, every reset at its minimum length together, ``lnk_rst_n`` on each
       of eight edges around the end code, and resets of each domain during a
       push and during a status snapshot. Four link resets with a line
       waiting follow, two of them released just inside the synchronizer's
       setup window, so that the release is taken an edge later. The run
       counts the restart of each kind on its own and fails unless both
       late releases found a line waiting.
   * - ``+test=clear``
     - Twelve overlapping resets in random order, three shorter than 100 ns,
       six between 110 and 590 ns and three between 610 and 910 ns, each with a
       line waiting in the buffer and the resets released in either order.
   * - ``+test=markers``
     - Short and long lines, ``pix_sof`` in mid-line, ``pix_eof`` on a wrong
       beat, gaps within lines, lines with no free bank while ``lnk_clk`` is
       stopped or the link is in reset, and the status counters.
   * - ``+test=review``
     - ``pix_rst_n`` in each of ten cycles around the commit edge, a
       ``pix_rst_n`` while ``pix_clk`` is stopped after ``pix_eof``, an
       abandoned line followed by lines to the bank register, a ``lnk_rst_n``
       with the stop request high and a packet in flight, a ``lnk_rst_n`` in a
       RAW10 frame, and a combined reset of exactly 600 ns followed by a frame
       start on the fourth edge.
   * - ``+test=scan_capture``
     - A frame in ``func`` with some lanes inverted, then capture with every
       domain on ``scan_clk`` at 40 ns: the lanes keeping their polarity, ring
       reads, a forwarded frame, a ``CONFIG`` push to both domains that
       changes the polarity, the stop acknowledge falling on ``scan_clk``, and
       one mirrored RAW10 line with masked pulses of ``pix_rst_n`` and
       ``lnk_rst_n``. Outputs may change only on a rising edge of
       ``scan_clk``, and the start code is taken on the ninth edge after the
       last beat. Frames in ``func`` follow in the polarity of the last push.
   * - ``+test=lane_invert``
     - ``CONFIG`` and ``ID`` read back, ``lane_invert``
       written at random times while lines flow, during packets, right behind
       another push, twice with ``lnk_clk`` stopped, just before, during and
       just after ``lnk_rst_n``, through a reset that cuts a packet, and aimed
       at packet starts, and an inverted disabled lane. Two combined resets
       of 650 to 950 ns follow, the first with every lane inverted and a line
       waiting, the second with a write that lands among the clears. Through
       both, every lane that the write leaves as it was must keep its
       polarity, and ``CONFIG`` must then read the last value written. A push
       ends inside a reset of at least 30 edges that cut a packet, and a
       write is held back by a packet that the next packet follows at once.
       The run fails unless each case happened. Prints the inversion latency
       figure.
   * - ``+test=stop_at_commit``
     - Frames of two lines with a clock stop after the second, the request
       placed at each ``lnk_clk`` offset from 8 edges before that line's
       commit to 8 after, in random order, each followed by a stop with the
       buffer empty. A missed offset is tried again. The run fails on a drain
       over 540 cycles from the commit, an acknowledge with a line being
       written or committed and not sent, an acknowledge more than 4 edges
       after the last end code or before edge 3 after the request, an idle
       acknowledge on other than edge 3 or 4, or an offset never reached.
       Prints the stop drain and acknowledge figures.
   * - ``+test=reset_order``
     - Some lanes inverted, then all three resets asserted for 700 to 900 ns
       and released in each of the six orders, 1.0 to 1.2 us apart, and
       together, and each reset alone in traffic. A ring reset alone, or a
       ring released last, comes inside a packet. After each case ``CONFIG``
       is read over the ring, and every lane must show its ``lane_invert`` at
       the bound of section 6.4 on an idle link and after the case. No
       packet may start in the old polarity after the bound or in any third
       polarity, and the lanes may change polarity at most once.
   * - ``+test=reset_overlap``
     - ``pix_rst_n`` and ``lnk_rst_n`` held together for 60 to 700 ns at
       random phases, 60 cases by default (``+cases``), from six start
       states: an empty buffer, one or two lines waiting behind a link
       reset, a packet in flight, a line being written, and a second
       overlap up to 400 ns after one in the band. A third of the overlaps
       lie from 100 to 200 ns, where a release can still beat the clear's
       request to the write side. A frame of two lines follows, its frame
       start on ``pix_clk`` edge 4 to 20 after the release.
   * - ``+test=reset_overlap_sweep``
     - The same case with the overlap starting in each ``pix_clk`` cycle
       from 8 before a line's commit edge to 8 after it, and in each
       ``lnk_clk`` cycle from 4 edges before it to 544 after it, which
       spans the write pointer's crossing, the packet and the read
       pointer's return. The other reset falls up to three cycles earlier.
       ``+sweep_part`` and ``+sweep_parts`` share the offsets among runs.
   * - ``+test=reset_overlap_release``
     - One or two lines waiting behind a link reset, then ``pix_rst_n`` and
       ``lnk_rst_n`` held together for 116 to 146 ns and released within
       10 ns of each other in either order, 60 cases by default
       (``+cases``). One case in four keeps ``pix_clk`` running. In the
       others ``pix_clk`` stops 0 to 8 of its edges after its release and
       restarts 0.2 to 2 us later, at a random phase. No frame follows.
   * - ``+test=snapshot_reset``
     - A line, a read of the domain's ``STATUS``, then a ``pix_rst_n`` or
       ``lnk_rst_n`` of 8 of its own edges at each source edge of each of
       the six ``ring_clk`` periods after a copy, with ``ring_clk`` at 40,
       50 or 80 ns (``+ring_period_ns``), running or stopped across the
       reset, and ``STATUS`` read against the bench's count after it.
   * - ``+test=config_reload``
     - ``lnk_rst_n`` against the link working copies, with each packet's h3
       and lanes checked against its frame's setting. ``lnk_rst_n`` cuts
       line 0 for 20 edges at 100 to 450 edges into its packet, after a
       push of ``raw10`` or of ``lane_enable`` that ended in it (A), falls 4
       or 8 ns before an edge from one after to three before the one that
       takes line 0's last end code (B), or falls about the edge at which
       line 0 becomes ready, with a push that ends in the reset (C).
       ``+case`` selects A, B or C. It reads the link shadow and needs
       ``RTL_CHECKS``.
   * - ``+test=status_fresh``
     - A line moves the domain's counters (``+domain``), ``ring_rst_n``
       falls 43 ns or 13 ns and 0 to 2 ``ring_clk`` periods later for 19 or
       8 edges, at six phases of the line against the snapshot, and
       ``STATUS`` has its b1 on one edge from 4 to 16 after the release.
       Then the source clock stops before the reset, a read in the stop
       must return 0, and a read follows on one edge from 1 to 14 after the
       restart. Each value must be 0 before the first snapshot or one that
       the counters, read by name with ``RTL_CHECKS``, held in the last 12
       ``ring_clk`` cycles, and the first copy must come within 12 cycles
       once the source runs. ``make status-fresh`` runs it at 40, 50 and
       80 ns at each grade, and ``make status-fresh-2.4`` on release 2.4's
       RTL, which must fail.
   * - ``+test=clear_first_frame``
     - ``CONFIG`` with ``raw10``, ``mirror`` and ``test_pattern`` set, one
       to three lanes inverted and one lane disabled, then combined resets
       of 650 to 1250 ns, released up to 40 ns apart in either order. Each
       is followed by a frame of two lines whose frame start is sampled on
       one ``pix_clk`` edge from 1 to 50 after ``pix_rst_n`` rises
       (``+edges``), each edge twice by default (``+repeats``), in random
       order. ``ring_clk`` pauses for a random time before each case, so
       that its edges meet ``pix_clk`` at any phase. ``+windows`` adds
       releases with no frame.
   * - ``+test=line_drain``
     - A frame of four RAW12 lines in the reset configuration, then
       ``raw10`` written and a frame of four RAW10 lines, each line
       committed on an idle link at the line period of 7.5 us. Prints the
       drain and latency of each format, and fails on a drain over the
       limit of the lane count (section 10.1, or section 6.7 at 7 lanes) or
       a latency over 10 cycles. Below 8 lanes the latency is timed from
       the read edges that ``RTL_CHECKS`` records.

Each reset overlap case checks the outcomes of section 6.4 and of the
slvsec_tx Integration Notes, section 7.3. The lines waiting when the
overlap ends must all be sent or all be cleared, none cleared under 100 ns
and all cleared from 600 ns. A line after the release may be refused only
with no free bank, on the third edge after the release, or, when an
overlap reached 100 ns, as a frame start within 90 ns of ``pix_rst_n``
rising. A line kept through the overlap must start within 4 edges of the
restart under 100 ns and within 150 ns of ``lnk_rst_n`` rising otherwise
(140 ns at 2.8 Gb/s), or, where ``pix_clk`` stopped after its release and
the line started later, within 100 ns of ``pix_clk``'s first edge after the
restart (90 ns at 2.8 Gb/s). Each release case prints the time of that edge,
counted from ``lnk_rst_n`` rising. ``PIX_STATUS`` and ``LNK_STATUS`` must count the
case's lines. With ``RTL_CHECKS`` each clear handshake must clear the write
side and the read side equally, both pointers must read zero after a read
side clear, and no handshake may start under 100 ns.

Each first frame case must come in ``CONFIG``'s format, lanes and
polarity, with ``mirror`` and ``test_pattern`` either both ``CONFIG``'s or
both 0 in every line of the frame, and ``CONFIG``'s where the frame start
comes more than the bound of the slvsec_tx Interface Specification, section
7.3, and one ``ring_clk`` period after ``pix_rst_n`` rises. A frame may be
refused only on the first three edges or within 90 ns of the release. With
``RTL_CHECKS`` the case reads the pixel shadow at the frame start's load,
which must match the packets, and times the last ``pix_clk`` edge after the
release at which the shadow differs from ``CONFIG``.

The receiver model decodes each lane as a receiver would. It checks the 8b/10b
code and running disparity, finds the start code, header, payload, parity,
footer and end code by the schedule of section 4.8, checks both Reed-Solomon
codes of every block and both CRCs, rejects an aborted packet and a repeated end
code, and reassembles the line with its format and mirroring. Every accepted
line must arrive exactly once, whole and in order, and the refused lines must be
those that section 4.2 names.

The receiver also takes each lane's polarity. Between packets it knows the
running disparity, so an idle pair or a start code shows the polarity, and
inside a packet it undoes the polarity of the start code, so a change part way
shows as a code, disparity or CRC fault. A checker in every run holds the
polarity to section 5. A lane shows only the current value or a later written
one, and never changes inside a packet, in the two words after an end code or
in the two words before a start code. It shows a new value on an idle link
within 2 ``ring_clk`` and then 7 ``lnk_clk`` edges when the push is free (9 and
15 with a push in flight), a value held back by a packet from the fifth word
after the last end code (``POLARITY_AFTER_END``), through a buffer clear the
value that it showed before or one written since, and after a ring release the
ring's ``CONFIG`` within 11 ``ring_clk`` and then 8 ``lnk_clk`` edges. In
``+test=lane_invert`` a push that ends in a reset that cut a packet must also
show in the reset idle pairs and in the packet sent again, and a value held
back by a packet that the next packet follows at once must show from the fifth
word after that next packet's last end code.

The runs print ``FIGURE drain_cycles``, ``FIGURE latency_cycles``, ``FIGURE
restart_cycles`` and ``FIGURE invert_cycles``, the last being the ``lnk_clk``
cycles from a write's last byte to the first word of the new polarity on an
idle link. ``+test=stop_at_commit`` prints ``FIGURE stop_drain_cycles``, the
most cycles from a commit to the last end code, ``FIGURE stop_ack_cycles``, the
most edges from a request to the acknowledge, and ``FIGURE
stop_ack_idle_cycles``, the same with the buffer empty. Release 1.3 prints the
same inversion figure as releases 1.1 and 1.2 (section 13). The restart figure
is the most edges of its own clock that a domain needs after its clock restarts
or its reset is released before it runs, and a run fails when a domain needs
more than the 4 of section 6.3. ``+test=resets`` also prints the ``lnk_clk``
restarts after a release clear of the setup window and after one inside it.
Sign-off repeats the runs on the synthesized and final netlists.

``+test=clear`` holds all three resets low together for ten lengths spread over
one and a half clear periods, with ``lane_invert`` at 0xFF and 0xA5, and
requires every lane to turn plain once after each release, then writes
``CONFIG`` again and checks that the lanes follow it. Once more with
``ring_rst_n`` released 1 us first, the lanes must end plain as well. On
release 2.0 a release together left the lanes in their old polarity or plain,
by where it fell among the clears. ``+test=review`` holds a link reset in each
of the six ``ring_clk`` cycles of the status snapshot's handshake and reads
``LNK_STATUS`` during it, which must keep the counts from before the reset.

``make bench-baseline`` runs ``+test=resets`` and ``+test=lane_invert`` on the
1.3 RTL and on the RTL of release 1.2 from its commit (3990117), to show that
the new cases see what release 1.3 changes. On the 1.3 RTL the ``lnk_clk``
domain runs 3 edges after a release clear of the setup window and 4 after one
inside it, and the polarity is kept through the clears, so both runs pass. On
the 1.2 RTL it needs 4 and 5 edges, over the limit, and the inverted lanes
turn plain in the clears, so both runs fail. The target passed its 12 items on
release 1.3 (run 022).

With ``RTL_CHECKS`` defined, the testbench binds two checks into the RTL. Each
lane's polarity copy may change only on a load, to the value offered, and only
on an edge before which the lane was quiet. On every edge with the buffer clear
high, the ``lane_invert`` bits of the ``lnk_clk`` shadow must keep their value
or take a push that loads on that edge, and each polarity copy must keep its
value or take the shadow on its own load. The second check also counts the
clears that met a push in flight. The checks read internal names that a netlist
does not have, so they run on the RTL only, as an own check of section 11.4. On
release 1.3 all 10 runs of its bench passed them, and in ``+test=lane_invert``
they saw 117 changes of a polarity copy and 16 buffer clears, 5 of them with a
push in flight after power-up, and in ``+test=clear`` 120 changes, 86 clears
and 11 with a push in flight.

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

Murphi models check the protocols that no run can cover at every phase, and
``model/run_models.sh`` checks them. Each model is also run with planted
faults, six in the handoff model and three in the read-out model, and every
planted fault must give an error trace. The models of the configuration push
and of the status snapshot, added for release 2.3, are described in section
16.2, and release 2.4's push, clear hold (``epoch.m``), snapshot loop and
read start in section 17.

``model/murphi/handoff.m`` models the line handoff and the buffer clear at two
banks, the smallest size at which a write and a read can meet on a bank. It
holds the write and read sides with the Gray pointers and their synchronizers,
the bank register, the clear handshake with ``clear_taken``, and resets of
either side that fall and rise at any point. Every flop of the clear handshake,
its synchronizers, the overlap register, the pointers and the bank register
power up with any value, and both resets are held from power-up until a clear
has cleared both sides. The model checks ownership (no write into a bank that
holds an unread committed line), that the line read is the line written, order,
that a clear ends with both pointers cleared or neither, and freedom from
deadlock. It leaves out pixel data and beat addresses (a line is an accept and
a commit), frame-end flags, marker counters, metadata, configuration shadows,
``clear_epoch``, the stop handshake and the lane pipeline. Time is not modelled,
so every ratio of the clock rates and every clock stop is covered but the
100 ns and 600 ns overlap lengths are not, and an overlap register of two
samples stands for the 16-bit one.

``model/murphi/readout.m`` models the read controller, the lane pipeline's
commit of the read pointer, the lane word register's clock-edge reset, the PHY's
capture and ``lnk_stop_ack``, cycle by cycle, with two lanes and packets of two
payload words. The PHY and the block sample a lane word at separate instants
before each edge, in either order, and a reset may fall between them. A
``lnk_rst_n`` in any cycle must give neither a lost nor a repeated line, and
the acknowledge must rise only under a request with nothing left to send. The
model leaves out the buffer clear and the ``pix_clk`` side (ready lines appear
through the synchronized write pointer), the write side's writing level and
with it the acknowledge's wait for a line being written, byte content, 8b/10b
and Reed-Solomon, and lane credit below eight lanes. The wait rests on
``+test=stop_at_commit``.

11.4 Sign-off
-------------

Sign-off runs the testbench on the RTL and the netlists with coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at the
slow, typical and fast corners with extracted parasitics, port budgets,
electrical limits, placement, routing, antennas, the power grid, static IR
drop, DRC and LVS. It is configured for this block with the specification's
limits.

Release 2.1 is judged on its layout at both grades, by
``signoff/slvsec_tx-metal.toml`` at 2.3 Gb/s and
``signoff/slvsec_tx-metal-140.toml`` at 2.8 Gb/s, with the limits of each
grade. Their frozen start is the routed layout of release 2.0, rebuilt from
commit 68f7bf7. The build of the change refuses a start whose DEF does not
have the sha256 of the layout that 2.0's sign-off judged. Sign-off holds the
base layers, the ports, the pins, their order and the outline of that start,
and keeps TopVia1, TopMetal1, TopVia2 and TopMetal2 as 2.0 drew them, so the
change may differ from 2.0 in Metal1 to Metal5 and Via1 to Via4 only. Its
goals allow no cell to be added, removed, resized or moved, and at most 60
nets to be rerouted. The change is compared for equivalence with the
synthesized 2.1 RTL.

The change derives 35 pin moves from the 2.0 netlist (``eco/metal_patch.py``)
and routes only the 35 nets that they touch, 10 of them new, on the 2.0
database (``eco/metal.tcl``). The masks that it changes are given in the
following table.

===========================================  ==========  =======================================================
Layers                                       Change      Use
===========================================  ==========  =======================================================
Metal1                                       changed     new wires where they enter cell pins
Metal2 to Metal4, Via1 to Via4               changed     the rerouted nets, guided on these layers
Metal5                                       changed     8 long nets, since the router keeps the base's top layer
TopVia1, TopMetal1, TopVia2, TopMetal2       unchanged   held by sign-off's frozen start
Activ, GatPoly, Cont and every base layer    unchanged   every cell, SRAM, tap and fill cell in its 2.0 place
===========================================  ==========  =======================================================

Release 2.0 was judged on one layout at both grades by
``signoff/slvsec_tx.toml`` and ``signoff/slvsec_tx-140.toml``, and release
1.3 by ``signoff/slvsec_tx-metal.toml`` of its own commit, on the routed
layout of release 1.2 with the same kind of frozen start.

The project's own checks follow sign-off in ``make signoff``, on the 2.1
layout, and cover what it does not measure. They are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Command
     - Requirement
   * - Clock trees, resets, TopMetal2
     - ``make check-layout``
     - Skew and insertion delay of section 9 in every scene, with each used
       spare flop named by its arrival in the band, recovery and removal of
       every domain with the depth, buffers and delay of each reset tree
       (section 6.1), and no shape on TopMetal2. The clock trees are timed
       on sign-off's extraction only where the layout step of that run read
       a DEF with the checked DEF's sha256. A run that lists the checked DEF
       in another role, such as a frozen start, is refused.
   * - Floorplan
     - part of ``make own-checks``
     - The floorplan targets of section 7, chains that differ in length by
       at most 40 flops, no chain that ends on a synchronizer's first stage,
       and every functional register on a chain except the spare flops that
       ``eco/off_chain.toml`` lists with their reason. A used spare flop off
       the chains that the list lacks, or a listed name not found, fails.
   * - Pin compare
     - ``make pin-compare``
     - The die area, the keep-out (its placement and routing blockages) and
       every pin's place, layer and order equal to a committed table made
       from the 1.0 layout.
   * - Spare distance
     - ``make spare-distance``
     - The pitch and the count near each unit of section 7.3, spares between
       1.0% and 2.0% of the placed cells, every spare input tied or clocked,
       every unused spare output unloaded and every used spare the only
       driver of its net.
   * - Scan shift
     - ``make scan-shift``
     - A shift through all eight chains on the final netlist, with the spare
       flops left out.
   * - Scan capture
     - ``make scan-capture``
     - On the final netlist, four captures with lanes {1, 3, 5, 7},
       {2, 3, 6, 7}, {4, 5, 6, 7} and {0, 2, 4, 6} inverted, each against a
       copy with no lane inverted. The sets separate every pair of lanes.
       Exactly the inverted lanes' 20 lane word bits must be complemented,
       every other register must be equal, and each polarity copy must hold,
       load from the shadow or clear consistently. Four more captures preset
       the buffer clear, active in three of them, and both push handshakes.
       In every capture each request synchronizer stage must take the stage
       before it and each acknowledge its synchronized request, the link
       acknowledge also with the clear active, and the link shadow must
       load, clear or hold as the clear and the handshake give. ``ID`` must
       read 0x5EC00808, and the listed off-chain flops are left out as
       unscanned registers. A register fed from an SRAM output is left out
       where the SRAM model leaves it unknown.
   * - Fold equivalence
     - ``make fold-equivalence``
     - The RTL of release 2.1 against that of release 2.0 at its commit
       (68f7bf7), register by register in ``func``. Every point must be equal
       or a listed difference with its reason
       (``checks/fold_differences.toml``), and every register of one release
       alone must be listed. An unlisted, undecided or stale point fails, and
       so does a point that is missing from either of the two lists that the
       comparison writes. A failing run counts its points as a passing one
       does (compared, equal, differing, undecided, listed and unlisted).
   * - Bench RTL checks
     - ``make bench-rtl-checks``
     - Every testbench run on the RTL with ``RTL_CHECKS`` (section 11.1)
       passes, with the bound checks seen active.
   * - Stop at commit
     - ``make stop-at-commit``
     - ``+test=stop_at_commit`` passes on the RTL for seeds 1 to 12 at each
       grade.
   * - Reset order
     - ``make reset-order``
     - ``+test=reset_order`` passes on the RTL for seeds 1 to 4 at each
       grade, in every one of its ten cases.
   * - Reset overlap
     - ``make reset-overlap``
     - ``+test=reset_overlap`` for seeds 1 to 4 from the unknown start and
       5 to 8 from random register values, ``+test=reset_overlap_sweep``
       over every offset for seeds 1 and 2, and
       ``+test=reset_overlap_release`` for seeds 1 and 2, on the RTL with
       ``RTL_CHECKS`` at each grade. Every case passes. A waiting packet
       must start within the bound of section 6.4 after ``lnk_rst_n``
       rises, or, after a stop, within the bound from the restart. The
       driver reads each case again, and ``make reset-overlap-selftest``
       runs it on four edited copies of the clear logic, each of which must
       fail.
   * - First frame after a clear
     - ``make clear-first-frame``
     - ``+test=clear_first_frame`` for seeds 1 and 2 on the RTL with
       ``RTL_CHECKS`` at each grade. Every case passes, some frames carry
       the reset values at each grade, and the last edge at which the pixel
       shadow differs from ``CONFIG``, less one ``pix_clk`` period, lies
       within the bound. ``make clear-first-frame-bound`` takes seeds 1 to
       20 with 2,000 releases without a frame in each run, which gave the
       bound, and ``make clear-first-frame-selftest`` runs the RTL without
       the ring's push after a clear, which must fail. Both targets judge
       release 2.3's bound, which release 2.4 misses (section 17.7).
   * - Snapshot reset
     - ``make snapshot-reset``
     - ``+test=snapshot_reset`` with ``pix_rst_n`` and with ``lnk_rst_n``
       at ``ring_clk`` periods of 40, 50 and 80 ns, running and stopped, at
       each grade, 24 runs. The loop monitor of ``tb/rtl_checks.svh`` holds
       one level change with both resets high and no copy within one
       ``ring_clk`` period after a capture. ``make
       snapshot-reset-selftest`` runs release 2.3's snapshot, which must
       fail.
   * - Ring reset at the gate level
     - ``make ring-reset-gate``
     - A ring reset swept across each shadow's load edge on the final
       netlist with the layout's delays and the cells' timing checks, at
       the slow and fast corners, in steps under 0.1 ns and under each
       corner's setup to hold window. Every shadow and packet follows a
       value that ``CONFIG`` held. ``make ring-reset-gate-2.3`` must fail on
       release 2.3's final netlist.
   * - Reset-domain crossings
     - ``make reset-crossings``
     - Every crossing on the synthesized and final netlists is covered by a
       row of section 6.8, and every row covers a crossing. The rows of kind
       ``stated outcome`` and ``open`` are printed apart and never counted
       as safe. ``make reset-crossings-selftest`` must fail on release
       2.3's final netlist with X1's groups.
   * - Bench on the netlists
     - ``make bench-netlists``
     - Both new runs pass on the synthesized netlist and on the final
       netlist of the metal change.
   * - Mutants of the new tests
     - ``make mutant-catch``
     - Each of two RTL mutants, the acknowledge without the writing level and
       no push after a ring reset, fails the test written for it in every
       run at both grades, while the unchanged RTL passes.
   * - Clock stop ordering
     - ``make stop-ordering``
     - On the final layout at each grade, in ``func`` at the slow and fast
       corners, the write pointer settled at its synchronizer's first stage
       within two ``lnk_clk`` periods, less 0.2 ns, of the edge that takes
       the writing level's fall. The pointer's latest and the level's
       earliest arrival, the first stages' clock arrivals and their setup
       are taken from the layout (section 6.5).
   * - Four-state simulation
     - ``make xstate``
     - A short simulation with ``ring_rst_n`` released 1 us before, together
       with and 1 us after the other two resets, in which no control output
       is unknown after reset and every lane sends the idle pair from the
       polarity bound of section 6.4 on.
   * - Drop at the strap ends
     - ``make ir-feed``
     - The static drop with every supply strap fed at its two ends only
       (section 8).
   * - Strict antenna deck
     - ``make antenna-strict``
     - No marker of the kit's strict antenna deck.

The pin compare, spare, scan capture, fold, bench RTL and four-state checks
each have a self-test that must fail on a damaged input, and so does the
clock stop ordering, which must fail with the ``pix_clk`` period stretched to
14 ns. The clock tree check's self-test (``make clock-tree-selftest``) must
refuse copies of the sign-off run whose extraction is of another layout, and
pass on the undamaged copy. The scan capture's
self-test includes a lane word wired to another lane's polarity copy, and
takes the 1.2 netlist as a bad input, on which the captures with the clear
active during a push load and with ``ID`` selected must fail. The
fold's self-test must fail on an unlisted difference, a stale entry and an
unpaired register, and each failing case must count its points. The four-state self-test takes the RTL of release 2.0
from its commit, releases every reset at once and must fail on the lane
words. The two new runs are seen to fail on the RTL of release 2.0 as well.
There ``+test=stop_at_commit`` drained lines in up to 543 cycles and
acknowledged with lines being written or committed and not sent, and
``+test=reset_order`` failed in every run, with the ring reset alone and
with the ring released last or in the middle, and in most runs with all three
released together.

On the 2.1 layout the spare check passes all 28 of its items. The item counts
of the own checks in run 025 are given in section 12, and those of the 1.3
layout in section 13.2.

The fold equivalence proves that release 2.1 differs from release 2.0 only by
the intended changes. Its outcome on the 2.1 RTL is given in the following
table. The synchronizer and delay registers of the writing level are the
only registers of release 2.1 alone, and the fold cuts them into free inputs
wherever they are read.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Points
     - Count
   * - Compare points
     - 13,616
   * - Equal
     - 13,612
   * - Listed differences, in all
     - 4
   * - Data of ``lnk_stop_ack``, set only while ``line_writing_delay[1]`` is
       low (``stop_held_writing``)
     - 1
   * - Pending data of the two push requesters, marked while
       ``epoch_armed`` is low (``push_after_reset``)
     - 2
   * - ``ID`` bit 8 into the ring node's shift register (``id_version``)
     - 1
   * - Undecided
     - 0
   * - Registers of release 2.1 alone (``u_line_writing_sync.stage1``,
       ``stage2`` and ``line_writing_delay[1:0]``)
     - 4

A point takes a listed difference only when the names that its entry gives
appear in its counterexample, and with the listed points cut every other
point is proved equal. The outcome of release 2.0 against release 1.3 is
given in section 13.1.

12 Results
==========

The results of release 2.1 are collected below, all of run 025 unless another
source is named. Timing is sign-off's, with extracted parasitics and 5% OCV,
on the one layout at both grades. The worst slack of each scene is given in
the following table in ns, with the output ports apart.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Scene
     - Setup, 2.8 Gb/s
     - Setup, 2.3 Gb/s
     - Hold
     - Output setup, 2.8 Gb/s
     - Output setup, 2.3 Gb/s
     - Output hold
   * - func slow
     - 0.088
     - 1.595
     - 0.190
     - 0.204
     - 1.711
     - 1.560
   * - func typ
     - 2.589
     - 2.589
     - 0.084
     - 1.133
     - 2.640
     - 0.957
   * - func fast
     - 2.938
     - 2.938
     - 0.033
     - 1.656
     - 3.163
     - 0.623
   * - shift slow
     - 20.372
     - 20.372
     - 0.190
     - 18.835
     - 18.835
     - 2.256
   * - shift fast
     - 21.891
     - 21.891
     - 0.033
     - 21.117
     - 21.117
     - 0.930

Hold does not depend on the grade. The change takes the worst hold path of
release 2.0, into ``A_DIN[3]`` of ``u_bank1_slice0``, and leaves six
write-data pins of slice 2 between 0.033 and 0.044 ns on 2.0's sign-off wires
(section 7.3). The worst fast-corner hold therefore stays under the flow's
margin of 0.05 ns, which is a listed miss. The worst setup path at 2.8 Gb/s is
the SRAM read path of section 10.5, which the change does not touch.

The other figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Cells added, removed, resized, moved
     - 0 each
     - 0 added, 0 removed, 0 resized, 0 moved
     - run 025, sign-off
   * - Nets rerouted
     - <= 60
     - 38, of which the change routes 35
     - run 025, sign-off
   * - Functional registers
     - none
     - 3,849, of which 3,845 on eight chains of 479 to 481 flops and the
       four used spare flops on none
     - fold equivalence, scan shift
   * - Recovery, slow corner, 2.8 Gb/s
     - ``lnk_clk`` >= 2.0 ns
     - ``lnk_clk`` 3.384 ns, ``pix_clk``
       7.836 ns, ``ring_clk`` 37.243 ns
     - run 025, sign-off
   * - Recovery, ``lnk_clk``, slow corner, 2.3 Gb/s
     - >= 0 ns
     - 4.891 ns
     - run 025, sign-off
   * - Removal, fast corner
     - >= 0 ns
     - ``lnk_clk`` 0.526 ns, ``pix_clk`` 0.363
       ns, ``ring_clk`` 0.369 ns
     - run 025, sign-off
   * - Clock skew, slow corner
     - <= 0.6 ns
     - ``lnk_clk`` 0.593 ns, ``pix_clk`` 0.364 ns, ``ring_clk`` 0.040 ns, as
       in release 2.0
     - clock tree check, 36 of 36 items
   * - Insertion delay
     - <= 2.7 ns
     - 2.161 ns at most (``lnk_clk`` in ``shift``, slow corner)
     - clock tree check
   * - Power, workload, typical corner
     - none
     - 42.5 mW at 2.8 Gb/s, 40.7 mW at 2.3 Gb/s
     - run 025, sign-off, ``+test=workload``
   * - Static IR drop, fed along the straps
     - <= 3%
     - 0.080% at 2.8 Gb/s and 0.075% at 2.3 Gb/s
     - run 025, sign-off
   * - Static drop, straps fed at their ends only
     - <= 3%
     - ``VDD`` 0.731%, ``VSS`` 0.833%
     - run 025, ``make ir-feed``
   * - Drain, stop request at a commit (``lnk_clk`` cycles)
     - <= 540
     - 534 at both grades, worst of 12 seeds, every offset from -8 to 8
       reached
     - ``make stop-at-commit``
   * - Stop acknowledge (``lnk_clk`` edges after the request)
     - none
     - 3 with the buffer empty, up to 542 at 2.3 Gb/s and 543 at 2.8 Gb/s
       with a line being written (request 8 edges before its commit)
     - ``make stop-at-commit``
   * - Clock stop ordering, slow corner
     - >= 0 ns
     - 3.128 ns at 2.8 Gb/s, 6.234
       ns at 2.3 Gb/s
     - run 025, ``make stop-ordering``
   * - Lane polarity after the resets
     - ``CONFIG``'s value from the bound
     - all ten cases pass in 4 of 4 seeds at each grade
     - ``make reset-order``
   * - Mutants of the new tests
     - each caught
     - writing level mutant caught by ``+test=stop_at_commit``, ring push
       mutant by ``+test=reset_order``, in every run at both grades
     - ``make mutant-catch``
   * - Testbench on the RTL
     - every run passes
     - 12 runs at each grade, 18 of 18 items
     - run 025, sign-off
   * - Read to lane word latency, drain, restart, inversion
     - <= 10, <= 540, <= 4, none
     - 9, 534, 3 (4 with a late release), 18
     - run 025, bench
   * - Fold equivalence against release 2.0
     - every point equal or listed
     - 13,612 equal, 4 listed, 0 undecided, 4 registers of release 2.1
       alone
     - fold equivalence
   * - Four-state simulation
     - no unknown output
     - 6 of 6 items with the ring released 1 us before, with and 1 us after
       the others, lane words unknown on release 2.0 released at once
       (self-test)
     - ``make xstate``, ``make xstate-selftest``
   * - Spares
     - 1.0% to 2.0%, pitch 250 um
     - 524 left (1.75%), 10 used, worst distance 249.7 um (``buf``), 28 of
       28 items
     - spare check
   * - Sign-off verdict, coverage, mutants, equivalence, DRC and LVS
     - pass
     - SIGNOFF PASS at both grades with 30 checks passed each, coverage 99.6% of lines and 98.8% of branches, mutants 29 of 30 (18 of 20 control), equivalence 6 of 6, no DRC marker and LVS clean
     - run 025, sign-off
   * - Own checks of ``make signoff``
     - every item
     - every item of each check passes in ``make signoff`` from a clean clone of 08dc3b1, exit 0
     - run 025

The clock tree, spare, fold, four-state and bench figures without a run were
measured on this checkout's RTL and on the 2.1 layout by the project's own
checks, which run 025 repeats. The figures of release 2.0 are given in
section 13.1.

13 Earlier releases
===================

Releases 1.0 to 2.0 are each built from their own commit, 1.0 from a9383dd,
1.1 from 14a4742, 1.2 from 3990117, 1.3 from dc48d33 and 2.0 from 68f7bf7.
``make release-1.0`` to ``make release-2.0`` check the commit out as a clean
worktree and run that commit's own make in it, and the hand-off views are
built the same way (slvsec_tx Integration Notes, section 11). Each rebuilt
layout is the one that its sign-off judged, which the sha256 of its final DEF
in the following table shows.

=======  ========  ==========================================  ================================
Release  Commit    Final DEF, sha256 (first 16 digits)         Layout
=======  ========  ==========================================  ================================
1.0      a9383dd   ``bbb0d8897885eca4``                        built from RTL
1.1      14a4742   ``b29fe6511767de7a``                        ECO on the 1.0 layout
1.2      3990117   ``a3f16d0331f83e82``                        built from RTL, base of 1.3
1.3      dc48d33   ``e8ed7990c1063463``                        metal change of the 1.2 layout
2.0      68f7bf7   ``ec5d29d56d24513c``                        built from RTL, base of 2.1
=======  ========  ==========================================  ================================

13.1 Release 2.0
----------------

Release 2.0 was built again from RTL on the outline, pins, pin order and
keep-out of release 1.3 for a second speed grade, and one layout was signed
off at 2.3 Gb/s and at 2.8 Gb/s. Its function was that of release 1.3, and
``ID`` read version 0x04. The RTL differed from 1.3 only by three copies of
the read side's bank select, one beside each buffer slice (section 4.4), and
the flow clocked the SRAM read path as section 9 describes. Release 2.0
acknowledged a stop request within about one ``lnk_clk`` edge of a line's
commit before the line was sent (design review, T1), and its ring pushed
``CONFIG`` only after a clear that ended while the ring ran, so it needs
``ring_rst_n`` released at least 1 us before ``pix_rst_n`` and ``lnk_rst_n``
at power-up (slvsec_tx Integration Notes of release 2.0, commit 68f7bf7,
section 7.2). Its routed layout is the frozen start of release 2.1.

The results of release 2.0 are collected below, all of run 024. Timing is
sign-off's, with extracted parasitics and 5% OCV, on the one layout at both
grades. The worst setup slack of each scene is given in the following table in
ns, with the output ports apart.

============  ==========  ==========  ======  ==============  ==============  ===========
Scene         Setup,      Setup,      Hold    Output setup,   Output setup,   Output hold
              2.8 Gb/s    2.3 Gb/s            2.8 Gb/s        2.3 Gb/s
============  ==========  ==========  ======  ==============  ==============  ===========
func slow     0.088       1.595       0.124   0.204           1.711           1.560
func typ      2.844       3.543       0.059   1.133           2.640           0.957
func fast     4.141       4.141       0.018   1.656           3.163           0.623
shift slow    20.372      20.372      0.124   18.835          18.835          2.256
shift fast    21.891      21.891      0.018   21.117          21.117          0.930
============  ==========  ==========  ======  ==============  ==============  ===========

Hold does not depend on the grade. The worst setup path at 2.8 Gb/s runs from
``B_DOUT`` of ``u_bank1_slice1`` into ``capture_bank1_slice1`` and misses the
0.14 ns aim of section 10.5. The worst hold path runs from
``u_write_unit.sram_data[3]`` into ``A_DIN[3]`` of ``u_bank1_slice0`` at the
fast corner.

The other figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Run
   * - Functional registers
     - none
     - 3,845 (1.3: 3,842), all on eight chains of 479 to 481 flops
     - run 024
   * - Utilization (section 7.1)
     - 52%
     - 52.7% with the spares, die 1,320.00 x 2,101.68 um
     - run 024, floorplan check
   * - Recovery, slow corner, 2.8 Gb/s
     - ``lnk_clk`` >= 2.0 ns
     - ``lnk_clk`` 3.392 ns, ``pix_clk`` 7.836 ns, ``ring_clk`` 37.243 ns
     - run 024
   * - Recovery, ``lnk_clk``, slow corner, 2.3 Gb/s
     - >= 0 ns
     - 4.899 ns
     - run 024
   * - Removal, fast corner
     - >= 0 ns
     - ``lnk_clk`` 0.525 ns, ``pix_clk`` 0.363 ns, ``ring_clk`` 0.369 ns
     - run 024
   * - Clock skew, slow corner
     - <= 0.6 ns
     - ``lnk_clk`` 0.593 ns, ``pix_clk`` 0.364 ns, ``ring_clk`` 0.040 ns
     - run 024, clock tree check
   * - Insertion delay
     - <= 2.7 ns
     - 2.161 ns at most (``lnk_clk`` in ``shift``, slow corner)
     - run 024, clock tree check
   * - Power, workload, typical corner
     - none
     - 42.5 mW at 2.8 Gb/s, 40.7 mW at 2.3 Gb/s
     - run 024, sign-off, ``+test=workload``
   * - Static IR drop
     - <= 3%
     - 0.080% at 2.8 Gb/s and 0.075% at 2.3 Gb/s, fed along the straps
     - run 024, sign-off
   * - Testbench on the RTL
     - every run passes
     - 16 of 16 at each grade
     - run 024, sign-off
   * - Read to lane word latency (``lnk_clk`` cycles)
     - <= 10
     - 9
     - run 024, bench
   * - Drain, workload (``lnk_clk`` cycles)
     - <= 540
     - 534
     - run 024, bench ``+test=workload``
   * - Restart (own cycles)
     - <= 4
     - 3, and 4 after a ``lnk_rst_n`` released in the synchronizer's setup
       window
     - run 024, bench
   * - Stop and restart run on the RTL
     - >= 40 events in 50,000 cycles, no fault
     - 48 events in 27,650 ``lnk_clk`` cycles at 2.8 Gb/s and 23,294 at
       2.3 Gb/s, 23 lines, no fault
     - run 024, bench ``+test=stop_restart``
   * - Fold equivalence against release 1.3
     - every point equal or listed
     - 13,511 equal, 96 listed, 0 undecided, 3 registers of release 2.0
       alone
     - run 024, fold equivalence
   * - Spares
     - 1.0% to 2.0%, pitch 250 um
     - 534 (1.79%), 28 of 28 items
     - run 024, spare check

The sign-off verdict, DRC, LVS, coverage, mutants and the netlist equivalence
of run 024 are not given here. The lane word registers of the 2.0 layout had
0.204 ns of output setup at 2.8 Gb/s, 1.711 ns at 2.3 Gb/s and 0.656 ns of
output hold at the PHY at the fast corner by the port budgets, and no lane
branch had to be shortened. The worst ``lnk_clk`` recovery endpoint was
``u_lnk_datapath.g_lane[5].u_lane.step[1]``, and the depth and buffers of each
reset tree of the 2.0 layout were not recorded with run 024.

The fold equivalence of release 2.0 proved that it differs from release 1.3
only by the copies of the bank select. Its outcome (run 024) is given in the
following table. The three copies were the only registers of release 2.0
alone, and the fold cut them into free inputs wherever they are read.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Points
     - Count
   * - Compare points
     - 13,607
   * - Equal
     - 13,511
   * - Listed differences, data pins of the pack register, which read the
       copies
     - 96
   * - Undecided
     - 0
   * - Registers of release 2.0 alone (``slice_bank[2:0]``)
     - 3

The figures of release 1.3 are given in section 13.2.


13.2 Release 1.3
----------------

Release 1.3 was the layout of release 1.2 changed in metal and vias only. Its
``lnk_clk`` units took their reset directly from the synchronizer, a buffer
clear kept ``lane_invert``, and ``ID`` read version 0x04. Release 2.0 keeps
this function and builds it again from RTL, so the ten release registers,
which 1.3 left unloaded in the layout, are gone.

The results of release 1.3 are collected in the table below. Run 022 is the
whole sign-off of the 1.3 layout, the metal change on the 1.2 layout of commit
3990117, with its own configuration. Its final DEF has the sha256
``e8ed7990c1063463``. The reset trees, the recovery and removal of each domain
and the spares come from the project's checks on that layout, with the
extraction of the change's own routing. The bench figures are the most that
any run of the 1.3 testbench printed.

Sign-off gave SIGNOFF PASS on release 1.3 in run 022, with 30 checks passed
and the rebuilt views, hardened levels and faults not applicable, in the run
that recorded the figures of the metal configuration in ``runs/signoff.csv``.
A first whole run before that record had failed only its record check.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Run
   * - Cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
     - run 022, sign-off
   * - Nets rerouted
     - <= 60
     - 37
     - run 022, sign-off
   * - Frozen start (section 11.4)
     - no change
     - 0 changes to the base layers, ports, pins, pin order, outline,
       TopVia1, TopMetal1, TopVia2 and TopMetal2
     - run 022, sign-off
   * - Placed standard cells
     - ceiling 62,000
     - 29,758, from 495,712 um2 of cells, as in release 1.2
     - run 022, sign-off
   * - Setup WNS, slow corner
     - >= 0 ns
     - 1.282 ns in ``func``, 18.155 ns in ``shift``
     - run 022, sign-off
   * - Hold WNS
     - >= 0 ns
     - 0.299 ns at the slow corner, 0.089 ns at the fast corner
     - run 022, sign-off
   * - Recovery and removal
     - >= 0 ns, ``lnk_clk`` recovery >= 3.2 ns
     - recovery 3.877 ns (slow corner), removal 0.288 ns (fast corner)
     - run 022, sign-off
   * - Recovery by domain, slow corner
     - ``lnk_clk`` >= 3.2 ns
     - ``lnk_clk`` 4.01 ns, ``pix_clk`` 8.20 ns, ``ring_clk`` 37.38 ns
     - run 022, reset check
   * - Removal by domain, fast corner
     - >= 0 ns
     - ``lnk_clk`` 0.29 ns, ``pix_clk`` 0.32 ns, ``ring_clk`` 0.41 ns
     - run 022, reset check
   * - Clock skew and insertion delay
     - <= 0.6 ns and <= 2.7 ns
     - skew 0.274 ns, insertion delay 2.013 ns at most (``scan_clk`` in
       ``shift``, slow corner)
     - run 022, sign-off
   * - Power, workload, typical corner
     - none
     - 39.8 mW
     - run 022, sign-off, ``+test=workload``
   * - Static IR drop, each rail
     - <= 3%
     - fed along the straps ``VDD`` 1.25 mV (0.104%), ``VSS`` 0.84 mV
       (0.070%)
     - run 022, sign-off
   * - Drain, workload (``lnk_clk`` cycles)
     - <= 540
     - 534
     - run 022, bench ``+test=workload``
   * - Read to lane word latency (``lnk_clk`` cycles)
     - <= 10
     - 9
     - run 022, bench, all ten runs
   * - Restart (own cycles)
     - <= 4
     - 3, and 4 after a ``lnk_rst_n`` released in the synchronizer's setup
       window
     - run 022, bench, all ten runs
   * - Inversion latency, idle link (``lnk_clk`` cycles)
     - none
     - 16
     - run 022, bench ``+test=lane_invert``
   * - Netlists in the testbench
     - every run passes
     - all ten runs pass on the synthesized and final netlists from four
       start states
     - run 022, sign-off
   * - Code coverage
     - >= 90%
     - lines 99.6%, branches 98.8%
     - run 022, sign-off
   * - Mutants caught
     - 26 of 30 and 14 of 20
     - 28 of 30, control mutants 18 of 20
     - run 022, sign-off
   * - Equivalence with the RTL
     - proved
     - final netlist proved equal to the synthesized one, all 3,842
       registers and 170 outputs. Synthesized netlist proved equal to the
       RTL except 32 of 13,568 compare points of the CRC-32 register, which
       rest on 64 random runs of 20,000 cycles
     - run 022, sign-off
   * - Fold equivalence against release 1.2
     - every point equal or listed
     - 13,165 equal, 442 listed differences, 0 undecided, 10 registers of
       release 1.2 alone
     - run 022, fold equivalence
   * - Bench RTL checks and baseline
     - every run passes
     - 10 of 10 runs with the RTL checks, 12 of 12 items of the baseline on
       the 1.2 and 1.3 RTL
     - run 022, ``make bench-rtl-checks``, ``make bench-baseline``
   * - Four-state simulation
     - no unknown output
     - 6 of 6 items in the power-up order, lane words unknown when released
       all at once (self-test)
     - run 022, ``make xstate``
   * - Spares
     - 1.0% to 2.0%, pitch 250 um
     - 528 left (1.77%), 6 used, worst distance 247.2 um (flop)
     - run 022, spare check
   * - Clock-domain crossings
     - every crossing listed
     - 433, none unlisted
     - run 022, sign-off
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean, antenna and router checks clean
     - run 022, sign-off
   * - Clock trees, project's check
     - skew <= 0.6 ns, insertion <= 2.7 ns
     - skew ``lnk_clk`` 0.429 ns, ``pix_clk`` 0.366 ns, ``ring_clk``
       0.035 ns, SRAM pins included; insertion 2.087 ns at most
       (``lnk_clk`` in ``shift``), 36 of 36 items
     - run 022, clock tree check
   * - Floorplan and scan targets, pins against 1.0
     - every item
     - 75 of 75, and 10 of 10 in the pin compare
     - run 022, floorplan check, pin compare
   * - Scan shift and capture, final netlist
     - every chain and lane set
     - 8 of 8 chains, capture 39 of 39 items (four random lane sets, and
       the clear during a push load with ``ID`` selected)
     - run 022, ``make scan-shift``, ``make scan-capture``
   * - Stop, restart and reset events, final netlist
     - >= 40 in 50,000 cycles
     - 48 events in 23,294 ``lnk_clk`` cycles, 23 lines, no fault, on the
       RTL and the final netlist; restart ``lnk_clk``, ``pix_clk`` and
       ``ring_clk`` 3 edges
     - run 022, ``make handoff``
   * - Static drop, straps fed at their ends only
     - <= 3%
     - ``VDD`` 0.706%, ``VSS`` 0.796%
     - run 022, ``make ir-feed``
   * - Strict antenna deck
     - no marker
     - no marker
     - run 022, ``make antenna-strict``

The static drop of sign-off is taken with ideal supplies over the 17 TopMetal1
pins of each net, which stands for a die grid that feeds the straps along their
length. DRC ran without the density rules, and neither DRC nor LVS looks
inside the SRAM, which is the kit's. Equivalence is proved with ``scan_en`` and
``scan_mode`` at 0, and the scan outputs are not compared. Sign-off's worst
recovery path, like the reset check's, ends at the unloaded release register
of lane 3. The fast-corner hold of 0.089 ns, on an SRAM write
data input, is the thinnest margin of the 1.3 layout.
The figures of the 1.2 layout are given in section 13.3.

The metal change keeps every cell of the 1.2 layout in its place. The ten
release registers and their ORs with ``scan_mode`` therefore remain in the
layout, with no functional load. They stay on their scan chains, where each Q
drives the next flop's scan input, and their clear pins stay on the feed from
the synchronizer. The root of each unit's tree (``reset_root_*``) is moved from
its OR's output to the feed net of its release register, or to an earlier net
of the feed's buffer chain within 50 um of the root. The roots of lanes 2 and
3 tap the feed earlier, that of the read pipeline one stage earlier and that of
the status snapshot several stages earlier. The feed and the ten unit trees
thus form one tree.

The reset trees of release 1.3 are listed in the following table, as the
project's reset check measures them on the final 1.3 layout (run 022) at the
slow corner, with those of release 1.2 (run 021) below them. The delay is that
of the release edge from the driver to the farthest pin. The buffers are
counted as those that placement built and those that repair added.

=======  ======================  ===============================================  ====  =====  ==============  ============
Release  Tree                    Driver                                           Pins  Depth  Buffers         Delay (ns)
=======  ======================  ===============================================  ====  =====  ==============  ============
1.3      ``lnk_clk`` domain      ``u_lnk_reset_sync``                             432   22     71 + 45 repair  3.73
1.3      ``pix_clk`` domain      ``u_pix_reset_sync``                             51    3      8 + 1 repair    0.69
1.3      ``ring_clk`` domain     ``u_ring_reset_sync``                            126   3      21              0.65
1.2      ``lnk_clk`` copies      ``u_lnk_reset_sync``                             10    22     3 + 22 repair   3.42
1.2      Read pipeline           ``u_lnk_datapath.u_release``                     75    16     11 + 23 repair  2.62
1.2      Each lane               ``u_lnk_datapath.g_lane[n].u_lane.u_release``    43    2      7               0.33 to 0.89
1.2      Status snapshot         ``u_lnk_status_release``                         3     1      1               0.14
1.2      ``pix_clk`` domain      ``u_pix_reset_sync``                             51    3      8 + 1 repair    0.69
1.2      ``ring_clk`` domain     ``u_ring_reset_sync``                            126   3      21              0.65
=======  ======================  ===============================================  ====  =====  ==============  ============

The ``lnk_clk`` tree of release 1.3 holds the buffers and pins of the ten 1.2
trees. It is 22 buffers deep and takes the release edge from the synchronizer
to its farthest pin in 3.73 ns, and every pin meets recovery with at least
4.01 ns to spare, so the whole domain leaves reset on the same edge, the third.
Its 432 pins are the 422 of the units and the clear pins of the ten unloaded
release registers. The check also finds three reset drivers of two
pins each (``rebuffer1739``, ``rebuffer1740`` and ``_39209_``), each with one
built buffer and at most 0.15 ns. Of the buffers on the reset trees, 46 were
not built by the flow, in both releases.

The recovery and removal of each domain are given below, from the project's
reset check with the flow's extraction of the final 1.3 layout (run 022),
beside those of release 1.2 (run 021). The ``lnk_clk`` recovery is held to a
target of at least 3.2 ns at the slow corner, which it meets.

============  ==========================  ==========================  =========================  =========================
Domain        Recovery, slow corner, 1.3  Recovery, slow corner, 1.2  Removal, fast corner, 1.3  Removal, fast corner, 1.2
============  ==========================  ==========================  =========================  =========================
``lnk_clk``   4.01 ns                     4.31 ns                     0.29 ns                    0.26 ns
``pix_clk``   8.20 ns                     8.20 ns                     0.32 ns                    0.32 ns
``ring_clk``  37.38 ns                    37.38 ns                    0.41 ns                    0.41 ns
============  ==========================  ==========================  =========================  =========================

The worst ``lnk_clk`` recovery path of release 1.3 runs along the feed, as in
release 1.2, and ends at the unloaded release register of lane 3, whose clear
pin stays at the end of the feed. The release edge reaches that pin at
5.79 ns, against 5.49 ns in release 1.2.

The metal change of release 1.3 uses six spare gates, and 528 spares are left,
458 gates and 70 flops, or 1.77% of the placed standard cells. The spares used
are given in the following table.

====================  =========  ============  ==========================================================
Spare                 Kind       Region        Use in release 1.3
====================  =========  ============  ==========================================================
``spare_15_nor2_0``   ``nor2``   south strip   inverse of the shadow's hold term without the clear
``spare_15_oai21_0``  ``oai21``  south strip   constant high in place of the clear of the kept registers
``spare_15_xor2_0``   ``xor2``   south strip   shadow's hold term without the clear, as a buffer
``spare_52_nor2_0``   ``nor2``   east region   constant high in place of the clear of the kept registers
``spare_68_inv_0``    ``inv``    south strip   constant high in place of the ``ID`` select of bits 8 and 9
``spare_9_mux2_0``    ``mux2``   south strip   ``ID`` select into bit 10
====================  =========  ============  ==========================================================

The spares were chosen so that every cell stays within the 250 um pitch of a
spare of each kind. The project's spare check measures, for each kind, the
distance from every standard cell to the nearest unused spare of that kind,
and counts each unit's gates and own-clock flops within the pitch of its
median. The distances of the 1.3 layout (run 022) are given in the following
table, beside the worst distances of the 1.2 layout (run 021). The worst cell
of the ``nor2``, ``xor2`` and ``oai21`` kinds is now a push register of the ring
(``u_ring_ctrl.u_lnk_push.data[9]`` and ``data[10]``), since the change used
those kinds of cluster 15, and that of every other kind is the
repair buffer ``rebuffer7068``, as in release 1.2.

=========  ===================  ====================  ======  ==================
Kind       Worst distance (um)  99th percentile (um)  Spares  Worst in 1.2 (um)
=========  ===================  ====================  ======  ==================
``nand2``  232.1                201.0                 58      232.1
``nor2``   241.6                204.5                 56      234.1
``inv``    224.6                201.1                 57      224.6
``xor2``   241.6                199.9                 57      238.7
``mux2``   232.6                201.1                 57      232.6
``aoi21``  226.6                199.3                 58      226.6
``oai21``  241.9                202.9                 57      229.0
``buf``    233.9                199.3                 58      233.9
``flop``   247.2                199.7                 70      247.2
=========  ===================  ====================  ======  ==================

Every unit still has at least 20 gates and 4 flops on its clock within the
pitch of its median, the ring the fewest with 22 gates and 4 flops, and the
spare check passed all 28 of its items on the 1.3 layout (run 022). The cells
that the change reconnects, the count of each unit and the spares left in each
region are given in the slvsec_tx Integration Notes of release 1.3 (commit
dc48d33), section 12.4.

On the 1.3 layout (run 022) the reset check passed all 18 of its items, the
clock tree check 36, the floorplan check 75, the pin compare 10, the spare
check 28 and the scan capture 39, with none failed, and the scan shift passed
through all eight chains. On the 1.2 netlist the scan capture fails 5 of its
39 items, on the kept polarity bits and copies and on ``ID``.

The fold equivalence of release 1.3 proved that it differs from release 1.2 only by
the intended changes. Its outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Points
     - Count
   * - Compare points
     - 13,607
   * - Equal
     - 13,165
   * - Listed differences, in all
     - 442
   * - ``ID`` bits 8 to 10 into the ring node's shift register
       (``id_version``)
     - 3
   * - ``lane_invert`` bits of the ``lnk_clk`` shadow, which ignore the clear
       (``invert_shadow``)
     - 8
   * - Polarity copies, which the clear no longer touches (``invert_copy``)
     - 8
   * - ``invert_load``, whose start term follows the read pipeline's reset
       one edge earlier (``invert_load``)
     - 1
   * - Lane registers cleared from the synchronizer (``lane_reset``)
     - 344
   * - Read pipeline registers cleared from the synchronizer
       (``read_reset``)
     - 75
   * - Status snapshot registers cleared from the synchronizer
       (``status_reset``)
     - 3
   * - Undecided
     - 0
   * - Registers of release 1.2 alone (the 10 release registers)
     - 10

The fold cuts the 10 registers of release 1.2 alone into free inputs wherever
they are read. A point takes a listed difference only when the names that the
entry gives appear in its counterexample, so that it differs for the stated
cause. The outcome above is that of the 1.3 RTL (run 022). The outcome of
release 1.2 against release 1.1 is given in section 13.3.

13.3 Release 1.2
----------------

Release 1.2 was built again from RTL for a full-mask respin of the readout
die. It put the lane inversion into the RTL, scanned every functional
register, placed the spare cells of section 7.3 and built the reset trees by
placement, with a release register for each ``lnk_clk`` unit (section 6.1).
Its sign-off passed 29 checks on the final layout (run 021), and a clean clone
of commit 3990117 rebuilt the same layout and passed 30 with the release bars.
Its main figures are given in the following table, all of run 021. Timing,
drop, power and the checks of the layout are sign-off's, and recovery by
domain, skew, insertion delay and the spares come from the project's checks
on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release 1.2 (run 021)
   * - Setup, ``func``, slow / typical / fast corner
     - 1.282 / 2.637 / 3.187 ns
   * - Setup, ``shift``, slow / typical / fast corner
     - 18.156 / 19.935 / 20.906 ns
   * - Hold, ``func``, slow / typical / fast corner
     - 0.299 / 0.159 / 0.089 ns
   * - Recovery and removal, sign-off
     - 4.200 ns (slow corner), 0.257 ns (fast corner)
   * - Recovery, slow corner, ``lnk`` / ``pix`` / ``ring``
     - 4.31 / 8.20 / 37.38 ns
   * - Removal, fast corner, ``lnk`` / ``pix`` / ``ring``
     - 0.26 / 0.32 / 0.41 ns
   * - Clock skew, slow corner, ``lnk`` / ``pix`` / ``ring``
     - 0.429 / 0.366 / 0.035 ns
   * - Insertion delay, worst scene, ``lnk`` / ``pix`` / ``ring``
     - 2.087 / 1.969 / 1.952 ns
   * - Cell area, utilization
     - 495,712 um2, 52.6% at the floorplan check
   * - Spares
     - 534 (1.79% of the placed cells) and 186 tie cells, worst distance
       247.2 um (flop)
   * - Scan chains
     - 3,852 registers on eight chains of 478 to 482 flops
   * - Global route overflow, router and DRC markers, LVS
     - 0 tracks, 0, 0, clean
   * - Static drop, fed along the straps / at the strap ends
     - 0.105% / ``VDD`` 0.713%, ``VSS`` 0.803%
   * - Power, workload, typical corner
     - 40.2 mW
   * - Bench, latency / drain / restart / inversion (``lnk_clk`` cycles)
     - 9 / 534 / 4 / 16
   * - Code coverage, mutants caught
     - lines 99.6%, branches 98.9%, mutants 28 of 30, control mutants 18
       of 20
   * - Stop and restart run
     - 48 events in 23,294 ``lnk_clk`` cycles on the RTL and the final
       netlist, no lost, repeated or corrupted line

The fold equivalence of release 1.2 compared its RTL with that of release
1.1, register by register in ``func``. Its outcome is given in the following
table (run 021).

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Points
     - Count
   * - Compare points
     - 13,580
   * - Equal
     - 13,149
   * - Listed differences, in all
     - 431
   * - ``ID`` bit 8 into the ring node's shift register
     - 1
   * - Polarity copies' data through ``invert_load``
     - 8
   * - Lane registers cleared from their lane's release register
     - 344
   * - Read pipeline registers cleared from its release register
     - 75
   * - Status snapshot registers cleared from its release register
     - 3
   * - Undecided
     - 0
   * - Registers of release 1.2 alone (the 10 release registers, 8
       ``quiet_held`` and ``invert_load``)
     - 19
   * - Registers renamed (``lane_invert[n]`` to ``g_lane[n].u_lane.invert``)
     - 8

The fold cut the 19 registers of release 1.2 alone into free inputs, so it did
not compare their own logic. That logic rests on the testbench and its RTL
assertions (``make bench-rtl-checks``), which catch a load term without
``!in_flight``.

13.4 Release 1.1 lane inversion ECO
-----------------------------------

Release 1.1 added ``lane_invert`` to the signed-off 1.0 layout as an ECO. A
patch, which make applied to a copy of the sources, added 32 registers
(``CONFIG`` bits [23:16], push register and shadow bits [16:9] and an 8-bit
working copy), one exclusive-OR per lane word bit (160 in all) and a new read
multiplexer for ``CONFIG`` bits [23:16]. No tool
computes a functional patch, so the project derived the netlist patch by
simulating the resynthesized netlist against the routed 1.0 netlist, copying
the new fan-in cone of every endpoint that differed down to nets proved equal
by an SMT solver, and using a single XOR on the old net where that sufficed.
Each new cell was placed at the mean of its loads with every 1.0 cell locked,
and the changed nets were routed again incrementally. The ECO kept the
outline, the pins and their order, the supply grid and the place of every 1.0
cell.

The 32 new registers were on no scan chain, because joining them would have
rewired the scan inputs of 1.0 registers across the die, and the inversion
was forced off while ``scan_mode`` was 1 so that they could not mask the lane
words in capture. Release 1.2 dropped both (section 7.4).

The ECO's own sign-off configuration, a variant of ``slvsec_tx`` with the same
limits, and the project's own checks on its layout passed in run 018. Its main
figures against release 1.0 are given in the following table. The recovery
figures are the project's reset check on the flow's extraction of both
layouts.

==================================  ====================  ====================
Figure                              Release 1.0           Release 1.1
==================================  ====================  ====================
Cells added, removed, moved         \-                    397, 24, 0
Nets rerouted                       \-                    756
Setup, ``func``, slow corner        1.297 ns              1.297 ns
Hold, ``func``, fast corner         0.079 ns              0.082 ns
Recovery, ``lnk_clk``, slow corner  1.98 ns               1.94 ns
Power, workload                     39.7 mW               39.9 mW
Inversion latency, idle link        \-                    16 ``lnk_clk`` cycles
==================================  ====================  ====================

13.5 Release 1.0
----------------

The results of release 1.0 are collected in the table below. Run 015 is the
whole sign-off of the layout that the flow of the 1.0 commit builds, repeated
from a clean checkout and with the release bars in run 016, and the clock tree
figures come from the project's clock tree check on that layout, SRAM pins
included, with the flow's extracted wires. The bench figures are the most that
any run of the 1.0 testbench printed.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Run
   * - Placed standard cells
     - planned 28,564 at ``LANES`` = 8 as measured (first estimate about 31,000), ceiling 62,000
     - 28,616 without fill (22,986 after synthesis)
     - run 015, sign-off
   * - Utilization (section 7.1)
     - 52%
     - 51.9%, from 476,681 um2 of cells
     - run 015, floorplan check
   * - Global route overflow
     - none
     - 0 tracks, confirmed by a second route of a copy
     - run 014
   * - Setup WNS, slow corner
     - >= 0 ns
     - 1.297 ns in ``func``, 17.79 ns in ``shift``
     - run 015, sign-off
   * - Hold WNS
     - >= 0 ns
     - 0.300 ns at the slow corner, 0.079 ns at the fast corner
     - run 015, sign-off
   * - Recovery and removal
     - >= 0 ns
     - recovery 1.880 ns (slow corner), removal 0.270 ns (fast corner)
     - run 015, sign-off
   * - Clock skew, each domain
     - <= 0.6 ns
     - ``lnk_clk`` 0.455 ns, ``pix_clk`` 0.401 ns, ``ring_clk`` 0.031 ns
       (slow corner)
     - run 015 layout, clock tree check
   * - Insertion delay, each domain
     - <= 2.7 ns
     - 1.997 ns at most (``ring_clk`` tree in ``shift``, slow corner)
     - run 015 layout, clock tree check
   * - Power, workload, typical corner
     - none, 60 mW estimated
     - 39.7 mW
     - run 015, sign-off, ``+test=workload``
   * - Static IR drop, each rail
     - <= 3%
     - fed along the straps ``VDD`` 1.13 mV (0.094%), ``VSS`` 0.85 mV
       (0.071%); fed at the strap ends only ``VDD`` 8.06 mV (0.672%),
       ``VSS`` 8.84 mV (0.737%)
     - run 015, sign-off and the drop check
   * - Drain, workload (``lnk_clk`` cycles)
     - <= 540
     - 534
     - bench ``+test=workload``
   * - Read to lane word latency (``lnk_clk`` cycles)
     - <= 10
     - 9
     - bench, all nine runs
   * - Restart (own cycles)
     - <= 4
     - 3
     - bench, all nine runs
   * - Stop and restart run
     - no lost, repeated or corrupted line
     - none, 48 events in 22,769 ``lnk_clk`` cycles in sign-off's simulator,
       23,293 in the project's on the RTL and the final netlist
     - bench ``+test=stop_restart``, run 016 hand-off
   * - Netlists in the testbench
     - every run passes
     - all nine runs pass on the synthesized and final netlists from four
       start states
     - run 015, sign-off
   * - Code coverage
     - >= 90%
     - lines 99.6%, branches 98.8%
     - run 015, sign-off
   * - Mutants caught
     - 26 of 30 and 14 of 20
     - 28 of 30, control mutants 18 of 20
     - run 015, sign-off
   * - Equivalence with the RTL
     - proved
     - final netlist proved equal to the synthesized one. Synthesized netlist
       proved equal to the RTL except 32 of 13,445 compare points of the CRC-32
       register, which rest on random runs of 20,000 cycles
     - run 015, sign-off
   * - Protocol models
     - no error, no deadlock
     - ``handoff.m`` 1,309,888 states, ``readout.m`` 92,400 states, no error,
       all nine planted faults found
     - ``model/run_models.sh --planted``
   * - DRC and LVS
     - clean
     - 0 DRC markers, LVS clean, antenna and router checks clean, no marker
       of the strict antenna deck
     - run 015, sign-off and the strict antenna check

The static drop of sign-off is taken with ideal supplies over the 17 TopMetal1
pins of each net, which stands for a die grid that feeds the straps along their
length. The project's drop check feeds each strap at its two ends only, the
least that the Integration Notes allow the die. DRC ran without the density
rules, the release run left out the kit's extra rules, and neither DRC nor LVS
looks inside the SRAM, which is the kit's. Equivalence is proved with
``scan_en`` and ``scan_mode`` at 0, and the scan outputs are not compared. The
fast-corner hold of 0.079 ns, on an SRAM read address input, is the thinnest
margin of the 1.0 layout.

14 Derivative 1K
================

Derivative 1K, released as 1K-1.0, is release 2.1's function with the line
buffer in three ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` two-port SRAMs in place
of six ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Its ports, registers, ``ID``
(0x5EC00508), packets and port budgets are those of release 2.1, and it runs
at the 2.3 Gb/s grade only (section 14.2). It has an outline of its own at the
utilization and aspect ratio of section 7.1, with the pins of release 1.0
scaled to its edges. Sections 1 to 13 hold for the derivative wherever this
section does not say otherwise.

The design file ``design-1k.json`` chooses the derivative. Its file list takes
``rtl/1k/sram_2p_1024x32.sv`` and ``rtl/1k/line_buffer.sv`` in place of
release 2.1's SRAM wrapper and buffer, and every other RTL file of release
2.1 as it is, while release 2.1's build reads ``design.json`` unchanged. The
RTL froze at commit 2702cc1. ``make 1k-gds`` builds the layout into
``build/flow-1k/`` with ``flow/floorplan_1k.tcl`` and the settings of
``flow/settings_1k.tcl``, and ``signoff/slvsec_tx-1k.toml`` judges it. The
differences from release 2.1 are given in the following table.

==============================  ==============================  ==================================
Item                            Release 2.1                     Derivative 1K
==============================  ==============================  ==================================
SRAMs                           6 x 512x32, 150,650 um2 each    3 x 1024x32, 264,167 um2 each
SRAM area                       903,901 um2                     792,502 um2
Capture registers               192, one set a bank             96, one set for both banks
Speed grades                    2.3 Gb/s and 2.8 Gb/s           2.3 Gb/s
Die                             1,320.00 x 2,101.68 um          1,267.20 x 2,018.52 um
Signal pins                     release 1.0's places            release 1.0's, scaled to the die
Functional registers            3,849, 3,845 on the chains      3,750, all on the chains
==============================  ==============================  ==================================

14.1 Memory map
---------------

Slice k of the buffer (``u_buffer.u_slice<k>.u_sram``, k = 0 to 2) holds bits
[32k+31:32k] of the 96-bit word of both banks. Word a of bank b is row
512b + a, so the bank is the top address bit and the word address a of
section 4.3 (the column group g, or 511 - g when mirrored) the nine bits
below it. The bank bit is taken from the one-hot bank enables of the write
unit and of the read controller, which never enable both banks. The map is
given in the following table.

===================  =============================================  ======================================
Item                 Release 2.1                                    Derivative 1K
===================  =============================================  ======================================
SRAMs of slice k     ``u_bank0_slice<k>``, ``u_bank1_slice<k>``     ``u_slice<k>``
Bank b, word a       row a of ``u_bank<b>_slice<k>``                row 512b + a of ``u_slice<k>``
``A_ADDR``           a                                              {b, a}, b from the write enables
``B_ADDR``           a                                              {b, a}, b from the read enables
Capture registers    ``capture_bank<b>_slice<k>``, 192              ``capture_slice<k>``, 96
===================  =============================================  ======================================

Port A writes bank w on ``pix_clk`` and port B reads bank r on ``lnk_clk``.
Both ports of one SRAM can work in the same cycle, and then always on rows of
different banks, because the write side never writes a bank that holds a
committed line not yet sent (section 4.3). The kit's SRAM model has no
collision behaviour for a read and a write of one row in the same cycle, and
the map never makes one, since the two banks never share a row. The wrapper
ties ``A_DLY`` and ``B_DLY`` to 1, holds ``A_BM`` at all ones and parks the
BIST pins, as release 2.1's does.

One set of capture registers takes ``B_DOUT`` of each SRAM, with no logic in
between, and both capture outputs of the buffer carry its word. The bank
select of the pack stage (section 4.4) therefore picks the same word from
either output, and its three copies ``u_lnk_datapath.u_read.slice_bank[2:0]``
are left unread and are not in the netlist.

The fold equivalence (``make fold-equivalence-1k``) compares the derivative's
RTL with the main line's RTL of the same checkout (``rtl/`` and
``design.json`` as they stand), since the two share every file but the
buffer's. It compares them register by register with clock gates taken as
enables, each 1024x32 taken as two 512x32 banks split by its top address
bit. Equality register by register cannot hold for the capture registers
and the pack stage (design review D3), so these are listed as intended
differences with their reasons in ``checks/fold_differences_1k.toml``. Its
outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Points
     - Count
   * - Compare points
     - 13,004
   * - Equal
     - 12,896
   * - Listed differences, in all
     - 108
   * - Pack register data, whose bank select picks from one capture set
       (``bank_select``)
     - 96
   * - Bank 0 enables of ports A and B with both write or both read
       enables high, which neither controller drives (``one_write_bank``,
       ``one_read_bank``)
     - 12
   * - Undecided
     - 0
   * - Registers of the derivative alone (``capture_slice<k>``)
     - 96
   * - Registers of the main line alone (``capture_bank<b>_slice<k>``, 192,
       and ``slice_bank[2:0]``, 3)
     - 195

The fold's self-test fails on each of five planted edits. The unit testbench
of the buffer (``tests/unit/line_buffer_1k_tb.sv``) writes and reads both
banks' boundary rows, reads one bank over a write of the other at the same
offset, and cuts writes with a clear, with ``lnk_clk`` at 8.6957, 20, 400 and
1 ns against ``pix_clk`` at 10 ns. Its ``write_edge`` check drives the writes
as the write unit's registers launch them and reads every row a quarter
period after each edge, so that a slice written on the wrong edge of
``pix_clk`` fails it. The write unit's testbench runs on the
derivative's buffer too.

14.2 Speed grade
----------------

The 1024x32's clock to ``B_DOUT`` at the slow corner is 7.41 to 7.71 ns over
its Liberty's range of load and ``B_CLK`` slew, more than the 7.143 ns period
of 2.8 Gb/s before any derate, setup or uncertainty. The derivative is
therefore built and signed off at 2.3 Gb/s alone, with ``lnk_clk`` at
8.6957 ns and 0.261 ns of setup uncertainty, which its design file and
sign-off configuration fix. The budget of its read path is derived below from
the Liberty delay at the ``B_CLK`` slew of about 0.05 ns that the tree gives
and the output loads of the layout, under 12 fF.

=======================================================  ==========
Item                                                     ns
=======================================================  ==========
``lnk_clk`` period                                       8.696
Setup uncertainty                                        -0.261
Clock to ``B_DOUT``, 7.44 to 7.46 ns, with 5% derate     -7.82
Capture register setup (``sg13g2_sdfrbpq_1``)            -0.32
Left at equal clock arrival                              +0.29
=======================================================  ==========

The SRAM is read on every cycle of a packet, so no pipeline stage fits
between it and its capture registers (design review D4). The margin is set
by the read clock's lead over the capture registers, by the capture
register's load and place, and by the ``B_CLK`` slew. At the trial
floorplan's clock trees slice 1's ``B_CLK`` had a slew of 0.224 ns behind a
642 um wire, which raised its Liberty delay to 7.53 ns. The read clocks lead
by 0.45 ns (section 14.6), and sign-off gives the read path 0.478 ns of setup
at the slow corner (run 026), against an aim of 0.17 ns, 2% of the period.

A derivative at 2.8 Gb/s would need a faster read path. Release 2.0's
512x32 read path, with 6.58 ns of clock to ``B_DOUT`` and 0.595 ns of lead,
has 0.088 ns at 140 MHz (run 024), and the 1024x32's fastest 7.41 ns would
take about 0.87 ns more with the derate, leaving about -0.8 ns. To keep the
0.14 ns aim of section 10.5 with a setup of up to 0.35 ns and the 0.45 ns of
lead that sign-off's extraction leaves within the skew limit, the clock to
``B_DOUT`` must be about 6.4 ns at most, which no 1024-word SRAM of the kit
gives. A buffer of three SRAMs at 2.8 Gb/s would have to read each SRAM only
every second cycle with two words an access, a 512x64 organization that the
kit does not offer as one macro. That is a change of the read pipeline, not
of the floorplan, and the 2.8 Gb/s grade stays with the six 512x32 of
release 2.1.

14.3 Outline
------------

The outline was fixed at the derivative's RTL freeze by the rule of section
7.1, from the routed cells of a trial outline. The trial core was 1,242.72 um
wide, sized from release 2.1's routed cells less the capture registers that
the derivative drops (an estimate of 472,000 um2), and it routed with
480,065 um2 of cells, 52.3%. The core width is derived in the following
table.

=========================================  ==================
Item                                       Value
=========================================  ==================
Routed standard cells, trial outline       480,065 um2
SRAM, 3 x 685.49 x 385.37 um               792,502 um2
Core outside the keep-out, at 52%          2,447,244 um2
Keep-out inside the core, 201.12 x 200.34  40,292 um2
Core, 1.6 W^2                              2,487,536 um2
Core width W                               1,246.9 um
=========================================  ==================

The keep-out's side is a sixth of the die's width, 211.2 um, less the margin
on each axis. The width is set to 1,247.2 um in ``flow/settings_1k.tcl``
(commit 494d1c6), and the layout snaps the core to whole sites and rows and
the margins to 10.08 um and 11.34 um, as in section 7.1. The outline as built
is given in the following table.

=========================================  =============================================
Item                                       Value
=========================================  =============================================
Core                                       1,247.04 x 1,995.84 um, 2,598 sites by 528 rows
Core origin                                (10.08, 11.34) um
Die                                        1,267.20 x 2,018.52 um, 2,557,868.5 um2
Keep-out                                   (1,056.00, 1,806.84) um to the die's corner,
                                           211.2 x 211.7 um
Keep-out inside the core                   201.12 x 200.34 um, 40,292 um2
Core less keep-out                         2,448,600 um2
=========================================  =============================================

The die is 7.8% smaller than release 2.1's 2,774,217.6 um2. The final layout
holds 483,189 um2 of cells by the count of section 7.1, so its utilization is
52.1% with the SRAMs. The floorplan check fails outside 51.5% to 52.5% and
off an aspect ratio of 1.6, and from the freeze ``signoff/slvsec_tx-1k.toml``
holds the die area to 2,557,750 to 2,558,000 um2 as a goal of sign-off
(design review D2). Sign-off's own utilization, over the whole core, is
51.3% (run 026). Placement spreads the cells at a target density of 0.50,
where release 2.1 places at 0.55, because at 0.55 the framer's CRC logic
east of channel 0 overflowed six vertical gcell edges of the global route
by one track each (``place_density`` in ``flow/settings_1k.tcl``).

14.4 Placement of the SRAMs and regions
---------------------------------------

Every signal pin of the 1024x32 lies on Metal2 along one long edge, ``A_DIN``
from 11.9 to 673.4 um and ``B_DOUT`` from 2.2 to 683.0 um, interleaved bit by
bit. Three SRAMs standing on their short edges would need 2,056 um against a
core 1,996 um high (design review D1). The SRAMs therefore lie with their long
edges east to west, in one column 140 um from the west edge of the core, and
the pin edge of each faces a channel. Slices 0 and 1 form a facing pair on
channel 0, and slice 2 faces a channel of its own below it. The column is
given in the following table from south to north, with the heights in um.

===========  ======================  ==========================  ======  =========================================
Item         Orientation             y (um)                      Height  Contents
===========  ======================  ==========================  ======  =========================================
Slice 0      MX (FS), pins up        279.72 to 665.09            385.4   bits [31:0] of both banks
Channel 0                            665.09 to 786.43            121.3   ``u_write_unit.sram_data[63:0]``,
                                                                         ``capture_slice0``, ``capture_slice1``
Slice 1      R0 (N), pins down       786.43 to 1,171.80          385.4   bits [63:32]
Gap                                  1,171.80 to 1,232.28        60.5    no region; trees, repairs and 35 cells
                                                                         of the write unit's pointer logic
Channel 2                            1,232.28 to 1,353.43        121.2   ``sram_data[95:64]``, ``capture_slice2``
Slice 2      R0 (N), pins down       1,353.43 to 1,738.80        385.4   bits [95:64]
===========  ======================  ==========================  ======  =========================================

The column spans x = 150.24 to 835.73 um and is centred in the core. The
regions follow the data flow as in section 7.2, and are given in the
following table.

=====================  ==========================================  =========================================
Region                 Contents                                    How it is held
=====================  ==========================================  =========================================
West strip, 140 um     pixel input registers, write unit without   placement region of the write unit
                       its write-data registers
Channel 0, channel 2   each slice's write-data registers and       one placement region a channel, with
                       capture registers                           the logic that feeds only them
Gap                    left to clock and repair buffers            soft placement blockage, which the
                                                                   legalizer may still fill
East region            read controller, packer, framer, lanes      free, and a placement blockage one halo
                       along the east edge                         (5 um) wide along the column's east edge
South strip            ring node, clock and reset control,         free
                       test control
=====================  ==========================================  =========================================

Unlike release 2.1, each channel holds its slices' write-data registers
beside their capture registers at the SRAM pins. Write data enters the
channels from the write unit in the west strip, and captured data leaves them
to the east, into the read pipeline. The rows of the channels and the gap run
on past the column's east edge, and on the first frozen layout the legalizer
left three read address registers partly inside the column's span. The
placement blockage along that edge keeps the east region's cells out of it.

The keep-out sits in the north-east corner and blocks cells, wiring and the
grid on every layer up to TopMetal1. Every signal pin keeps release 1.0's edge,
layer and order, at its place in release 1.0 scaled by 1,267.20 / 1,320.00 =
0.9600 in x and 2,018.52 / 2,101.68 = 0.9604 in y and snapped to the track
grid, at most 0.21 um from the scaled place. The pin compare check holds the
layout to the 1.0 table at the scaled places (``make pin-compare`` with
``VARIANT=1k``), and takes the keep-out as the blockages at the die's
north-east corner, so that the placement blockage along the column's east
edge counts as no keep-out shape. It passes all of its 10 items on the final
layout. The scaled places keep each pin's order and its share of its edge,
but not its place against the column, so the south groups start at
x = 825.1 um, below the column's east end.

14.5 Spare cells and scan chains
--------------------------------

The spares follow the kinds, names, pitch and unit counts of section 7.3. The
final layout holds 479 spares in 63 clusters (52 whole clusters and 11 lone
flops), 416 gates and 63 flops, 1.66% of its 28,808 placed standard cells
without the 230 tie cells. The worst distances from the project's spare check
on the final layout are given in the following table.

=========  ===================  ====================  ======
Kind       Worst distance (um)  99th percentile (um)  Spares
=========  ===================  ====================  ======
``nand2``  218.4                202.6                 52
``nor2``   216.5                201.8                 52
``inv``    218.5                202.6                 52
``xor2``   221.6                204.5                 52
``mux2``   226.0                205.0                 52
``aoi21``  215.9                201.1                 52
``oai21``  218.5                202.6                 52
``buf``    224.0                204.2                 52
``flop``   223.9                204.4                 63
=========  ===================  ====================  ======

Every unit has at least 20 gates and 4 flops on its own clock within the
pitch of its median, the SRAM channels, lane 2 and the ring the fewest with
24 gates and 4 flops each. Each
spare flop is clocked from its unit's root clock inside the tree's skew band
(section 9).

Each spare's inputs are held by the tie cells of its own cluster. Data and
select inputs are tied low, and a spare flop's ``RESET_B`` is tied high by a
tie-high cell of its cluster (``spare_tie_high_pins`` in the settings), so a
whole cluster has three tie-low cells and one tie-high cell and a lone flop one
of each. A change that takes a spare flop then finds an inactive reset beside
it, where release 2.1 took its flops' resets from SRAM tie-high nets 250 to
530 um away (slvsec_tx Release 2.1 Notes, section 4). The spare check's
own-tie rule (``--own-ties``, which ``checks/floorplan-1k.toml`` asks for)
fails on a spare input that a tie of another cluster or a net of the design
holds, and on a spare tie net that reaches any other cell. It passes on the
derivative and fails on the layout of release 2.1, whose four used spare
flops sit on SRAM tie nets.

Every one of the 3,750 functional registers lies on one of eight chains,
seven of 469 flops and one of 467, the ``line_writing`` synchronizer and delay
registers included, which release 2.1 carries on four spare flops off the
chains (section 7.4). The 63 spare flops are on no chain, and no off-chain
list is needed. Scan shift and scan capture run on the final netlist.

14.6 Power grid and clock trees
-------------------------------

The grid is that of section 8 on the derivative's outline: Metal1 rails,
TopMetal1 straps as the supply pins (16 of ``VDD`` and 17 of ``VSS``, 75.6 um
apart for each net), Metal5 straps over the SRAMs only and nothing on
TopMetal2. The five straps in the keep-out's column end at y = 1,805.2 um,
below it.

The trees are built as in section 9. The read clocks lead the latest
``lnk_clk`` register by 0.45 ns and the capture registers are set 0.35 ns
behind them (``sram_read_lead`` and ``capture_lead`` in
``flow/settings_1k.tcl``), 0.15 ns less lead than release 2.1's 0.595 ns. On
the first frozen layout (DEF sha256 bd8149f5) the project's clock tree check
read 0.645 ns of ``lnk_clk`` skew on sign-off's extraction, against 0.585 ns
on the flow's, since sign-off's extraction reads the long clock wires slower.
With the smaller lead the final layout has 0.487 ns of ``lnk_clk`` skew at
the slow corner on sign-off's extraction. The ECO stage keeps 0.08 ns of hold
margin, where release 2.1 kept 0.05 ns, because the read address and write
data held by only 0.056 ns and 0.064 ns at the fast corner on sign-off's
wires of the first frozen layout. On the final layout they hold by 0.127 ns
(``B_ADDR``) and 0.110 ns (``A_DIN``) (run 026).

14.7 Results
------------

The results of the derivative are collected below, all of run 026 unless
another source is named. Timing is sign-off's, with extracted parasitics and
5% OCV, on the final layout (DEF sha256 89f82ca7feda347c) at 2.3 Gb/s. The
worst slack of each scene is given in the following table in ns, with the
output ports apart.

============  ======  ======  ============  ===========
Scene         Setup   Hold    Output setup  Output hold
============  ======  ======  ============  ===========
func slow     0.478   0.283   1.429         1.814
func typ      2.418   0.186   2.509         1.112
func fast     2.843   0.110   3.108         0.666
shift slow    20.157  0.283   18.771        2.462
shift fast    21.785  0.111   21.168        0.997
============  ======  ======  ============  ===========

The worst setup path runs from ``B_DOUT[31]`` of ``u_slice0`` into
``capture_slice0[31]``, and the worst hold path from
``u_write_unit.sram_data[86]`` into ``A_DIN[22]`` of ``u_slice2`` at the fast
corner. The other figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Die area
     - 2,557,750 to 2,558,000 um2
     - 2,557,869 um2
     - run 026, sign-off goal
   * - Utilization (section 7.1)
     - 51.5% to 52.5%
     - 52.1%, cells 483,189 um2 and SRAMs 792,502 um2
     - floorplan check
   * - Global route overflow
     - none
     - 0 tracks in the global route and in the ECO stage's incremental
       route
     - flow's global route and ECO stage
   * - Placed standard cells
     - none
     - 28,808 without fill, 483,189 um2
     - run 026, sign-off
   * - Functional registers
     - none
     - 3,750, on eight chains of 467 to 469 flops
     - run 026, floorplan check
   * - Recovery, slow corner
     - >= 0 ns
     - ``lnk_clk`` 5.024 ns, ``pix_clk`` 8.588 ns, ``ring_clk`` 36.765 ns
     - run 026, sign-off
   * - Removal, fast corner
     - >= 0 ns
     - ``lnk_clk`` 0.438 ns, ``pix_clk`` 0.317 ns, ``ring_clk`` 0.491 ns
     - run 026, sign-off
   * - Clock skew, ``lnk_clk``, slow corner
     - <= 0.6 ns
     - 0.487 ns on sign-off's extraction
     - clock tree check
   * - Insertion delay
     - <= 2.7 ns
     - 2.188 ns at most (``scan_clk`` in ``shift``, slow corner)
     - run 026, sign-off
   * - Power, workload, typical corner
     - none
     - 51.1 mW, of which the SRAMs 19.5 mW (release 2.1: 40.7 and
       7.7 mW)
     - run 026, sign-off, ``+test=workload``
   * - Static IR drop, fed along the straps
     - <= 3%
     - 0.070%
     - run 026, sign-off
   * - Testbench on the RTL
     - every run passes
     - 12 runs, latency 9, drain 534, restart 3 (4 with a late release),
       stop drain 534, stop acknowledge 542, idle acknowledge 3
     - run 026, sign-off
   * - Gate simulation
     - every run passes
     - 12 runs on the synthesized and on the final netlist, each from
       three random states and from all ones
     - run 026, sign-off
   * - Coverage of lines and branches
     - 90%
     - 99.6% and 98.8%
     - run 026, sign-off
   * - Mutants caught, all and control
     - 85% and 70%
     - 28 of 30 and 18 of 20
     - run 026, sign-off
   * - Unit testbenches
     - every run passes
     - 30 of 30 runs, among them the buffer at 4 clock ratios and the write
       unit on the derivative's buffer. Each of nine planted RTL edits fails
       the buffer's testbench
     - ``make test``
   * - Stop at a commit, reset orders, stop cases
     - as release 2.1
     - 12 of 12 (drain 534, acknowledge 542 with a line in flight, 3
       idle), 4 of 4 with 10 cases each, 32 of 32
     - ``make own-checks-1k``
   * - Stop, restart and reset events
     - >= 40 in 50,000 cycles
     - 48 in 23,294 ``lnk_clk`` cycles, no fault, restart 3
     - ``+test=stop_restart``
   * - Fold equivalence against the main line's RTL
     - every point equal or listed
     - 12,896 of 13,004 equal, 108 listed, 0 undecided (section 14.1)
     - ``make fold-equivalence-1k``
   * - Spares
     - 1.0% to 2.0%, pitch 250 um
     - 479 (1.66%), worst distance 226.0 um (``mux2``), own ties
     - spare check
   * - Sign-off verdict, equivalence, DRC and LVS
     - pass
     - SIGNOFF PASS with 29 checks passed. Final netlist proved equal to
       the synthesized one, and that to the RTL except 32 of 12,368
       compare points of the CRC-32 register, which rest on random runs.
       No DRC marker, LVS clean
     - run 026, sign-off

The mutants that survive sign-off's draw are 8, 95 and 104, which survive
release 2.1's draw as well (``make mutant-proof`` and design review M3 and
M4), and 22, which inverts slice 1's write clock at ``A_CLK``. Mutant 22 is
new with the derivative's wrapper. It writes slice 1 on the falling edge of
``pix_clk``, a change of timing alone at the SRAM's ports that the locked
testbench cannot see. The ``write_edge`` check of the buffer's unit
testbench finds 1,024 faults in 4,096 compares on it and none on the RTL,
and ``make mutant-catch`` runs that check on the mutant.

15 Release 2.2
==============

Release 2.2 is release 2.1's function with clock gates on the lanes' code
stage registers, built again from RTL on the outline, pins and keep-out of
section 7 and signed off at both grades on one layout. Its ports, registers,
``ID`` (0x5EC00508), packets and port budgets are those of release 2.1.
Sections 1 to 13 hold wherever this section does not say otherwise.

15.1 Power budget
-----------------

Release 2.1 takes 42.53 mW at 2.8 Gb/s and 40.67 mW at 2.3 Gb/s on the
workload at the typical corner, by sign-off's figure. The power budget of
run 027 splits it by group with the layout tool's power analysis on the
same activity and parasitics. The groups are given in the following table in
sign-off's reading, which adds the scan flops' unconditional internal power
groups on top of their conditional ones (5.75 mW at 2.3 Gb/s, mostly on
clock pins).

=============================================  ============  ============
Group                                          2.3 Gb/s      2.8 Gb/s
=============================================  ============  ============
clock network (trees, gates, clock pins)       21.10 mW      23.21 mW
register internal power and outputs            5.19 mW       5.28 mW
combinational logic                            6.55 mW       6.61 mW
SRAMs                                          7.58 mW       7.18 mW
leakage                                        0.01 mW       0.01 mW
total                                          40.42 mW      42.28 mW
=============================================  ============  ============

The register clock pins of ``lnk_clk`` alone draw 11.2 mW at 2.3 Gb/s, and
74.5 uW/MHz of the total follows ``lnk_clk``. In release 2.1 the lanes'
parity, Reed-Solomon remainder and FIFO registers, 2,080 flops in all, sit
behind each lane's ``busy`` gate, which is open for 72% of ``lnk_clk``
edges, while they load in 12% to 53% of them. The SRAM figure is an
estimate of the SRAM model. The workload writes and reads each of its 12
lines once, and at the Liberty's energy per access (42.3 pJ a write,
36.0 pJ a read) that is 19.0 mW over the 76 us run, because the power
engines take the macro's enables as independent signals.

The levers that the budget takes at eight lanes, and their expected savings
in sign-off's reading, are given in the following table.

==========================================  =======  =======  ============  ============
Lever                                       Gates    Flops    2.3 Gb/s      2.8 Gb/s
==========================================  =======  =======  ============  ============
parity A, a gate per lane                   8        384      1.100 mW      1.119 mW
FIFO store, a gate per pair of entries      32       544      1.095 mW      1.117 mW
parity B, a gate per lane                   8        384      1.020 mW      1.051 mW
RS remainders, a gate per code              16       768      0.815 mW      0.825 mW
total                                       64       2,080    4.030 mW      4.112 mW
==========================================  =======  =======  ============  ============

The FIFO row's flops are the store's 512 and the 32 of ``last_pair``, which
share the pair gates. Its saving counts the store alone, and ``last_pair``
would add about 0.07 mW. The savings include 0.40 mW of hold multiplexers
that synthesis would drop, which rests on an estimate. The power goals of
38.82 mW at 2.8 Gb/s and 37.04 mW at 2.3 Gb/s are 2.1's figures less the
savings without that part (design review G1), set before any power figure
of release 2.2 was read.

A gate on the capture registers (0.83 mW) is not taken, since their clock
leaves set the SRAM read setup and the skew at 2.8 Gb/s (section 15.3). The
configuration shadows and status holds (0.55 mW), the read pipeline's
registers (0.49 mW), the write unit's input registers (0.10 mW), a clock
tree of fewer levels and the downsizing of cells are not needed for the
aim of 5% at 2.3 Gb/s (38.63 mW) and are left for a later release.

15.2 Clock gates
----------------

Each new gate is the clock gate wrapper with ``scan_en`` as the test enable,
and each takes the load condition of its registers' hold multiplexer in
release 2.1, so that the registers load on the same edges and the
multiplexer goes. Every new gate takes the lane clock itself, and the
lane's ``busy`` gate of release 2.1 is removed, because each enable already
implies ``busy`` (the FIFO gates take ``busy`` into their enable). One gate
therefore lies between the root and any register. The gates of a lane are
given in the following table.

=========================  ========================  ==========================================
Gate                       Registers                 Enable
=========================  ========================  ==========================================
``u_parity_a_gate``        ``parity_a`` (48)         ``block_end``, the ``TAIL`` phase, or a
                                                     word of parity run A (``emit``)
``u_parity_b_gate``        ``parity_b`` (48)         ``block_end``, the ``TAIL`` phase, or a
                                                     word of parity run B (``emit``)
``u_code_a.u_load_gate``   remainder A (48)          ``a_load``
``u_code_b.u_load_gate``   remainder B (48)          ``b_load``
``u_fifo.g_pair[k]``       store bytes 2k and        ``busy`` and ``write`` with the write
(k = 0 to ``PAIRS`` - 1)   2k+1, ``last_pair[k]``    pointer at pair k
=========================  ========================  ==========================================

``PAIRS`` is half the FIFO's depth, 4 at eight lanes and 8 at seven, where
the FIFO holds 16 bytes. A lane therefore has 8 new gates at eight lanes,
64 in all, and 12 at seven lanes, 84 in all. With the write unit's gate and
the ring's four, the block has 69 clock gates at eight lanes.

The enables are formed in the cycle before the edge that they gate, and the
gate's latch holds them while ``lnk_clk`` is high, so an enable needs setup
to the gate's rising clock at the slow corner and hold, which sign-off
checks at the slow and fast corners. The parity and remainder enables come
from ``lnk_clk`` registers of the same lane. The FIFO gates' enables come
from the framer's ``frame_valid`` and ``frame_base`` through ``pair_valid``,
on another branch of the tree. In release 2.1 that path reached the store's
D pins with 1.495 ns of setup slack at 2.8 Gb/s (lane 5, from
``frame_base[2]``), and in 2.2 it ends at the gate's latch, which is clocked
ahead of the store by the gate and its branch. In ``shift`` every gate is
open, and the chains run as in release 2.1. In scan capture (``scan_en``
low) the gates follow their enables as in functional mode.

None of the gated registers has a reset, as in release 2.1. The lane's
``phase``, ``offset``, ``step`` and FIFO pointers, and upstream
``frame_valid`` and ``lane_start``, take ``lnk_rst_n`` asynchronously, so
``busy`` and every enable fall when the reset asserts, at any phase of the
clock. A reset asserted close to a rising edge can cut a gate's pulse short
and give a runt clock to its registers. This is harmless because every
gated register is written before it is read, and release 2.1 had the same
exposure through the ``busy`` gate. Each parity is loaded at
``block_end``, in the ``TAIL`` phase and in the words of its parity run,
each remainder by ``a_load`` or ``b_load``, and the FIFO store by its
writes, ahead of the reads. The next packet's ``start`` loads none of them,
and no stale value reaches an output because every lane's last block holds
at least 26 bytes (section 4.8).

While ``lnk_clk`` is stopped low, each gate's latch is transparent and
follows its enable, which the stopped registers hold. While it is stopped
high, the latch holds the enable of the last low phase. In both cases the
first edge after the restart passes only where the enable is high, as the
hold multiplexer would have loaded, so no gate needs a cycle of its own
after a restart or a reset release.

15.3 Clock trees and the read path
----------------------------------

The new gates are sinks of the ``lnk_clk`` tree, and the tree builder builds
a branch below each one, balanced with the rest. Every gate output and the
registers behind it count in the skew. The ``lnk_clk`` skew runs from the
earliest read clock to the latest register, which at 2.8 Gb/s is a capture
register, and the trim holds every register under a ceiling of the earliest
read clock E plus 0.595 ns. A read clock R is set within one delay step
(0.10 to 0.155 ns at an SRAM clock pin) of its target, so it lies between E
and E + 0.155 ns, and its captures need a read setup s of 0.37 to 0.40 ns
behind it. The captures of each slice therefore have a window of
0.595 - (R - E) - s, which is 0.225 ns for the earliest slice and 0.04 to
0.125 ns for a slice one step late. The narrowest window is below one
capture delay step (0.10 to 0.13 ns), which limits the trim. A gate, with
0.21 to 0.27 ns from its clock to its output at the slow corner, cannot sit
in such a window, and a gate for each bank would span three slices in three
channels, so no gate is put in the capture leaves.

The ECO stage sets the read clocks and capture registers on sign-off's own
extraction of the routed layout, and a trim stage repeats the round on
sign-off's extraction of the ECO's layout, moving only what misses the skew
ceiling (the earliest read clock plus 0.595 ns) or the read setup. The flow's
own extraction takes the technology LEF's cut resistances, which the
platform's RC script had overwritten, so it reads the clock wires as
sign-off does. The 0.14 ns setup aim of section 10.5 needs each capture
register 0.534 ns behind its read clock plus the capture arrivals' spread,
more than the skew limit, and stays out of reach (design review T2).

15.4 Function held
------------------

The fold equivalence compares release 2.2's RTL with release 2.1's (commit
08dc3b1) register by register in functional mode, with clock gates taken as
enables, so a register whose load condition moved from a multiplexer into a
gate is equal. The lane FIFO's store is a packed array in 2.2, so
synthesis names bit b of entry k ``store[8k+b]`` where 2.1 named it
``store[k][b]``, and the fold pairs these 512 registers by a rename table.
Every register of 2.1 is then equal, with no listed difference, and all
13,589 compare points are equal with none undecided. The ``line_writing``
synchronizer and delay registers, which release 2.1 took from spare flops,
are RTL registers in every release from 2.1 on and lie on the scan chains of
2.2 like every other register.

15.5 Results
------------

The results of release 2.2 are collected below, all of run 027 unless another
source is named. Timing is sign-off's, with extracted parasitics and 5% OCV, on
the one layout (DEF sha256 22103ed37892cbc3) at both grades. The worst slack of
each scene is given in the following table in ns, with the output ports apart.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Scene
     - Setup, 2.8 Gb/s
     - Setup, 2.3 Gb/s
     - Hold
     - Output setup, 2.8 Gb/s
     - Output setup, 2.3 Gb/s
     - Output hold
   * - func slow
     - 0.040
     - 1.546
     - 0.297
     - 0.314
     - 1.821
     - 1.436
   * - func typ
     - 2.646
     - 2.646
     - 0.182
     - 1.233
     - 2.740
     - 0.878
   * - func fast
     - 2.965
     - 2.965
     - 0.098
     - 1.750
     - 3.257
     - 0.565
   * - shift slow
     - 20.314
     - 20.314
     - 0.297
     - 18.278
     - 18.278
     - 2.118
   * - shift fast
     - 21.848
     - 21.848
     - 0.098
     - 21.083
     - 21.083
     - 0.855

The worst setup at 2.8 Gb/s is the SRAM read path from ``B_DOUT[1]`` of
``u_bank0_slice1`` into ``capture_bank0_slice1[1]``. The worst hold at the fast
corner runs from lane 1's ``invert`` into the scan data pin of lane 0's
``parity_b[8]``, and the worst SRAM write-data hold is 0.107 ns at ``A_DIN[0]``
of ``u_bank1_slice1``, above the flow's margin of 0.05 ns. The other figures are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Die area
     - 2,774,000 to 2,774,500 um2
     - 2,774,218 um2
     - run 027, sign-off goal
   * - Utilization (section 7.1)
     - 52%, band 50% to 54%
     - 51.7%, cells 471,693 um2 and SRAMs 903,901 um2
     - floorplan check
   * - Global route overflow
     - none
     - 0 tracks in the global route and in the ECO stage's incremental
       route
     - flow's global route and ECO stage
   * - Placed standard cells
     - none
     - 26,433 with 479 spares, without fill, against 29,869 in release 2.1
     - run 027, sign-off
   * - Synthesized cells
     - none
     - 19,672, against 23,293 in release 2.1
     - run 027, sign-off
   * - Clock gates
     - 69 at eight lanes (section 15.2)
     - 69, of which 64 in the lanes
     - fold equivalence
   * - Functional registers
     - none
     - 3,849, all on eight chains, seven of 482 flops and one of 475
     - floorplan check, scan shift
   * - Gate enables
     - >= 0 ns
     - setup 1.394 ns at least at 2.8 Gb/s (``frame_base[2]`` to a FIFO
       pair gate of lane 2), hold 0.353 ns at least at the fast corner
     - run 027, sign-off's endpoint tables
   * - SRAM read path, 2.8 Gb/s
     - aim 0.14 ns (section 10.5)
     - 0.039 to 0.093 ns by slice, read clocks at 1.223 to 1.263 ns and
       their capture registers 0.43 to 0.57 ns behind them
     - run 027, ``checks/stage_slacks.tcl`` on sign-off's extraction
   * - Recovery, slow corner, 2.8 Gb/s
     - ``lnk_clk`` >= 2.0 ns
     - ``lnk_clk`` 2.354 ns, ``pix_clk`` 7.850 ns, ``ring_clk`` 37.245 ns
     - run 027, sign-off
   * - Recovery, ``lnk_clk``, slow corner, 2.3 Gb/s
     - >= 0 ns
     - 3.861 ns
     - run 027, sign-off
   * - Removal, fast corner
     - >= 0 ns
     - ``lnk_clk`` 0.406 ns, ``pix_clk`` 0.478 ns, ``ring_clk`` 0.444 ns
     - run 027, sign-off
   * - Clock skew, slow corner
     - <= 0.6 ns
     - ``lnk_clk`` 0.574 ns, ``pix_clk`` 0.384 ns, ``ring_clk`` 0.037 ns on
       sign-off's extraction
     - clock tree check, 36 of 36 items
   * - Insertion delay
     - <= 2.7 ns
     - 2.072 ns at most (``lnk_clk`` in ``shift``, slow corner), 1.797 ns
       for ``lnk_clk`` in ``func``
     - clock tree check
   * - Power, workload, typical corner
     - goals 38.82 mW at 2.8 Gb/s and 37.04 mW at 2.3 Gb/s
     - 36.92 mW at 2.8 Gb/s and 35.19 mW at 2.3 Gb/s, 13.2% and 13.5% below
       release 2.1
     - run 027, sign-off, ``+test=workload``
   * - Power by group, 2.3 Gb/s
     - none
     - clock network 15.73 mW, registers 5.83 mW, logic 5.78 mW, SRAMs
       7.59 mW, leakage 0.01 mW, against 21.10, 5.19, 6.55, 7.58 and 0.01 mW
       in release 2.1
     - run 027, power split in sign-off's reading
   * - Static IR drop, fed along the straps
     - <= 3%
     - 0.102% at 2.8 Gb/s and 0.101% at 2.3 Gb/s
     - run 027, sign-off
   * - Static drop, straps fed at their ends only
     - <= 3%
     - ``VDD`` 0.682%, ``VSS`` 0.803%
     - run 027, ``make ir-feed``
   * - Drain, stop request at a commit (``lnk_clk`` cycles)
     - <= 540
     - 534 at both grades, worst of 12 seeds, every offset from -8 to 8
       reached
     - run 027, ``make stop-at-commit``
   * - Stop acknowledge (``lnk_clk`` edges after the request)
     - none
     - 3 with the buffer empty, up to 542 at 2.3 Gb/s and 543 at 2.8 Gb/s
       with a line being written
     - run 027, ``make stop-at-commit``
   * - Clock stop ordering, slow corner
     - >= 0 ns
     - 2.904 ns at 2.8 Gb/s, 6.010 ns at 2.3 Gb/s
     - run 027, ``make stop-ordering``
   * - Lane polarity after the resets
     - ``CONFIG``'s value from the bound
     - all ten cases pass in every seed at both grades, on the RTL and on
       the synthesized and final netlists
     - run 027, ``make reset-order``
   * - Mutants of the project's own tests
     - each caught
     - the writing level, the ring push, derivative 1K's slice 1 write edge
       and the header flags mutants caught by their tests, none of the tests
       failing on the RTL
     - run 027, ``make mutant-catch``
   * - Testbench on the RTL
     - every run passes
     - 12 runs at each grade, 18 of 18 items
     - run 027, sign-off
   * - Read to lane word latency, drain, restart, inversion
     - <= 10, <= 540, <= 4, none
     - 9, 534, 3 (4 with a late release), 18 at 2.8 Gb/s and 16 at 2.3 Gb/s
     - run 027, bench
   * - Fold equivalence against release 2.1
     - every point equal or listed
     - 13,589 equal, 0 differ, 0 undecided, 512 registers paired by the
       rename table, 13 clock gates of 2.1 and 69 of 2.2 taken as enables
     - run 027, fold equivalence
   * - Four-state simulation
     - no unknown output
     - 6 of 6 items with the ring released 1 us before, with and 1 us after
       the others
     - run 027, ``make xstate``
   * - Spares
     - 1.0% to 2.0%, pitch 250 um
     - 479 (1.81%), worst distance 234.7 um (``oai21``), every input tied
       within its own cluster, 31 of 31 items
     - run 027, spare check
   * - Sign-off verdict, coverage, mutants, equivalence, DRC and LVS
     - pass
     - SIGNOFF PASS at both grades with 29 checks passed each, coverage
       99.6% of lines and 98.8% of branches, mutants 29 of 30 (19 of 20
       control) with two proved equivalent, final netlist proved equal to
       the synthesized one and that to the RTL except 31 of 13,589 compare
       points of the CRC-32 register, which rest on random runs, no DRC
       marker and LVS clean
     - run 027, sign-off
   * - Own checks of ``make own-checks``
     - every item
     - every part passes on the final layout
     - run 027

The power falls by 5.48 mW at 2.3 Gb/s. The gated registers' clock pins give
3.92 mW of it, the ``lnk_clk`` tree with its wire and sink pins 1.28 mW, and the
dropped hold multiplexers 0.75 mW of logic, while the new gates cost 0.17 mW and
the FIFO store's registers draw 0.61 mW more, because their D pins now follow
the write pair. The budget expected 4.03 mW. The mutants that survive
sign-off's draw are 8, proved unseen in functional mode by ``make
mutant-proof``, and 102, which loads ``header_flags`` on every edge and is
caught by the link datapath's unit testbench in ``make mutant-catch``. Mutants
26 and 95 are proved equivalent by sign-off and by ``make mutant-proof``.

16 Release 2.3
==============

Release 2.3 is release 2.2 changed in metal and vias only, judged at both
grades on one layout. It closes two faults of the configuration push of
section 5, the stale acknowledge after a ring reset (design review U9) and the
clear slip that the push model found, and sets the ``ID`` version to 0x06
(0x5EC00608 with 8 lanes). Its ports, other registers, packets and port
budgets are those of release 2.2. Sections 1 to 15 hold wherever this section
does not say otherwise.

16.1 Plan
---------

The change is made on the routed layout of release 2.2, rebuilt from commit
``ea39ee0`` to the DEF that its sign-off judged (sha256 ``22103ed3``), so the
die needs new metal masks alone. Before any fix was chosen the push was
written as a protocol model (section 16.2), and each candidate was run in it
against the U9 trace and the design review's cases. Three candidates fail
there. Two handshakes after every ring release fail when ``CONFIG`` is written
between them, since the first handshake's stale acknowledge then ends the
second (design review E1). A ring reset that clears the acknowledge alone
leaves the cut request in the destination's synchronizer, which loads it
after the release. The third is the first form of the chosen fix, with the
acknowledge still dropped by a buffer clear, which fails on the clear slip
below.

The fix has two parts, both in ``cfg_push_rx``:

1. The ring's synchronized reset ``ring_reset_n`` (asserted when ``ring_rst_n``
   falls, released on the second ``ring_clk`` edge after it rises, held
   inactive in scan mode) clears both stages of the destination's request
   synchronizer and its acknowledge asynchronously, in ``u_pix_config`` and
   ``u_lnk_config``. No sample of a push that the reset cut can then reach the
   push after the release, which starts from a cleared handshake.
2. A buffer clear no longer drops the acknowledge, which takes the
   synchronized request on every edge. In release 2.2, and with part 1 alone,
   a clear that met a push while the second synchronizer stage still held the
   request dropped the acknowledge. The ring sampled the dip, the destination
   raised the acknowledge again, and from then on each push ended on the
   previous push's acknowledge, so a shadow could stay stale with no clear in
   flight. That needs a destination slower than the ring during the slip, or
   a clock that stops just after it. The clear still sets the shadow's fields
   to their reset values, ``lane_invert`` apart, and the ring pushes every
   field again on each edge of ``clear_epoch``.

The shadows keep no reset, and the requester (``cfg_push_tx``) is unchanged.
Its acknowledge synchronizer has no reset and sees the acknowledge low on the
two ``ring_clk`` edges of the reset's release.

After ``ring_rst_n`` rises, ``ring_reset_n`` rises on the second ``ring_clk``
edge, the ring marks every field on the third and raises the push's request
on the fourth. The destination synchronizes the request in two of its edges
and loads the shadow on the third, so both shadows hold ``CONFIG``'s reset
value within 4 ``ring_clk`` edges and then 3 destination edges once that
clock runs, about 190 ns for ``pix_clk`` and 185 ns for ``lnk_clk`` at
their own rates. The ring's release comes a ``ring_clk`` period before the
request that it held low can rise, so the constraints bound the reset's new
paths into each destination's handshake to one destination period for
recovery with ``set_max_delay`` and keep their removal check, timed on the
clocks' aligned edges. The crossing is listed in the design file as scheme
``other`` with that reason.

The budget of the plan was one ``ring_clk`` spare flop and 18 gates in the
ring's reach. The fix itself takes no spare (design review E2). It moves the
six handshake registers' ``RESET_B`` pins from tie-high nets onto the ring's
reset tree and both acknowledges' ``D`` pins onto their synchronized request.
``ID`` needs two spare ``mux2`` cells in the south strip, one for each
version bit that changes. The metal branch therefore holds, and no respin is
needed.

16.2 Protocol models
--------------------

``model/murphi/push.m`` models the configuration push of release 2.3 with
both destinations, ``pix`` and ``lnk`` with its ``KEEP`` bits, three
``CONFIG`` values (the reset value R and two written values), ``ring_rst_n``
falling and rising at any step, writes at any ring edge, the buffer clear at
its fastest edges with the ``clear_epoch`` pulse, and every clock free to
stop. It checks three properties:

* an idle requester's shadow, and the ``lnk`` ``KEEP`` bits, equal
  ``CONFIG`` while no clear is in flight, where idle means ``ring_reset_n``
  high, ``epoch_armed`` set and ``pending`` and ``req`` low,
* after the inputs stop, both requesters are idle, no clear is in flight and
  every shadow equals ``CONFIG`` within 21 rounds in which every clock ticks
  (20 rounds fail),
* from every state a state can be reached where the handshakes have ended,
  and one where the shadows agree with ``CONFIG``.

The model has one cut. Writes, ring resets and clears stop only with no clear
in flight. A clear in flight ends its own sequence within a few edges of each
clock, so the bound still covers the push after every clear, and before the
inputs stop the clears follow each other with no gap and meet every handshake
state. Letting the inputs stop inside a clear needs more than 30 rounds and
about ten times the states. The outcome of each run is given in the following
table (run 028, ``make model``).

==================================================  ==============================================  ===========
Model or variant                                    Outcome                                         States
==================================================  ==============================================  ===========
``push``, release 2.3                               every property holds, 30 to 35 s                3,016,871
``BUG_NO_RESET_CLEAR``, release 2.2                 U9: B written and cut, the ``lnk`` shadow       88,849
                                                    keeps B while ``CONFIG`` reads R
``BUG_SECOND_HANDSHAKE``, two handshakes            E1: A written between the handshakes, the       5,437,550
                                                    ``pix`` shadow stays R
``BUG_ACK_CLEAR_ONLY``, the reset clears ``ack``    the cut request kept in the synchronizer        139,996
alone                                               ends the next push
``BUG_CLEAR_DROPS_ACK``, part 1 alone               the clear slip, the ``lnk`` shadow keeps R      4,328,929
                                                    while ``CONFIG`` reads A
==================================================  ==============================================  ===========

The first three variants are run from settled handshakes
(``SETTLED_START``), so that their traces begin with a cut push. From an
unknown power-up state they fail sooner, on a power-up value. The counts of
failing runs vary from run to run, since the verifier's threads do not search
in a fixed order. The model's timing is abstract: a destination edge
that meets a ring edge takes the request's old level, and a load that a reset
meets is torn.

``model/murphi/snapshot.m`` models the status snapshot of one source domain
with its own reset and the ring's, the toggle handshake of both sides, and an
observer that marks each copy stale, mixed or exact. A copy is mixed when a
capture meets it or lands in the ``ring_clk`` period before it, since the path
from the hold register to the copy is bounded to one ring period, or when a
source reset tore the capture. The claim of the Interface Specification,
section 8, one mixed snapshot after a source reset and then exact ones, holds
only when every source reset spans at least three edges of the other clock
(16,308 states, a bound of 18 rounds). A ``pix_rst_n`` or ``lnk_rst_n`` over
fewer ``ring_clk`` edges, which the minimum lengths of section 6.3 allow
(80 ns, and 57 to 70 ns), can leave three level changes in the toggle loop,
after which the ring copies at points that no longer follow the captures. One
reset then gives a second mixed copy. A calculation of the
same loop at the domains' own rates, not a model run, kept that state for
100 us in five of eight phase cases. Release 2.3 leaves the snapshot as
release 2.2 had it, since the fix needs the RTL, and its run was listed as
``model-snapshot``. Release 2.4 changes the loop, and the model passes on it
(section 17.3).

16.3 Metal change
-----------------

``eco/metal_patch.py`` derives the change from the 2.2 netlist and DEF and
checks each move before any pin moves, and ``eco/metal.tcl`` applies it on the
routed 2.2 database, which it accepts only with the DEF that 2.2's sign-off
judged. The change moves 17 pins, frees one output and adds two nets, 20 nets
in all, and reconnects 11 cells (Integration Notes, section 12.4):

* East region. The ``RESET_B`` pins of ``ack`` and of both synchronizer
  stages of ``u_pix_config`` and ``u_lnk_config`` move from tie-high nets to
  the nearest leaves of the ring's reset tree with room and no Metal5 wire,
  77 to 274 um away, with at most 8 loads a leaf. The ``D`` pin of each
  ``ack`` moves from the clear's AND term onto the net of its synchronizer's
  second stage. The pixel side's AND gate (``_32037_``) is left without load,
  and the link side's still feeds another gate.
* South strip. ``spare_59_mux2_0`` passes the old data of
  ``u_ring_ctrl.u_node.shift[8]`` or, with the ``ID`` select high, its
  tied-low input, and ``spare_15_mux2_0`` passes that of ``shift[9]`` or a
  one, so the version reads 0x06. The used spares' other inputs stay on their
  own cluster's tie-low.

No clock pin moves and no spare flop is used, so the clock trees are release
2.2's. The router follows guides on Metal2 to Metal4, and it climbs to Metal5
at five places over the ring, where Metal4 is full. The masks that the change
draws are given in the following table.

===========================================  ==========  =======================================================
Layers                                       Change      Use
===========================================  ==========  =======================================================
Metal1                                       changed     landings of the moved pins, no wire
Via1 to Via3, Metal2 to Metal4               changed     the new wires, guided on Metal2 to Metal4
Via4, Metal5                                 changed     five places over the ring where Metal4 is full
TopVia1, TopMetal1, TopVia2, TopMetal2       unchanged   held by sign-off's frozen start
Activ, GatPoly, Cont and every base layer    unchanged   every cell, SRAM, tap and fill cell in its 2.2 place
===========================================  ==========  =======================================================

Held to Metal4, the router reroutes every net that has Metal5 wire, and
guides on Metal2 and Metal3 alone, or the changed nets routed first, gave as
much Metal5 or more, so the five Via4 places stay (design review E5).

16.4 Function held
------------------

The fold equivalence of section 11.4 compares the RTL of release 2.3 with that
of release 2.2 (commit ``ea39ee0``). Of 13,589 compare points 13,579 are equal
and 10 differ, each listed, with none undecided. The listed points are the
clear pins of the six handshake registers, the data of both acknowledges,
which no longer take the clear's term, and ``ID`` bits 8 and 9. Sign-off's
equivalence compares the changed netlist with this checkout's RTL synthesized
again (19,635 cells), since the 2.2 layout was built from the RTL of commit
``ea39ee0``. Derivative 1K built from this RTL follows the change, and its fold
against the main line's RTL passes.

16.5 Results
------------

The results of release 2.3 are collected below, all of run 028 unless another
source is named. Timing is sign-off's, with extracted parasitics and 5% OCV, on
the one layout (DEF sha256 ``d41150ba899fe3dc``) at both grades. The worst
slack of each scene is that of release 2.2 (section 15.5) to the picosecond,
with 0.040 ns of setup at 2.8 Gb/s and 1.546 ns at 2.3 Gb/s at the slow
corner and 0.098 ns of hold at the fast corner. The other figures are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 27 17 32 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Layout against 2.2
     - no cell added, removed, resized or moved
     - 0 cells changed, 20 nets rerouted, base layers, ports, pins, pin
       order, outline and TopVia1 to TopMetal2 kept
     - run 028, sign-off's frozen check
   * - Global route overflow, router violations
     - none
     - 0 tracks in the incremental global route, 0 violations
     - run 028, the change's route
   * - Synthesized cells
     - none
     - 19,635 (this checkout's RTL), against 19,672 in release 2.2
     - run 028, sign-off
   * - Cell area, die area, utilization
     - those of release 2.2
     - 471,693 um2, 2,774,218 um2, 50.9% in sign-off's reading
     - run 028, sign-off
   * - Wire length
     - none
     - 1,677,159 um and 194,852 vias, against 1,675,737 um in release 2.2
     - run 028, sign-off
   * - Changed nets, 2.8 Gb/s
     - >= 0 ns
     - recovery 5.603 ns at the slow corner and removal 0.108 ns at the fast
       corner, at ``u_lnk_config.u_req_sync.stage2`` and
       ``u_pix_config.u_req_sync.stage2``, and in ``shift`` 34.887 ns of
       setup into ``shift[9]`` and 0.186 ns of hold at the fast corner
     - run 028, ``make metal-paths`` on sign-off's extraction
   * - Recovery, slow corner
     - ``lnk_clk`` >= 2.0 ns at 2.8 Gb/s
     - ``lnk_clk`` 2.352 ns at 2.8 Gb/s and 3.859 ns at 2.3 Gb/s,
       ``pix_clk`` 7.851 ns, ``ring_clk`` 37.194 ns
     - run 028, sign-off and the reset timing check
   * - Removal, fast corner
     - >= 0 ns
     - 0.108 ns at the pixel side's new pins, 0.175 ns at the link side's,
       ``ring_clk`` 0.444 ns
     - run 028, reset timing check
   * - Clock skew, slow / fast corner
     - <= 0.6 ns
     - ``lnk_clk`` 0.574 / 0.250 ns, ``pix_clk`` 0.384 / 0.166 ns,
       ``ring_clk`` 0.036 / 0.024 ns
     - clock tree check, 36 of 36 items
   * - Insertion delay
     - <= 2.7 ns
     - 2.072 ns at most (``lnk_clk`` in ``shift``, slow corner)
     - clock tree check
   * - Power, workload, typical corner
     - goals 38.82 mW at 2.8 Gb/s and 37.04 mW at 2.3 Gb/s
     - 36.922 mW and 35.193 mW, against 36.921 and 35.192 mW in 2.2
     - run 028, sign-off
   * - Static IR drop, fed along the straps
     - <= 3%
     - 0.1015% (1.218 mV) at 2.8 Gb/s and 0.1008% at 2.3 Gb/s
     - run 028, sign-off
   * - Push model
     - every property
     - 3,016,871 states, every planted fault found, each bound one round
       short failing
     - run 028, ``make model``
   * - Ring reset during a push, unit testbench
     - no stale shadow
     - ``u9_stopped`` 3,991 runs, ``u9_model`` 4 replays,
       ``write_between_pushes`` 20,572 runs, ``clear_slip`` and
       ``+strict_slow`` pass, and each of the five fails on release 2.2's
       destination
     - run 028, ``make test``, ``make ring-reset-slow``, ``make
       ring-unit-2.2``
   * - Ring reset during a push, testbench
     - every case
     - 2196 of 2196 cases at both grades on the RTL and the synthesized
       netlist, and 78 failing on release 2.2's RTL
     - run 028, ``make ring-reset-push``
   * - Combined reset overlaps
     - outcomes of section 6.4
     - 1,612 cases a grade, both pointers cleared or neither in every
       handshake, refused lines only within 45 ns of ``pix_rst_n`` rising,
       566 of 566 offsets. A waiting packet starts up to 164.2 ns (2.3 Gb/s)
       and 146.6 ns (2.8 Gb/s) after ``lnk_rst_n``, the listed miss
       ``reset-overlap-start``
     - run 028, ``make reset-overlap``
   * - Release 2.2's testbench
     - fails only as listed
     - 24 runs, each failing on the ``ID`` alone, and all 24 passing with the
       ``ID`` set back to 0x05
     - run 028, ``make bench-2.2``
   * - Mutant of the fix
     - caught
     - the handshake kept through a ring reset, caught by ``u9_stopped``
     - run 028, ``make mutant-catch``
   * - Fold against release 2.2
     - every point equal or listed
     - 13,589 points, 13,579 equal, 10 differ and listed, 0 undecided
     - run 028, fold equivalence
   * - Spares
     - 1.0% to 2.0%, pitch 250 um, 20 gates and 4 flops a unit
     - 477 (1.80%), worst distance 234.7 um (``oai21``), the ring 37 gates
       and 5 flops in reach, 31 of 31 items
     - run 028, spare check
   * - Scan
     - 8 chains, every capture
     - 8 chains of 3,849 flops as in 2.2, 39 of 39 captures with ``ID``
       0x5EC00608
     - run 028, scan shift and capture
   * - Coverage and mutants
     - 90%, 85% / 70%
     - 99.6% of lines and 98.8% of branches, 29 of 30 and 19 of 20 control,
       survivors 8 and 102 as in release 2.2
     - run 028, sign-off

The changed nets' paths are the release of ``u_ring_reset_sync`` into the
moved ``RESET_B`` pins and the ``ID`` select into ``shift[8]`` and
``shift[9]``. Their removal is timed on the aligned edges of ``ring_clk`` and
the destination clock, which is harder than the release needs, since it comes
a ``ring_clk`` period before a request can rise. The ring's own recovery is
read at the ring tree's pins. The sign-off runs of the release and its clean
build are given in the run's record.

17 Release 2.4
==============

Release 2.4 is release 2.3's function with five faults fixed in the RTL: the
mixed shadow after a ring reset in a push's load cycle (design review X1), the
status snapshot loop put off step by a short source reset (N2), the late read
start after a combined reset (Z4), the clear epoch pulse that a slow or stopped
``ring_clk`` misses (Y1) and the tail parity of a one-word lane payload (G5).
``ID`` reads version 0x07 (0x5EC00708 with 8 lanes). The block is built again
from RTL on the outline, pins and keep-out of section 7. Its ports, other
registers, packets and port budgets are those of release 2.3. Sections 1 to 16
hold wherever this section does not say otherwise. Each fix was chosen from a
protocol model run before the RTL, and the model runs and tests below are
those of run 029.

17.1 Configuration push
-----------------------

No reset of the ring reaches the ``pix_clk`` or ``lnk_clk`` domain. The push
register takes ``CONFIG`` on a start edge, and the request rises on the next
``ring_clk`` edge from a launch register. The ring reset clears the launch
register together with ``CONFIG``, so a capture that the reset tears on the
start edge is never requested. A ``CONFIG`` write starts its push from the
written bytes on the edge that writes ``CONFIG``, so its request rises as
early as in release 2.3. A push marked by a clear or by the ring reset raises
its request one edge after it takes ``CONFIG``, an edge later than in release
2.3 (section 17.7).

The ring reset still clears the request. A destination that sampled the cut
request, or a request that rose and fell inside its sampling window, can load
only the push register's value, which does not change while the ring is in
reset or in the flush that follows, and which ``CONFIG`` held before the
reset. After each ring reset the ring runs a four-phase flush handshake with
each destination before it starts any push. It raises ``flush`` once it sees
the answer low, drops it once it sees the answer high and starts no push
until it sees the answer low again. While the destination's synchronized copy
of ``flush`` is high, its acknowledge is held low and its shadow loads
nothing. The copy stays high for at least two destination edges after the
ring has seen it, which clears the request synchronizer, so no acknowledge of
a cut request can meet the next push. Raising ``flush`` only on a low answer
keeps a late answer to an earlier flush, or a power-up answer, from counting.

The registers that release 2.4 adds to the push are given in the following
table.

==================  ================  ================  =====================================================
Register            Module            Reset             Function
==================  ================  ================  =====================================================
``ready``           ``cfg_push_tx``   ``ring_reset_n``  no start on the edge after a start
``launch``          ``cfg_push_tx``   ``ring_reset_n``  raises the request one edge after the capture
``flush``           ``cfg_push_tx``   ``ring_reset_n``  flush level to the destination
``flush_done``      ``cfg_push_tx``   ``ring_reset_n``  flush handshake ended, pushes may start
``u_flushed_sync``  ``cfg_push_tx``   none              synchronizer of the destination's answer
``u_flush_sync``    ``cfg_push_rx``   none              synchronizer of ``flush``, whose output is the answer
==================  ================  ================  =====================================================

The destination's acknowledge and request synchronizer lose the ring reset
that release 2.3 gave them. No register of the ``pix_clk`` or ``lnk_clk``
domain has a ``D`` or an enable that the ring reset changes, except the first
stages of ``u_req_sync`` and ``u_flush_sync``, which take the cut request and
the flush level. The constraints bound the flush level and its answer to one
period of the taking clock and list them as synchronizer crossings, in place
of the ring reset's paths into the push handshakes.

In release 2.3 a reset in the load cycle of a push could change the shadow's
load term inside the setup and hold window of its flops, and a reset on a
start edge could capture a mixed ``CONFIG`` into the push register whose
request rose on the same edge. A ring that keeps its request through its
reset and leaves the destination alone was tried first in the push model,
which found two cases that it cannot close. A request that rises and falls
inside the destination's sampling window when the reset meets its edge
leaves an acknowledge that the ring takes for its next push, and a
destination whose clock stopped over a cut request does the same when it
restarts. A filter on two samples of the request fails in turn on two such
requests, one per reset. The flush handshake closes both, since no push
starts before the destination's handshake has been held clear.

The push model (``push.m``) takes release 2.4's requester, flush and
destination, with the ring reset meeting the start edge, the launch edge or
a request in flight and buffer clears meeting every state. It checks that no
shadow ever loads a mix, that an idle requester's shadow equals ``CONFIG``,
and that both handshakes end with the shadow at ``CONFIG`` within 23 rounds
of every clock after the inputs stop. The pixel push passes in 199,091
states (4.5 s) and the link push in 249,936 states (5.8 s), and both fail
the bound at 22 rounds as required. Release 2.3's handshake
(``BUG_RELEASE_2_3``) fails with a shadow that takes a mix, in 1,488 and
1,313 states, and the earlier variants fail as in release 2.3. The model
also passes with the destination's hold of its acknowledge and load left
out (206,962 and 254,882 states), since the ring's flush, which runs for at
least two destination edges with the request low, clears the destination's
synchronizer by itself. The destination's hold is kept as a second guard.

The model leaves out time, so each synchronizer resolves within one period
of its clock and a destination edge that meets a ring edge samples either
value. It checks one push at a time with the other tied off, since both
together exceed the five-minute limit with over 40 million states. It takes
a ring reset near a start edge as tearing the capture and clearing
``launch``, and one near the launch edge as giving a clean capture. A
netlist in which the reset reaches ``launch`` later than ``CONFIG`` reaches
the push register by more than a flop's setup and hold could therefore
request a torn capture, which only the gate-level sweep of section 17.6 can
show. A ring reset over fewer than two ``ring_clk`` edges, which the minimum
length excludes, is left out as well.

After ``ring_rst_n`` rises, the ring leaves reset on the second ``ring_clk``
edge, raises ``flush`` and marks every field on the third, sees the answer
high on the fifth and drops ``flush`` on the sixth, sees the answer low on
the eighth, captures ``CONFIG`` on the ninth and raises the request on the
tenth. The destination takes two edges to synchronize the request and one
to load it. Both shadows therefore hold ``CONFIG``'s reset value within 10
``ring_clk`` edges and then 3 edges of the destination clock, when each
destination answers within one ``ring_clk`` period, about 430 ns for
``pix_clk`` and 426 ns for ``lnk_clk`` at their own rates, against 4 and 3
edges (190 and 185 ns) in release 2.3 (design review J3). The ring's unit
testbench (``+test=j3_bound``, 40 phases of the release) measured 424.1 ns,
10.60 ``ring_clk`` periods, against its check of 11 ``ring_clk`` and 4
``pix_clk`` periods (480 ns). Each lane's polarity follows within 11
``ring_clk`` periods and then 8 ``lnk_clk`` edges, about 0.5 us, which the
top-level testbench checks in place of 8 and 8. Its ``+test=reset_order``
failed two orders at 359 and 369 ns after the release on the old bound. A
destination whose clock is stopped completes the flush and then the push
from its restart.

The unit testbench's sweep of a ring reset over 60 delays after a write with
a new value in every field, at three destination rates, passes with every
shadow only ever at a value that ``CONFIG`` held. These RTL cases cannot
tear a capture, and no top-level sweep of a ring reset across a push's load
edge was added. The mutant ``push_no_flush.patch``, in which the ring skips
the flush after a reset, stops ``u9_stopped`` at 149.22 us on the assertion
that a request rises only after the acknowledge is seen low, and ``make
mutant-catch`` counts that run as one with no verdict, not as a catch, so
the target fails on it. No mutant covers the launch edge, since an RTL run
cannot tear a capture.

17.2 Clear epoch hold
---------------------

The link side sends ``clear_epoch`` as in release 2.3, a pulse of at least
six ``lnk_clk`` periods from the edge of each clear, which the ring marks on
either edge. It also raises ``clear_hold`` on that edge, holds it until the
ring returns it on ``epoch_taken`` and then drops it. A clear that comes
while this handshake runs is kept pending and raises the level once the
handshake has ended. The ring marks every field for a push on the edge on
which its synchronized ``clear_hold`` rises. ``epoch_taken`` has no reset
and follows the level through a ring reset too, because a reset that
cleared it would end the link side's handshake early, and the next clear's
level could then meet the old one in the ring's synchronizer and never be
seen to rise. A level that the ring takes during its reset is covered by
the push that the ring marks on its first edge after the reset. The
registers that the change adds are given in the following table.

======================  ================  ======  ================================================
Register                Module            Reset   Function
======================  ================  ======  ================================================
``clear_hold``          ``read_handoff``  none    level raised for each clear, held until returned
``hold_pending``        ``read_handoff``  none    clear that came while the handshake ran
``u_epoch_taken_sync``  ``read_handoff``  none    synchronizer of ``epoch_taken``
``u_hold_sync``         ``ring_ctrl``     none    synchronizer of ``clear_hold``
``hold_seen``           ``ring_ctrl``     none    ``epoch_taken``, the level as the ring took it
======================  ================  ======  ================================================

The pulse of release 2.3 is 2.86 ns longer than the 40 ns ``ring_clk``
period at 2.8 Gb/s, and a slower or stopped ``ring_clk`` misses it. A toggle
in its place is not enough, since two clears between two samples of the ring
cancel. A two-phase return fails in the epoch model in two ways. A ring
reset that clears the ring's copy returns a change that the ring never
marked, and without that reset the loop holds an unknown value in a
four-state simulation for ever. The four-phase level with an unreset return
passes, and its branches give the level a known value on the power-up
clear. The pulse is kept beside it because the level's handshake takes about
six ``ring_clk`` periods, and a clear in a run of clears can then wait for
the last one's handshake to end.

The epoch model (``epoch.m``) takes runs of clears against the
``clear_hold`` handshake, with ring resets at any point and ``ring_clk`` at
any period or stopped across clears, and checks that every clear is
followed by a marking ring edge within 23 rounds. It passes in 11,093
states and fails the bound at 22 rounds (11,025 states). Release 2.3's pulse
alone (``BUG_EPOCH_PULSE``, 3,870 states) and a plain toggle alone
(``BUG_EPOCH_TOGGLE``, 7,398 states) each leave a clear unpushed. The model
starts the link side of the hold at rest at power-up. From a power-up state
with a level on its way round, a clear that meets it while ``ring_clk``
stands still can be returned early and the push after it lost, and only the
ring's push on its first edge after its power-up reset covers that case. The
model also leaves out the pulse, which only adds marks.

The ring's unit testbench takes runs of one to four buffer clears 270 ns
apart at ``ring_clk`` periods of 40, 50, 100 and 400 ns and 1 us, and with
``ring_clk`` stopped across one and across two clears, at eight phases each
(``+test=clear_runs``, 176 cases). Both shadows equal ``CONFIG`` after every
run. ``make ring-unit-2.3`` runs the same cases with release 2.3's pulse
alone, at 2.8 Gb/s, where 81 of the 176 runs leave a stale shadow, 50 ns
among them, and with a plain toggle alone, where 27 do, ``ring_clk``
stopped across two clears among them. The mutant ``clear_hold_push.patch``,
in which the ring marks no push on the hold, is caught by the clear runs. No
top-level case holds both resets across several clears.

17.3 Status snapshot loop
-------------------------

Release 2.3 cleared the source's half of the snapshot loop with
``pix_rst_n`` or ``lnk_rst_n`` and the ring's half with ``ring_rst_n``. A
source reset over fewer than three ``ring_clk`` edges, which the minimum
lengths of section 6.3 allow with ``ring_clk`` stopped across the reset or
slower than 40 ns, could then leave three level changes in the loop, and a
ring reset with the source clock stopped could do the same. The ring then
copied ``hold`` at points that no longer followed the captures. Release 2.4
keeps the loop through each domain's own reset and sets it only while the
ring and the source are in reset together (section 5). The change adds two
OR gates and no register. The constraints bound the four new release paths,
from ``u_ring_reset_sync.release_stage`` to the source's half and from
``u_pix_reset_sync`` or ``u_lnk_reset_sync`` to the ring's half, to one source
period for recovery with ``set_max_delay`` and keep their removal check. The
reset-domain crossings that the change adds are given in the following
table.

============================  ======================================  ======================================================
Reset                         Reaches                                 Reason it is safe
============================  ======================================  ======================================================
``ring_rst_n``                ``ack`` and ``u_req_sync`` of           It falls only with the source in reset, which holds
(in ``loop_rst_n``)           ``u_pix_status`` and ``u_lnk_status``,  ``ack`` and turns the capture off. At its release
                              and through them the capture term       ``ack`` and the second stage keep their value, and
                                                                      only the first stage can take a change.
``pix_rst_n``, ``lnk_rst_n``  ``req`` and ``u_ack_sync`` of the       It falls only with the ring in reset, which holds
(in ``loop_rst_n``)           ring's snapshot, and through them       ``req`` and stops the copy. At its release ``ack``
                              the copy's load and clock gate          stays low for two source edges, so no stage takes a
                                                                      change.
============================  ======================================  ======================================================

The snapshot model (``snapshot.m``) takes the loop of one source domain
with both resets asserting at any point and releasing between two edges of
their own clock, over any number of edges of either clock, none included,
from any power-up value of the six registers and ``hold``, and release 2.5's
copy, which skips the first load after the ring's reset (section 5). Once
both resets have been released, it checks that the loop holds one level
change at every step, that no copy meets a capture or follows it within one
``ring_clk`` period, that every copy follows a capture, that each reset lets
at most one mixed snapshot through, that no copy takes a capture made before
the ring's last release, and that two exact copies come within 20 rounds
once the resets stop. The skipped load costs two rounds against release
2.4's bound of 18. ``RELEASE_2_4`` copies the first load as release 2.4 did,
and the property of captures before the release is not judged with
``RELEASE_2_3``. The outcome of
each run is given in the following table (``make model``, run 030).

=================================================  ==============================================  ==========
Model or variant                                   Outcome                                         States
=================================================  ==============================================  ==========
``snapshot``, release 2.5                          every property holds, 1.2 s                     334,404
``RELEASE_2_4``                                    a copy takes a capture made before the ring's   1,250
                                                   release
``RELEASE_2_3``, every reset over 3 edges of the   every property holds                            32,069
other clock (``HELD_EDGES=3``)
``RELEASE_2_3``                                    N2: a capture, ``ack`` in the ring's first      791
                                                   stage, then a source reset with ``ring_clk``
                                                   stopped leaves three level changes
``RELEASE_2_3``, ``BUG_REQ_RESET_LOW``             a second mixed snapshot after one reset         31
``RELEASE_2_3``, ``BUG_SYNC_KEPT``                 a copy meets a capture                          821
``BUG_ACK_CLEARED``, the source reset clears       three level changes                             412
``ack``
``BUG_RING_CLEARS``, release 2.3's ring side       three level changes after a ring reset with     3,247
                                                   the source clock stopped
``BUG_NO_LOOP_SET``, no reset sets the loop        three level changes from a power-up state       149
``RELEASE_2_4``, ``BUG_NO_LOOP_SET``, resets over  the ring copies the power-up ``hold`` before    368
3 of their own edges (``OWN_EDGES=3``)             any capture, a mixed snapshot with no reset
``FAIR_ROUNDS=19``                                 two exact copies not reached                    195,541
=================================================  ==============================================  ==========

With release 2.5's copy, ``BUG_NO_LOOP_SET`` with ``OWN_EDGES=3`` passes,
since the power-up ``hold`` would reach the copy only through the first load
after the ring's release.

The counts of failing runs vary from run to run, since the verifier's
threads do not search in a fixed order. The model leaves out time, the
counters' values, the copy's clock gate and scan, and a ``hold`` bit left
metastable by a torn capture, which has one ``ring_clk`` period and more
before the copy takes it. It also leaves out the length of the reset pulse.
An overlap of the two resets shorter than the flops' minimum reset pulse,
which comes only when one reset falls within that pulse of the other's
release, can set part of the loop, and the loop can then hold three or five
level changes until both resets are low together again. Neither the model
nor a test covers that case.

The snapshot's unit testbench (``tests/unit/status_snapshot_tb.sv``) replays
the model's N2 trace (``+test=n2_trace``) and puts a source reset, and a ring
reset, over 0 to 3 edges of the other clock at each source edge of a
snapshot, with ``ring_clk`` at 4, 5 and 8 source periods (``+test=sweep``,
480 cases). Both pass, with 3,552 copies and 70,396 edges checked in the
sweep and one level change at most, and ``make snapshot-unit-2.3`` runs both
on release 2.3's snapshot, where each stops on three level changes. ``make
snapshot-reset`` runs the top-level testbench's ``+test=snapshot_reset``
(section 11.1) with the loop monitor. The results are given in the following
table.

=================================  ==========  ==============  ============  ============
Run                                Cases run   Runs failed     Loop faults   Near copies
=================================  ==========  ==============  ============  ============
2.4, all six clocks, both grades   972 of 972  0 of 24         0             0
2.3's snapshot, 40 ns stopped      50 of 114   4 of 4          137           23
2.3's snapshot, 50 ns running      128 of 144  4 of 4          45            5
2.3's snapshot, 40 ns running      114 of 114  1 of 4          7             1
2.3's snapshot, 80 ns running      101 of 228  4 of 4          147           13
=================================  ==========  ==============  ============  ============

A run prints 40 fault lines before it stops, so the runs on release 2.3 run
fewer cases. At 40 ns with ``ring_clk`` running only ``lnk_rst_n`` at
2.8 Gb/s went off step (3 of 36 cases), whose 8 edges of 7.14 ns span a
single ``ring_clk`` edge. ``make snapshot-reset-selftest`` runs release 2.3's
snapshot at 40 ns stopped and 50 ns running and requires the monitor to fail
each. The mutant ``snapshot_ack_cleared.patch`` clears ``ack`` with the
source's reset again and is caught at each grade.

17.4 Read start after a combined reset
--------------------------------------

The change is one term of ``read_handoff``. The read side's busy level, which
masks ``line_ready`` and the stop acknowledge's set term, was
``clear_start | clear_req | clear_drop`` in release 2.3 and is now
``clear_start | clear_req | (clear_drop & clear_seen)``. ``clear_seen`` is an
existing ``lnk_clk`` register without reset, which ``clear_start`` clears and
the read side's clear sets, so the change adds no register, no crossing and
no path from the ``pix_clk`` domain. The handshake's own registers and
``clear_epoch`` are unchanged, and the handshake ends on the same edges as in
release 2.3. A declined clear now holds a waiting line only for the
request's round trip, at most 135.7 ns at 2.3 Gb/s and 118.6 ns at
2.8 Gb/s (section 6.4).

Two candidates were run in the handoff model. Raising no request once the
link side has left reset fails, because the read side sees its release only
through ``lnk_rst_sampled``, two flops late, so a request can still rise on
the edge after ``lnk_rst_n`` rises and its handshake holds the start to its
end as before. Ending the hold once the acknowledge shows that the write side
declined passes, and it is the change. The start could be released one
``lnk_clk`` edge earlier by reading ``clear_taken`` on the edge that sees
the acknowledge, but that would add a combinational path from a ``pix_clk``
register into the read start, so the registered ``clear_seen`` is used.

The handoff model takes the read side's hold with ``clear_seen``, which
powers up with any value like the other flops of the clear. Beside its
earlier checks it holds the invariant that a clear which the write side
declined holds no waiting line once the link side runs. The model shows that
the hold ends with the request's round trip and leaves the time of that
round trip to the tables of section 6.4. The outcome of each run is given in
the following table (``make model``, 4 threads).

==================================================  ==============================================  ===========  =======
Model or variant                                    Outcome                                         States       Time
==================================================  ==============================================  ===========  =======
``handoff``, release 2.4                            every property holds                            1,812,292    91 s
``BUG_HOLD_DECLINED``, release 2.3's hold           a committed line waits through the drop phase   616,041      5 s
                                                    of a clear declined after both releases
``BUG_NO_LATE_REQUEST``, no request once the        the request rises on the edge that samples      614,268      6 s
sampled lnk reset is low, 2.3's hold                the release, the write side declines and a
                                                    line written after it is held in the drop
                                                    phase
==================================================  ==============================================  ===========  =======

Release 2.3's model held 1,309,888 states in 58 s, and the added flop
doubles the power-up states. The model still leaves out ``clear_epoch``, the
stop acknowledge, whose set term takes the same busy level, and the read
controller's pipeline between the start and the start code.

``make reset-overlap`` passes at both grades with no listed miss, and the
``reset-overlap-start`` row has left the pending list. Its figures are given
in the following table.

=========================================  ==============  ==============
Figure                                     2.3 Gb/s        2.8 Gb/s
=========================================  ==============  ==============
Cases                                      1,732           1,732
Kept through an overlap of 100 ns or more  386             211
Latest start after ``lnk_rst_n``           112.6 ns        96.6 ns
Bound after ``lnk_rst_n``                  150 ns          140 ns
Stopped ``pix_clk`` cases                  90              90
Cleared among them                         0               29
Started after the restart                  14              21
Latest start after the restart             78.8 ns         69.9 ns
Bound after the restart                    100 ns          90 ns
Release 2.3, latest start (run 028)        164.2 ns        146.6 ns
=========================================  ==============  ==============

The synthesized netlist ran one sweep, the state runs of seeds 1 to 4 from
random register values and the release run of seed 1 at each grade, 866
cases a grade, and gave the RTL's outcome, refused lines and start in every
case, with 76.6 and 69.9 ns after the restart in its 45 stopped cases a
grade. The mutant ``declined_clear_hold.patch`` restores release 2.3's term
and is caught at both grades, 96.3 to 157.1 ns late.

17.5 Lane tail parity
---------------------

Release 2.3 loaded a code's parity from the remainder register whenever the
word that ends a block also restarted the code, on the assumption that such a
restart belongs to the next block. No word at block offset 63 can end a
block (section 4.8), so that case never arises, while a one-word payload
restarts both codes in its only word and therefore sent the previous
packet's remainders as its tail. Release 2.4 takes the division's result of
that word for each code that the word carries and drops the restart from the
choice. The choice (``a_takes``, ``b_takes``) is formed from the ``offset``
and ``step`` registers alone, since ``block_end`` already holds ``emit``, so
the select no longer waits for the FIFO level. The Reed-Solomon feedback
stays the one-cycle division of release 2.3, the D path of each parity
register is unchanged, and the parity and remainder clock gates keep their
enables. No register is added or removed. ``block_end``'s term for offset 63,
and the offset-63 arm of the restart, can no longer be true.

The lane's unit testbench (``tests/unit/lane_tb.sv``) draws only the
lengths that section 4.8 allows, one draw in four within a single block, and
a named length outside them fails the testbench. Seeds 1 to 20 and the named
cases of 2, 4, 26, 64, 90, 128 and 154 bytes pass in ``make test``. The 90
and 154-byte cases end on a word of code B's parity run, where code A takes
no byte in the last word. ``make lane-unit-2.3`` runs the 2-byte case on
release 2.3's lane, where it fails on its first tail word while 4 and
90 bytes pass. The mutants ``lane_restart_a`` and ``lane_restart_b`` are
caught by the 2-byte case and ``lane_parity_a_update`` by the 90 and
154-byte cases.

17.6 Gate-level ring reset sweep
--------------------------------

The RTL cases of section 17.1 cannot fail on release 2.3, so ``make
ring-reset-gate`` sweeps a ring reset across each shadow's load edge on the
final netlist with the layout's delays, written per corner from sign-off's
extraction, and with the cells' timing checks. It steps under each corner's
narrowest setup to hold window of the shadow flops over the reset's arrival
spread at their ``D`` pins, and checks each shadow and each packet after it
against ``CONFIG``. ``make ring-reset-gate-2.3`` runs it on release 2.3's
final netlist with run 028's extraction and requires an unknown or mixed
shadow at each corner. The results on release 2.3 are given in the following
table (run 029).

======  ======  ==================  ===============  ========  =====  ======  ==============
Corner  Shadow  Spread (bits)       Offsets          Step      Cases  Failed  Unknown, mixed
======  ======  ==================  ===============  ========  =====  ======  ==============
slow    lnk     0.880 ns (16)       -3.683..-1.903   0.05 ns   37     21      21
slow    pix     0.120 ns (2)        -2.840..-1.820   0.05 ns   22     6       6
fast    lnk     0.330 ns (16)       -1.833..-0.603   0.02 ns   63     19      19
fast    pix     0.040 ns (2)        -1.490..-0.550   0.02 ns   49     9       4
======  ======  ==================  ===============  ========  =====  ======  ==============

The spreads are estimates, taken as the first change of each ``D`` pin to
its hold value in the first case, and some cases failed with a setup
violation while every bit's figure lay after the edge, so they differ from
the design review's 0.704 and 0.245 ns. The timing checks of the 23
synchronizer first stages are taken out of the SDF, and random start values
are loaded by scan shift. The sweep runs at one grade and one seed, and the
release of ``ring_rst_n`` is not swept.

In release 2.4 the ring reset moves no ``D`` pin of either shadow, so there
is no arrival to place the sweep by. The sweep is then centred on the load
edges of the shadow's bits and spans release 2.3's arrival spread of the
table above, with the same margins of 0.6 ns before and 0.3 ns after. Each
case records the ``D`` pins that moved between the reset and the load edge
as a finding, and every check of the shadow and the packets is kept. The
results on release 2.4's final netlist with sign-off's extraction at
140 MHz are given in the following table (run 029).

======  ======  ==========  ================  ========  =====  ======  ==============
Corner  Shadow  Window      Offsets           Step      Cases  Failed  No D pin moved
======  ======  ==========  ================  ========  =====  ======  ==============
slow    lnk     0.880 ns    -1.060..0.740     0.05 ns   37     0       37
slow    pix     0.120 ns    -0.660..0.390     0.05 ns   22     0       22
fast    lnk     0.330 ns    -0.775..0.485     0.02 ns   64     0       64
fast    pix     0.040 ns    -0.620..0.320     0.02 ns   48     0       48
======  ======  ==========  ================  ========  =====  ======  ==============

17.7 First frame after a clear
------------------------------

The launch edge of section 17.1 delays the push after the last clear of a
run, since every push takes ``CONFIG`` one ``ring_clk`` edge before its
request rises and the pushes after a run of clears follow one another. ``make
clear-first-frame-bound`` (seeds 1 to 20, 2,000 releases without a frame
each) found the pixel shadow back at ``CONFIG`` up to 299.9 ns after
``pix_rst_n`` rose at 2.3 Gb/s and 287.9 ns at 2.8 Gb/s in 42,000 releases,
against release 2.3's 210 and 250 ns (run 028). Frame starts up to 289.9
and 277.9 ns can therefore take the reset values. The run fails 9 of its 42
checks against release 2.3's bound, and ``make clear-first-frame`` (seeds 1
and 2, 296.2 and 259.4 ns) fails at 2.3 Gb/s. A trial with the request
raised on the start edge, as in release 2.3, gave 147.8 and 254.8 ns in
``make clear-first-frame``, so most of the delay comes from the launch edge.
The bound of the Interface Specification, section 8, is stated from the
measured 299.9 ns as 300 ns for release 2.4. The miss of the plan's bound
stays open (design review K4) until a change keeps a torn capture from being
requested without the extra edge. It is not in sign-off's pending list.

17.8 Reset-domain crossing check
--------------------------------

The check of section 6.8 was run on release 2.3's final netlist and on the
synthesized netlist of the RTL before the fixes (run 029). Every one of the
table's 37 rows was used on both netlists, and both failed on the same six
groups, the four of X1 and two under ``lnk_rst_n``. The self-test passes,
since the check fails with the four X1 groups missing on every netlist. On
release 2.2's synthesized netlist the X1 groups are absent, the six rows of
release 2.3's handshake match nothing and the two groups under ``lnk_rst_n``
are missing, so the rows follow the netlist.

The ``lnk_rst_n`` tree clears the lanes' code registers and the read
controller's ``in_flight`` at once, and these feed ``lane_word``,
``word_end`` and ``end_seen``, which the sampled reset clears two or three
edges later. The lane word of the ``lnk_clk`` cycle in which ``lnk_rst_n``
falls can therefore be torn, and the read pointer can take the other
decision from the word that the PHY sees. Release 2.4 states the outcome in
the Interface Specification, section 4.3, and leaves the change to a later
RTL. The readout model takes the lane word's reset as a clock-edge reset and
does not see the case.

The table of section 6.8 holds release 2.4's crossings. The six rows of the
ring reset's paths into the push handshakes have left it, and 15 rows have
been added for the flush level, the snapshot loop's set and hold paths and
the three ``lnk_clk`` registers of the lane word. The check passes on
release 2.4's synthesized netlist and on the final netlist of its layout
(run 029). Both give the figures of the following table, and every one of
the 46 rows is used on each.

=========================================  ======================================
Figure                                     Each netlist
=========================================  ======================================
Registers                                  3948 (final netlist: 67 spares more)
``lnk_rst_n``                              430 (427 ``lnk_clk``, 3 ``ring_clk``)
``pix_rst_n``                              56 (53 ``pix_clk``, 3 ``ring_clk``)
``ring_rst_n``                             142 (136 ``ring_clk``, 3 each source)
``scan_mode``                              616
Groups of safe rows                        93
Groups of ``stated outcome`` rows          3
Groups of ``open`` rows                    6
Groups not in the table                    0
Live asynchronous pins in shift mode       0
=========================================  ======================================

The registers that ``lnk_rst_n`` and ``pix_rst_n`` clear in the
``ring_clk`` domain are the ring's half of each snapshot loop, which
``loop_rst_n`` reaches. On release 2.3's final netlist the same table fails
with 10 groups missing, the four of X1 among them, and 12 of the new rows
matching nothing, and the self-test passes. The clear hold adds no crossing.

17.9 Function held
------------------

The fold against release 2.3 (commit ``2ce484a``) with the table of release
2.4's differences compared 13,589 points, of which 12,639 were equal and 950
differed in the 8 listed entries, with none undecided (run 029). Derivative 1K takes the main
line's changed files, since ``rtl/1k`` holds no copy of them.

18 Release 2.5
==============

Release 2.5 is release 2.4's function with three faults fixed in the RTL.
``ID`` reads version 0x08 (0x5EC00808 with 8 lanes). The block is built again
from RTL on the outline, pins and keep-out of section 7, and its ports, other
registers, packets and port budgets are those of release 2.4. The fixes are
given in the following table with the section that now states the function.

==================================  ===========================================  ========
Fault of release 2.4                Fix                                          Section
==================================  ===========================================  ========
A line that ``lnk_rst_n`` sends     the ``lnk_clk`` working copies load once     5, 6.2
again, or a reset at its last end   for each frame-start packet, at its first
code, takes a ``CONFIG`` pushed     start outside the reset, and the mark of
after the frame's first start       that load follows the read pointer
The first status read after         the first capture after the ring's reset     5
``ring_rst_n`` can return a         toggles the request but is not copied
snapshot taken before the reset
Seven lanes drain a RAW12 line in   the credit of each lane counts the bytes     4.4, 6.7
586 cycles                          of the reads in flight to it
==================================  ===========================================  ========

The tests of the following table each fail on release 2.4's RTL, taken from
its commit, and pass on release 2.5's (run 030).

===============================  ==================================  ================================
Test                             Release 2.5                         Release 2.4
===============================  ==================================  ================================
``make config-reload``           50 cases in 6 runs, each run        6 of 6 runs fail on the frame's
                                 passes at both grades               setting (case A 8 of 8, case B 8
                                                                     and 9 of 10)
``make status-fresh``            12 of 12 runs, 9,504 reads, first   12 of 12 runs fail on a stale
                                 copy within 6.4 ``ring_clk``        read, 23.4 cycles old in the
                                 cycles of the source running        reported case
``make seven-lanes``             RAW12 drain 548 cycles, RAW10 535,  every run fails on the RAW12
                                 latency at most 10                  drain (586 cycles)
===============================  ==================================  ================================

At 8 lanes the credit logic is not generated, and synthesis gives the same
netlist as without it (19,779 cells, 3,879 flip-flops). The fold against
release 2.4 (commit ``475d1a0``) compared 13,661 points, of which 13,568 were
equal and 93 differed in the three listed entries, the working copies'
load (9 points), the status copies (80) and the version bits of ``ID`` (4),
with none undecided. The 6 registers of release 2.5 alone are the load's
mark, its bank and its two samples, and one ``armed`` in each snapshot
receiver. Release 2.4's bench, run on release 2.5's RTL at both grades, fails
only on its ``ID`` checks (``make bench-2.4``). The reset-domain crossing
check of section 6.8 passes on the synthesized and the final netlist with
102 groups of safe rows, 3 of stated outcome and 6 open, and none outside
the table.

