===================================
slvsec_tx Interface Specification
===================================

1 Conventions
=============

slvsec_tx has five interfaces: the pixel bus on the west edge, the lanes on the
east edge, and the register ring, the clock stop handshake and the resets on the
south edge, with the scan ports beside them. Every budget is counted from the
clock edge at the block's own clock pin, because each partner times its data
against the clock that it supplies. An edge numbered n after a reset is the n-th
rising edge of that domain's clock after the reset input rises. A reset that
rises within the setup time of edge 1 can be taken one edge later, which moves
every edge number of section 7 by one. The parameter ``LANES`` is 8 unless
stated. Derivative 1K, whose line buffer is held in three 1024x32 SRAMs,
shows the same ports, registers, ``ID`` and behaviour at the 2.3 Gb/s grade,
and everything here holds for it at that grade.

2 Ports
=======

The ports are listed below. Inputs are specified for a driver of the strength of
``sg13g2_buf_4``. The lane outputs are specified into 20 fF and every other
output into 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 9 6 12 37 8

   * - Port
     - Width
     - Dir
     - Clock
     - Budget at the pin
     - Edge
   * - ``pix_clk``
     - 1
     - in
     - clock
     - 100 MHz
     - west
   * - ``pix_data``
     - 96
     - in
     - ``pix_clk``
     - valid from 0.3 ns to 4.5 ns after the edge
     - west
   * - ``pix_valid``, ``pix_sol``, ``pix_sof``, ``pix_eof``
     - 1 each
     - in
     - ``pix_clk``
     - as ``pix_data``
     - west
   * - ``lnk_clk``
     - 1
     - in
     - clock
     - 140 MHz (7.1428 ns) at 2.8 Gb/s, 115 MHz (8.6957 ns) at 2.3 Gb/s
     - east
   * - ``lane_word``
     - 20 x ``LANES``
     - out
     - ``lnk_clk``
     - straight from the lane word registers, for 4.2 ns setup and 0.2 ns
       hold at the PHY
     - east
   * - ``lnk_stop_req``
     - 1
     - in
     - async
     - synchronized by two ``lnk_clk`` flops
     - south
   * - ``lnk_stop_ack``
     - 1
     - out
     - ``lnk_clk``
     - register output, asynchronous to its receiver
     - south
   * - ``ring_clk``
     - 1
     - in
     - clock
     - 25 MHz
     - south
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - ``ring_clk``
     - input delay 16 ns
     - south
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - ``ring_clk``
     - register outputs, output delay 16 ns
     - south
   * - ``pix_rst_n``, ``lnk_rst_n``, ``ring_rst_n``
     - 1 each
     - in
     - async
     - active low, minimum lengths in section 7
     - south
   * - ``scan_clk``
     - 1
     - in
     - clock
     - 25 MHz, shift only
     - south
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - in
     - static
     - 0 in ``func``, 1 in ``shift``
     - south
   * - ``scan_in``
     - 8
     - in
     - ``scan_clk``
     - input delay 16 ns
     - south
   * - ``scan_out``
     - 8
     - out
     - ``scan_clk``
     - output delay 16 ns
     - south

In ``shift`` every port has 16 ns of input or output delay against
``scan_clk``. ``scan_out`` is driven low in the RTL and connected to the chains
by the layout flow.

With ``scan_mode`` at 1 and ``scan_en`` at 0 (capture), the root muxes select
``scan_clk`` and the raw resets are masked as in ``shift``, while the clock gates
follow their functional enables. Every register then loads its functional next
state on the rising edge of ``scan_clk``, so the outputs change only on that edge
and each interface keeps its protocol with ``scan_clk`` in place of its own
clock. The three domains then share one clock, and each two-flop synchronizer
takes exactly two edges. A line that finds the read side idle is therefore
committed on edge 2 after the edge that takes beat 511, and the lane word
register takes its start code on edge 8. In release 2.2 every functional
register is on a scan chain, and the unused spare flops are on none. In
release 2.1 the four registers that it took from the spare flops (the
``line_writing`` synchronizer and its two delay registers, named in that
release's own list of off-chain flops) are on none, and a test pattern
cannot set their state. The lane inversion is not forced
off, so the lane words keep the polarity of their lanes' ``lane_invert``
copies in capture, and a ``CONFIG`` push in capture changes it as in
``func``. The root muxes are plain muxes, so
``scan_mode`` must change only while ``scan_clk`` and the functional clocks are
low.

3 Pixel bus
===========

3.1 Beats and markers
---------------------

A beat is a ``pix_clk`` cycle with ``pix_valid`` high. A line is 512 beats in
the column order of the slvsec_tx Transmitter Specification, section 4.1. The
markers are read only in beats:

* ``pix_sol`` marks beat 0 of every line,
* ``pix_sof`` is high together with ``pix_sol`` on beat 0 of the first line of
  a frame,
* ``pix_eof`` marks beat 511 of the last line of a frame.

``pix_valid`` may be low between beats and between lines, and a line may follow
the previous one with no gap. After the beat with ``pix_eof``, ``pix_clk`` must
run for at least 4 more rising edges before it stops.

3.2 Line acceptance and errors
------------------------------

Each case on the pixel bus has the outcome given in the table below. The line
counter starts at 0 on a ``pix_sof`` line and counts every later ``pix_sol``,
accepted or refused. A refused line is counted once in ``lines refused``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``pix_sol`` with a free bank, not waiting for a frame start
     - The line is accepted and written. It is committed on the edge that
       writes beat 511, and ``lines committed`` counts it.
   * - ``pix_sol`` while no bank is free
     - The line is refused and counted. Its beats are ignored.
   * - ``pix_sol`` on the commit edge of the previous line
     - The commit on the same edge is counted when the bank is chosen, so the
       new line goes to the other bank if it is free.
   * - ``pix_sol`` before beat 511 of the current line
     - The current line is refused and counted. The new ``pix_sol`` starts a
       line that is judged on its own.
   * - ``pix_eof`` on a beat other than 511
     - The line is refused and counted. Its remaining beats up to beat 511 are
       ignored.
   * - Beats after beat 511 and before the next ``pix_sol``
     - Ignored, and each is counted as a marker error.
   * - ``pix_sof`` without ``pix_sol``
     - The flag is ignored and counted as a marker error. The beat is taken as
       if the flag were low.
   * - ``pix_sol`` without ``pix_sof`` while waiting for a frame start
     - The line is refused and counted. Its beats are ignored and are not
       marker errors.
   * - ``pix_sol`` with ``pix_sof`` that is refused (no free bank, or
       ``pix_eof`` on beat 0)
     - The line is refused and counted, and the wait for a frame start ends
       all the same. The later lines of the frame are numbered from it and are
       accepted when a bank is free, with the ``mirror`` and ``test_pattern``
       of the last accepted ``pix_sof`` line.
   * - Markers in a cycle with ``pix_valid`` low
     - Not read.

A ``CONFIG`` write changes ``mirror`` and ``test_pattern`` only at an accepted
``pix_sof`` line, so every line of a frame is written with the same setting.
The first lines after ``pix_rst_n`` are given in section 7.3.

4 Lane words
============

4.1 Format
----------

Lane n occupies ``lane_word[20n+19:20n]``. Within a lane, slot 0 is bits
[9:0] and is sent first, and slot 1 is bits [19:10]. A 10-bit symbol carries
8b/10b bit ``a`` in bit 0 (order ``abcdei fghj``), and bit 0 is sent first.
Each lane word is held for exactly one ``lnk_clk`` cycle, and the PHY takes it
at the next rising edge.

The packet, the header, the checks, the Reed-Solomon schedule and the coding are
specified in the slvsec_tx Transmitter Specification, sections 4.5 to 4.9. In
reset every lane holds the idle pair 0xA0D7C (K28.5- in slot 0, K28.5+ in slot
1), and between packets the lanes send idle pairs. A lane whose
``lane_enable`` bit is 0 sends idle pairs only.

A lane whose ``lane_invert`` bit is 1 sends every bit of its lane word
inverted, because the bit stands for a P and N wire pair that the package
swaps. This covers the idle pairs between packets, the idle pairs of a
disabled lane and the reset idle pair (then 0x5F283). The polarity changes
only while the link is idle, so a packet is always sent in one polarity on
every lane (section 6.3).

4.2 Packet timing
-----------------

The packet of a line starts at the edge p at which the read side sees the line
ready and starts it. Every lane takes the start code at p+3 and the header at p+4
to p+7. With 8 lanes the SRAM word a is read at p+2+a. The latency from that
read to the lane words, and the time to the last end code, are bounded by the
budgets of the slvsec_tx Transmitter Specification, sections 10.1 and 10.2.

4.3 Abort by ``lnk_rst_n``
--------------------------

After ``lnk_rst_n`` falls, every lane sends the reset idle pair from the edge at
which the sampled reset takes effect, at most 3 ``lnk_clk`` edges later. Before
that edge a lane sends either the next words of its packet or idle pairs, but
for the word of the cycle in which the reset falls, given below. The
aborted packet has no end code. A receiver must treat a start code or an idle
pair where a code word is due as an abort, and must take its running disparity
again from the idle pairs. If the PHY took the last lane's end code before the
reset took effect, the packet is complete and is not sent again. Otherwise the
same line is sent again from its start, with the same configuration.

The lane word of the ``lnk_clk`` cycle in which ``lnk_rst_n`` falls is
undefined. The reset clears the lanes' code registers and the read
controller's packet state at once, while the lane word, its end flag and the
packet end flag take the reset two or three edges later, so that word can
hold a mix of bits, and when it carries the last end code the read pointer
can take the other decision from the word that the PHY sees. The words
after it follow the rules above. A later RTL is to remove the
case (slvsec_tx Transmitter Specification, section 17.8).

5 Clock stop handshake
======================

The PHY stops ``lnk_clk`` only through a four-phase handshake. Its steps are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - PHY
     - Block
   * - 1
     - Raises ``lnk_stop_req`` in frame blanking.
     - Sends every committed line, and every line that is being written,
       once it is committed. No packet starts once the acknowledge is high.
   * - 2
     -
     - Raises ``lnk_stop_ack`` when the synchronized pointers are equal, no
       line is being written or committing, every lane is idle and no packet
       is in flight.
   * - 3
     - Stops ``lnk_clk`` glitch-free, any time after it sees the acknowledge
       high.
     - Holds the idle pair on every lane.
   * - 4
     - Restarts ``lnk_clk``, then lowers ``lnk_stop_req``.
     -
   * - 5
     -
     - Lowers ``lnk_stop_ack`` within 3 ``lnk_clk`` edges of the request
       falling. A waiting line starts at the next edge.

The PHY must hold ``lnk_stop_req`` high until ``lnk_stop_ack`` is high, and low
until ``lnk_stop_ack`` is low. ``lnk_stop_ack`` is a retained register. A
``lnk_clk`` domain reset neither raises nor drops it. Only a falling request
or a buffer clear that the write side has taken sets it to 0. The fall bound
of step 5 holds also while ``lnk_rst_n`` is low. A request raised while
``lnk_rst_n`` is low is answered as in the table below once the domain runs,
with its edges counted from the release (section 7.1).

The write side keeps a writing level from the edge after it accepts a line
to the edge at which its write stage takes beat 511, and its write pointer
moves one ``pix_clk``
edge later for the commit. The ``lnk_clk`` side takes the level through a
two-flop synchronizer and two more registers, and raises the acknowledge
only while the last of them shows it low and the synchronized write pointer
equals the read pointer. The two registers delay the fall by two ``lnk_clk``
periods, which covers the ``pix_clk`` period between the level's fall and
the pointer's move and a pointer crossing of up to 4.28 ns at 2.8 Gb/s (7.39
ns at 2.3 Gb/s), less the first stage's setup time of about 0.34 ns. The
constraints bound the pointer's crossing to 3.5 ns, so the argument holds
for a ``pix_clk`` period of up to about 10.4 ns at 2.8 Gb/s and 13.5 ns at
2.3 Gb/s, against the 10 ns of ``pix_clk``. The pointer of a committed line is therefore always seen before the delayed
level has fallen, and a line whose commit comes before the acknowledge is
never left in the buffer when the clock stops. The acknowledge latency is
given in the table below, in ``lnk_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case at the request
     - ``lnk_stop_ack`` rises
   * - Buffer empty, no line being written, lanes idle
     - on edge 3 after the request, or edge 4 if the request falls inside a
       setup window
   * - A committed line, or a packet in flight
     - at most 4 edges after the last end code of the last committed line is
       taken, and never before edge 3 after the request
   * - A line being written
     - once no line is being written and every committed line is sent, at
       most 4 edges after the last end code. With lines that follow each
       other, that is after the last line of the frame.
   * - A line committed within the last edges before the request
     - after that line is sent, as for a committed line

Each line takes its last end code at most 540 ``lnk_clk`` edges after the
latest of its commit, the first edge after ``lnk_stop_ack`` falls, the last
end code of the packet before it and the first edge after ``lnk_rst_n``
rises, counted in the edges that the clock runs. The last point is there
because a link reset aborts the packet in flight and its line is sent again
from its start (section 4.3). A line that a combined reset holds until
``pix_clk`` restarts takes its last end code at most 540 edges after its
start, which section 7.3 bounds. A line whose commit comes before the acknowledge is sent before the
clock stops. A line is held over a stop only if it is accepted while the
acknowledge is high or about to rise (at most 5 ``lnk_clk`` edges before),
and waits in the buffer until the handshake ends. Its packet starts on the
first edge after ``lnk_stop_ack`` falls, and a line committed behind it
waits for its last end code. With the stop in frame blanking, as step 1
requires, no line is held or waits behind another, so every line is sent
within 540 edges of its commit. A PHY that stops the clock while lines are
being written holds them, and their drain from the commit then grows with
the stop. The testbench runs these cases (``+test=stop_at_commit``,
``+test=stop_late_phy``, ``+test=stop_during_lines``, ``+test=stop_mid_frame``
and ``+test=stop_reset_window``).

6 Register ring
===============

6.1 Frames
----------

The ring carries one byte and a valid flag per ``ring_clk`` cycle. A frame is 6
consecutive bytes with ``ring_in_valid`` high, after at least one cycle with it
low. Its bytes are given below.

=====  ===================================================
Byte   Content
=====  ===================================================
b0     {write, node[6:0]}, write = 1 for a write
b1     register address
b2     data[7:0]
b3     data[15:8]
b4     data[23:16]
b5     data[31:24]
=====  ===================================================

This node's address is 0x10 (parameter ``RING_NODE``). The node registers
``ring_in`` and drives ``ring_out`` from registers. ``ring_out`` changes on
edge k+1 to what ``ring_in`` had at edge k, so the next node samples it on
edge k+2. That holds for every cycle, for frames to other nodes and for idle
cycles, with the exceptions below.

* A read addressed to this node has b2 to b5 replaced by the register's value.
  The value is sampled once, at the edge that takes b1, so the four bytes belong
  to one value.
* A write addressed to this node is forwarded unchanged. The register is written
  at the edge that forwards b5, so a read whose b1 follows at least 2 edges
  later returns the new value.
* Bytes after b5 until ``ring_in_valid`` falls are forwarded and ignored.
* A frame shorter than 6 bytes is forwarded and does nothing. If it is a read
  addressed here, the data bytes that arrive are replaced.
* Writes to a read-only address or to an address with no register are ignored,
  and reads of an address with no register return 0.

6.2 Registers
-------------

The registers are listed below. Unlisted bits read 0 and ignore writes. The
status counters wrap at 16 bits and are cleared by the reset of the domain that
keeps them, not by ``ring_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 24 9 31

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
   * - 0x00
     - ``ID``
     - [7:0]
     - lane count
     - RO
     - ``LANES``
   * -
     -
     - [15:8]
     - version
     - RO
     - 0x08
   * -
     -
     - [31:16]
     - block code
     - RO
     - 0x5EC0
   * - 0x04
     - ``CONFIG``
     - [0]
     - ``raw10``
     - RW
     - 0 (RAW12)
   * -
     -
     - [1]
     - ``mirror``
     - RW
     - 0
   * -
     -
     - [2]
     - ``test_pattern``
     - RW
     - 0
   * -
     -
     - [15:8]
     - ``lane_enable``
     - RW
     - 1 for each lane below ``LANES``, bits at or above ``LANES`` read 0
   * -
     -
     - [23:16]
     - ``lane_invert``
     - RW
     - 0, bits at or above ``LANES`` read 0
   * - 0x08
     - ``PIX_STATUS``
     - [15:0]
     - lines refused
     - RO
     - 0, by ``pix_rst_n``
   * -
     -
     - [31:16]
     - lines committed
     - RO
     - 0, by ``pix_rst_n``
   * - 0x0C
     - ``LNK_STATUS``
     - [15:0]
     - packets sent
     - RO
     - 0, by ``lnk_rst_n``
   * -
     -
     - [31:16]
     - frames sent
     - RO
     - 0, by ``lnk_rst_n``
   * - 0x10
     - ``MARKER_ERRORS``
     - [15:0]
     - marker errors
     - RO
     - 0, by ``pix_rst_n``

``ID`` reads 0x5EC00808 with 8 lanes, and ``CONFIG`` resets to 0x0000FF00.
Release 2.4 reads version 0x07, can load a frame's ``raw10`` and
``lane_enable`` again when ``lnk_rst_n`` sends its first line again (section
6.3) and can return a status snapshot taken before a ring reset in the first
read after it (section 6.4). Release 2.3 reads version 0x06, clears a destination's push handshake with
the ring's reset, can leave a mixed shadow after a ring reset in a push's
load cycle and needs a ``ring_clk`` period under six ``lnk_clk`` periods to
push after a clear (section 8). Releases 2.2 and 2.1 read version 0x05 and keep a destination's push
handshake through a ring reset and drop its acknowledge in a buffer clear
(section 8). Releases 1.3 and 2.0 read version 0x04 and push no ``CONFIG``
after a ring reset (section 7.2). Releases 1.2 and 1.1 read versions 0x03 and
0x02 and have ``lane_invert`` as here, except that a buffer clear sets it to 0 in their ``lnk_clk`` domain
until the ring's push after the clear has ended, up to about 0.2 us. Release
1.0 reads version 0x01 and has no ``lane_invert``, whose bits read 0 there and
ignore writes. A packet is counted in ``packets sent`` when the PHY has taken its end code on
every lane, and in ``frames sent`` as well when it carries the frame-end flag.
Marker errors are the ignored beats and the ``pix_sof`` flags without ``pix_sol``
of section 3.2, and a beat counts at most one.

6.3 Configuration push
----------------------

Each ``CONFIG`` write marks its ``pix_clk`` fields (``mirror``,
``test_pattern``) and its ``lnk_clk`` fields (``raw10``, ``lane_enable``,
``lane_invert``) for a push. A push loads a ring-domain push register and
raises a request on the next ``ring_clk`` edge. The destination synchronizes
the request, loads its shadow from the push register and raises an
acknowledge, then the ring drops the request and the destination drops the
acknowledge. A write's push starts from the written bytes on the edge that
writes ``CONFIG`` and takes at most 6 edges of the destination clock and 6 of
``ring_clk``. A push marked by a buffer clear or a ring reset raises its
request one ``ring_clk`` edge after it takes ``CONFIG``. The two destinations
are pushed independently.

The ``pix_clk`` domain loads its working copy from its shadow at each accepted
``pix_sof`` line. The ``lnk_clk`` domain loads its copy of ``raw10`` and
``lane_enable`` at the first start of each packet with the frame-start flag,
and a line that ``lnk_rst_n`` sends again keeps the copy of that start. A
start counts only outside the link reset. A write therefore takes effect from
the first frame that starts after its push has ended, in each domain. To
change fields of both domains for the same frame, the write must come at
least 0.4 us before that frame's first ``pix_sol``.

``lane_invert`` takes effect without waiting for a frame, because it is set
during bring-up, before the first frame or between trial lines. Each lane
loads its copy of its ``lane_invert`` bit from the shadow on every edge at
which the load term is high. The load term is a register, set from no packet
in flight, no packet starting and every lane's quiet flag (not in a packet and
no end code in its lane word), which each lane registers first. It is
therefore high throughout an idle link and follows the lanes by two edges. A
packet start counts only outside the link reset, because a line that a
``lnk_rst_n`` cut stays waiting through the reset. The lane words take the new
polarity from the edge after the load.

A buffer clear leaves ``lane_invert`` as it is in the ``lnk_clk`` domain. The
shadow's ``lane_invert`` bits load on every push load, also while the clear is
high, and hold otherwise, and the lanes' copies have no clear at all. The clear
sets the shadow's ``raw10`` and ``lane_enable``, and ``mirror`` and
``test_pattern`` in the ``pix_clk`` domain, to their reset values. It leaves
the push's handshake as it is, so a push in progress ends once, and the ring
pushes every field again after each clear, which loads them again. No reset
initializes ``lane_invert`` in the ``lnk_clk`` domain, so its first value
after power-up comes from a push. No reset of the ring reaches either
destination. After each ring reset the ring runs a flush handshake with each
destination, during which the destination holds its acknowledge low and loads
nothing, and then marks every ``CONFIG`` field for a push. Each domain
therefore takes ``CONFIG``'s reset value after every ring reset, whatever the
other domains do and whatever the reset cut, and a shadow only ever holds a
value that ``CONFIG`` held, never a mix of two (sections 7.2 and 8).

On an idle link a write therefore shows at the lanes at most 2 ``lnk_clk``
edges after its push has ended. Counted from the ``ring_clk`` edge that takes
the write's last byte, it shows within 2 ``ring_clk`` and then 7 ``lnk_clk``
edges when no push is in progress (about 140 ns at 2.3 Gb/s and 130 ns at
2.8 Gb/s, with both clocks running), and within 9 ``ring_clk`` and 15
``lnk_clk`` edges behind a push in progress (about 490 ns and 470 ns). A value that arrives while a packet is in flight is held back
and shows from the fifth lane word after the packet's last end code. If a line
is waiting and the next packet starts at once, its start code comes within
those words, and the value is then held until after that packet and shows
from the fifth lane word after its last end code. The last load before a
packet comes on the edge at which the packet starts, so the polarity changes
at least two words before a start code, and a packet never changes polarity
part way. The testbench run ``+test=lane_invert`` checks both cases. An
inverted K28.5 is the K28.5 of the other disparity, so idle pairs and start
and end codes decode in either polarity.
The polarity shows in the data bytes and in the reset idle pair, and a change
on an idle link costs a receiver one running disparity error.

6.4 Status snapshots
--------------------

Each source domain keeps its counters and hands them to the ring through a
continuous snapshot handshake. The ring toggles a request, the source captures
all its counters into a hold register on one edge and toggles an acknowledge,
and the ring loads the hold register. The fields of one register therefore come
from one edge of their source. While the source domain runs (its clock
running and its reset released), a value read is at most 12 ``ring_clk``
cycles old. A stopped source clock, or a source held in reset, leaves the last
snapshot, so the counters read over the ring show their values from before
the reset until the domain runs again. The first snapshot after the release
reads the counters from 0. A ``pix_rst_n`` or ``lnk_rst_n`` of its minimum
length or longer costs at most one mixed snapshot, at any phase of a
snapshot and with ``ring_clk`` at any period or stopped across the reset, and
every snapshot after it is exact (section 8).

Each domain's own reset leaves the handshake's request and acknowledge
where they are, so no single reset can put the handshake off step. The
handshake is initialized only while ``ring_rst_n`` and the source's reset are
low together, which the power-up order of the Integration Notes, section 7.2,
gives, since every reset is low at power-up.

``ring_rst_n`` clears the ring's copies. The first capture that the ring
takes after its release was requested before or during the reset and is not
copied, so every value read after the release was captured after it (section
8).

7 Resets
========

7.1 Minimum lengths and start
-----------------------------

Each reset must be held for the minimum length given in the slvsec_tx
Transmitter Specification, section 6.3, with its domain's clock running. Every
domain runs from edge 3 after its reset rises, which is one edge inside the
limit of 4 cycles. A reset that rises within the setup time of edge 1 is taken
an edge later and moves the start to edge 4 (section 1). The ``lnk_clk`` units
take their reset straight from the domain's synchronizer, so every
asynchronously reset register of the domain leaves reset on the same edge.
Release 1.2 ran the ``lnk_clk`` domain from edge 4, and from edge 5 after a
late release. The status counters of a domain read 0 after its reset.

7.2 Buffer clear
----------------

``pix_rst_n`` and ``lnk_rst_n`` held low together, with both clocks running,
empty the line buffer and reset the registers that no single reset touches
(slvsec_tx Transmitter Specification, section 6.4). Seen at the ports, the clear
behaves as follows:

* an overlap of both resets shorter than 100 ns never clears,
* an overlap of 600 ns or more always clears, from any power-up state,
* an overlap in between may clear or not, but clears both line pointers or
  neither, so the buffer is either emptied or kept whole,
* the write side clears only while ``pix_rst_n`` is still held, so a write side
  released before the clear request reaches it is never held or cut, and the
  lines in the buffer are then kept and sent,
* while both resets stay low the clear repeats about every 0.3 us (0.27 us at
  2.8 Gb/s), and a clear
  of an empty buffer changes nothing at the lanes, since ``lane_invert`` keeps
  its value through the clear (section 6.3),
* ``lnk_clk`` must run for a clear to start, and a clear that has started
  waits for ``pix_clk`` (section 8).

A clear sets ``lnk_stop_ack`` to 0, and the ring pushes every ``CONFIG`` field
again once the clear has ended. The ``lnk_clk`` side marks each clear with a
pulse of ``clear_epoch`` and with a level ``clear_hold`` that it holds until
the ring has taken it. A clear that comes before the ring has taken the last
level is kept and raises the level again afterwards. The ring therefore
pushes every field after the last clear of any run of clears, at any
``ring_clk`` period and with ``ring_clk`` stopped across one or more clears,
once ``ring_clk`` runs again.

At power-up the retained registers are unknown, and no reset or clear sets
``lane_invert`` in the ``lnk_clk`` domain. The ring pushes every ``CONFIG``
field once it leaves reset, and again after each clear that ends while it
runs, so the three resets may be released in any order. Each lane's polarity
equals ``CONFIG``'s ``lane_invert`` from the bound below on, counted from the
last release of a reset that touches it:

* after a ``ring_rst_n`` release, within 11 ``ring_clk`` periods and then 8
  ``lnk_clk`` edges with both clocks running (about 0.5 us), which takes in
  the flush handshake of section 8, or, if a packet is in flight, from the
  fifth lane word after its last end code,
* after a ``ring_rst_n`` release with ``lnk_clk`` stopped, within the steps
  given below, which wait for the ``lnk_clk`` restart,
* after a buffer clear, within the same bound counted from the clear's end,
* a ``pix_rst_n`` or ``lnk_rst_n`` alone changes no polarity.

With ``lnk_clk`` stopped at the ring's release, the flush handshake waits for
the restart, and the bound follows the handshake step by step. Each step is
counted once the one before it has ended, and a stopped clock holds its
count, so from step 2 on the steps count from the restart when it comes after
``ring_clk`` edge 4. A crossing takes the two edges of its synchronizer and
one edge more for a signal that changes at an edge. The steps are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Step
     - Edges
     - Covers
   * - 1
     - 4 ``ring_clk``
     - The ring's reset synchronizer (2 edges), ``flush`` raised on the next
       edge, and one edge for a release at an edge
   * - 2
     - 3 ``lnk_clk``
     - ``flush`` through the destination's synchronizer, answer high
   * - 3
     - 4 ``ring_clk``
     - The answer through the ring's synchronizer, ``flush`` dropped on the
       next edge
   * - 4
     - 3 ``lnk_clk``
     - ``flush`` low through the destination's synchronizer, answer low
   * - 5
     - 5 ``ring_clk``
     - The answer low through the ring's synchronizer, the push register
       loaded on the next edge and the request raised on the launch edge
   * - 6
     - 7 ``lnk_clk``
     - The push to the lanes, as for a write that finds the push free
       (section 6.3)

Steps 2 to 6 take 9 ``ring_clk`` and 13 ``lnk_clk`` periods, at most 473 ns
after the restart at 2.3 Gb/s and 453 ns at 2.8 Gb/s. A ``CONFIG`` write that
lands during the flush is carried by the same push and shows no earlier. With
``lnk_clk`` restarted at least 6 ``ring_clk`` edges after the release, the
testbench runs ``+test=ring_reset_push`` and ``+test=ring_release_write``
measured at most 335.0 ns from the restart to the lanes' change at 2.3 Gb/s
and 324.9 ns at 2.8 Gb/s (run 029). With the restart between edges 2 and 4,
where the steps count from edge 4, they measured 361.1 ns and 353.4 ns from
the restart. The smallest part of the bound left at a change was 100.9 ns
and 130.0 ns, taken at the nominal periods. A ``lnk_clk`` that stops during a flush, which takes a second
ring reset within the flush, adds at most one crossing of each clock
(3 ``lnk_clk`` and 4 ``ring_clk`` edges) ahead of step 2. That case is
derived only and was not run.

A packet that starts inside the bound is sent whole in the polarity that its
lanes had at its start (the held-back case of section 6.3). While
``ring_rst_n`` is low no push runs, so the link keeps the polarity of the
last push, and after power-up the lanes' polarity is undefined until the
ring has left reset and its first push has landed. Lines sent before then
have no defined polarity.

7.3 First access after a reset
------------------------------

The first access that each domain takes after its reset rises is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First access
   * - ``pix_rst_n``
     - A ``pix_sof`` line whose first beat is sampled on edge 3 or later is
       accepted if a bank is free. A line whose first beat is sampled on edge 1
       or 2 is refused and not counted, and its beats are ignored and are not
       marker errors. The wait for a frame start then goes on, so the later
       lines of that frame are refused and counted, and writing resumes at the
       next frame. Lines without ``pix_sof`` are refused and counted until the
       first ``pix_sof`` line that is seen (section 3.2). Beats before the
       first ``pix_sol`` are ignored and are not marker errors, but a
       ``pix_sof`` flag on one of them sampled on edge 3 or later is.
   * - ``lnk_rst_n``
     - The read side starts a waiting line on edge 3, so its start code comes
       on edge 6. Until then every lane sends the idle pair.
   * - ``ring_rst_n``
     - A frame is decoded and forwarded when its b0 comes at edge 3 or later
       after a cycle with ``ring_in_valid`` low. A frame whose b0 comes at edge
       1 or 2 is dropped whole, with its later bytes. During the reset
       ``ring_out_valid`` is low and frames passing through are lost.
   * - Both, with a buffer clear
     - The write side takes lines as after ``pix_rst_n`` alone. When a clear
       runs at the very end of the reset, a ``pix_sof`` line in the first
       90 ns after ``pix_rst_n`` rises can still be refused for want of a free
       bank, because the write side compares its cleared pointer with the old
       read pointer until the cleared one has crossed. A frame whose first
       ``pix_sof`` line comes before the ring's push after the clear has
       landed is sent without ``mirror`` and ``test_pattern`` (section 8).
       The read side starts no packet while the clear's request is out, and
       on to the end of the handshake only when the write side took the
       clear. With ``pix_clk`` running through the handshake, a line kept in
       the buffer starts within 150 ns after ``lnk_rst_n`` rises at 2.3 Gb/s
       and 140 ns at 2.8 Gb/s, after every overlap that keeps the lines. An
       overlap shorter than 100 ns acts as two single resets. When
       ``pix_clk`` stops just after its release while the request is on its
       way, the line waits for ``pix_clk`` and
       starts within 100 ns at 2.3 Gb/s and 90 ns at 2.8 Gb/s of the first
       ``pix_clk`` edge after the restart, where that comes later. The line
       is sent once and whole, or cleared with the buffer when the write
       side was still in reset as the request reached it.

8 Meeting requests
==================

Where two requests can meet on one register or resource, the outcome is given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``CONFIG`` write while a push to a domain is in progress
     - The write marks another push, which starts when the current one ends
       and carries the latest ``CONFIG``. Several writes during one push give
       one more push. The destination sees only values that were written, in
       the order written, ending with the last.
   * - Push ending on the edge that loads a working copy
     - The working copy takes the old shadow, and the new value applies from
       the next frame.
   * - ``CONFIG`` write during a frame
     - The frame in progress keeps its setting in both domains. The new value
       applies from the next frame that starts after the push, except
       ``lane_invert``, which applies in the first gap between packets after
       the push (section 6.3).
   * - ``lane_invert`` write during a packet
     - The packet keeps its polarity on every lane to its last end code. The
       idle pairs after it take the new polarity from the fifth lane word
       after the last end code at the earliest, so the first four lane words
       after the packet show the old polarity.
   * - ``lane_invert`` write during a packet that the next packet follows at
       once
     - The next packet, whose line was waiting, starts before the value
       shows and is sent whole in the old polarity. The value shows from the
       fifth lane word after that packet's last end code.
   * - ``CONFIG`` write with ``pix_clk`` (or ``lnk_clk``) stopped
     - The push to that domain waits and completes within 6 edges after the
       clock restarts. The other domain's push is not delayed. A ``pix_sof``
       line in those 6 edges can still use the old value. A stopped link has
       drained its lanes to idle pairs, so ``lane_invert`` shows within 8
       ``lnk_clk`` edges after the restart, unless a packet starts first, which
       is then sent whole in the old polarity.
   * - ``CONFIG`` write while the ring is in reset
     - Not seen, and the frame is not forwarded.
   * - ``ring_rst_n`` during a push
     - The request is dropped, and ``CONFIG`` returns to its reset value. No
       ring reset reaches the destination. The push register takes
       ``CONFIG`` one ``ring_clk`` edge before the request rises, so a
       capture that the reset cuts is never requested, and a destination
       that took the cut request loads only the push register's unchanged
       value, which ``CONFIG`` held before the reset. After the release the
       ring runs a flush handshake with each destination, which holds the
       destination's acknowledge low and its load off, and then pushes the
       reset value to both domains. Every shadow therefore holds a value that
       ``CONFIG`` held before or after the reset, never a mix. With both
       destination clocks running, both shadows hold ``CONFIG``'s reset
       value within 10 ``ring_clk`` edges and then 3 edges of the
       destination clock after ``ring_rst_n`` rises, about 430 ns for
       ``pix_clk`` and 426 ns for ``lnk_clk`` at the nominal clocks. The ring
       unit testbench measured 424.1 ns (run 029) and checks 11 ``ring_clk``
       and 4 ``pix_clk`` periods (480 ns). A destination whose clock is
       stopped completes the flush and the push after its restart, and
       ``lane_invert`` then shows within the steps of section 7.2, at most
       473 ns after the ``lnk_clk`` restart at 2.3 Gb/s and 453 ns at
       2.8 Gb/s. In release
       2.3 the reset cleared the destination's handshake asynchronously, and
       a reset in a push's load cycle could leave a mixed shadow (design
       review X1).
   * - ``ring_rst_n`` and ``lane_invert``
     - ``CONFIG`` returns to 0. While the ring is in reset the ``lnk_clk``
       domain's shadow and the lanes' copies keep their value. The push on
       the first edge after the release turns every inverted lane plain
       within the bound of section 7.2.
   * - All three resets, in any order of release or together
     - ``CONFIG`` reads its reset value, and every lane is plain from the
       bound of section 7.2 after the last release on. The push after the
       ring's release sets the shadows whatever the clear and the other
       releases do.
   * - ``pix_rst_n`` or ``lnk_rst_n`` during a push
     - The push completes, because the shadow and its receive flops are
       retained. The working copies are kept.
   * - ``lnk_rst_n`` and ``lane_invert``
     - ``lnk_rst_n`` alone touches neither the shadow nor the working copies,
       and the reset idle pairs are sent in the polarity of the copies. The
       link is idle in reset, so a push that ends during the reset changes
       the polarity of the reset idle pairs as on any idle link (section
       6.3). This holds also when the reset cut a packet and its line is
       waiting, and the line is then sent again in the new polarity. An
       aborted packet's idle pairs keep its polarity until the lanes are
       quiet and the load term has followed.
   * - ``pix_rst_n`` around the commit edge
     - The line is either committed whole, with the pointer advanced, or
       refused. A damaged line is never committed.
   * - ``lnk_rst_n`` around the end code
     - Either the PHY takes the last end code and the read pointer advances on
       that edge, or neither happens and the line is sent again. The lane
       word of the cycle in which ``lnk_rst_n`` falls is undefined, and when
       that cycle carries the last end code the PHY can see a torn word
       while the read pointer takes either decision (section 4.3). The
       frame's later lines keep the frame's setting in either case.
   * - ``CONFIG`` push ending in a ``lnk_rst_n`` with a frame's first line
       waiting
     - The frame takes the new ``raw10`` and ``lane_enable``, since its first
       start comes after the release. Where ``lnk_rst_n`` falls inside the
       setup window of the edge at which the line starts, the frame takes
       either the shadow of that edge or the new value.
   * - Pointer value in a synchronizer when either domain is reset
     - The pointers and their synchronizers are retained, so the transfer
       completes unchanged.
   * - Source domain reset during a snapshot
     - One snapshot can mix old and cleared bits, when the reset meets the
       capture, and every later one is exact. This holds for a reset of any
       length from the minimum of section 7.1 on, at any phase of the
       snapshot and with ``ring_clk`` at any period or stopped across the
       reset. In release 2.3 and earlier it held only for a reset over at
       least three ``ring_clk`` edges (design review N2).
   * - ``ring_rst_n`` during a snapshot
     - The ring's status copies read 0 until the first snapshot after the
       ring runs, within 12 ``ring_clk`` cycles once the source runs,
       whatever the source clock did through the reset.
   * - ``pix_rst_n`` rising before the clear request reaches the write side
     - The write side declines the clear and acknowledges with
       ``clear_taken`` low. Neither pointer is cleared, and the lines in the
       buffer are sent from the ``lnk_clk`` edge after the acknowledge is
       seen, before the handshake has ended (section 7.3). Release 2.3 held
       them until the end.
   * - Either reset ending during a clear handshake
     - The handshake, once started, completes. Both pointers are cleared or
       neither.
   * - Both resets held for a long time
     - A new clear runs about every 0.3 us (0.27 us at 2.8 Gb/s). Each clears an empty buffer and
       makes the ring push ``CONFIG`` again. The push rewrites the
       ``lane_invert`` value that the ``lnk_clk`` domain already holds, so
       the reset idle pairs keep their polarity and a receiver sees no
       disparity error.
   * - Combined reset with ``pix_clk`` stopped
     - The ``lnk_clk`` side starts the clear and waits, sending nothing, until
       ``pix_clk`` runs. The write side then clears if ``pix_rst_n`` is still
       low, and the handshake completes. A ``pix_clk`` that stops just after
       ``pix_rst_n`` rises holds a request on its way in the same manner, and
       a waiting line then starts within the bound of section 7.3 after the
       restart.
   * - Combined reset with ``lnk_clk`` stopped
     - No clear. Each domain takes a single reset.
   * - Buffer clear and ``lane_invert``
     - Kept. The shadow's ``lane_invert`` bits and the lanes' copies hold
       their value through the clear, so an inverted lane stays inverted.
   * - Buffer clear, then the ring
     - The ring pushes every ``CONFIG`` field again with its own ``CONFIG``
       value, and ``raw10`` and ``lane_enable`` take it again after the
       clear loaded their reset values. ``lane_invert`` takes the same value
       that it held unless the ring was reset since the last write (see
       ``ring_rst_n`` above). A clear that ends while the ring is in reset is
       followed by no push of its own. The push on the ring's release then
       sets every field.
   * - First frame after a combined reset that clears the buffer
     - The clear sets ``mirror`` and ``test_pattern`` to 0 in the ``pix_clk``
       shadow and working copy, and the ring's push after the clear sets
       them again. A frame whose first ``pix_sof`` line comes soon after
       ``pix_rst_n`` rises, before that push has landed, is sent whole with
       both at 0 while ``CONFIG`` holds them set. A frame never mixes the two
       and never takes another value. Every frame whose first ``pix_sof``
       line comes more than 300 ns after ``pix_rst_n`` rises follows
       ``CONFIG`` in every field. The pixel shadow was back at ``CONFIG`` by
       299.9 ns at 2.3 Gb/s and 287.9 ns at 2.8 Gb/s (run 029), since every
       push after a clear raises its request one ``ring_clk`` edge after it
       takes ``CONFIG`` (section 6.3). Release 2.3 stated 250 ns, with the
       shadow back by 210 and 250 ns (run 028). ``raw10``, ``lane_enable`` and ``lane_invert`` hold
       ``CONFIG``'s values before the frame's first packet can start, since
       its first line takes 5.12 us to write (design review Y2).
   * - Push in progress across a buffer clear
     - The shadow's ``lane_invert`` bits take the pushed value when the
       synchronized request loads, also while the clear is high. The other
       shadow bits are cleared and take the value again with the ring's push
       after the clear. The clear leaves the handshake as it is, so the push
       ends once, on its own acknowledge. The lanes' copies load from the
       shadow on the load term as on any idle link. In releases 2.2 and
       earlier the clear dropped the acknowledge and a request still high was
       taken again, which could leave every later push ending on the
       previous push's acknowledge (the clear slip, design review N1).
   * - ``lane_invert`` at power-up
     - The push on the ring's release sets every lane's copy to ``CONFIG``'s
       reset value, so every lane is plain within the bound of section 7.2
       after the last release, in any order of release. Before the ring's
       first push the polarity is undefined.
   * - ``lane_invert`` set on a disabled lane
     - The lane sends inverted idle pairs.
   * - ``lnk_rst_n`` with ``lnk_stop_req`` high and ``lnk_stop_ack`` low
     - The packet in flight is aborted and sent again. The acknowledge rises
       only after every committed line has been sent.
   * - ``lnk_stop_req`` rising within a few edges of a line's commit
     - The line is sent before the acknowledge rises, since the write
       side's writing level is still seen high until its pointer has crossed
       (section 5).
   * - ``lnk_stop_req`` high while a line is being written
     - The acknowledge waits until no line is being written and every
       committed line is sent, so during a frame it waits for the frame's
       last line. A PHY that raises the request in frame blanking sees no
       such wait.
   * - ``lnk_rst_n`` with ``lnk_stop_ack`` high
     - The acknowledge stays high while ``lnk_stop_req`` is high, and no
       packet starts, also when ``lnk_clk`` is stopped. A request that falls
       in the reset drops it within the bound of section 5.
   * - Buffer clear with ``lnk_stop_req`` high
     - The clear sets ``lnk_stop_ack`` to 0. It rises again once the
       ``lnk_clk`` domain runs, since the buffer is then empty.
   * - ``lnk_stop_req`` rising on the edge at which a packet starts
     - The packet is sent in full before the acknowledge rises.
   * - Status read while a counter changes
     - The read returns the last snapshot, whose fields are consistent.
