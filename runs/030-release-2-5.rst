..
   ----------------------------------------------------------------------
   030-release-2-5.rst    Release 2.5, RTL respin of the 2.x line
   ----------------------------------------------------------------------

Run 030: release 2.5, built again from RTL at both grades
==========================================================

Release 2.5 is release 2.4's function with three faults fixed in the RTL:
the link working copies loaded again when ``lnk_rst_n`` sent a frame's first
line again, a stale status copy in the first read after ``ring_rst_n``, and
the seven-lane drain. ``ID`` reads 0x5EC00808. The block was built again
from RTL by the 2.x flow on the outline, pins and keep-out of the 2.x line
and signed off at both grades on one layout, DEF sha256 ``71bc8905e379c2cd``, by
``signoff/slvsec_tx-140.toml`` at 140 MHz and ``signoff/slvsec_tx.toml`` at
115 MHz.

Faults and tests
----------------

Release 2.4 loaded the ``lnk_clk`` working copies of ``raw10`` and
``lane_enable`` on every ``start`` of a packet with the frame-start flag.
``start`` is high again when a line that ``lnk_rst_n`` cut is sent again,
and on every edge of the reset while the line still looks ready, so a
``CONFIG`` pushed after the frame's first start reached the line sent again
and the rest of the frame. The first mend marked the load with its line's
bank and kept the term open for the reset's first two edges, which the
sampled reset holds, so that the reset's assertion cannot tear a load. ``make
config-reload`` then failed in its case C: a frame-start line that became
ready on the first edge of the reset loaded there and kept that copy, and a
push that ended later in the reset missed the frame::

    edge 9623 rst_n=0 rst_sampled=0 link_running=1 line_ready=1 start=1 config_load=1 sof_loaded=0
    edge 9624 rst_n=0 rst_sampled=1 link_running=0 config_load=0 sof_loaded=1 | raw10=0 lane_enable=11111111
    edge 9663 ... shadow raw10=1 lanes=01010101   (push has ended, still in reset)
    edge 9686 rst_n=1 start=0 in_flight=1 config_load=0 sof_loaded=1 | raw10=0 lane_enable=11111111

Two registers without reset now sample the link reset and the load term,
and the mark of a load made while ``rst_n`` was low falls on the next edge,
so the start after the release loads again. The test cuts line 0 at 100 to
450 edges into its packet after a push of ``raw10`` or ``lane_enable`` (A),
drops the reset 4 or 8 ns before each edge from one after to three before
the end code's (B), and drops it about the edge at which line 0 becomes
ready with a push that ends in the reset (C), at both grades, and checks
each packet's ``h3`` and lanes at the PHY.

Release 2.4's snapshot receiver cleared its copy in the ring's reset but
loaded, on the first edge after the release, a capture made for a request
sent before or during the reset. A read of ``LNK_STATUS`` with its b1 on the
fourth edge after a ring reset of 19 edges, 43 ns after a packet completed,
returned 0x00050005, 23.4 ``ring_clk`` cycles old. A register ``armed``,
cleared by the ring's reset and set by the first load, now keeps that load
from the copy. ``make status-fresh`` reads both status registers on each
edge from 4 to 16 after the release, at four reset offsets and six line
phases, and after a source clock stopped across the release, and judges
each value against the counters' history, read by name.

With 7 lanes the read waited for lane credit granted from the FIFO level
alone, and the lanes ran dry for the reads' round trip after each hold. Each
read now claims credit on the lanes that its pairs reach, and a lane's
credit counts its FIFO's bytes and those in flight to it, up to 16. Level
thresholds alone gave 547 cycles with 13 cycles of latency (12 bytes) or
overflowed the FIFO (14 bytes), and in-flight credits of 14 or 15 bytes gave
557 to 559 cycles and 18 bytes 541 cycles with latency 11. ``make
seven-lanes`` builds the top-level bench at 7 lanes (``BENCH_LANES``).

Each test fails on release 2.4's RTL, taken from its commit into the build
folder, for the fault's own reason (the seven-lane run with release 2.4's
``ID`` byte set to 0x08, so that only the drain can fail):

==========================  ==============================  ==============================
Test                        Release 2.5                     Release 2.4 (``475d1a0``)
==========================  ==============================  ==============================
``make config-reload``      50 cases, 6 of 6 runs pass      6 of 6 runs fail on the frame
                                                            setting: A 8 of 8, B 8 and 9
                                                            of 10
``make status-fresh``       12 of 12 runs, 9,504 reads,     12 of 12 runs fail on stale
                            first copy within 6.4 cycles    reads
``make seven-lanes``        8 of 8 runs, RAW12 drain 548,   4 of 4 runs fail on the RAW12
                            RAW10 535, latency 10 and 9     drain, 586
==========================  ==============================  ==============================

The first mend of the working copies passed ``make config-reload`` but for
the four runs of case C on edges 0 and 1 of the reset, which failed at both
grades.
Layout closure
--------------

The first layout of the mended RTL missed setup at 140 MHz by
0.098 ns on sign-off's extraction, on the SRAM read path of bank 0, slice 1
(32 of 8,143 endpoints). Its read clock pin hung on a tree net whose driver
stood about 1,000 um away, behind one delay buffer beside that driver, and
the trim round had sized that buffer down to ``buf_2`` to draw the read
clocks together. The buffer then drove 109 fF of wire, the pin saw a slew of
0.486 ns, and the SRAM's clock-to-output grew to 7.040 ns::

    1  109.0865    0.3539    0.3611    1.4489 ^ sram_clock_delay6350/X (sg13g2_buf_2)
                   0.4858    0.0505    1.4995 ^ u_buffer.u_bank0_slice1.u_sram/B_CLK
    1    6.2489    0.0711    7.0399    8.5394 ^ u_buffer.u_bank0_slice1.u_sram/B_DOUT[14]
                                       -0.0984   slack (VIOLATED)

A read clock pin far from its tree net now gets the strong buffer beside the
net's driver and a second buffer at the pin, which the trim sizes, so the
long wire is driven by a ``buf_8`` and the pin by a buffer a few microns
away. A capture group's leaf may also take ``buf_1``, where ``buf_2``, the
weakest size before, left groups 0.10 ns under the ceiling. That layout
missed by 0.032 ns on bank 0, slice 0 (3 endpoints), whose read clock ran
through eight buffers from the root and lay 0.101 ns after the earliest read
clock. Giving one buffer back would have put it a picosecond under the
earliest read clock plus the trial margin, and the give-back also skipped a
chain whose own buffer the trim had sized. The trim round now gives back the
buffer behind a sized own buffer and sizes that one to arrive earliest
above the bound, judged on the routed wires, and the ECO stage sizes before
it strips. Bank 0, slice 0 then moved from 1.621 to 1.507 ns and bank 1,
slice 0 from 1.635 to 1.525 ns in the trim round.

===========================================  ===============  ==================================
Layout (140 MHz)                             Setup (ns)       Worst path
===========================================  ===============  ==================================
first mend's RTL, release 2.4's flow         -0.098           ``u_bank0_slice1``, slew 0.486 ns
                                                              at ``B_CLK``
buffer at each far read clock, ``buf_1``     -0.032           ``u_bank0_slice0``, 8 buffers from
for capture leaves                                            the root
give-back past a sized own buffer            +0.036           SRAM read path
the same flow, final RTL                     +0.021           ``u_bank0_slice1`` ``B_DOUT[5]``
===========================================  ===============  ==================================

Every figure of the table is sign-off's (``--only slack``). The first three
rows are layouts of the RTL of the first mend (commit ``594ea9c``), and the
last is the layout of the final RTL with the flow of commit ``53b8bfc``,
which was signed off. The clock and electrical checks passed on the third
and the last.

Sign-off
--------

``signoff run --record`` of both configurations on the same layout gave
SIGNOFF PASS with 29 checks passed at each grade and wrote release 2.5's rows
into ``runs/signoff.csv`` in place of release 2.4's under the same names
(logs ``so_rec25_140.log`` and ``so_rec25_115.log``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 22 (all): rtl/status_snapshot_rx.sv:64: 'load & armed' stuck at 1 in '(load & armed) | ~rst_n'
           note: survivor 97 (control): rtl/status_snapshot_rx.sv:59: u_ring_ctrl.u_pix_snapshot.armed stuck at 1
   SIGNOFF PASS slvsec_tx-140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A trial run of the 140 MHz configuration on the layout of the first mend
(commit ``594ea9c`` with the closed flow) had passed the same 29 checks and
failed only the record check against release 2.4's rows, on the excepted
endpoints (473 against 465), which the load's mark adds. ``signoff run --release`` of both configurations on the same layout, the
tree at commit ``1d6cd78`` with the rows written, then gave SIGNOFF PASS
with 30 checks passed at each grade, the record check against release 2.5's
rows among them (logs ``so_rel25_140.log`` and ``so_rel25_115.log``). A
first pair of ``--release`` runs, started before the own checks had found
the two placement misses below, was stopped when those were found.

The figures of the two grades are given in the following table, sign-off's
except where the row names the project's own check, with release 2.4's of
run 029.

=======================================  ===============  ===============  ===============
Figure                                   2.5, 140 MHz     2.5, 115 MHz     2.4, 140 MHz
=======================================  ===============  ===============  ===============
Setup, func, slow corner                 +0.021 ns        +1.528 ns        +0.0015 ns
Hold, fast corner                        +0.105 ns        +0.105 ns        +0.106 ns
Recovery ``lnk_clk``, slow (own check)   3.199 ns         4.706 ns         2.869 ns
Removal, fast (own check)                0.259 ns         0.259 ns         0.283 ns
Skew ``lnk`` / ``pix`` / ``ring``        0.592 / 0.371 /  same layout      0.595 / 0.371 /
(own check)                              0.043 ns                          0.048 ns
Power, workload, typical                 37.254 mW        35.453 mW        37.407 mW
Drop ``VDD`` / ``VSS``                   0.127% / 0.081%  0.126% / 0.072%  0.109% / 0.093%
Placed cells, utilization                26,847, 51.0%    same layout      27,009, 51.2%
Synthesized cells                        19,779           same             19,732
Excepted endpoints                       475              475              465
Mutants, all / control                   27/30, 18/20     27/30, 18/20     28/30, 19/20
Coverage, lines / branches               99.7% / 98.9%    99.3% / 98.5%    99.7% / 98.9%
=======================================  ===============  ===============  ===============

Own checks
----------

``make own-checks`` judged the final layout with the extraction and cell
powers of the 140 MHz record run (``CHECK_SIGNOFF=build/so_rec25_140``, at
two threads). The clock trees (``lnk_clk`` skew 0.592 ns, insertion at most
2.103 ns), reset timing (``lnk_clk`` recovery 3.199 ns, removal 0.259 ns
fast), the reset-domain crossings (102 safe groups, 3 of stated outcome, 6
open), the pin table, scan shift and scan capture, the bench with the RTL
checks, the stop, reset and overlap cases, the ring reset pushes, the first
frame after a clear with its listed miss, the snapshot resets, the mutants of
``make mutant-catch``, the gate-level ring reset sweep (175 cases at both
corners, none with an unknown or mixed shadow), the configuration reload
cases, the status reads, the seven-lane drain, the stop ordering check
(2.892 ns of margin at 140 MHz, 5.997 ns at 115 MHz) and its self-test, the
drop with the straps fed at their ends (8.19 mV, 0.682%, on ``VDD`` and
8.90 mV, 0.742%, on ``VSS``) and the strict antenna deck passed. Scan shift passed through all eight chains (3,879 flops, 65 spare flops
left out) and scan capture 75 of 75, and the stop, reset, overlap, ring push
and first frame cases passed on the synthesized and the final netlist
(``make bench-netlists``), as did the fold at the end. The run took 96 min
beside the ``--release`` runs. Once the two misses below were listed, ``make
floorplan-check`` passed with 1 listed miss and ``make spare-distance`` with
9.

Two checks failed on placement details::

    FAIL  read controller, packer and framer east of the column 298 cells, 1 outside
          u_lnk_datapath.u_pack.pack_bytes\[79\]$_DFFE_PP_ at (833.8, 1364.6)
    FAIL  distance to the nearest nand2 spare   worst 274.4 um (clkbuf_7_10__f__00499_),
          99th percentile 210.5 um, 53 spares, at most 250.0 um

The register lies 1.97 um inside the column's east edge at the mouth of the
gap between the second and third SRAM pairs, where placement legalized it,
and the two ``pix_clk`` tree buffers stand in the gap between the first and
second pairs, whose middle lies beyond the cover radius of every cell site,
so the spare placement left those points out. All nine kinds of spare miss
the target there, from 263.3 um (``mux2``) to 274.4 um (``nand2``). A trial
(commit ``d448ee3``) moved read pipeline registers that legalization leaves
inside the column to its edge and gave such a gap point a spare site of its
own. Its layout met setup at 140 MHz (+0.031 ns) but kept the register at
833.76 um, since legalization put it back, and the clock tree stage then
moved three capture registers out of their channel's mouth, so it failed
two floorplan targets. A fence for the read pipeline east of the column left
the lanes no room outside it (global placement stopped at 166% in the
remaining area). The trial was reverted (``7a42961``), and both misses are
listed in ``signoff/pending`` (``floorplan-read-pipeline``,
``spare-distance-gap``), which ``make floorplan-check``, CI's floorplan
steps and ``make spare-distance`` count as listed and fail once they pass.

Function held
-------------

The fold against release 2.4 (``make fold-equivalence``, commit ``475d1a0``)
compared 13,661 points: 13,568 equal and 93 differing in the three listed
entries, the working copies' load (9), the status copies (80) and the
version bits of ``ID`` (4), with none undecided. Its self-test passed 8 of
8 cases, and the derivative's fold passed with 13,088 points. Release 2.4's
bench (``make bench-2.4``, from ``c5388e8``) failed on this RTL at both grades
only on its ``ID`` checks in all 24 runs, its self-test passed 8 of 8, and
release 2.3's bench passed 24 of 24 runs as listed. ``make bench-2.2``, which
CI does not run, failed 2 of 24 runs on the later polarity after a ring
reset, which its table has not listed since release 2.4. At 8 lanes
synthesis gave 19,779 cells and 3,879 flip-flops with and without the
seven-lane credit. ``make model`` passed 44 of 44 runs with the snapshot
model's ``armed`` and its new invariant that no copy takes a capture made
before the ring's release, and release 2.4's copy failing it.

Clean build
-----------

``make signoff`` in a clean clone of ``6614c99`` with an empty HOME, in a
cache folder, rebuilt the layout from RTL to DEF ``71bc8905e379c2cd``, gave
SIGNOFF PASS with 29 checks passed at each grade, the lock check not
applicable in that folder and the record check against the committed rows
passed, and passed every own check,
the floorplan check with 1 listed miss, the spare check with 9 and the first
frame after a clear with 2 notes of its listed miss, exit 0 in 77 min 36 s
beside the release table and the hand-off.

CI
--

CI (``.ci/run``) from a fresh clone of ``6614c99`` with an empty HOME passed
63 of 63 steps in 1,378 s, over the aim of 20 minutes, with the own checks'
netlist runs beside it, and from a fresh clone of ``57bef5d`` 63 of 63 in
991 s on a machine that ran nothing else of weight. The new steps are the configuration reload cases and
their failure on release 2.4, the status reads and theirs, the seven-lane
drain and its, and release 2.4's bench with its self-test.


Hand-off
--------

``make handoff`` with the extraction of the 140 MHz record run
(``HANDOFF_SIGNOFF=build/so_rec25_140``) built release 2.5's views in
``build/flow/handoff/`` from DEF ``71bc8905``. Its stop and restart run
passed at each grade on the RTL and on the final netlist::

    140 MHz  netlist: pass, stop and restart: 48 events in 28182 lnk_clk cycles
    115 MHz  netlist: pass, stop and restart: 48 events in 23294 lnk_clk cycles

``make doc-picture`` wrote the routed layout, the placement and the spares
of the same DEF into ``doc/``.

Releases
--------

``make release-2.4`` built release 2.4 again from commit ``475d1a0`` at four
threads to DEF ``8ac94ad1014cc260``, the one that its sign-off judged, and
``make release-table`` then built all ten releases, 1.0 to 2.4 and 1K-1.0,
one after the other, each to the DEF that its sign-off judged, in 20 min 22 s
with the clean checkout's sign-off beside it (``030-release-builds.txt``).
