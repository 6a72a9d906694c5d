===========================
slvsec_tx Integration Notes
===========================

1 Block
=======

slvsec_tx is placed on the readout die as one hard block, with its pixel bus to
the west, facing the column sequencer, and its lanes to the east, facing the
PHY. It has one supply domain at 1.2 V. The outline was fixed at RTL freeze in
run 007 and is derived in the Transmitter Specification, section 7.1. The
figures that the die needs are given in the following table, with the origin at
the block's south-west corner.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Die                         1,320.00 x 2,101.68 um
Core                        (10.08, 11.34) to (1,309.92, 2,090.34) um
Keep-out                    (1,099.68, 1,878.66) to (1,320.00, 2,101.68) um
Signal routing              Metal2 to Metal5
Supply pins                 TopMetal1 straps
TopMetal2                   not used by the block
SRAMs                       six ``RM_IHPSG13_2P_512x32_c2_bm_bist``
Standard cells              26,847 placed in 2.5 (run 030), 27,009 in 2.4
                            (run 029) and 26,433 in 2.2 and 2.3 (runs 027
                            and 028), spares included,
                            against 29,869 in 2.0 and 2.1
                            (run 024), 29,757 in 1.2 and 1.3 (runs 021 and
                            022), 28,616 in 1.0 (run 015) and 28,989 in 1.1
                            (run 018), without fill
==========================  ====================================================

Release 2.5 has release 2.4's ports, registers and port budgets, with three
faults fixed in the RTL, and is built again from RTL on the outline, pins and
keep-out of release 2.4. A line that ``lnk_rst_n`` sends again keeps the
``raw10`` and ``lane_enable`` of its frame's first start, the first status
read after ``ring_rst_n`` returns 0 or a fresh snapshot, and seven lanes take
their credit from the reads in flight, which the block's 8 lanes do not
generate. ``ID`` reads 0x5EC00808. One layout is signed off at 2.3 Gb/s and at
2.8 Gb/s (run 030). Its cells, clock trees, reset trees, scan chains and
spares are placed anew, so the die sees a new GDS, abstract, netlist and
timing views (section 11) and needs new scan patterns.

Release 2.4 has release 2.3's ports, registers and port budgets, with five
faults fixed in the RTL, and is built again from RTL on the outline, pins and
keep-out of release 2.3. No ring reset reaches the pixel or link domain, each
status snapshot loop is kept through its domains' own resets, a declined
buffer clear no longer holds the read start, the ring takes the end of every
clear at any ``ring_clk`` period and a one-word lane payload sends its own
tail parity. ``ID`` reads 0x5EC00708. The first frame after a combined reset
that clears the buffer follows ``CONFIG`` from 300 ns after ``pix_rst_n``
rises, where release 2.3 gave 250 ns (section 7.3). One layout is signed off
at 2.3 Gb/s and at 2.8 Gb/s (run 029).

Release 2.3 is the layout of release 2.2 changed in metal and vias only, and
it is signed off at 2.3 Gb/s and at 2.8 Gb/s (run 028). The outline, pins, supply grid,
clock trees, reset trees and scan chains are those of release 2.2. The ring's
reset now also clears each destination's push handshake, and a buffer clear
no longer drops the push's acknowledge, so no reset or clear that meets a
configuration push can leave a stale shadow (section 7.3). ``ID`` reads
0x5EC00608. The change uses two spare cells (section 12.4), and the die sees
a new GDS, netlist and timing views (section 11) and needs new scan patterns
(section 10).

Release 2.2 has release 2.1's function, ports, registers, ``ID`` and port
budgets, with clock gates on the lanes' code stage registers (section 5). It is
built again from RTL on the outline, pins, pin order and keep-out of release
1.0, and one layout is signed off at 2.3 Gb/s and at 2.8 Gb/s. It draws 36.9 mW
at 2.8 Gb/s and 35.2 mW at 2.3 Gb/s on the workload, 13% less than release 2.1
(section 3.1). Every register is on a scan chain (section 10), and the spares
are placed anew and tied within their own clusters (section 12). The die sees a
new GDS, abstract, netlist and timing views (section 11) and needs new scan
patterns. ``ID`` reads 0x5EC00508 as in release 2.1.

Release 2.1 is the layout of release 2.0 changed in metal and vias only, and
it is signed off at 2.3 Gb/s and at 2.8 Gb/s. The outline, pins, supply grid,
clock trees, reset trees and scan chains are those of release 2.0. The clock
stop acknowledge now waits while a line is being written, so a line committed
before it is never held over a stop (section 8). The ring pushes every
``CONFIG`` field on its first edge after its own reset, so the resets may be
released in any order and the power-up order of release 1.3 is withdrawn
(section 7.2). ``ID`` reads version 0x05. The change uses ten spare cells
(section 12.5), and the die sees a new GDS, netlist and timing views
(section 11).

Derivative 1K, release 1K-1.0, has release 2.1's function and ports with the
line buffer in three 1024x32 SRAMs, on a smaller outline with its own
keep-out and pin places, at 2.3 Gb/s only. What the die needs from it is
given in section 13.

The masks of release 2.3 against those of release 2.2, and of release 2.1
against those of release 2.0, are given in the following table (Transmitter
Specification, sections 16.3 and 11.4). Release 2.2 changes every mask layer,
since its cells are placed and routed anew.

=========================================  ======================================  ======================================
Layers                                     Release 2.3                             Release 2.1
=========================================  ======================================  ======================================
Metal1                                     changed, pin landings only              changed
Via1 to Via3, Metal2 to Metal4             changed                                 changed
Via4, Metal5                               changed, at five places over the ring   changed
TopVia1, TopMetal1, TopVia2, TopMetal2     unchanged                               unchanged
Activ, GatPoly, Cont and every base layer  unchanged, every cell in its 2.2 place  unchanged, every cell in its 2.0 place
=========================================  ======================================  ======================================

Release 2.0 was built again from RTL on the outline, pins, pin order and
keep-out of release 1.3, for a second speed grade, and one layout was signed
off at both grades (section 5). Its function was that of release 1.3, ``ID``
included.

Release 1.3 was a metal change on the layout of release 1.2. The change made
the ``lnk_clk`` units take their reset straight from the domain's
synchronizer, so the domain runs one edge earlier (section 7.1), and keeps
``lane_invert`` through a buffer clear. It also brought a power-up order of
the resets, which release 2.1 withdraws. The ``ID`` register reads version
0x08 in 2.5, 0x07 in 2.4, 0x06 in 2.3, 0x05 in 2.2 and 2.1, 0x04 in 2.0 and 1.3, 0x03 in 1.2, 0x02 in
1.1 and 0x01 in 1.0, and software reads the version to know which release it
drives. Releases 2.1 and 2.2 behave alike at every port, so software needs no
way to tell them apart. Release 2.3 differs from them only where a ring reset
or a buffer clear meets a configuration push, and it needs no software rule
of its own (section 7.3). The metal change of release 1.3 and its spare cells
are given in section 12.6.

The field ``lane_invert`` (``CONFIG`` bits [23:16]) inverts all 20 bits of a
lane's word for a package that swaps that lane's P and N wires. Release 1.1
added it to the 1.0 layout as an ECO, and release 1.2 rebuilt the block from
RTL with it. The field and when it takes effect are given in the Interface
Specification, sections 4.1, 6.2 and 6.3.

Release 1.2 keeps the outline, the keep-out and every pin's place, layer and
order of release 1.0, which the project checks against a table made from the
1.0 layout, and its supply grid is drawn by the same steps as in 1.0. Its
cells are placed anew, with spare cells for metal-only changes (section 12).

2 Pins
======

Every signal pin lies on the edge of its interface. The west and east pins are
on Metal3 and the south pins on Metal2. The floorplan places them in the
following order:

* West edge. The pixel bus runs in bit order from south to north over the
  height of the SRAM column, about 18.0 um apart, from ``pix_data[0]`` at
  y = 151.2 um to ``pix_data[95]`` at y = 1,950.5 um. ``pix_clk`` lies in the
  middle, at y = 1,050.8 um between ``pix_data[47]`` and ``pix_data[48]``, with
  ``pix_valid`` and ``pix_sol`` below it and ``pix_sof`` and ``pix_eof`` above
  it.
* East edge. ``lane_word[0]`` to ``lane_word[159]`` run in bit order from south
  to north, about 10.7 um apart, from y = 151.2 um (lane 0) up to
  y = 1,858.5 um, 20 um below the keep-out. ``lnk_clk`` lies between the two
  halves of the lanes, between ``lane_word[79]`` and ``lane_word[80]``.
* South edge. The pins are grouped by interface and domain from west to east,
  8 um apart within a group and 24 um apart between groups. ``pix_rst_n`` lies
  alone under the west strip, at x = 80.2 um. The other groups start 24 um
  east of the SRAM column, at x = 859.7 um, and end at x = 1,219.7 um. They
  are the link stop and reset (``lnk_rst_n``, ``lnk_stop_req``,
  ``lnk_stop_ack``), the ring (``ring_clk``, ``ring_rst_n``,
  ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``)
  and the scan ports (``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
  ``scan_out``), in that order and with every bus in bit order from bit 0.

The position of every signal pin is given in the following table, which is
generated from the final layout of the hand-off (section 11).

.. include:: pin_order.rst

3 Supplies
==========

3.1 Supply pins
---------------

The supply pins are the TopMetal1 straps of the block's grid. They run
vertically over the full height of the core, 2.2 um wide, with a ``VDD`` and a
``VSS`` strap every 75.6 um and the two nets 37.8 um apart. The five straps in
the keep-out's column stop at y = 1,877.0 um, just below it. The SRAM supply
pins ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD``, and ``VSS!`` to ``VSS``,
inside the block. The straps as built in release 1.0 (run 015) are given in
the table below.

======  ======  =====================  ==========  ========================================
Net     Straps  First strap (centre)   Pitch       Straps ending at y = 1,877.0 um
======  ======  =====================  ==========  ========================================
VSS     17      x = 28.98 um           75.6 um     x = 1,162.98 and 1,238.58 um
VDD     17      x = 66.78 um           75.6 um     x = 1,125.18, 1,200.78 and 1,276.38 um
======  ======  =====================  ==========  ========================================

The die must feed every strap at both of its ends at least, and that includes
the north ends of the five short straps, below the keep-out. It normally joins
its TopMetal2 grid to the straps along their length with TopVia2.

The block of release 2.5 draws 37.25 mW at 2.8 Gb/s and 35.45 mW at 2.3 Gb/s
in the workload at the typical corner by sign-off's figure (run 030), against
37.41 and 35.58 mW in release 2.4 (run 029), 36.92 and 35.19 mW in releases
2.3 and 2.2 (runs 028 and 027), 42.5 and
40.7 mW in release 2.1 (run 025) and 39.7 mW in release 1.0 (run 015). Sign-off's SRAM power is an estimate of
the SRAM model, because the power engines take the SRAMs' enables as
independent. At the Liberty's energy per access, 42.32 pJ a write and
36.01 pJ a read, the workload's accesses take 19.23 mW at 2.8 Gb/s and
19.03 mW at 2.3 Gb/s, where the engines give 6.56 and 6.98 mW (power budget
of run 027). The die should budget the block's supply with the sum given in
the following table, at 1.2 V.

==========  ===================  =============================  ===========  ===============
Grade       Sign-off (run 030)   SRAM accesses above sign-off   Budget       Supply current
==========  ===================  =============================  ===========  ===============
2.8 Gb/s    37.25 mW             12.66 mW                       49.91 mW     41.6 mA
2.3 Gb/s    35.45 mW             12.05 mW                       47.50 mW     39.6 mA
==========  ===================  =============================  ===========  ===============

The SRAM column is an estimate from the access counts of the workload, which
writes and reads each of its lines once, and is kept from the power budget
of run 027. Sign-off reads the SRAMs of release 2.5 at 7.31 and 7.71 mW
(run 030), as in releases 2.1 to 2.4, and its figure alone gives 31.0 mA and
29.5 mA.

3.2 Drop budget
---------------

The specification allows a static drop of 3% of the supply on each rail,
36 mV at 1.2 V. The die and the block share this budget, because the drop of
the die's grid up to the straps adds to the block's own drop from the straps
inward. The die's grid may therefore drop 36 mV less the block's figure for the
feed that the die provides.

The block's own drop in releases 2.2 and 1.0 is given in the following table
for two feeds. Each figure is the static drop at the typical corner with the
workload activity at 2.8 Gb/s for release 2.2, from ideal supplies at the fed
parts of the straps.

=========================================  ====================  ====================  ==============
Feed of the TopMetal1 straps               ``VDD``               ``VSS``               Run
=========================================  ====================  ====================  ==============
every strap along its whole length, 2.2    1.22 mV (0.102%)      1.06 mV (0.088%)      run 027
every strap at both ends only, 2.2         8.18 mV (0.682%)      9.63 mV (0.803%)      run 027
every strap along its whole length, 1.0    1.13 mV (0.094%)      0.85 mV (0.071%)      run 015
every strap at both ends only, 1.0         8.06 mV (0.672%)      8.84 mV (0.737%)      run 015
=========================================  ====================  ====================  ==============

The drop with a feed at both ends only is estimated at 18.1 mV on the worst
path, at 80 mW, in the Transmitter Specification, section 8. The supply
budget of section 3.1, about 50 mW, stays within that estimate. Release 2.3
kept the grid and the cells of release 2.2, and sign-off read 1.218 mV
(0.1015%) on ``VDD`` along the straps at 2.8 Gb/s (run 028). On release
2.5's layout, whose grid is drawn by the same steps, sign-off reads
1.52 mV (0.127%) on ``VDD`` and 0.081% on ``VSS`` along the straps at
2.8 Gb/s and 0.126% and 0.072% at 2.3 Gb/s, and the straps fed at their
ends drop 8.19 mV (0.682%) on ``VDD`` and 8.90 mV (0.742%) on ``VSS`` at
2.8 Gb/s (run 030).

4 Keep-out and TopMetal2
========================

4.1 Keep-out
------------

The north-east corner of the block is a keep-out, a square of a sixth of the
die's width on a side, 220.3 um by 223.0 um after snapping to whole sites and
rows. It is reserved for the die's process monitor and temperature diode,
which must sit next to the PHY to track it. The block places no cell, wire, via
or grid shape in it on any layer up to TopMetal1, and the die may use it on
every layer.

The monitor's wiring can leave the keep-out to the north or the east on any
layer, or run over the block on TopMetal2. Nothing of the die may cross the
block outside the keep-out on Metal1 to TopMetal1.

4.2 TopMetal2
-------------

The block draws nothing on TopMetal2. The project's own check looks for it on
every final GDS and confirmed it on that of release 1.0 (run 015). TopMetal2
belongs to the die, which may route over the whole block on it, power straps
and rings included. Where one TopMetal2
line is wider than 5 um and runs beside another for over 50 um, the two must
be at least 5 um apart (the kit's rule TM2.bR). The block's DRC does not see
the die's TopMetal2, so the rule must be checked at die level.

5 Clocks
========

The four clocks are mutually asynchronous. The block bounds every crossing
between them itself, so the die need not keep any phase relation between
them. The clocks are listed in the table below, with ``lnk_clk`` at each
speed grade. Setup uncertainty is 3% of each period, 0.215 ns at 2.8 Gb/s and
0.261 ns at 2.3 Gb/s for ``lnk_clk``.

============  =========  ===========  ==================  ======  ==========================================
Clock         Frequency  Period (ns)  Source              Edge    Stopping
============  =========  ===========  ==================  ======  ==========================================
``lnk_clk``   140 MHz    7.1428       PHY PLL, 2.8 Gb/s   east    only through the stop handshake of
                                                                  section 8
``lnk_clk``   115 MHz    8.6957       PHY PLL, 2.3 Gb/s   east    as above
``pix_clk``   100 MHz    10.000       column sequencer    west    between frames, at least 4 rising edges
                                                                  after the beat with ``pix_eof``
``ring_clk``  25 MHz     40.000       sensor controller   south   runs freely
``scan_clk``  25 MHz     40.000       tester              south   used in shift only, may be held low in
                                                                  ``func``
============  =========  ===========  ==================  ======  ==========================================

A stopped clock holds the state of its domain. A ``CONFIG`` write over the ring
while ``pix_clk`` or ``lnk_clk`` is stopped reaches that domain within 6 edges
after its clock restarts (Interface Specification, section 8).

The ring takes the end of each buffer clear from a level that the link side
holds until the ring has taken it, so no ``ring_clk`` period is bounded by the
buffer clear, and ``ring_clk`` may stop across clears (Interface
Specification, section 7.2).

A ``pix_clk`` that stops just after a combined reset is released can hold a
buffer clear's request on its way. A line kept in the buffer then waits for
the restart and starts within 100 ns at 2.3 Gb/s and 90 ns at 2.8 Gb/s of the
first ``pix_clk`` edge after it (section 7.3).

While it runs, ``pix_clk`` must keep a period of at most about 10.4 ns at
2.8 Gb/s and 13.5 ns at 2.3 Gb/s, against its 10 ns. The clock stop
acknowledge of release 2.1 counts on the write pointer moving one ``pix_clk``
period after the writing level falls (Transmitter Specification, section
6.5). On release 2.5's layout the ordering holds with 2.892 ns of margin at
2.8 Gb/s and 5.997 ns at 2.3 Gb/s at the slow corner on sign-off's
extraction, with ``pix_clk`` at 10 ns (run 030).

Release 2.2 gates the clock of the lanes' code stage registers inside the
block. Each lane holds eight clock gates (``sg13g2_slgcp_1``) on its two
parity registers, its two Reed-Solomon remainders and the four pairs of its
FIFO store, 64 in all, beside the write unit's gate and the ring's four
(Transmitter Specification, section 15.2). A gate passes an edge only when its
registers load, so in the workload at 2.3 Gb/s the parity registers see 11.6%
of the ``lnk_clk`` edges, the FIFO pairs 13.2% and the remainders 52.8%
(run 027). The gates need nothing from the die. They are open in ``shift``,
with ``scan_en`` as their test enable, and no gate needs a clock edge of its
own after a clock stop, a restart or a reset release, so the stop handshake,
the reset lengths and the restart bounds of sections 7 and 8 are those of
release 2.1. Each clock pin of the block is still one input pin. The insertion
delay and skew of each tree in ``func``, on sign-off's extraction of release
2.5, are given in the following table (run 030). Release 2.4's trees had
skews of 0.595, 0.371 and 0.048 ns at the slow corner (run 029), and release
2.2's, which release 2.3 kept, 0.574, 0.384 and 0.037 ns (run 027).

============  ====================  ===============  ====================  ===============
Clock         Insertion, slow       Skew, slow       Insertion, fast       Skew, fast
============  ====================  ===============  ====================  ===============
``lnk_clk``   1.375 to 1.967 ns     0.592 ns         0.616 to 0.878 ns     0.262 ns
``pix_clk``   1.588 to 1.959 ns     0.371 ns         0.701 to 0.867 ns     0.166 ns
``ring_clk``  1.154 to 1.197 ns     0.043 ns         0.484 to 0.511 ns     0.027 ns
============  ====================  ===============  ====================  ===============

The earliest ``lnk_clk`` sink is an SRAM read clock, which the tree leads on
purpose, and the earliest ``pix_clk`` sink an SRAM write clock (Transmitter
Specification, section 9). In ``shift``, where every tree runs from
``scan_clk`` through its root multiplexer, the latest sink is reached at
2.103 ns at the slow corner, on the ``lnk_clk`` tree (run 030).

6 Port budgets
==============

Every budget is counted from the clock edge at the block's own clock pin, so
the die's wiring between the block and a partner counts in the partner's share
(Interface Specification, section 1). The inputs are specified for a driver of
the strength of ``sg13g2_buf_4``. The lane outputs are specified into 20 fF and
every other output into 10 fF.

The budgets of the ``func`` mode, as the constraints apply them, are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 13 32 25

   * - Ports
     - Clock
     - Constraint at the pin
     - Meaning
   * - ``pix_data[95:0]``, ``pix_valid``, ``pix_sol``, ``pix_sof``,
       ``pix_eof``
     - ``pix_clk``
     - input delay 4.5 ns max, 0.3 ns min
     - valid from 0.3 ns to 4.5 ns after the edge
   * - ``lane_word[159:0]``
     - ``lnk_clk``
     - output delay 4.2 ns max, -0.2 ns min
     - 4.2 ns of setup and 0.2 ns of hold at the PHY
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - ``ring_clk``
     - input delay 16.0 ns max, 0.0 ns min
     - arrives at most 16 ns after the edge
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - ``ring_clk``
     - output delay 16.0 ns max, 0.0 ns min
     - 16 ns for the wire and setup at the next node
   * - ``lnk_stop_ack``
     - ``lnk_clk``
     - one ``lnk_clk`` period max from its register, no output delay
     - synchronized by the PHY itself
   * - ``lnk_stop_req``
     - asynchronous
     - one ``lnk_clk`` period max into its synchronizer, no hold check
     - synchronized by two ``lnk_clk`` flops
   * - ``pix_rst_n``, ``lnk_rst_n``, ``ring_rst_n``
     - asynchronous
     - one period of the domain's clock into its reset synchronizer, and
       one ``lnk_clk`` period for ``pix_rst_n`` and ``lnk_rst_n`` into the
       overlap detector
       of the buffer clear, no hold check
     - lengths in section 7
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - asynchronous
     - 16.0 ns max, no hold check
     - at rest in ``func``
   * - ``scan_mode``, ``scan_en``
     - none
     - constant 0
     - static in a mode (section 10)

In ``shift`` every input other than the clocks has an input delay of 16.0 ns
max and 0.0 ns min against ``scan_clk``, and every output an output delay of
16.0 ns max and 0.0 ns min.

The constraints take the 2.8 Gb/s grade unless ``LNK_PERIOD`` and
``LNK_UNCERTAINTY`` give another. Every bound that they write as one
``lnk_clk`` period takes the value of the grade in the following table. Inside
the block these are the read pointer, the clear acknowledge, the writing
level, the bank metadata, ``clear_taken``, the link push request and data and
the link snapshot request. The write pointer is held to 3.5 ns at both
grades.

==========  ========  ===========  =============================================
Grade       Clock     One period   Bounds at the ports
==========  ========  ===========  =============================================
2.8 Gb/s    140 MHz   7.1428 ns    ``lnk_stop_ack`` to its port, ``lnk_stop_req``
                                   and ``lnk_rst_n`` into their synchronizers,
                                   both raw resets into the overlap detector
2.3 Gb/s    115 MHz   8.6957 ns    as above
==========  ========  ===========  =============================================

The worst slacks of release 2.2 at the ports, at sign-off's own extraction
with 5% OCV (run 027), are given in the following table. Setup is taken at the
slow corner and hold at the fast corner, and hold does not depend on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.8 Gb/s
     - 2.3 Gb/s
     - Run
   * - Lane words, setup
     - 0.314 ns
     - 1.821 ns
     - run 027
   * - Lane words, hold
     - 0.565 ns
     - 0.565 ns
     - run 027
   * - ``lnk_clk`` recovery, slow corner
     - 2.354 ns
     - 3.861 ns
     - run 027
   * - ``lnk_clk`` removal, fast corner
     - 0.406 ns
     - 0.406 ns
     - run 027
   * - ``pix_clk`` recovery and removal
     - 7.850 ns, 0.478 ns
     - 7.850 ns, 0.478 ns
     - run 027
   * - ``ring_clk`` recovery and removal
     - 37.245 ns, 0.444 ns
     - 37.245 ns, 0.444 ns
     - run 027
   * - Pixel bus, setup and hold
     - 2.718 ns, 0.753 ns
     - 2.718 ns, 0.753 ns
     - run 027
   * - Ring inputs, setup and hold
     - 20.112 ns, 0.766 ns
     - 20.112 ns, 0.766 ns
     - run 027
   * - Ring outputs, setup and hold
     - 21.113 ns, 0.569 ns
     - 21.113 ns, 0.569 ns
     - run 027
   * - ``lnk_stop_ack``, setup
     - 4.147 ns
     - 5.699 ns
     - run 027

Only the lane words' setup, the acknowledge's bound and the ``lnk_clk``
recovery change with the grade. The ``lnk_clk`` recovery at 2.8 Gb/s, 2.354 ns,
keeps the 2.0 ns that the specification asks for. The figures of release 2.1
(run 025) are given in the Integration Notes of release 2.1 (commit 08dc3b1),
section 6, those of release 2.0 (run 024) in the Integration Notes of release
2.0 (commit 68f7bf7), section 6, and those of release 1.0 (run 015) in the
Integration Notes of release 1.0 (commit a9383dd), section 6.

7 Resets
========

7.1 Minimum lengths
-------------------

The three resets are asynchronous and active low. Each can be applied alone at
any time, and must be held for the minimum length in the following table with
its domain's clock running (Transmitter Specification, section 6.3).

=================================  ======================================  ========  ===========================
Reset                              Minimum length                          Time      Clocks running
=================================  ======================================  ========  ===========================
``pix_rst_n``                      8 ``pix_clk`` edges                     80 ns     ``pix_clk``
``lnk_rst_n``                      8 ``lnk_clk`` edges                     70 ns     ``lnk_clk``, 57 ns at 2.8 Gb/s
``ring_rst_n``                     8 ``ring_clk`` edges                    320 ns    ``ring_clk``
``pix_rst_n`` and ``lnk_rst_n``    both low together, for a buffer clear   600 ns    ``pix_clk`` and ``lnk_clk``
=================================  ======================================  ========  ===========================

Every domain runs from the third edge of its clock after its reset rises, and
from the fourth when the reset rises inside the setup window of the first
edge. In release 1.2 the ``lnk_clk`` domain ran from the fourth edge, and from
the fifth after such a late release. The first access that each domain takes
after its reset is given in the Interface Specification, section 7.3.

7.2 Power-up
------------

At power-up the line pointers and the other registers outside every functional
reset are unknown, and so is ``lane_invert`` in the ``lnk_clk`` domain, which
no reset and no buffer clear initializes. The ring pushes every ``CONFIG``
field on its first edge after its own reset, so from release 2.1 on the three
resets may be released in any order. What the die must still do at power-up
is given in the following table.

=================================  ===============================================  ==========================
Reset                              Requirement                                      Clocks running
=================================  ===============================================  ==========================
``pix_rst_n`` and ``lnk_rst_n``    low together for at least 600 ns, once, so       ``pix_clk`` and
                                   that the buffer clear empties the line buffer    ``lnk_clk``
                                   and the retained registers
``ring_rst_n``                     low for at least its minimum length              ``ring_clk``
                                   (section 7.1)
``ring_rst_n`` with ``pix_rst_n``  low together at least once, and the same with     those of the rows above
                                   ``lnk_rst_n``, which sets the status snapshot
                                   loops
All three                          released in any order, each after its own        every functional clock
                                   minimum length
=================================  ===============================================  ==========================

Every reset is low at power-up, so power-up gives the overlap of
``ring_rst_n`` with each source reset. Release 2.4 keeps each status snapshot
loop through each domain's own reset and sets it only while the ring and the
source are in reset together. Without that overlap a loop can come up off
step, and ``STATUS`` reads can then be mixed for long (Interface
Specification, section 6.4).

Every lane is plain, the reset value of ``CONFIG``, within 11 ``ring_clk``
periods and then 8 ``lnk_clk`` edges of the last release (about 0.5 us), with
both clocks running, or of the end of a buffer clear that ends later. Until the ring has left reset and its first push has
landed the polarity of each lane is undefined, and a packet that starts
within the bound is sent whole in the polarity that its lanes had at its
start (Interface Specification, section 7.2). Configuration is written over
the ring after ``ring_rst_n`` rises, and a ``lane_invert`` that the package
needs is written before the link carries data. The project's four-state
simulation of power-up (``make xstate``) releases ``ring_rst_n`` 1 us before
the other two resets, together with them and 1 us after them, and in each
case every lane sends the idle pair from the bound on.

Releases 1.3 and 2.0 pushed ``CONFIG`` only after a clear that ended while
the ring ran, so they need ``ring_rst_n`` released first and ``pix_rst_n``
and ``lnk_rst_n`` at least 1 us later (Integration Notes of releases 1.3 and
2.0, commits dc48d33 and 68f7bf7, section 7.2). A die sequenced for them
works with release 2.1 as well.

7.3 Combined reset and buffer clear
-----------------------------------

Outside power-up the resets are meant to be applied one domain at a time. When
``pix_rst_n`` and ``lnk_rst_n`` overlap, the outcome depends on the length of
the overlap, as given below (Transmitter Specification, section 6.4).

==========================  ======================================================
Overlap of both resets      Outcome
==========================  ======================================================
under 100 ns                no clear, two single resets
100 ns to 600 ns            a clear or none, both line pointers cleared or neither
600 ns or more              a clear, from any state
==========================  ======================================================

A clear starts only while ``lnk_clk`` runs, and a clear that has started waits
for ``pix_clk``. While both resets stay low the clear repeats about every
0.3 us, and the ring pushes every ``CONFIG`` field again after each clear. A
clear keeps ``lane_invert`` in the ``lnk_clk`` domain, and the push after it
rewrites the same value, so an inverted lane stays inverted through the clear
and a receiver sees no disparity error. In the band from 100 ns to 600 ns, a
``pix_sof`` line in the first 90 ns after ``pix_rst_n`` rises can be refused,
and a waiting packet can start up to 150 ns after ``lnk_rst_n`` rises at
2.3 Gb/s and 140 ns at 2.8 Gb/s. That bound holds with ``pix_clk`` running
through the clear's handshake. A ``pix_clk`` that stops just after its
release holds a clear request on its way, and the waiting packet then starts
within 100 ns at 2.3 Gb/s and 90 ns at 2.8 Gb/s of the first ``pix_clk``
edge after the restart (Interface Specification, section 7.3).

The project's reset overlap runs measure these outcomes on release 2.4 at
both grades, with 1,732 cases a grade (run 029). They take overlaps under
100 ns, from 100 to 600 ns and over 600 ns, from random start states and
from every cycle of a line's handoff and drain, and 120 overlaps of 116 to
146 ns with both resets released within 10 ns of each other, 90 of them with
``pix_clk`` stopped 0 to 8 edges after its release for 0.2 to 2 us. Every
clear handshake cleared both line pointers or neither, every line was sent
whole and once or refused and counted, and a frame start after a clear was
refused only within 45 ns of ``pix_rst_n`` rising, where 90 ns are allowed.
The synthesized netlist, run on one sweep, four state runs and one release
run a grade, gave the same outcome and start in each of its 866 cases a
grade. The start of a waiting packet is given in the following table.

==========================================  ==============  ==============
Start of a waiting packet                   2.3 Gb/s        2.8 Gb/s
==========================================  ==============  ==============
Latest after ``lnk_rst_n``, run 029         112.6 ns        96.6 ns
Bound after ``lnk_rst_n``                   150 ns          140 ns
Latest after the ``pix_clk`` restart        78.8 ns         69.9 ns
Bound after the restart                     100 ns          90 ns
Release 2.3, latest after ``lnk_rst_n``     164.2 ns        146.6 ns
(run 028)
==========================================  ==============  ==============

In the runs with ``pix_clk`` stopped, 14 waiting packets at 2.3 Gb/s and 21
at 2.8 Gb/s waited for the restart, and 29 of the cases at 2.8 Gb/s cleared
the buffer, because the request had reached the write side while it was
still in reset. In release 2.3 a request raised 12 to 26 ns after
``lnk_rst_n`` rose was declined by the write side and still held the start
for the whole handshake. From release 2.4 the start is held only until the
acknowledge is seen when the write side declined (Transmitter
Specification, section 6.4).

A combined reset that clears the buffer sets ``mirror`` and ``test_pattern``
to 0 in the ``pix_clk`` domain until the ring's push after the clear has
landed. A frame whose first ``pix_sof`` line comes in that time is sent
whole without mirroring or test pattern, although ``CONFIG`` holds them set.
Every frame whose first ``pix_sof`` line comes more than 300 ns after
``pix_rst_n`` rises follows ``CONFIG`` in every field (Interface
Specification, section 8). ``make clear-first-frame-bound`` timed the pixel
shadow back at ``CONFIG`` by 299.9 ns at 2.3 Gb/s and 287.9 ns at 2.8 Gb/s
(run 029), against 210 and 250 ns in release 2.3 (run 028), because every
push after a clear now raises its request one ``ring_clk`` edge after it
takes ``CONFIG`` and the pushes after a run of clears follow one another.
Release 2.4 therefore misses release 2.3's bound of 250 ns (Transmitter
Specification, section 17.7). A die that sets these fields should hold its
first frame start back by 300 ns after such a reset.

A ``ring_rst_n`` returns ``CONFIG`` to its reset value, and the ring pushes
it to both domains on its first edge after the release, so every inverted
lane turns plain within the bound of section 7.2. A packet in flight is sent
whole in its polarity, and the idle pairs after it turn plain from the fifth
lane word after its last end code. From release 2.4 no ring reset reaches
a destination. The ring runs a flush handshake with each destination after
its release and then pushes, so every shadow holds a value that ``CONFIG``
held before or after the reset, and both shadows hold ``CONFIG``'s reset
value within 10 ``ring_clk`` edges and then 3 edges of the destination clock
after ``ring_rst_n`` rises, about 430 ns (Interface Specification, section
8). The ring's unit testbench measured 424.1 ns (run 029). Release 2.3
cleared each destination's handshake with the ring's reset and bounded the
shadows at 4 ``ring_clk`` edges and then 3 destination edges. Software then
writes only the settings that it needs, such as the ``lane_invert`` of the
package. Releases 2.2 and 2.1 also needed ``CONFIG`` written again after a
ring reset that might have met a push while a destination clock was stopped
(design review U9), and releases 2.3 and 2.4 do not.

A reset of all three domains outside power-up may be released in any order,
as at power-up. ``CONFIG`` then reads its reset value and every lane is plain
from the bound of section 7.2 after the last release. In releases 1.3 and 2.0
a release together left the lanes in their old polarity or plain, by where it
fell in the repeating clear.

8 Clock stop handshake
======================

The PHY stops ``lnk_clk`` only through the four-phase handshake in the
following table (Interface Specification, section 5).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - PHY
     - Block
   * - 1
     - Raises ``lnk_stop_req`` in frame blanking and holds it high until
       ``lnk_stop_ack`` is high.
     - Sends every committed line, and every line that is being written once
       it is committed.
   * - 2
     -
     - Raises ``lnk_stop_ack`` at most 4 ``lnk_clk`` edges after the last end
       code is taken, once the request has been seen and no line is being
       written. No packet starts while the acknowledge is high.
   * - 3
     - Stops ``lnk_clk`` glitch-free at any time after it sees the acknowledge
       high.
     - Holds the idle pair on every lane.
   * - 4
     - Restarts ``lnk_clk``, then lowers ``lnk_stop_req`` and holds it low
       until ``lnk_stop_ack`` is low.
     -
   * - 5
     -
     - Lowers ``lnk_stop_ack`` within 3 ``lnk_clk`` edges of the request
       falling. A waiting line starts at the next edge.

With the buffer empty and the lanes idle the acknowledge rises on the third
``lnk_clk`` edge after the request, or the fourth when the request meets a
setup window. A request during a frame waits until no line is being written
and every committed line is sent, which with lines back to back is after the
last line of the frame. The latency in each case is given in the Interface
Specification, section 5.

A line committed before the acknowledge is always sent before it rises, and
``+test=stop_at_commit`` places the request at every ``lnk_clk`` offset from
8 edges before a commit to 8 after at both grades. Its worst drain was 534
cycles, and the acknowledge came 3 edges after a request with the buffer
empty and up to 542 edges (2.3 Gb/s) and 543 edges (2.8 Gb/s) after a
request 8 edges before a commit. Releases 1.0 to 2.0 could acknowledge a
request within about one edge of a commit before that line was sent, and
the line then waited over the stop (Transmitter Specification, section 6.5).

A line that the write side accepts while the acknowledge is high, or at most
5 edges before it rises, waits in the buffer and starts on the first edge
after the acknowledge falls. A line that finds both banks full is refused and
counted.

A ``lnk_rst_n`` neither raises nor drops ``lnk_stop_ack``. With the acknowledge
high no packet starts after the reset, also while ``lnk_clk`` is stopped. A
``lnk_rst_n`` with the request high and the acknowledge still low aborts the
packet in flight, which is sent again before the acknowledge rises. A buffer
clear sets ``lnk_stop_ack`` to 0, and it rises again once the ``lnk_clk``
domain runs if the request is still high.

9 Line period
=============

With no ``lnk_rst_n`` in traffic, the block takes lines back to back every 512
``pix_clk`` cycles (5.12 us) and drains each in at most 540 ``lnk_clk`` cycles
(4.70 us at 2.3 Gb/s, 3.86 us at 2.8 Gb/s), so no line is lost. From release
2.1 on this holds with a stop request in frame blanking, also one that meets
the commit of the frame's last line (Transmitter Specification, section 10.1).
A ``lnk_rst_n`` in a packet makes the line be sent again from its start, and
its bank stays busy for up to one packet time more. The shortest line period at
which no line is lost is given in the table below for 8 lanes (Transmitter
Specification, section 6.6).

====================================================================  ===========
Link resets during traffic                                            Line period
====================================================================  ===========
none                                                                  5.12 us
one ``lnk_rst_n`` of 8 to 45 edges in any two consecutive packets     7.5 us
====================================================================  ===========

At the full line rate a ``lnk_rst_n`` more than about 40 cycles into a packet
makes the second line after it find no free bank. That line is refused and
counted in ``PIX_STATUS``, and every line that is sent is whole and sent once.
Two link resets in consecutive packets can cost a line at 7.5 us too.

10 Scan
=======

The block holds eight scan chains, which the layout flow stitches by location
after placement. Every functional register of releases 2.2 and 2.3 is on one
of them, and the spare flops are not (section 12). Chain i starts at
``scan_in[i]`` and ends at ``scan_out[i]``. The modes are given below.

==========  =============  ===========  ====================================================
Mode        ``scan_mode``  ``scan_en``  Behaviour
==========  =============  ===========  ====================================================
``func``    0              0            each domain on its own clock
``shift``   1              1            every register on ``scan_clk`` through the root
                                        mux of its tree, resets held inactive, clock
                                        gates open
capture     1              0            every register on ``scan_clk``, resets held
                                        inactive, clock gates on their enables, lane
                                        inversion as in ``func``; not timed (Interface
                                        Specification, section 2)
==========  =============  ===========  ====================================================

Both pins must be static within a mode, and ``scan_mode`` may change only
while every clock is low, since the root muxes are plain muxes. The chains are
shifted at 25 MHz on ``scan_clk``, with the port budgets of section 6. Only
``func`` and ``shift`` are timed. Capture is simulated by the testbench run
``+test=scan_capture`` at 25 MHz, and its timing is left to the die's test
plan.

In shift every domain runs on ``scan_clk``, so the chains are cut to equal
lengths across the domains, and a chain can pass from one domain into the next.
At each such seam the link passes an AND with ``scan_mode`` (``sg13g2_and2_1``,
instances ``scan_seam_0`` and ``scan_seam_1``), which holds it low in ``func``.
The chains of release 2.2 (run 027) are listed in the following table. The
longest chain takes 482 shift cycles, 19.3 us at 25 MHz. The chain order of
the hand-off is in its netlist.

==========  =========
Chains      Flops
==========  =========
7           482 each
1           475
Total       3,849
==========  =========

The scan shift and the four captures with lanes inverted run on the final
netlist in the project's own checks of ``make signoff`` (Transmitter
Specification, section 11.4). The lanes' ``lane_invert`` copies are on the
chains, and the inversion is not forced off in capture, so a lane word
captures in the polarity of its lane's copy.

Patterns of release 2.2 must be generated again for release 2.3, although its
chains are those of 2.2. The differences that pattern generation meets are the
following:

* the acknowledges ``u_pix_config.ack`` and ``u_lnk_config.ack`` capture their
  synchronized request, so under an active buffer clear each acknowledge now
  follows the request where release 2.2 captured 0,
* ``ID`` reads 0x5EC00608, so bits 8 and 9 of the ring node's shift register
  (``u_ring_ctrl.u_node.shift``) load 0 and 1 where 2.2 loaded 1 and 0,
* the six registers of the push handshakes take ``RESET_B`` from the ring's
  reset tree, which is held inactive in shift and capture, as the tie-high
  nets of 2.2 were.

Patterns of release 2.1 do not fit release 2.2 and must be generated again
from its netlist. The differences that pattern generation meets are the
following:

* the chains are stitched anew, with a new order and length on every chain,
* the four ``line_writing`` registers (``u_read_handoff.u_line_writing_sync``
  and ``u_read_handoff.line_writing_delay``), unscanned spare flops in
  release 2.1, are on the chains, so no register is left uncontrolled,
* the 64 lane clock gates are open in shift and follow their enables in
  capture, so a gated register captures only where its load condition holds,
  as its hold multiplexer did in release 2.1,
* the 2,080 gated registers have no hold multiplexer, and ``ID`` reads
  0x5EC00508 as in release 2.1.

Patterns of release 2.0 had to be generated again for release 2.1, though the
chains were the same, because of the four unscanned ``line_writing``
registers, ``ID`` at 0x5EC00508 and the ring's push requesters marked in the
first cycle after a ring reset, while ``u_ring_ctrl.epoch_armed`` is low.

Release 2.0 was stitched anew, so patterns of releases 1.2 and 1.3 do not fit
it. It has no reset release registers, and it adds the three bank select
copies ``u_lnk_datapath.u_read.slice_bank[2:0]``.

Patterns generated for release 1.0 do not fit release 1.2 and must be
generated again. The differences that pattern generation meets are the
following:

* the composition and length of every chain change, where 1.0 had one domain
  a chain and chains of 178 to 542 flops (3,801 in all),
* 51 registers are added: the 8 ``lane_invert`` bits of ``CONFIG`` in the
  ring, 8 bits of push data, 8 of shadow, the 8 lanes' polarity copies, 8
  ``quiet_held`` flags, ``invert_load`` and the 10 ``lnk_clk`` reset release
  registers,
* ``ID`` reads 0x5EC00308 with 8 lanes, and ``CONFIG`` bits [23:16] read back
  ``lane_invert``,
* the inversion is not forced off in capture, so a lane word captures in the
  polarity of its lane's copy,
* the ring node captures as in 1.0's scheme, and every register that it reads
  is on a chain, so no capture is unknown,
* the two seam ANDs lie on the chains where they cross domains,
* the spare flops of section 12 are on no chain.

11 Hand-off views
=================

The hand-off views of a release are built from its final layout into a folder
of their own, which also holds a summary that lists every file with its size
and the command that made it. Release 2.5 is built at this checkout from the
flow's final layout. Releases 1.0 to 2.4 and 1K-1.0 are built from their own
commits, each checked out as a clean worktree under ``build/releases/`` and
built there by that commit's own make. The eleven releases are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Release
     - Final layout
     - Views
     - Command
   * - 2.5
     - ``build/flow/final/``, the flow's layout at this checkout
     - ``build/flow/handoff/``
     - ``make handoff``
   * - 2.4
     - ``build/releases/2.4/build/flow/final/``, commit 475d1a0
     - ``build/releases/2.4/build/flow/handoff/``
     - ``make handoff-2.4``
   * - 2.3
     - ``build/releases/2.3/build/metal/final/``, the metal change of the 2.2
       layout at commit 2ce484a
     - ``build/releases/2.3/build/metal/handoff/``
     - ``make handoff-2.3``
   * - 2.2
     - ``build/releases/2.2/build/flow/final/``, commit ea39ee0
     - ``build/releases/2.2/build/flow/handoff/``
     - ``make handoff-2.2``
   * - 2.1
     - ``build/releases/2.1/build/metal/final/``, the metal change of the 2.0
       layout at commit 08dc3b1
     - ``build/releases/2.1/build/metal/handoff/``
     - ``make handoff-2.1``
   * - 1K-1.0
     - ``build/releases/1K-1.0/build/flow-1k/final/``, derivative 1K at
       commit cc57063
     - ``build/releases/1K-1.0/build/flow-1k/handoff/``
     - ``make handoff-1k-1.0``
   * - 2.0
     - ``build/releases/2.0/build/flow/final/``, commit 68f7bf7
     - ``build/releases/2.0/build/flow/handoff/``
     - ``make handoff-2.0``
   * - 1.3
     - ``build/releases/1.3/build/metal/final/``, the metal change of the 1.2
       layout at commit dc48d33
     - ``build/releases/1.3/build/metal/handoff/``
     - ``make handoff-1.3``
   * - 1.2
     - ``build/releases/1.2/build/flow/final/``, commit 3990117
     - ``build/releases/1.2/build/flow/handoff/``
     - ``make handoff-1.2``
   * - 1.0
     - ``build/releases/1.0/build/flow/final/``, commit a9383dd
     - ``build/releases/1.0/build/flow/handoff/``
     - ``make handoff-1.0``
   * - 1.1
     - ``build/releases/1.1/build/lane_invert/final/``, the lane inversion
       ECO of 1.0 at commit 14a4742
     - ``build/releases/1.1/build/lane_invert/handoff/``
     - ``make handoff-1.1``

Each command first rebuilds the layout of its release wherever its inputs have
changed. The SPEF views of release 2.5 are copied from the 2.8 Gb/s sign-off
run of the same layout, in ``build/signoff/slvsec_tx-140/``, so ``make
signoff`` must come first. The build stops when one of its files is missing, or
when its report is of another configuration or names a DEF other than the
hand-off's own. The views of releases 2.4, 2.3, 2.2, 2.1 and 2.0 take the
2.8 Gb/s extraction of their own layouts in their worktrees, those of release 1K-1.0 the 2.3 Gb/s
extraction of its layout in its worktree, those of releases 1.3, 1.2 and 1.1
sign-off's extraction of their layouts in their worktrees, and those of
release 1.0 are extracted by the hand-off step of the 1.0 commit itself. The
views are listed in the following table, and every one of them is built by the
command of its release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The routed block with fill, merged with the cell and SRAM layouts
       (``slvsec_tx.gds``).
   * - Abstract LEF
     - The outline, every signal pin on its layer and edge, the TopMetal1
       straps as supply pins, and obstructions on Metal1 to TopMetal1 outside
       the keep-out (``slvsec_tx.lef``).
   * - Liberty
     - One timing model a corner (slow, typical, fast), each written in a
       session of its own from the ``func`` constraints without their driving
       cell, on the SPEF view of its corner. Releases 2.0 to 2.5 make them
       at the 2.8 Gb/s grade.
   * - Verilog
     - The routed netlist with the scan chains and, from release 1.2, the
       spare cells, with and without the physical-only cells, and with the
       supply connections.
   * - SPEF
     - The parasitics of each corner (``slvsec_tx_slow.spef``,
       ``slvsec_tx_typ.spef``, ``slvsec_tx_fast.spef``), from release 1.1 on
       those that sign-off timed, as described below.
   * - SDC
     - The constraints of the ``func`` and ``shift`` modes as the die applies
       them at the block. From release 2.0 on they are written for each
       grade with its values fixed (``func_140.sdc``, ``shift_140.sdc``,
       ``func_115.sdc``, ``shift_115.sdc``).
   * - Pin order
     - Every signal pin with its edge, order, name, layer and position, as
       CSV and as the table of section 2.
   * - Timing reports
     - The worst setup and hold paths of each mode at the slow and fast
       corners, from release 2.0 on for each grade
       (``timing/func_slow_140.rpt`` and so on).
   * - Reset reports
     - Recovery and removal of every domain at the slow and fast corners.
   * - Stop and restart results
     - The testbench's stop and restart run on the release's own RTL and
       testbench and on its final netlist, with its events, cycles, lines and
       verdict. From release 2.0 on it runs on the final netlist at each
       grade (``stop_restart_140.rpt``, ``stop_restart_115.rpt``).

The kit's extraction rules hold a single RC model, so sign-off extracts the
layout once and scales it to each corner. Before the extraction it sets the
via resistances to 22 ohm a cut on Cont, 20 ohm on Via1 to Via4, 4 ohm on
TopVia1 and 2.2 ohm on TopVia2. The three SPEF files therefore hold the same
values and differ only in their capacitance unit, which scales every
capacitance in the file as given in the following table (as seen in
run 015).

=========  ===================  ==============================
Corner     Sign-off's name      Capacitance unit (``*C_UNIT``)
=========  ===================  ==============================
slow       ``slow_1p08V_125C``  1.12 pF
typical    ``typ_1p20V_25C``    1.00 pF
fast       ``fast_1p32V_m40C``  0.88 pF
=========  ===================  ==============================

A timer that reads the unit line applies the scaling by itself. The Liberty
views and the timing reports of the hand-off are made from these files, so
their slacks are those of sign-off. Release 2.3's sign-off runs gave 0.040 ns
of setup at the slow corner at 2.8 Gb/s, 1.546 ns at 2.3 Gb/s, and 0.098 ns
of hold at the fast corner in ``func`` (run 028), the figures of release 2.2
(run 027), against 0.088 ns, 1.595 ns and 0.033 ns for release 2.1 (run 025).

The Liberty views carry timing arcs against the functional clocks for the
three resets, ``lnk_stop_req`` and ``scan_in``. These inputs are asynchronous,
so the die should apply the bounds of section 6 to them and not time them on
those arcs. ``make signoff`` writes sign-off's reports on the judged layout
of release 2.3 into ``build/signoff/slvsec_tx-metal/`` and
``build/signoff/slvsec_tx-metal-140/``.

12 Spare cells
==============

The layout holds spare cells for metal-only changes (Transmitter
Specification, section 7.3). In release 2.2 the flow placed them anew, 479
spares in 63 clusters, 52 whole clusters and 11 lone flops, which are 416
gates and 63 flops and 1.81% of the placed standard cells (run 027). The
sites are taken from the cells' own bins, and the gaps between the SRAM pairs
and the paths of the port buffers to their registers are covered from them
within 220 um. The spare check passed all 31 of its items, with every standard
cell within 250 um of a spare of each kind (the worst at 234.7 um, to a spare
``oai21``), and no spare is used. Release 2.3 uses two ``mux2`` spares of
the south strip and leaves 477 (section 12.4). A whole cluster holds one cell of each kind
in the following table, three ``sg13g2_tielo`` cells that tie its inputs low
and one ``sg13g2_tiehi`` that ties its flop's ``RESET_B`` high, and a lone flop
has a tie of each kind, 230 ties in all. Every spare input is held by a tie of
its own cluster. Nothing is connected to the output of an unused spare.

The spares of release 2.2 lie in the regions of the floorplan as given in the
following table, from the final layout (run 027).

==================================  ========  ==========
Region                              Spares    Clusters
==================================  ========  ==========
West strip (write unit)             91        11
SRAM channels                       82        10
Gaps between the SRAM pairs         18        2
South strip (ring)                  18        2
North strip, above the column       9         1
East region (read pipeline, lanes)  261       37
==================================  ========  ==========

The spares of release 2.2 within 250 um of each unit's median are given in the
following table, from the project's spare check on the final layout (run 027).
Every unit has at least 20 gates and 4 flops on its own clock in reach.

=================  ===================  ===========  ===============
Unit               Median (um)          Gates        Flops (clock)
=================  ===================  ===========  ===============
Write unit         (84.5, 984.7)        24           4 ``pix_clk``
SRAM channels      (560.9, 1,086.8)     24           4 ``lnk_clk``
Read pipeline      (939.1, 1,067.8)     24           4 ``lnk_clk``
Lane 0             (1,176.2, 425.2)     32           5 ``lnk_clk``
Lane 1             (979.9, 670.9)       32           5 ``lnk_clk``
Lane 2             (1,021.0, 500.8)     24           4 ``lnk_clk``
Lane 3             (1,129.7, 1,268.2)   24           4 ``lnk_clk``
Lane 4             (1,199.8, 894.0)     24           4 ``lnk_clk``
Lane 5             (1,058.2, 1,638.6)   41           5 ``lnk_clk``
Lane 6             (939.1, 1,563.0)     32           5 ``lnk_clk``
Lane 7             (1,200.2, 1,657.5)   32           6 ``lnk_clk``
Ring               (855.6, 100.2)       38           5 ``ring_clk``
=================  ===================  ===========  ===============

In release 2.0 the flow placed 534 spares at the 250 um pitch, and the spare
check passed all 28 of its items (run 024). Release 2.1 uses ten of them and
leaves 524 (section 12.5). The sites and counts of sections 12.2 and 12.3 are
those of the 1.2 layout, in which release 1.3 used six spares. The sites of
each layout are in its placement stage's report of spare cells. Up to release
2.1 a cluster held only the three ``sg13g2_tielo`` cells and a lone flop one,
and a spare flop's ``RESET_B`` was tied low.

=========  ====================  ================================================
Kind       Cell                  State as placed
=========  ====================  ================================================
``nand2``  ``sg13g2_nand2_1``    inputs tied low, ``dont_touch``
``nor2``   ``sg13g2_nor2_1``     inputs tied low, ``dont_touch``
``inv``    ``sg13g2_inv_1``      input tied low, ``dont_touch``
``xor2``   ``sg13g2_xor2_1``     inputs tied low, ``dont_touch``
``mux2``   ``sg13g2_mux2_1``     inputs tied low, ``dont_touch``
``aoi21``  ``sg13g2_a21oi_1``    inputs tied low, ``dont_touch``
``oai21``  ``sg13g2_o21ai_1``    inputs tied low, ``dont_touch``
``buf``    ``sg13g2_buf_1``      input tied low, ``dont_touch``
``flop``   ``sg13g2_sdfrbpq_1``  ``D``, ``SCD`` and ``SCE`` tied low, ``RESET_B``
                                 tied high, clock on its domain's root clock, on
                                 no chain
=========  ====================  ================================================

Before release 1.3 the final layout held 464 spare gates and 70 spare flops,
534 spares in all, which are 1.79% of the placed standard cells, and 186 tie
cells (run 021). Release 1.3 leaves 458 spare gates and 70 spare flops, 528
spares in all, 1.77% of the placed standard cells (run 022). In both, every
standard cell lies within 250 um (Manhattan) of a spare of each kind, and the
worst distance is 247.2 um, to a spare flop.

12.1 Using a spare
------------------

A fix finds its spares by name and by site. A spare is named
``spare_<cluster>_<kind>_0`` and a tie ``spare_<cluster>_tie_<n>``, so the
cells of a cluster share the prefix ``spare_<cluster>_``, and the legalizer
has placed them close to the cluster's site. The clusters placed for a unit
share one site, the unit's cell nearest its median. The fix takes the cluster
nearest the cells that it changes and moves the inputs that it needs from the
ties to its own nets.

Every functional register is on a chain, and the spare flops are not. A
spare flop's clock pin already sits on the ungated root clock of its
cluster's domain, on that domain's tree, so a fix that uses it leaves the
tree as it is. A flop for another domain is taken from a cluster of that
domain. The fix makes the following connections:

* ``D`` from the new logic, off its tie,
* ``RESET_B`` from the reset net of the unit whose registers the flop joins,
  or left on the tie-high of its own cluster. In release 2.1 and earlier,
  whose clusters hold only low ties, it came from a tie-high net of the design
  nearby with room for one more pin, as release 2.1 does, or through a spare
  inverter fed from a tie,
* ``Q`` to the loads of the new register,
* ``SCE`` and ``SCD`` left on their tie, so that the flop takes ``D`` in every
  mode.

A spare flop used in a fix is therefore expected to stay an unscanned
register, which pattern generation must treat as such. Where a capture must
control the flop, it is stitched into the chain nearest it instead. Its
``SCE`` then goes to ``scan_en``, its ``SCD`` to the ``Q`` of the flop before
it on that chain, and the ``SCD`` of the flop after it to the spare's ``Q``,
so that chain grows by one flop.

12.2 Spares by region
---------------------

The clusters are assigned to the regions of the floorplan by their sites in
the following table. A site with x below 150 um belongs to the west strip, and
the others with y below 160 um to the south strip. The rest belong to the SRAM
column, with its channels and the gaps between its pairs, for x below 830 um,
and to the east region from there on.

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 10 20

   * - Region
     - Clusters
     - Whole
     - Lone flops
     - Flop domain
   * - West strip (write unit)
     - 8, 20, 27, 31, 32, 39, 41, 43, 45, lone flop 46
     - 9
     - 1
     - ``pix_clk``, except ``lnk_clk`` in 27 and 43
   * - SRAM column and channels
     - 13, 16, 18, 19, 21, 22, 23, 24, 25, 33, 36, 37, 42, 44, 47, 48, lone
       flop 49
     - 16
     - 1
     - ``lnk_clk``
   * - South strip (ring)
     - 9, 14, 15, 29, 34, 67, 68, lone flop 69
     - 7
     - 1
     - ``ring_clk``, except ``lnk_clk`` in 14 and 29
   * - East region (read pipeline and lanes)
     - 0 to 7, 10 to 12, 17, 26, 28, 30, 35, 38, 40, 50, 52, 55, 57, 59, 61,
       63, 65, lone flops 51, 53, 54, 56, 58, 60, 62, 64 and 66
     - 26
     - 9
     - ``lnk_clk``

Before release 1.3 each region therefore held as many spare gates of each kind
as it holds whole clusters. Release 1.3 took five gates in the south strip and
one in the east region, and the spares left in each region are given in
section 12.6. The lanes' cells overlap across the east region, so its clusters
are given with their sites in the following table, from south to north, with
the unit that each was placed for or the cover. A fix in a lane takes the
clusters nearest the cells that it changes.

=======  ========  ========  =====  =============
Cluster  x (um)    y (um)    Holds  Placed for
=======  ========  ========  =====  =============
28       1,140.0   220.0     whole  cover
40       1,170.0   220.0     whole  cover
52       1,073.0   315.6     whole  lane 0
53       1,073.0   315.6     flop   lane 0
10       870.0     360.0     whole  cover
12       1,280.0   450.0     whole  cover
54       1,191.1   553.8     flop   lane 1
1        1,100.0   560.0     whole  cover
63       958.8     587.8     whole  lane 6
64       958.8     587.8     flop   lane 6
35       1,110.0   640.0     whole  cover
7        890.0     780.0     whole  cover
4        1,230.0   860.0     whole  cover
26       1,310.0   870.0     whole  cover
57       1,166.2   894.0     whole  lane 3
58       1,166.2   894.0     flop   lane 3
38       1,060.0   1,060.0   whole  cover
2        1,020.0   1,080.0   whole  cover
50       925.2     1,113.2   whole  read pipeline
51       925.2     1,113.2   flop   read pipeline
6        1,270.0   1,260.0   whole  cover
11       850.0     1,280.0   whole  cover
55       1,167.1   1,317.3   whole  lane 2
56       1,167.1   1,317.3   flop   lane 2
0        1,080.0   1,480.0   whole  cover
30       1,150.0   1,480.0   whole  cover
59       1,149.4   1,585.7   whole  lane 4
60       1,149.4   1,585.7   flop   lane 4
61       922.8     1,627.3   whole  lane 5
62       922.8     1,627.3   flop   lane 5
5        1,260.0   1,700.0   whole  cover
65       1,028.9   1,744.5   whole  lane 7
66       1,028.9   1,744.5   flop   lane 7
3        970.0     1,780.0   whole  cover
17       990.0     1,860.0   whole  cover
=======  ========  ========  =====  =============

12.3 Spares near each unit
--------------------------

Every unit has at least 20 spare gates and 4 spare flops on its own clock
within 250 um of its median, so a fix of about 20 gates and 4 flops finds its
cells in reach in every unit. The project's spare check takes the median as
the upper median of the x and of the y of the unit's cells and counts only
unused spares. Its counts on the final layouts before release 1.3 (run 021)
and of release 1.3 (run 022) are given in the following table. A cluster can
count for several units.

=================  ===================  ===========  ===========  ===============
Unit               Median (um)          Gates, 1.2   Gates, 1.3   Flops (clock)
=================  ===================  ===========  ===========  ===============
Write unit         (86.6, 920.4)        24           24           4 ``pix_clk``
SRAM channels      (573.8, 1,090.5)     32           32           5 ``lnk_clk``
Read pipeline      (924.7, 1,109.4)     29           29           5 ``lnk_clk``
Lane 0             (1,070.6, 319.4)     31           30           5 ``lnk_clk``
Lane 1             (1,184.9, 553.8)     25           25           5 ``lnk_clk``
Lane 2             (1,172.4, 1,321.1)   27           27           5 ``lnk_clk``
Lane 3             (1,161.4, 894.0)     24           24           4 ``lnk_clk``
Lane 4             (1,155.1, 1,597.1)   32           32           5 ``lnk_clk``
Lane 5             (930.0, 1,634.8)     32           32           6 ``lnk_clk``
Lane 6             (962.6, 584.0)       24           24           4 ``lnk_clk``
Lane 7             (1,048.6, 1,748.2)   31           31           6 ``lnk_clk``
Ring               (688.6, 92.6)        24           22           4 ``ring_clk``
=================  ===================  ===========  ===========  ===============

The flop counts are the same in both releases, since release 1.3 used no
spare flop.

The site of every cluster, with its domain, is listed in the placement stage's
report of spare cells, and the hand-off netlist holds every spare under its
name.

12.4 Release 2.3
----------------

The metal change of release 2.3 reconnects 11 cells of the 2.2 layout and
adds no cell. Two of them are spares, and the other nine are cells of the 2.2
netlist whose pins move to other nets. The change falls in two regions:

* East region. The ``RESET_B`` pins of ``ack`` and of both stages of
  ``u_req_sync`` in ``u_pix_config`` and in ``u_lnk_config`` move from the
  tie-high nets ``net643``, ``net567`` and ``net591`` to the leaves
  ``reset_tree_4_164118``, ``reset_tree_4_134115``, ``reset_tree_4_194121``
  and ``reset_tree_4_114113`` of the ring's reset tree, the nearest with room
  for a pin and no Metal5 wire, 77 to 274 um from their drivers, with at most
  8 loads a leaf. The ``D`` pin of each ``ack`` moves from the AND of the
  clear's term onto its synchronizer's second stage. The pixel side's AND
  gate ``_32037_`` is left without load, and the link side's ``_22688_``
  still feeds ``_22689_``.
* South strip. ``spare_59_mux2_0`` passes the old data of
  ``u_ring_ctrl.u_node.shift[8]`` or, with the ``ID`` select ``net2781``
  high, its tied-low input, so ``ID`` bit 8 reads 0, and ``spare_15_mux2_0``
  passes that of ``shift[9]`` or a one, so bit 9 reads 1. Their other inputs
  stay on their own cluster's tie-low.

No spare flop is used and no clock pin moves, so the clock trees are those
of release 2.2. The moved reset pins are held inactive in shift and capture
with the ring's reset tree (section 10). The tables below are generated from
the final layout of release 2.3 and the change.

.. include:: metal_change_tables.rst

The change takes one gate from the reach of the ring, which keeps 37 gates
and 5 ``ring_clk`` flops within 250 um of its median, and every other unit
keeps the counts of section 12 (spare check, 31 of 31 items, run 028). Every
standard cell still lies within 250 um of a spare of each kind, and the
``mux2`` kind reaches every cell within 228.3 um.

12.5 Release 2.1
----------------

The metal change of release 2.1 reconnects 15 cells of the 2.0 layout and
adds no cell. Ten of them are spares, and the other five are cells of the
2.0 netlist whose pins move to other nets. The change falls in three regions,
and the west strip keeps every spare:

* SRAM column. ``spare_27_buf_0`` repeats ``u_write_unit.line_writing`` over
  534 um to ``spare_42_flop_0`` and ``spare_17_flop_0``, which form the
  level's two-flop synchronizer. ``spare_45_mux2_0`` sets ``ID`` bit 8 of the
  ring node's shift register while ``ID`` is selected. ``A_DIN[3]`` of
  ``u_buffer.u_bank1_slice0.u_sram`` moves to the later copy of its signal,
  the output of the delay cell that feeds the same bit of ``u_bank0_slice0``,
  and ``A_DIN[13]`` and ``A_DIN[14]`` of that SRAM pass through
  ``spare_39_xor2_0`` and ``spare_39_buf_0`` for hold.
* East region. ``spare_62_flop_0`` and ``spare_57_flop_0`` form the two delay
  registers, and ``spare_61_mux2_0`` passes the acknowledge's set term to
  ``_27488_`` only while the delayed level is low.
* South strip. ``spare_40_mux2_0`` ANDs the ring's push mark term with
  ``u_ring_ctrl.epoch_armed`` into ``_39289_`` and ``_39285_``, so both push
  requesters are marked in the first cycle after a ring reset. The D pin of
  ``ID`` bit 8 (``u_ring_ctrl.u_node.shift[8]``) takes the output of
  ``spare_45_mux2_0``.

The four spare flops are ``lnk_clk`` flops, clocked inside the ``lnk_clk``
band (Transmitter Specification, section 9), and their ``RESET_B`` pins are on
tie-high nets of the design, so they have no reset. They stay off the scan
chains (section 10). Six write-data pins of the slice 2 SRAMs keep their
0.033 to 0.044 ns of hold, because no spare within reach of them can be taken
without breaking the 250 um pitch of its kind. The tables of the cells that
the change reconnects and of the spares left by region, generated from the
final layout of release 2.1, are given in the Integration Notes of release
2.1 (commit 08dc3b1), section 12.4.

The spares left within 250 um of each unit's median are given in the
following table, from the project's spare check on the 2.0 and 2.1 layouts.
Every unit keeps at least 20 gates and 4 flops on its own clock. The change
took one gate from the reach of lane 3 and of the ring and one flop from the
reach of lanes 1, 3 and 4.

=================  ===================  ===========  ===========  ===============  ===============
Unit               Median (um)          Gates, 2.0   Gates, 2.1   Flops, 2.0       Flops, 2.1
=================  ===================  ===========  ===========  ===============  ===============
Write unit         (86.2, 935.5)        24           24           4 ``pix_clk``    4 ``pix_clk``
SRAM channels      (567.6, 1,090.5)     24           24           4 ``lnk_clk``    4 ``lnk_clk``
Read pipeline      (919.0, 1,098.1)     24           24           4 ``lnk_clk``    4 ``lnk_clk``
Lane 0             (1,024.6, 327.0)     24           24           4 ``lnk_clk``    4 ``lnk_clk``
Lane 1             (1,193.0, 659.6)     32           32           5 ``lnk_clk``    4 ``lnk_clk``
Lane 2             (1,171.0, 1,665.1)   24           24           4 ``lnk_clk``    4 ``lnk_clk``
Lane 3             (951.6, 595.4)       32           31           5 ``lnk_clk``    4 ``lnk_clk``
Lane 4             (1,158.0, 504.6)     32           32           6 ``lnk_clk``    5 ``lnk_clk``
Lane 5             (956.4, 1,559.2)     24           24           4 ``lnk_clk``    4 ``lnk_clk``
Lane 6             (1,023.1, 1,801.2)   31           31           4 ``lnk_clk``    4 ``lnk_clk``
Lane 7             (1,190.2, 1,230.4)   24           24           4 ``lnk_clk``    4 ``lnk_clk``
Ring               (692.4, 92.6)        24           23           4 ``ring_clk``   4 ``ring_clk``
=================  ===================  ===========  ===========  ===============  ===============

Lanes 1 and 3 now hold exactly 4 spare flops within reach, the least that
the target allows, since the change took the flops of the clusters placed
for them (57 and 62). Every standard cell still lies within 250 um of a
spare of each kind, and the ``buf`` kind comes closest, at 249.7 um.

12.6 Release 1.3
----------------

The metal change of release 1.3 reconnected 52 cells of the 1.2 layout and
used six of its spares. Its tables stay with release 1.3 and are given in the
Integration Notes of release 1.3 (commit dc48d33), section 12.4.

13 Derivative 1K
================

13.1 Block
----------

Derivative 1K (release 1K-1.0) is release 2.1's function with the line buffer
in three 1024x32 SRAMs, at 2.3 Gb/s only (Transmitter Specification, section
14). The die sees release 2.1's ports, registers, protocols, resets, clock
stop handshake and port budgets, and what sections 5 to 10 say of release 2.1
holds for it, except where this section says otherwise. The derivative has
its own outline, keep-out and pin places, derived in the Transmitter
Specification, section 14.3. Its figures are given in the following table,
with the origin at the block's south-west corner.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Die                         1,267.20 x 2,018.52 um
Core                        (10.08, 11.34) to (1,257.12, 2,007.18) um
Keep-out                    (1,056.00, 1,806.84) to (1,267.20, 2,018.52) um
Signal routing              Metal2 to Metal5
Supply pins                 TopMetal1 straps
TopMetal2                   not used by the block
SRAMs                       three ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
Standard cells              28,808 placed, spares included, without fill
                            (run 026)
``lnk_clk``                 115 MHz (8.6957 ns) only
==========================  ====================================================

The keep-out is a square of a sixth of the die's width, 211.2 um by 211.7 um
after snapping to whole sites and rows, and it serves the process monitor and
temperature diode as in section 4.1. The block places no cell, wire, via or
grid shape in it on any layer up to TopMetal1. Section 4.2 holds for
TopMetal2 unchanged.

13.2 Pins
---------

Every signal pin lies on release 1.0's edge and layer and in release 1.0's
order (section 2), at its 1.0 place scaled to the derivative's edges. The x
of each south pin is scaled by 1,267.20 / 1,320.00 = 0.9600 and snapped to
the 0.48 um site grid, and the y of each west and east pin by
2,018.52 / 2,101.68 = 0.9604 and snapped to the track grid. No pin lies more
than 0.21 um from its scaled place. The first and last pin of each edge of
the final layout are given in the following table, read from
``build/releases/1K-1.0/build/flow-1k/final/slvsec_tx.def`` (DEF sha256
89f82ca7feda347c, run 026).

=====  =====  ====================  ======  ==========  ==========
Edge   Order  Pin                   Layer   x (um)      y (um)
=====  =====  ====================  ======  ==========  ==========
west   1      ``pix_data[0]``       Metal3  0.360       145.320
west   101    ``pix_data[95]``      Metal3  0.360       1,873.200
east   1      ``lane_word[0]``      Metal3  1,266.840   145.320
east   161    ``lane_word[159]``    Metal3  1,266.840   1,785.000
south  1      ``pix_rst_n``         Metal2  76.800      0.360
south  43     ``scan_out[7]``       Metal2  1,170.720   0.360
=====  =====  ====================  ======  ==========  ==========

``pix_clk`` lies at y = 1,009.26 um between ``pix_data[47]`` and
``pix_data[48]``, and ``lnk_clk`` at y = 965.16 um between ``lane_word[79]``
and ``lane_word[80]``. The highest lane pin is 21.8 um below the keep-out.
On the south edge ``pix_rst_n`` lies under the west strip, and the link stop
and reset group starts with ``lnk_rst_n`` at x = 825.12 um. The place of every
signal pin is in the pin order view of the derivative's hand-off (section
13.7).

13.3 Supplies
-------------

The supply pins are the TopMetal1 straps, 2.2 um wide and 75.6 um apart for
each net, 16 of ``VDD`` from x = 66.78 um and 17 of ``VSS`` from
x = 28.98 um. The five straps in the keep-out's column (``VDD`` at x =
1,125.18 and 1,200.78 um, ``VSS`` at x = 1,087.38, 1,162.98 and 1,238.58 um)
end at y = 1,805.2 um, below the keep-out. The die must feed every strap at
both of its ends at least, as in section 3.1. The block drew 51.1 mW in
the workload at the typical corner, and its static drop with the straps fed
along their length is 0.070% (run 026).

13.4 Port budgets and timing
----------------------------

The derivative is constrained at the 2.3 Gb/s grade alone, ``lnk_clk`` at
8.6957 ns with 0.261 ns of setup uncertainty. The port budgets are those of
section 6 at that grade, and every bound written as one ``lnk_clk`` period is
8.6957 ns. The worst slacks at the ports, at sign-off's own extraction with
5% OCV in ``func``, are given in the following table, from sign-off's timing
tables of run 026. Setup is taken at the slow corner and hold at the fast
corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Derivative 1K
     - Release 2.1, 2.3 Gb/s
     - Run
   * - Lane words, setup
     - 1.429 ns
     - 1.711 ns
     - run 026
   * - Lane words, hold
     - 0.666 ns
     - 0.656 ns
     - run 026
   * - ``lnk_clk`` recovery and removal
     - 5.024 ns, 0.438 ns
     - 4.891 ns, 0.526 ns
     - run 026
   * - ``pix_clk`` recovery and removal
     - 8.588 ns, 0.317 ns
     - 7.836 ns, 0.363 ns
     - run 026
   * - ``ring_clk`` recovery and removal
     - 36.765 ns, 0.491 ns
     - 37.243 ns, 0.369 ns
     - run 026
   * - Pixel bus, setup and hold
     - 1.937 ns, 1.036 ns
     - 2.414 ns, 0.780 ns
     - run 026
   * - Ring inputs, setup and hold
     - 19.513 ns, 0.922 ns
     - 19.918 ns, 0.631 ns
     - run 026
   * - Ring outputs, setup and hold
     - 20.663 ns, 0.712 ns
     - 20.886 ns, 0.623 ns
     - run 026

The release 2.1 column is that of run 025. Inside the block the
worst setup is 0.478 ns, on the SRAM read path, and the worst hold 0.110 ns,
on SRAM write data at the fast corner (run 026).

13.5 Spare cells
----------------

The derivative holds 479 spares in 63 clusters, 52 whole clusters of the
kinds of section 12 and 11 lone flops, so 416 gates and 63 flops, 1.66% of its
placed standard cells. Every standard cell lies within 250 um of a spare of
each kind, the worst at 226.0 um to a spare ``mux2``, and every unit has at least
20 gates and 4 flops on its own clock within 250 um of its median. A spare
is found as in section 12.1, by its name ``spare_<cluster>_<kind>_0``, and the
placement stage's report of spare cells lists each cluster's site and
domain.

Each spare is tied by cells of its own cluster. Its data and select inputs
are on the cluster's tie-low cells, and a spare flop's ``RESET_B`` is on the
cluster's tie-high cell, so a whole cluster has four ties and a lone flop
two, 230 in all. A change that takes a spare flop reconnects ``RESET_B`` to
its unit's reset or leaves it on the tie-high of its own cluster, and needs
no tie net from elsewhere. The spare check fails on a spare input held from
outside its cluster.

13.6 Scan
---------

All 3,750 functional registers lie on the eight chains, seven of 469 flops
and one of 467, and the 63 spare flops on none. The longest chain takes 469
shift cycles, 18.8 us at 25 MHz. There is no unscanned functional register,
so a capture of the derivative depends on no register outside the chains.
Patterns must be generated from the derivative's netlist, since its chains
are its own. ``ID`` reads 0x5EC00508, as in release 2.1.

13.7 Hand-off views
-------------------

``make handoff-1k-1.0`` builds the views of release 1K-1.0 from its commit
(cc57063) in a worktree, from its final layout in
``build/releases/1K-1.0/build/flow-1k/final/`` into
``build/releases/1K-1.0/build/flow-1k/handoff/``, with the summary of section
11, after ``make release-1k-1.0`` has built that layout to the DEF that its
sign-off judged. The views are those of section 11 at the one grade: the SPEF
views are sign-off's extraction of that layout at 115 MHz, the Liberty views
are made at 115 MHz, the constraints are ``func_115.sdc`` and
``shift_115.sdc``, the timing reports are ``timing/func_slow_115.rpt`` and so
on, and the stop and restart run is ``stop_restart_115.rpt`` on the final
netlist. ``make handoff-1k`` at this checkout builds the same views of the
derivative built from this checkout's RTL in ``build/flow-1k/``, which is not
a release.
