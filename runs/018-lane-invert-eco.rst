..
   ----------------------------------------------------------------------
   018-lane-invert-eco.rst    Lane inversion ECO on the 1.0 layout
   ----------------------------------------------------------------------

Run 018: lane inversion ECO on the routed 1.0 layout
====================================================

Release 1.1 adds ``lane_invert`` (``CONFIG`` bits [23:16]) as an ECO on the
routed 1.0 database, whose DEF has the sha256 that release 1.0 signed off
(``bbb0d889``). ``make eco`` applies ``eco/lane_invert.patch`` to a copy of
the sources, synthesizes it, derives the netlist patch, applies it to the 1.0
database with sign-off's extraction of 1.0, and runs the flow's own repair
and finish stages on the result. The recording run judged the layout that the flow of
commit ``d960afc`` builds (DEF sha256 ``b29fe651``), which commit ``9c07dec``
builds unchanged::

    signoff run signoff/slvsec_tx-lane_invert.toml --record -j 8
    SIGNOFF PASS slvsec_tx-lane_invert: 30 passed; not applicable: rebuilt, levels, faults, record

The layout is the same at 4 and at 8 threads (same DEF sha256), and the
project's own checks pass on it (``make eco-checks``): clock trees 36 of 36,
recovery and removal 18 of 18, no TopMetal2, floorplan 74 of 74, scan shift
through the eight 1.0 chains 8 of 8, the four-state reset simulation 6 of 6,
drop with the straps fed at their ends 5 of 5, and the strict antenna deck.
The hand-off's stop and restart run passed on the patched RTL and on the
ECO's final netlist: 48 events in 23,293 ``lnk_clk`` cycles, 23 lines, no
fault.

Patch
-----

The netlist patch (``build/lane_invert/patch/patch.rpt``) found 234
endpoints whose value differs: the 160 lane word registers, ten bits of
the ring node's read register (``ID`` bits [9:8], ``CONFIG`` bits [23:16]),
and the inputs of the 32 new registers. Every lane word bit became one gate
on its old input net, an XOR with the lane's polarity or a single copied
gate, and the read bits took cones of four cells. The solver proved 286
cut nets and refuted 19 candidates that random values had taken as equal,
among them a clear-gated enable that is 1 in one pattern of 65,536. The
patch stage then added 37 fanout buffers, two inverters for a full start
net, and 18 cells of the margin repair of the link idle logic::

    cells added    397
    cells removed  24
    cells resized  0
    fanout buffers 37
    timing cells   18
    nets rerouted  661
    overflow       0 tracks, incremental global route

Each lane word register's new driver lies within 18 um of it (x plus y). The
lanes had room for their share, as the following table from
``eco/lane_room.py`` shows: the fill area of 1.0 within 20 um of each lane's
word registers, against the area of the 20 new cells.

====  ========================  ==========  =========  =====  ========
Lane  Registers x, y (um)       Free (um2)  New (um2)  Share  Farthest
====  ========================  ==========  =========  =====  ========
0     1,237-1,310, 219-310      7,709       290        4%     17.7 um
1     1,275-1,310, 389-510      3,769       290        8%     15.8 um
2     1,279-1,310, 609-771      6,189       290        5%     15.7 um
3     1,252-1,310, 767-903      6,633       290        4%     16.3 um
4     1,254-1,297, 1,077-1,217  9,890       290        3%     15.8 um
5     1,275-1,310, 1,312-1,433  5,086       290        6%     15.7 um
6     1,291-1,310, 1,448-1,622  4,032       290        7%     15.8 um
7     1,270-1,310, 1,678-1,814  5,235       290        6%     15.7 um
====  ========================  ==========  =========  =====  ========

No neighbour had to move. Lanes 6 and 7 sit beside the keep-out's south
edge, and lane 1 has the least room, of which it takes 8%.

Figures
-------

The figures of 1.0 (run 015) and of the ECO are given in the following
table. Timing, drop and DRC are sign-off's, at its extraction with 5% OCV.
Skew, insertion, recovery and removal come from the project's checks on
the flow's extraction, run on both layouts.

======================================================  ======================  ======================
Figure                                                  1.0 (run 015)           ECO (run 018)
======================================================  ======================  ======================
placed cells, without fill                              28,616                  28,989
cells added, removed, moved, resized                    \-                      397, 24, 0, 0
nets rerouted                                           \-                      756
cell area (um2)                                         476,681                 482,090
registers                                               3,801                   3,833
setup ``func`` slow, typ, fast (ns)                     1.297, 2.626, 3.149     1.297, 2.576, 3.124
setup ``shift`` slow, typ, fast (ns)                    17.792, 19.814, 20.917  17.781, 19.809, 20.915
hold ``func`` slow, typ, fast (ns)                      0.300, 0.166, 0.079     0.300, 0.166, 0.082
hold ``shift`` slow, typ, fast (ns)                     0.301, 0.166, 0.079     0.301, 0.166, 0.082
recovery ``lnk_clk``, slow (ns)                         1.98                    1.94
removal, worst domain, fast (ns)                        0.28                    0.28
skew ``lnk``, ``pix``, ``ring``, slow (ns)              0.455, 0.401, 0.031     0.455, 0.401, 0.038
insertion ``lnk``, ``pix``, ``ring``, worst scene (ns)  1.837, 1.862, 1.997     1.838, 1.862, 2.005
clock slew, worst (ps)                                  52.9                    58.0
global route overflow (tracks)                          0                       0
router markers, DRC markers, LVS                        0, 0, clean             0, 0, clean
static drop, fed along the straps                       0.094%                  0.094%
static drop VDD, VSS, fed at the strap ends             0.672%, 0.737%          0.676%, 0.743%
wire length (um)                                        1,685,137               1,749,555
power, workload, typical corner (mW)                    39.7                    39.9
coverage, lines and branches                            99.6%, 98.8%            99.6%, 98.8%
mutants, all and control                                28/30, 18/20            28/30, 18/20
======================================================  ======================  ======================

The worst setup path is still 1.0's SRAM read into its capture register.
The new logic's worst path, from the lane phase registers through the link
idle logic to a polarity register, has the margin of the patch stage's
repair. The wire length grows by 64 mm, mostly on the new nets that cross
the die: the push bits from the ring in the south to the link shadow, the
idle logic that gathers all eight lanes, and each lane's polarity net.

Failed and changed attempts
---------------------------

The first layouts of the ECO were judged in parts before the recording run,
each in an output folder of its own:

* Equivalence failed on one register, ``u_lnk_config.shadow[9]``. A cut
  net whose value under random patterns equalled a 1.0 net differed only
  while the buffer clear is high, which is 1 in one pattern of 65,536.
  Biased blocks of patterns did not separate it, so every cut is now proved
  by an SMT solver before it is used.
* The lane XORs first went to the mean of their inputs and landed 73 to
  236 um from their registers. They now go to their loads.
* With the cells at their loads, setup at the patch stage fell to
  -0.68 ns on the link idle logic, which gathers all eight lanes over
  1.6 mm with weak copied gates. A sign-off run of the layout before this
  change measured 0.017 ns. The patch stage now repairs the new logic with
  a margin of 0.5 ns, the start held untouchable.
* The first recording run failed sign-off's clock slew (390 ps against
  150, 18 pins): the new push register bits had followed their loads into
  the link domain and hung up to 2.3 mm from their ``ring_clk`` leaves. It
  was stopped. New bits of 1.0 registers now go beside the old bits, each
  register is clocked from its nearest free leaf after legalization, and
  the stage stops on a leaf over 100 um away (55 um worst).
* The design review of the change (L1 in the design review) found that the
  new registers, off the scan chains, made every lane word capture
  unknown in test. The inversion is now off while ``scan_mode`` is 1.

What was not checked
--------------------

A scan capture with ``lane_invert`` set is not simulated; the scan capture
run keeps it at 0. No mutant of the sign-off draw fell in the new logic,
so the mutant figures say nothing about it; the lane inversion run fails on
four faults planted by hand (a working copy loaded every cycle, reset idle
words not inverted, one lane's bit wired to the next lane, and an idle
without the in-flight term). The new registers are on no scan chain. DRC
ran without the density rules, as for 1.0.
