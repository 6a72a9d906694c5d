..
   ----------------------------------------------------------------------
   021-review-fixes.rst    Final release 1.2 layout after the review
   ----------------------------------------------------------------------

Run 021: the release 1.2 layout after its review
=================================================

The review of the respin (design review, P1 to P15) found a polarity load
that a link reset could hold back, spares that left the ring and lane 7
short, reset tree buffers that repair resized, a held net that the layout
tool's repair warned coupling could disturb, and synchronizer first stages
that the chain stitching did not recognize. The fixes changed the RTL (P1),
the spares, the reset trees and the chains, and the layout was built again
by the committed flow at commit ``3990117`` (final DEF sha256
``a3f16d0331f83e82``, the same from a clean clone of that commit). It was
judged in full and its figures replace run 020's in ``runs/signoff.csv``::

    signoff run signoff/slvsec_tx.toml --record -j 8
    PASS  slack        36 of 36 items passed, 279 s
    PASS  gatesim      20 of 20 items passed, 647 s
    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    make signoff, clean clone of 3990117 beside the project
    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/slvsec_tx.toml --release -j 8
    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the layout, in the clean clone's ``make
signoff`` (29 minutes, exit 0, with the release run on the machine): clock trees, reset timing and release trees, floorplan
and scan targets (75 of 75), pin table, die area and keep-out against 1.0
(10 of 10), spares (28 of 28), scan shift through all eight chains, scan
capture with four lane sets inverted (22 of 22), the fold against 1.1, the
bench's RTL assertions (10 of 10), the four-state reset simulation, the
drop with the straps fed at their ends (0.713% VDD, 0.803% VSS) and the
strict antenna deck.

Changes and their effect
------------------------

The following table gives each change and what it did, against run 020.
Timing is sign-off's; trees, recovery by domain and spares come from the
project's checks on the flow's extraction.

=================================  ==========================================  ==========================
Change                             Cause                                       Effect
=================================  ==========================================  ==========================
load term ignores ``start`` in     a push during a reset that cut a packet     ``+test=lane_invert``
reset (P1)                         was held a whole packet                     fails on the old term
spares at each unit's median on    ring had 1 ``ring_clk`` flop, lane 7's      every unit 24 gates and
its clock, gap points, pitch 250   output stage 10 gates and 2 flops           4 own-clock flops
um (P6, P7)
tree buffers held, group buffers   repair resized 73 of 89 to                  no tree buffer resized
``sg13g2_buf_8`` (P8)              ``sg13g2_buf_1``
feed and nets over 300 um left to  coupling warning on the feed to the         no such warning left;
repair (P9)                        copies                                      recovery 6.55 to 4.20 ns
first-stage pattern with escapes   9 of 22 first stages fed another flop's     every first stage before
(P5)                               scan input                                  its second stage
write clocks keep their branches   one hung 973 um away, ``pix_clk`` skew      ``pix_clk`` skew 0.366 ns
                                   0.687 ns after extraction
=================================  ==========================================  ==========================

The recovery fell from 6.55 to 4.20 ns because repair now buffers the long
nets against coupling: the feed from the synchronizer to the ten release
copies carries 22 of its buffers (3.42 ns to the farthest copy) and the
read pipeline's tree 23 on its long nets (2.62 ns). Sign-off's worst
recovery path is that feed, into lane 3's copy. The target of at least
3.2 ns holds, and no warning of the layout tool about coupling on a reset
net remains in any stage. The lanes' trees stay held, 0.33 to 0.89 ns
from copy to farthest pin.

Figures of the three releases
-----------------------------

The following table gives the main figures of 1.0, 1.1 and the final 1.2
layout. Timing, drop, power and DRC are sign-off's, at its extraction with
5% OCV (1.0 run 015, 1.1 run 018, 1.2 this run). Recovery and removal by
domain, skew, insertion and the spare distance come from the project's
checks on the flow's extraction, run on all three layouts (1.0 and 1.1 in
run 020, from their rebuilt DEFs).

======================================================  ======================  ======================  ======================
Figure                                                  1.0                     1.1                     1.2
======================================================  ======================  ======================  ======================
placed standard cells, with spares                      28,616                  28,989                  29,758
spares (gates + flops), tie cells of spares             \-                      \-                      464 + 70, 186
registers, on scan chains                               3,801, 3,801            3,833, 3,801            3,852, 3,852
chain lengths (flops)                                   178 to 542              178 to 542              478 to 482
utilization, cells and SRAMs over core less keep-out    51.9%                   \-                      52.6%
setup ``func`` slow, typ, fast (ns)                     1.297, 2.626, 3.149     1.297, 2.576, 3.124     1.282, 2.637, 3.187
setup ``shift`` slow, typ, fast (ns)                    17.792, 19.814, 20.917  17.781, 19.809, 20.915  18.156, 19.935, 20.906
hold ``func`` slow, typ, fast (ns)                      0.300, 0.166, 0.079     0.300, 0.166, 0.082     0.299, 0.159, 0.089
hold ``shift`` slow, typ, fast (ns)                     0.301, 0.166, 0.079     0.301, 0.166, 0.082     0.299, 0.159, 0.089
recovery slow, ``lnk`` / ``pix`` / ``ring`` (ns)        1.98 / 7.64 / 36.29     1.94 / 7.64 / 36.29     4.31 / 8.20 / 37.38
removal fast, ``lnk`` / ``pix`` / ``ring`` (ns)         0.30 / 0.28 / 0.33      0.32 / 0.28 / 0.33      0.26 / 0.32 / 0.41
skew slow, ``lnk`` / ``pix`` / ``ring`` (ns)            0.455 / 0.401 / 0.031   0.455 / 0.401 / 0.038   0.429 / 0.366 / 0.035
insertion, worst scene, ``lnk`` / ``pix`` / ``ring``    1.837 / 1.862 / 1.997   1.838 / 1.862 / 2.005   2.087 / 1.969 / 1.952
global route overflow (tracks)                          0                       0                       0
router markers, DRC markers, LVS                        0, 0, clean             0, 0, clean             0, 0, clean
static drop, fed along the straps                       0.094%                  0.094%                  0.105%
static drop VDD, VSS, fed at the strap ends             0.672%, 0.737%          0.676%, 0.743%          0.713%, 0.803%
power, workload, typical corner (mW)                    39.7                    39.9                    40.2
cell area (um2)                                         476,681                 482,090                 495,712
worst spare distance, flop / NAND2 (um)                 \-                      \-                      247.2 / 232.1
======================================================  ======================  ======================  ======================

The worst recovery path of 1.2 at the slow corner, from the project's
check, is the feed from the synchronizer to a lane's release copy, which
repair buffered along its 1.2 mm::

    u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q                  1.95
    _39277_/X (sg13g2_or2_1)                                       2.07
    reset_root_24701/X (sg13g2_buf_2)                              2.20
    load_slew6760/X ... reset_tree_2_14700/X ... (25 buffers)
    u_lnk_datapath.g_lane[3].u_lane.u_release.release_copy/RESET_B 5.49
    slack (MET)                                                    4.31

Release 1.0's worst path is given in run 020 (1.98 ns, 29 buffers on a
tree of 422 pins).

.. image:: ../doc/spares.png
   :width: 300

The picture shows the final layout with the 534 spares marked (``make
doc-picture``, ``flow/spare_picture.py``).

Sign-off's own recovery and removal are 4.200 ns at the slow corner and
0.257 ns at the fast corner. Coverage stays 99.6% of lines and 98.9% of
branches, and the mutants 28 of 30 and 18 of 20. The stop and restart run
on the RTL and the final netlist (``make handoff``) gave 48 stop, restart and reset events in 23,294 ``lnk_clk`` cycles with no
lost, repeated or corrupted line, on both.

Not run or open
---------------

The ``lnk_clk`` domain runs on the fourth edge after its reset rises, the
limit (P2, kept). A value held back by a packet waits past a packet that
follows within four words (P3, documented). The fold equivalence leaves
the logic of the 19 registers of 1.2 alone to the bench (P4). The spare
flop pitch has 2.8 um in hand (247.2 of 250 um), since clock and repair
buffers come after the sites are chosen. Which of sign-off's mutants fell
in the new logic was not looked at.
