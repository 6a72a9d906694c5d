..
   ----------------------------------------------------------------------
   024-respin-140.rst    Release 2.0, the respin at 140 MHz
   ----------------------------------------------------------------------

Run 024: release 2.0, the respin at 140 MHz
============================================

Release 2.0 is release 1.3's function built again from RTL on the same
outline, pins and keep-out, with ``lnk_clk`` at 140 MHz (7.1428 ns, setup
uncertainty 0.215 ns) for the 2.8 Gb/s grade, and the same layout signed
off at 115 MHz for the 2.3 Gb/s grade. Run 023 timed release 1.3 at
140 MHz and sorted every endpoint under 0.2 ns into classes B1 to B5,
which this run fixes or keeps.

Attempts
--------

Each attempt was judged at the clock tree stage and on the routed wires
before the next. The flow is quick (about eight minutes from synthesis to
GDS), so each ran to the end. The figures are the flow's own, on its
extraction, at the slow corner in the functional mode, with the ``lnk_clk``
sinks' spread (skew, SRAM read clocks included) from the clock tree check's
method.

=======  ===================================================  =========  ==========  ==========================================
Attempt  Change                                               Setup      lnk skew    Finding
=======  ===================================================  =========  ==========  ==========================================
a        1.2's flow on the 1.3 RTL at 140 MHz                 \-         \-          timing-driven placement buffered a
                                                                                     synchronizer's first stage, and the chain
                                                                                     check stopped the run
b        first stages held; read clocks 0.40 to 0.45 ns       -0.066     0.48        sign-off -0.044 ns, 25 endpoints, all B1;
         before the earliest register                                                every other class over 0.2 ns
c        read clocks 0.46 to 0.52 ns before the latest        -0.014     0.51        capture registers of slice 2 clocked
         register                                                                    0.19 ns before the band's end
d        bank select copies in the RTL; window 0.52 to 0.58   -0.006     0.80        read clocks hung on tree nets 560 to
                                                                                     710 um away; the bare wire spread the
                                                                                     registers below those nets by 0.3 ns
e        a buffer beside each far tree net                    -0.158     0.72        that buf_2 gave 0.58 ns of slew at the
                                                                                     SRAM clock pin and 7.07 ns to ``B_DOUT``;
                                                                                     the tree's estimates read the long wires
                                                                                     0.25 ns slow
f        the tap buffer a buf_8                               -0.031     0.62        estimates still 0.2 ns off
g to j   read clocks and capture registers set again on the   +0.050     0.593       sign-off +0.088 ns; the release
         routed wires in the ECO stage, in a session of the                              layout
         functional mode alone
k        capture lead 0.54 ns, and each chain's first buffer  +0.050     0.691       the moved inputs came out up to 0.1 ns
         moved to another tree net within reach for a finer                          later than their nets' arrivals said,
         step                                                                        so capture registers passed the ceiling;
                                                                                     withdrawn
=======  ===================================================  =========  ==========  ==========================================

Attempt e's setup figure is that of its clock tree stage; its routed
layout met setup and broke the skew limit.

Attempt g read its arrivals in the ECO session, which holds both modes, and
took the shift mode's scan_clk arrivals, up to 0.25 ns later, for the
functional ones, so the trim moved to a session of its own. Attempt h
delayed the early capture registers by one step each and left slice 2's
0.37 ns behind its read clock; attempt i gave each leaf net as many steps
as it needed and pushed one register to 1.999 ns, 0.654 ns after the
earliest read clock. Attempt j bounds every capture register by the
earliest read clock plus 0.595 ns. Its layout, DEF sha256
``ec5d29d56d24513c``, is release 2.0's; a clean clone built the same DEF.
Attempt k aimed at 0.14 ns and was withdrawn: tree nets within reach of a
chain differ in arrival by 0.14 to 0.2 ns, a level of the tree, and moving
a chain's input there also moves its wire, so the step stayed coarse and
the registers ran past the skew limit.

The cause of B1
---------------

The SRAM's clock to ``B_DOUT`` is 6.58 ns at the slow corner at the least
load, 6.91 ns with the 5% derate, and the scan flop's setup is 0.32 ns.
With the uncertainty of 0.215 ns, a capture register must be clocked
0.45 ns after its read clock for zero slack and 0.53 ns for 0.14 ns. The
skew limit of 0.6 ns within ``lnk_clk`` counts that offset, so the read
clocks lead the latest register by 0.53 to 0.59 ns, and the capture
registers sit at the late end of the band:

===========================  ======================  =============================
SRAM slice                   Read clock (ns)         Capture registers (ns)
===========================  ======================  =============================
bank 0 slice 0               1.346                   1.806 to 1.886
bank 1 slice 0               1.345                   1.832 to 1.889
bank 0 slice 1               1.365                   1.821 to 1.889
bank 1 slice 1               1.371                   1.811 to 1.903
bank 0 slice 2               1.310                   1.789 to 1.881
bank 1 slice 2               1.322                   1.799 to 1.899
===========================  ======================  =============================

These arrivals are on the flow's extraction at the slow corner, late
side. The worst path is ``u_bank1_slice1``'s read clock, 0.06 ns later than
its target since the trim steps 0.1 ns, into a capture register that the
single ceiling of all slices left without a delay step (design review
T2).

Classes of run 023
------------------

==========  ==========================  =============================  ====================================
Class       Release 1.3 at 140 MHz      Release 2.0 at 140 MHz         Fix
==========  ==========================  =============================  ====================================
B1          -0.225 ns, 173 fail         +0.088 ns                      read clocks early, capture registers
                                                                       late, by design of the tree and
                                                                       again on the routed wires
B2          0.087 ns                    over 0.2 ns                    timed at 140 MHz from synthesis on
B3          0.149 ns                    0.204 ns                       the same; no shortened lane branch
B4, B5      0.089 ns                    0.018 ns                       none, still positive (review T4)
resets      2.370 ns ``lnk_clk``        3.392 ns ``lnk_clk``           trees built again by the flow
==========  ==========================  =============================  ====================================

The whole list of release 2.0 at 140 MHz, by the same script, is
``024-classes-140.txt``. Only B1 is left under 0.2 ns in setup, with all
192 endpoints between 0.088 and 0.198 ns; the hold classes are those of
release 1.3, 1,972 endpoints under 0.2 ns at the fast corner in the
functional mode.

A shortened lane branch was not needed for the port setup; a branch
shortened by D at the slow corner would cost about 0.39 D of the PHY's
hold margin at the fast corner, which is 0.656 ns.

Findings of the review of 1.3
-----------------------------

- The SRAM read path is class B1 above.
- The bank select: the flow's placement of the 1.3 RTL at 115 MHz showed
  -1.38 ns before repair on ``packet_bank`` through a chain of inverters.
  With the three copies, the same path reads +1.45 ns at placement at
  140 MHz, and the placement's worst slack is the SRAM read path alone
  (-0.32 ns there, before the tree's lead). The copies sit at the column's
  east edge (x 843 to 851 um, y 537, 1021 and 1032 um), since the read
  pipeline's region holds them, and placement still drives each copy's
  net through four small buffers and inverters; that path keeps 1.3 ns at
  the final layout.
- The interface timing table of the Integration Notes is 2.0's at each
  grade (Integration Notes, section 6).
- Chain lengths: release 1.3's ten unloaded release registers are gone
  with the respin, and the eight chains hold 3,845 registers, six of 481,
  one of 480 and one of 479.
- The power-up order of 1.3 stays, and the README and the Integration
  Notes list it.

Sign-off
--------

The layout was judged at both grades in four kinds of run, each in a
folder of its own:

=================================================  ========================================
Run                                                Verdict
=================================================  ========================================
``signoff run signoff/slvsec_tx-140.toml``         FAIL, 27 passed: power and ir could not
(first whole run)                                  run, since the workload named the bench
                                                   run without its grade; record had no rows
``signoff run signoff/slvsec_tx.toml``             FAIL, 29 passed: record held 1.2's rows
``--record``, each grade                           SIGNOFF PASS, 29 passed each, rows of
                                                   ``slvsec_tx`` renewed and of
                                                   ``slvsec_tx-140`` added
``--release``, each grade                          SIGNOFF PASS, 30 passed each, record
                                                   19 of 19
``make signoff`` from a clean clone                SIGNOFF PASS, 30 passed at each grade,
of 68f7bf7                                         the same DEF, every own check passing,
                                                   exit 0 in 3,161 s
=================================================  ========================================

The release run at 140 MHz gave, among its lines::

    PASS  bench        16 of 16 items passed, 855 s
    PASS  slack        36 of 36 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  lvs          10 of 10 items passed, 1158 s
    PASS  gatesim      20 of 20 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slvsec_tx-140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The power workload is now the bench run of each configuration's own grade
(``test=workload,period_ns=7.1428`` at 140 MHz). Its figures are 42.5 mW and
0.080% of drop at 140 MHz, and 40.7 mW and 0.075% at 115 MHz. The own check
of the drop with the straps fed at their ends only gave 0.731% on VDD and
0.833% on VSS. ``make handoff`` built 2.0's views from the layout and the
record run's extraction, with the stop and restart run on the final netlist
at 140 MHz (48 events in 27,650 cycles, 23 lines, no fault) and at 115 MHz
(48 events in 23,294 cycles).

Releases 1.0 to 1.3 were built again from their own commits in this job, each
to the DEF that its sign-off judged (``make release-1.0`` to ``release-1.3``,
which now check the hash), and ``make handoff-1.3`` built 1.3's views:

=======  ========  ======================================================================
Release  Commit    Final DEF, sha256
=======  ========  ======================================================================
1.0      a9383dd   ``bbb0d8897885eca41cfb9af7a8b047bec73774b6c0eaeed86c7779bf49e1e991``
1.1      14a4742   ``b29fe6511767de7a955125004daa737ac2e8541c4640c71ca6602e2b0a7955c0``
1.2      3990117   ``a3f16d0331f83e82959100557924c1b97ab27be9cf55a7330841b23bffefb658``
1.3      dc48d33   ``e8ed7990c1063463fd830b33848a74571f35be75c6180100991fbdb1aa979b05``
=======  ========  ======================================================================

Releases 1.3 and 2.0
--------------------

The main figures of both releases at both grades are given below. Release
1.3's at 115 MHz are run 022's and at 140 MHz run 023's.

============================================  ================  ================  ================  ================
Figure                                        1.3, 115 MHz      1.3, 140 MHz      2.0, 115 MHz      2.0, 140 MHz
============================================  ================  ================  ================  ================
Setup, slow, ``func`` (ns)                    1.282             -0.225            1.595             0.088
Setup, slow, ``shift`` (ns)                   18.155            18.155            18.835            18.835
Hold, slow / fast (ns)                        0.299 / 0.089     0.299 / 0.089     0.124 / 0.018     0.124 / 0.018
Lane word setup at the PHY, slow (ns)         \-                0.149             1.711             0.204
Recovery ``lnk_clk``, slow (ns)               3.877             2.370             4.899             3.392
Removal, fast (ns)                            0.288             0.288             0.363             0.363
Skew ``lnk`` / ``pix`` / ``ring`` (ns)        0.429 / 0.366 /   same layout       0.593 / 0.364 /   same layout
                                              0.035                               0.040
Insertion delay, worst (ns)                   2.087             same layout       2.161             same layout
Placed cells                                  29,758            same layout       29,869            same layout
Cell area (um2)                               495,712           same layout       497,499           same layout
Utilization, floorplan check                  52.6%             same layout       52.7%             same layout
Wire length (m)                               1.743             same layout       1.776             same layout
Power, workload, typical (mW)                 39.8              \-                40.7              42.5
Static drop, along the straps                 0.104%            \-                0.075%            0.080%
Registers, on eight chains                    3,852             same layout       3,845             same layout
============================================  ================  ================  ================  ================

The figures of 1.3 at 140 MHz are the timing of run 023 alone; its power
and drop were not measured at that period. Release 1.3's skew is read on
its own layout's extraction (run 022).

Worst paths at 140 MHz
----------------------

The worst setup and hold path of each mode and corner at 140 MHz is
given in the table below, with the place of its start and end on the
floorplan (the west strip holds the write unit, the SRAM column the six
SRAMs and their capture registers, the east region the read pipeline and
the lanes).

.. list-table:: Worst paths of release 2.0 at 140 MHz, run 024, from build/signoff/slvsec_tx-140/timing (generated by checks/worst_paths.py)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Group
     - Start
     - Start at (um)
     - End
     - End at (um)
   * - func
     - slow
     - setup
     - 0.088
     - lnk_clk
     - u_buffer.u_bank1_slice1.u_sram
     - 150, 1111 (SRAM column)
     - u_buffer.capture_bank1_slice1[9]
     - 308, 1092 (SRAM column)
   * - func
     - slow
     - hold
     - 0.124
     - pix_clk
     - u_write_unit.sram_data[3]
     - 125, 888 (west strip)
     - u_buffer.u_bank1_slice0.u_sram
     - 150, 491 (SRAM column)
   * - func
     - typ
     - setup
     - 1.133
     - lnk_clk
     - u_lnk_datapath.g_lane[2].u_lane.lane_word[0]
     - 1291, 926 (east region)
     - lane_word[40]
     - 1320, 578 (east region)
   * - func
     - typ
     - hold
     - 0.059
     - pix_clk
     - u_write_unit.sram_data[3]
     - 125, 888 (west strip)
     - u_buffer.u_bank1_slice0.u_sram
     - 150, 491 (SRAM column)
   * - func
     - fast
     - setup
     - 1.656
     - lnk_clk
     - u_lnk_datapath.g_lane[2].u_lane.lane_word[0]
     - 1291, 926 (east region)
     - lane_word[40]
     - 1320, 578 (east region)
   * - func
     - fast
     - hold
     - 0.018
     - pix_clk
     - u_write_unit.sram_data[3]
     - 125, 888 (west strip)
     - u_buffer.u_bank1_slice0.u_sram
     - 150, 491 (SRAM column)
   * - shift
     - slow
     - setup
     - 18.835
     - scan_clk
     - u_buffer.capture_bank1_slice2[9]
     - 310, 1720 (SRAM column)
     - scan_out[5]
     - 1204, 0 (south strip)
   * - shift
     - slow
     - hold
     - 0.124
     - scan_clk
     - u_write_unit.sram_data[3]
     - 125, 888 (west strip)
     - u_buffer.u_bank1_slice0.u_sram
     - 150, 491 (SRAM column)
   * - shift
     - typ
     - setup
     - 20.294
     - scan_clk
     - u_buffer.capture_bank1_slice2[9]
     - 310, 1720 (SRAM column)
     - scan_out[5]
     - 1204, 0 (south strip)
   * - shift
     - typ
     - hold
     - 0.059
     - scan_clk
     - u_write_unit.sram_data[3]
     - 125, 888 (west strip)
     - u_buffer.u_bank1_slice0.u_sram
     - 150, 491 (SRAM column)
   * - shift
     - fast
     - setup
     - 21.117
     - scan_clk
     - u_buffer.capture_bank1_slice2[9]
     - 310, 1720 (SRAM column)
     - scan_out[5]
     - 1204, 0 (south strip)
   * - shift
     - fast
     - hold
     - 0.018
     - scan_clk
     - u_write_unit.sram_data[3]
     - 125, 888 (west strip)
     - u_buffer.u_bank1_slice0.u_sram
     - 150, 491 (SRAM column)

The worst reset path at 140 MHz runs from ``u_lnk_reset_sync`` to
``u_lnk_datapath.g_lane[5].u_lane.step[1]`` in the east region, 3.392 ns
of recovery at the slow corner.

Not run or not met
------------------

- The setup aim of 0.14 ns at 140 MHz is missed on class B1 (0.088 ns),
  limited by the SRAM's clock-to-output and the skew limit (design review
  T2).
- A stop request at a line's commit can hold that line over the clock
  stop (design review T1), which the locked bench does not reach.
