..
   ----------------------------------------------------------------------
   020-release-1-2.rst    Release 1.2, the respin from RTL
   ----------------------------------------------------------------------

Run 020: release 1.2 built from RTL and signed off
===================================================

Release 1.2 is built again from RTL with release 1.1's lane inversion in
the RTL, every register on a scan chain, spare cells and built reset trees.
This run is its first layout; the design review of the respin changed it,
and run 021 judged the final one.
The layout of the committed flow at commit ``ece3f04`` (final DEF sha256
``4198bd2d913d9904``, the same from two builds in separate folders) was
judged in full and its figures written to ``runs/signoff.csv``::

    signoff run signoff/slvsec_tx.toml --record -j 8
    PASS  slack        36 of 36 items passed, 477 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  lvs          10 of 10 items passed, 605 s
    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on the same layout: clock trees, reset timing and
release trees, floorplan and scan targets (75 of 75, chain spread 4), pin
table against 1.0 (7 of 7), spares (28 of 28), scan shift through all eight
chains, scan capture with ``lane_invert`` set (11 of 11), the fold against
1.1, the bench's RTL assertions (10 of 10), the four-state reset simulation,
the drop with the straps fed at their ends and the strict antenna deck.

Releases 1.0 and 1.1 were built again from their own commits by
``make release-1.0`` and ``make release-1.1`` (worktrees under
``build/releases``), each to the DEF that its sign-off judged, and their
hand-off views by ``handoff-1.0`` and ``handoff-1.1``:

=======  =========  ====================================================================
Release  Commit     Final DEF sha256
=======  =========  ====================================================================
1.0      a9383dd    ``bbb0d8897885eca41cfb9af7a8b047bec73774b6c0eaeed86c7779bf49e1e991``
1.1      14a4742    ``b29fe6511767de7a955125004daa737ac2e8541c4640c71ca6602e2b0a7955c0``
=======  =========  ====================================================================

The 1.0 layout took 2.5 minutes and the ECO another 1.5, with sign-off's
extraction of the 1.0 layout between them.

Figures of the three releases
-----------------------------

The following table gives the main figures of each release. Timing, drop,
power and DRC are sign-off's, at its extraction with 5% OCV (1.0 run 015,
1.1 run 018, 1.2 this run). Recovery and removal by domain, skew and
insertion come from the project's reset and clock tree checks on the flow's
extraction, run today on all three layouts, so their method is the same.

======================================================  ======================  ======================  ======================
Figure                                                  1.0                     1.1                     1.2
======================================================  ======================  ======================  ======================
placed standard cells, with spares                      28,616                  28,989                  29,820
spares (gates + flops), tie cells of spares             \-                      \-                      480 + 60, 180
registers, on scan chains                               3,801, 3,801            3,833, 3,801            3,852, 3,852
chain lengths (flops)                                   178 to 542              178 to 542              478 to 482
utilization, cells and SRAMs over core less keep-out    51.9%                   \-                      52.6%
setup ``func`` slow, typ, fast (ns)                     1.297, 2.626, 3.149     1.297, 2.576, 3.124     1.316, 2.673, 3.211
setup ``shift`` slow, typ, fast (ns)                    17.792, 19.814, 20.917  17.781, 19.809, 20.915  18.014, 19.930, 20.995
hold ``func`` slow, typ, fast (ns)                      0.300, 0.166, 0.079     0.300, 0.166, 0.082     0.167, 0.098, 0.045
hold ``shift`` slow, typ, fast (ns)                     0.301, 0.166, 0.079     0.301, 0.166, 0.082     0.167, 0.098, 0.045
recovery slow, ``lnk`` / ``pix`` / ``ring`` (ns)        1.98 / 7.64 / 36.29     1.94 / 7.64 / 36.29     6.61 / 8.06 / 36.97
removal fast, ``lnk`` / ``pix`` / ``ring`` (ns)         0.30 / 0.28 / 0.33      0.32 / 0.28 / 0.33      0.30 / 0.45 / 0.49
skew slow, ``lnk`` / ``pix`` / ``ring`` (ns)            0.455 / 0.401 / 0.031   0.455 / 0.401 / 0.038   0.547 / 0.381 / 0.040
insertion, worst scene, ``lnk`` / ``pix`` / ``ring``    1.837 / 1.862 / 1.997   1.838 / 1.862 / 2.005   2.209 / 2.036 / 2.054
global route overflow (tracks)                          0                       0                       0
router markers, DRC markers, LVS                        0, 0, clean             0, 0, clean             0, 0, clean
static drop, fed along the straps                       0.094%                  0.094%                  0.115%
static drop VDD, VSS, fed at the strap ends             0.672%, 0.737%          0.676%, 0.743%          0.695%, 0.775%
power, workload, typical corner (mW)                    39.7                    39.9                    40.1
cell area (um2)                                         476,681                 482,090                 494,281
======================================================  ======================  ======================  ======================

Sign-off's worst recovery in 1.2 is 6.550 ns at the slow corner (1.0: 1.880
ns, run 015), and its worst removal 0.290 ns at the fast corner (1.0:
0.270 ns). The ``lnk_clk`` recovery target of at least 3.2 ns is met in
both sign-off's and the project's figures. The ``lnk_clk`` skew, SRAM clock
pins included, rose to 0.547 ns: its ends are the SRAM read clock
``u_bank0_slice0/B_CLK``, which leads the registers by design, and a
capture register of slice 1, so 53 ps remain to the 0.6 ns limit. Hold at
the fast corner fell from 0.079 to 0.045 ns, at an SRAM write data input.

Reset trees
-----------

In 1.0 the synchronizer drove all 422 ``lnk_clk`` reset pins through
buffers that placement and repair had grown, 100 of them, 29 deep. Its worst
recovery path, from the project's check::

    u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q       2.00
    _20289_/Y (sg13g2_nand2b_1)                         2.12
    load_slew6454/X ... (29 buffers in series)
    u_lnk_datapath.g_lane[6].u_lane.code1[6]$_DFF_PP0_/RESET_B  7.73
    slack (MET)                                         1.98

In 1.2 the synchronizer feeds ten release copies, and each copy drives a
tree that placement built and held from repair. Its worst path::

    u_lnk_datapath.u_release.release_copy$_DFF_PP0_/Q   1.99
    _20670_/X (sg13g2_or2_1)                            2.14
    reset_root_04720/X (sg13g2_buf_8)                   2.31
    reset_tree_0_104718/X (sg13g2_buf_4)                2.62
    reset_tree_0_14709/X (sg13g2_buf_1)                 3.05
    u_lnk_datapath.frames_sent[15]$_DFFE_PP0P_/RESET_B  3.05
    slack (MET)                                         6.61

Placement took 111 buffers of timing-driven placement off the reset nets
before it built the trees, and added 105 of its own (16 root buffers, 89
group buffers). After that no repair added or removed a buffer on any reset
net: the reset check finds 0 buffers that the flow did not build, against
140 in 1.0 and 141 in 1.1. Repair did resize them, since ``dont_touch`` on
a net still lets its cells change size: after the clock tree stage 73 of
the 89 group buffers are ``sg13g2_buf_1`` and 12 of the 16 root buffers are
smaller than ``sg13g2_buf_8``. The trees' delays at the slow corner, driver
to farthest pin, are 0.22 to 0.94 ns with these sizes.

Spares, chains and the fold
---------------------------

The spare check measures, for each kind, the distance from every standard
cell to the nearest spare of that kind: worst 180.1 um (NAND2) to 188.5 um
(flop), 99th percentile about 170 um, against the pitch of 200 um, and
every unit has at least 20 gates and 4 flops within the pitch. The picture
shows the final layout with the 540 spares marked, generated by
``flow/spare_picture.py`` (``make doc-picture``).

.. image:: ../doc/spares.png
   :width: 300

All 3,852 registers are on the eight chains, 482 flops on seven and 478 on
the last; chains 6 and 7 cross from ``lnk_clk`` into ``pix_clk`` and from
``pix_clk`` into ``ring_clk`` through an AND with ``scan_mode``. The fold
against 1.1 (``make fold-equivalence``) compared 13,580 points: 13,149
equal and 431 in its five listed differences, none undecided.

What failed on the way
----------------------

Each of these was found on this run's way and fixed before the layout above.

* Chains that crossed domains first joined the two clocks in ``func``
  through the flops' scan inputs: placement timed a ``lnk_clk`` to
  ``pix_clk`` path at -2.14 ns. The AND with ``scan_mode`` at each seam
  removes the path.
* The spare flops' clock pins were left open (the flop's clock pin has its
  own signal type), which placement's constraint check caught as 50
  unclocked registers.
* Spare sites chosen before legalization or at the die edge were moved up to
  430 um by the legalizer (port buffers belong to no region). Sites are now
  chosen on the legalized layout, join the region that holds them, and are
  placed by a second legalization.
* With the three SRAM channels in one region, two capture registers of
  slice 1 were placed in slice 2's channel; the SRAM read path had 0.41 ns
  at placement and the tree stage could not hang one SRAM read clock early
  enough. Each channel is now a region of its own.
* Without the hold on the trees, repair strung buffers along the reset nets
  again: recovery 3.93 ns with the feed to the copies free and 28 buffers
  on the read pipeline's tree, 4.53 ns with only the feed free.
* The first registered load term, without ``start``, let the polarity change
  one word before a start code, which the bench's polarity receiver failed
  in ``+test=lane_invert``; the term now includes the packet start.
* The first whole sign-off of the layout failed parasitics and gate
  simulation: the spare tie nets and seam nets had the names of their
  cells (182 nets without parasitics, a netlist that its reader refused).

Not run or open
---------------

Sign-off's mutants caught 28 of 30 and 18 of 20, as in 1.0; which of its
mutants fell in the new logic was not looked at. The tree buffers' sizes
are not held. The ``lnk_clk`` restart figure is 4
cycles against a limit of 4. The strap and drop figures rest on the kit's
SRAM abstracts, as in 1.0.
