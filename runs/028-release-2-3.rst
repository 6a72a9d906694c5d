..
   ----------------------------------------------------------------------
   028-release-2-3.rst    Release 2.3, push fixes as a metal change on 2.2
   ----------------------------------------------------------------------

Run 028: release 2.3, a metal change on the 2.2 layout
=======================================================

Release 2.3 closes two faults of the configuration push: a ring reset that
cuts a push could leave a destination's shadow with the cut value (design
review U9), and a buffer clear that met a push could make every later push end
on the previous one's acknowledge (the clear slip, N1). It sets the ``ID``
version to 0x06 (0x5EC00608). It is the routed 2.2 layout (DEF sha256
``22103ed3``, rebuilt from commit ``ea39ee0``) changed in metal and vias
alone, judged by ``signoff/slvsec_tx-metal-140.toml`` and
``signoff/slvsec_tx-metal.toml`` on one layout, DEF sha256
``d41150ba899fe3dc``. Run 028 also holds the rebuild of every earlier release
(``028-release-builds.txt``).

Cause and fix
-------------

In U9 the destination takes a request that the ring reset cut only as the
push after the release starts, loads the cut value and raises its
acknowledge, and the ring takes that acknowledge as the end of its new push.
The push was written as a Murphi model (``model/murphi/push.m``) before any fix
was chosen. The plan's fix, two handshakes after every release, fails in it
when ``CONFIG`` is written between the two (E1), and a ring reset that clears
only the acknowledge leaves the cut request in the synchronizer.

The chosen fix clears both stages of each destination's request synchronizer
and its acknowledge with the ring's synchronized reset. That first part alone
failed the model as soon as clears ran: a clear that meets a push while the
second stage still holds the request dropped the acknowledge, the ring sampled
the dip, the destination raised it again, and every later push ended on the
previous push's acknowledge. Release 2.2 has the same fault. The second part
leaves the acknowledge to follow the synchronized request on every edge, and
the clear resets only the shadow, which the ring's push on ``clear_epoch``
loads again. Both parts are in ``rtl/cfg_push_rx.sv`` (commit ``2a5376d``).
The fix takes no spare flop or gate, and ``ID`` takes two spare ``mux2``.

The model's runs on the released RTL and its variants are given below
(``make model``, 4 threads). State counts of failing runs vary from run to
run, since the verifier's threads do not search in a fixed order.

===========================================  ========================================  ===========  =======
Model or variant                             Result                                    States       Time
===========================================  ========================================  ===========  =======
push, release 2.3                            every invariant, bound and liveness       3,016,871    34.6 s
BUG_NO_RESET_CLEAR, SETTLED_START (2.2)      U9: B written, cut, kept by lnk           88,849       0.3 s
BUG_SECOND_HANDSHAKE, SETTLED_START          E1: A written between, pix stays R        5,437,550    20.6 s
BUG_ACK_CLEAR_ONLY, SETTLED_START            cut request kept in the synchronizer      139,996      0.7 s
BUG_CLEAR_DROPS_ACK (first part alone)       clear slip: lnk keeps R, CONFIG reads A   4,328,929    23.2 s
push, FAIR_ROUNDS 20                         fails its bound (21 rounds pass)          2,970,935    19.7 s
snapshot as written                          a second mixed copy after one reset       2,382        0.0 s
snapshot, HELD_EDGES 3                       every property                            16,308       0.0 s
===========================================  ========================================  ===========  =======

In short, the U9 trace writes B on the ring's first edge out of reset, cuts
its push with ``ring_rst_n``, lets the ``lnk_clk`` edge that meets the fall
take the request, and after the release loads B and raises the acknowledge,
which ends the ring's push of R before the link has seen it. The E1 trace cuts
a push of R, lets the pixel side load the cut request late in the first
handshake, and writes A as that handshake ends, so the second handshake ends
on the first one's acknowledge. The clear slip trace clears the link side
while its second stage holds the push of R, and after the re-take a write of
A ends on the acknowledge of the push before it. The push model's one cut is
that writes, resets and clears stop only with no clear in flight.

The snapshot model fails as written. A ``pix_rst_n`` or ``lnk_rst_n`` over
fewer than three ``ring_clk`` edges, which the minimum lengths allow, can leave
three level changes in the toggle loop, and one reset then gives a second
mixed copy. With every source reset over three edges of the other clock it
passes with a bound of 18 rounds. A calculation at the domains' own rates, not
a model run, kept that state for 100 us in five of eight cases. Release 2.3
leaves the snapshot as 2.2 had it, and the run is listed as
``model-snapshot``. ``make model`` counts it as a listed miss and fails the
listed row if the model passes, which a temporary row for the read-out model
showed. ``model/run_models.sh`` now refuses a model that explores no state,
which passed before with 0 states.

The patch
---------

``eco/metal_patch.py`` reads the 2.2 netlist and DEF, and ``eco/metal.tcl``
applies the change on the routed 2.2 database and refuses any other start.
Its report (``build/metal/patch/patch.rpt``) reads::

    reset  u_pix_config.ack$_DFF_P_/RESET_B from net643 to reset_tree_4_164118, driver 77 um away
    reset  u_lnk_config.u_req_sync.stage2$_DFF_P_/RESET_B from net567 to reset_tree_4_114113, driver 274 um away
    ack    u_pix_config.ack$_DFF_P_/D from _16294_ (_32037_, cleared term, left without load) to u_pix_config.u_req_sync.stage2
    ack    u_lnk_config.ack$_DFF_P_/D from _06945_ (_22688_, cleared term, still read by _22689_) to u_lnk_config.u_req_sync.stage2
    id     bit 8: spare_59_mux2_0 passes _01723_ or, with net2781 high, its tied-low A1 (spare_59_tie_1_low) to u_ring_ctrl.u_node.shift[8]$_DFF_P_/D
    id     bit 9: spare_15_mux2_0 passes _01727_ or, with net2781 high, a one to u_ring_ctrl.u_node.shift[9]$_DFF_P_/D
    17 pins moved, 1 disconnected, 2 new nets, 20 nets touched, 2 spares used, 11 cells reconnected

The six ``RESET_B`` pins of the handshakes, all in the east region, move from
the tie-high nets ``net643``, ``net567`` and ``net591`` to the four nearest
leaves of the ring's reset tree with room and no Metal5 wire, 77 to 274 um
from their drivers, with at most 8 loads a leaf. The two spare multiplexers
are in the south strip, at (858, 106) and (1084, 117) um. Their other inputs
stay on their own cluster's tie-low. The spares go from 479 to 477 (``mux2``
52 to 50). The spare check on the final layout passed every item, with the
ring keeping 37 gates and 5 flops in reach::

    2 spares used (nand2 0, nor2 0, inv 0, xor2 0, mux2 2, aoi21 0, oai21 0, buf 0, flop 0): spare_15_mux2_0, spare_59_mux2_0
    pass  spares near ring                             37 gates, 5 ring_clk flops (at least 20 and 4) within 250.0 um of the median (855.6, 100.2) of 196 cells
    spares: 31 passed, 0 failed

The reconnected cells by name and region and the spares left by region are in
``doc/metal_change_tables.rst`` (``make metal-doc-tables``), and the change is
drawn over the final layout in ``doc/metal_change.png``.

.. image:: ../doc/metal_change.png
   :width: 300

The router and the masks
------------------------

The router follows guides on Metal2 to Metal4, and on this layout it climbs
to Metal5 at five places above the ring, where Metal4 is full, with Via4 at
(867, 90), (781, 115), (786, 128), (865, 165) and (848, 184) um. Three other
routes were tried. A detailed route held to Metal4 reroutes every net that
has Metal5 wire and was not usable, and guides on Metal2 and Metal3 alone, or
the changed nets routed first, gave as much Metal5 or more. The change's route
reads::

    nets rerouted  19
    overflow       0 tracks, incremental global route
    antenna nets   0
    [INFO DRT-0199]   Number of violations = 0.

The change therefore draws Metal1 (pin landings, no wire), Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4 and Metal5, and leaves TopVia1, TopMetal1,
TopVia2 and TopMetal2 and every base layer as 2.2 drew them. With every layer
in sign-off's frozen list, the frozen check failed on Metal1 to Metal5 and
Via1 to Via4 alone, with 5 to 17 changes each.

Sign-off
--------

Full runs of both configurations without ``--record`` passed 30 checks each,
and only the record check failed, because ``runs/signoff.csv`` still holds
release 2.1's rows under the same configuration names. Its items of the
140 MHz run read (``build/signoff/slvsec_tx-metal-140/report.json``)::

    cell_area_um2        fail  4.7169e+05, recorded as 4.975e+05 (within 9.95e+03)
    exceptions           fail  62, recorded as 60 (within 0.02)
    power_mw             fail  36.922, recorded as 42.532 (within 0.851)
    synth_cells          fail  19635, recorded as 23293 (within 466)
    setup_slack_ns       pass  0.039512, recorded as 0.088084 (within 0.143)

The frozen check found 0 cells added, removed, resized or moved and 20 nets
rerouted against a goal of at most 20, the patch's own count, with the base
layers, ports, pins, pin order, outline and TopVia1 to TopMetal2 kept. The
goals held the workload's power to release 2.2's goals, 38.82 mW at 140 MHz
and 37.04 mW at 115 MHz, set before the change. Equivalence compared the
changed netlist with this checkout's RTL synthesized again (19,635 cells),
and the RTL check left 31 of 13,589 compare points of the CRC-32 register to
random cycles as before. The mutant draw caught 29 of 30 (19 of 20 control),
with survivors 8 and 102 as in release 2.2.

The figures of release 2.2 (run 027) and 2.3 are given below, sign-off's
except where the row says otherwise. Skew and insertion come from the clock
tree check on sign-off's extraction, recovery and removal from sign-off's
endpoint tables and the reset timing check.

===========================================  ==================  ==================  ==================  ==================
Figure                                       2.2, 140 MHz        2.3, 140 MHz        2.2, 115 MHz        2.3, 115 MHz
===========================================  ==================  ==================  ==================  ==================
DEF sha256                                   ``22103ed3``        ``d41150ba``        ``22103ed3``        ``d41150ba``
Synthesized cells                            19,672              19,635              19,672              19,635
Placed cells / unused spares                 26,433 / 479        26,433 / 477        26,433 / 479        26,433 / 477
Cell area (um2)                              471,693             471,693             471,693             471,693
Utilization, sign-off                        50.9%               50.9%               50.9%               50.9%
Wire length (um)                             1,675,737           1,677,159           1,675,737           1,677,159
Exceptions / excepted endpoints              60 / 437            62 / 441            60 / 437            62 / 441
Power, workload, typical (mW)                36.921              36.922              35.192              35.193
Drop, ``VDD``, along the straps              0.102%              0.1015%             0.101%              0.1008%
Setup, func slow / typ / fast (ns)           0.039513 / 1.233 /  0.039512 / 1.233 /  1.546 / 2.646 /     1.546 / 2.646 /
                                             1.750               1.750               2.965               2.965
Hold, func slow / typ / fast (ns)            0.297 / 0.182 /     0.297 / 0.182 /     as at 140 MHz       as at 140 MHz
                                             0.098               0.098
Setup, shift slow (ns)                       18.278              18.278              18.278              18.278
Recovery lnk / pix / ring, slow (ns)         2.354 / 7.850 /     2.352 / 7.851 /     3.861               3.859
                                             37.245              37.194
Removal lnk / pix / ring, fast (ns)          0.406 / 0.478 /     0.175 / 0.108 /     as at 140 MHz       as at 140 MHz
                                             0.444               0.444
Skew lnk / pix / ring, slow (ns)             0.574 / 0.384 /     0.574 / 0.384 /     same layout         same layout
                                             0.037               0.036
Insertion, worst, shift slow (ns)            2.072 (lnk)         2.072 (lnk)         same layout         same layout
Latency / drain / restart / invert           9 / 534 / 3 / 18    9 / 534 / 3 / 18    9 / 534 / 3 / 16    9 / 534 / 3 / 16
Stop acknowledge, line / idle (edges)        543 / 3             543 / 3             542 / 3             542 / 3
Coverage, lines / branches                   99.6% / 98.8%       99.6% / 98.8%       99.6% / 98.8%       99.6% / 98.8%
Mutants, all / control                       29 of 30 / 19 of    29 of 30 / 19 of    29 of 30 / 19 of    29 of 30 / 19 of
                                             20                  20                  20                  20
===========================================  ==================  ==================  ==================  ==================

The setup of 2.3 at 140 MHz is one femtosecond under 2.2's in the report,
on the same SRAM read path. The two new exceptions bound the ring reset's
recovery into the pixel and link handshakes to one destination period, and
their removal stays timed on the clocks' aligned edges. The new pins
therefore set the worst removal, 0.108 ns at ``u_pix_config.u_req_sync.stage2``
and 0.175 ns on the link side. The ring's recovery of 37.194 ns is read at the
ring tree's own pins, and the six new pins have 5.603 ns on the link side and
8.48 ns on the pixel side. No clock pin moved and no spare flop was used, so
the clock trees are 2.2's. The drop is 1.218 mV at 140 MHz.

Worst paths
-----------

The worst setup and hold path of each mode and corner of the final layout is
the same as in release 2.2, from ``checks/worst_paths.py`` on both sign-off
runs. The hold and shift rows are the same at both grades.

===========  =====  ====================  ======================================================  ======================================================
Scene        Check  Slack, 140 / 115 MHz  Start (place, um)                                       End (place, um)
===========  =====  ====================  ======================================================  ======================================================
func slow    setup  0.040 / 1.546         ``u_bank0_slice1.u_sram`` (150, 771)                    ``capture_bank0_slice1[1]`` (156, 1013), channel 1
func slow    hold   0.297                 ``u_write_unit.sram_data[32]`` (118, 1194), west strip  ``u_bank1_slice1.u_sram`` (150, 1111)
func typ     setup  1.233                 lane 3 ``lane_word[9]`` (1281, 990), east area          port ``lane_word[69]`` (1320, 887), east edge
func typ     setup  2.646 at 115 MHz      ``u_write_unit.wr_ptr[1]`` (110, 718), west strip       ``u_wr_ptr_sync.stage1[1]`` (838, 745), east area
func typ     hold   0.182                 as func slow                                            as func slow
func fast    setup  1.750                 lane 5 ``lane_word[9]`` (1263, 1353), east area         port ``lane_word[109]`` (1320, 1325), east edge
func fast    setup  2.965 at 115 MHz      as func typ at 115 MHz                                  as func typ at 115 MHz
func fast    hold   0.098                 lane 1 ``invert`` (1264, 378), east area                lane 0 ``parity_b[8]`` (1264, 389), east area
shift slow   setup  18.278                ``u_write_unit.in_data[12]`` (11, 745), west strip      port ``scan_out[6]`` (1212, 0), south edge
shift slow   hold   0.297                 as func slow                                            as func slow
shift typ    setup  20.090                as shift slow                                           as shift slow
shift typ    hold   0.182                 as func slow                                            as func slow
shift fast   setup  21.083                as shift slow                                           as shift slow
shift fast   hold   0.098                 as func fast                                            as func fast
===========  =====  ====================  ======================================================  ======================================================

Through the changed nets, on sign-off's extraction at 140 MHz (``make
metal-paths``), the worst paths read::

    scene        check      slack  start -> end
    func_slow    setup      5.603  u_ring_reset_sync.release_stage[1]$_DFF_PP0_/Q -> u_lnk_config.u_req_sync.stage2$_DFF_P_/RESET_B
    func_slow    hold       0.400  u_ring_reset_sync.release_stage[1]$_DFF_PP0_/Q -> u_pix_config.u_req_sync.stage2$_DFF_P_/RESET_B
    func_fast    setup      6.524  u_ring_reset_sync.release_stage[1]$_DFF_PP0_/Q -> u_lnk_config.u_req_sync.stage2$_DFF_P_/RESET_B
    func_fast    hold       0.108  u_ring_reset_sync.release_stage[1]$_DFF_PP0_/Q -> u_pix_config.u_req_sync.stage2$_DFF_P_/RESET_B
    shift_slow   setup     34.887  u_ring_ctrl.u_node.position[1]$_DFFE_PP1P_/Q -> u_ring_ctrl.u_node.shift[9]$_DFF_P_/D
    shift_slow   hold       0.538  u_lnk_config.u_req_sync.stage2$_DFF_P_/Q -> u_lnk_config.shadow[11]$_DFFE_PP_/SCD
    shift_fast   hold       0.186  u_lnk_config.u_req_sync.stage2$_DFF_P_/Q -> u_lnk_config.shadow[11]$_DFFE_PP_/SCD

The setup rows of ``func`` are the recovery of the moved pins and the hold
rows their removal.

Own checks
----------

The project's own checks on the final layout, on sign-off's 140 MHz
extraction, passed as follows. The clock tree check now takes that extraction
only from a run whose layout step read the checked DEF, by role and sha256,
and the reset timing check refuses a run that extracted another layout, which
it was seen to do with release 2.2's route DEF.

==========================================  ==========================================================
Own check                                   Result on DEF ``d41150ba``
==========================================  ==========================================================
clock trees on sign-off's extraction        36 passed, skew ``lnk`` / ``pix`` / ``ring`` 0.574 / 0.384
                                            / 0.036 ns slow, 0.250 / 0.166 / 0.024 ns fast; self-test
                                            5 cases
reset timing                                11 passed in each scene, ``lnk_clk`` recovery 2.351 ns
floorplan, pins against 1.0, spares         77, 10 and 31 passed
scan shift, scan capture (final netlist)    8 chains; 39 passed, ``ID`` 0x5EC00608
fold against release 2.2 (ea39ee0)          13,589 points, 13,579 equal, 10 differ and listed, 0
                                            undecided; self-test 8 cases
fold of derivative 1K against this RTL      13,004 points, 12,896 equal, 108 listed, 0 undecided
==========================================  ==========================================================

The fold's listed points are the clear pins of the six handshake registers,
the data of both acknowledges and ``ID`` bits 8 and 9. Its summary now gives
every count on a failing run too.

Benches
-------

The ring's unit bench replays the model's traces and sweeps the reset over
every edge of a push (``tests/unit/ring_ctrl_tb.sv``). On the 2.3 RTL
``u9_stopped`` (3,991 runs), ``u9_model`` (4 replays), ``write_between_pushes``
(20,572 runs, ending with the E1 trace), ``clear_slip`` and ``+strict_slow``
pass. ``make ring-unit-2.2`` builds the same bench on release 2.2's
destination, where each of the five stops on a stale shadow. A copy of the
script with this RTL's destination reports 0 of 5 and fails, as it must. Two
of its lines::

    pass  ring_ctrl_tb+test=u9_stopped fails on release 2.2: u9_stopped pix slow
          restart, cut 16 ns after edge 1, restart 1 ns: stale shadow, pix holds
          the cut value 10 while CONFIG is 0000ff00
    pass  ring_ctrl_tb+test=clear_slip fails on release 2.2: clear_slip, the
          model's trace on lnk: stale shadow, lnk holds the written value 0d32c
          while CONFIG is 0000ff00

``make ring-reset-slow`` passes on 2.3 and now runs in CI, where release 2.2
listed it as a miss outside CI. At the top level ``+test=ring_reset_push`` and
``+test=ring_release_write`` (``make ring-reset-push``) passed every case on
the 2.3 RTL at both grades with two seeds and on its synthesized netlist, and
failed on release 2.2's RTL::

    ring_reset_push: 2196 cases, 0 failed, every case in .../ring_reset_push/cases.txt
    ring_reset_push: 2196 cases, 78 failed, every case in .../ring_reset_push_rtl22/cases.txt

Each of the 78 has ``lnk_clk`` stopped through the reset after the link had
acknowledged the cut push. The ring waits for the stale acknowledge to drop,
and the lanes keep the cut polarity 344 to 1,154 ns after the release, past
the polarity bound. None shows a stale shadow, since U9 itself does not show
at the legal rates (E3). The self-test on the RTL without the push after a
ring reset fails as it must.

The reset overlap band (``make reset-overlap``) ran 1,612 cases a grade on
the RTL, with overlaps under 100 ns, from 100 to 600 ns and over 600 ns, and
the synthesized netlist matched it case for case. Every handshake cleared both
pointers or neither, refused lines came only within 45 ns of ``pix_rst_n``
rising, where 90 ns are allowed, and all 566 sweep offsets were reached. The
listed miss ``reset-overlap-start`` was seen: a waiting packet started 164.2 ns
after ``lnk_rst_n`` rose at 115 MHz (7 cases over 150 ns) and 146.6 ns at
140 MHz (3 cases over 140 ns), after overlaps of 116 to 146 ns. The clear's
request is then raised 12 to 26 ns after the release and its handshake holds
the start for its whole length, the specification's 150 ns. Both documents
keep their bound, and the miss stays listed.

Release 2.2's bench runs on the 2.3 RTL (``make bench-2.2``, in CI). Each of
its 24 runs fails, and only with the listed ``ID`` messages ("ID reads
0x5ec00608, expected 0x5ec00508" in every run, and in ``+test=modes`` and
``+test=scan_capture`` the ``ID`` after a write, the long read frame and the
``ID`` in capture). With the ``ID`` set back to 0x05 all 24 pass, and the
self-test passes its 8 cases. That bench cannot see the handshake change
itself: four faults planted in the destination passed it.

The mutant of the fix (``tests/mutants/push_stale_ack.patch``), which keeps the
push handshake through a ring reset, is caught by ``u9_stopped`` ("stale
shadow, pix holds the cut value 10 while CONFIG is 0000ff00") in ``make
mutant-catch``. The top-level ``+test=stop_at_commit`` and
``+test=reset_order`` do not catch it.

The expectations that the change moved are ``ID`` 0x5EC00608 in the top bench
(power-on, the register ring check, the read after a write, the long read
frame, capture and the inversion test), in the ring's unit bench, the model
comparison (0x5EC00600 with the lane count) and the scan capture check, and
the unit bench's clear under a high request, which now keeps the acknowledge
(design review Z1 and Z2).

Reviews
-------

A first independent review worked the ring reset cases through the derived
patch with the first part of the fix. It found the shadow's load enable now
cleared asynchronously by the ring reset, so a reset in a load cycle can leave
a mixed or metastable shadow until the push after the release (X1, minor, no
metal fix in reach, stated in the Interface Specification), the removal of
the six new pins cut by the constraints (X2, now timed), benches and checks
that still expected 2.2 (X3, fixed) and the constraints uncommitted (X4,
fixed). Its 3,840 ring resets, 336 clear and write cases, 400 source resets,
scan, skew and hold found nothing else.

A second independent review took the released RTL. It found the
``clear_epoch`` pulse only 2.86 ns longer than the ``ring_clk`` period at
140 MHz (Y1, the bound is now documented), the first frame after a combined
reset sent without ``mirror`` and ``test_pattern`` (Y2, 45 of 61 release
points of its sweep on 2.3 against 23 on 2.2, now measured by
``make clear-first-frame-bound``, the shadow back at ``CONFIG`` by 210 ns at
2.3 Gb/s and 250 ns at 2.8 Gb/s, and documented as 250 ns), the scan capture check blind to
the acknowledges (Y3), the model not yet describing the released RTL (Y4,
fixed) and documents that still described 2.2 (Y5). It found no stale
acknowledge in 2,010 trials with 10,853 clears on each side. The findings and
what followed them are in the Design Review, section 6.

Releases rebuilt
----------------

All eight releases were built once more from their own commits at a pinned
four threads, each to the DEF that its sign-off judged (``make
release-table``, ``028-release-builds.txt``):

=======  ========  ==========  ======
Release  Commit    DEF         Time
=======  ========  ==========  ======
1.0      a9383dd   bbb0d889    1:02
1.1      14a4742   b29fe651    2:47
1.2      3990117   a3f16d03    1:11
1.3      dc48d33   e8ed7990    2:19
2.0      68f7bf7   ec5d29d5    3:05
2.1      08dc3b1   2626c534    5:01
1K-1.0   cc57063   89f82ca7    1:25
2.2      ea39ee0   22103ed3    2:35
=======  ========  ==========  ======

Derivative 1K built on this commit follows the 2.3 RTL, and its fold against
this RTL passes.

What failed or went unchecked
-----------------------------

The first part of the fix failed the push model on the clear slip and was
completed by the second. The first constraints cut the new pins' removal,
which the reset check would have failed. The first full sign-off runs failed
the record check against release 2.1's rows. The first ``make model`` with the
snapshot model failed on it, and the finding stands as ``model-snapshot``.

A rebuild of the change by ``make`` gave another DEF (sha256 ``e12344bb``):
the metal patch had picked ``ID``'s select net in the order of a Python set,
so that bit 9 took a second select net (``_01696_``, 21 nets touched) in one
run and ``net2781``, as bit 8 does, in another. The patch now prefers a
select net that the change already reads, then the least loaded, then by
name, and gives the patch of DEF ``d41150ba`` at every hash seed tried
(three). The first own checks on the change found the stop ordering check
reading the trim stage's extraction, which the metal build has none of; it
now reads the change's own extraction (margin 2.904 ns at 140 MHz, 6.010 ns
at 115 MHz), and its self-test fails with a 14 ns ``pix_clk`` period. A
first CI run of the release took 1,374 s under the load of a clean
``make signoff``, passing 48 of 48: the unit lane had grown to the whole
wall time, so the flow now runs in a lane of its own and the mutant cases
run each mutant against its own test alone (62 runs in 130 s).

A ring reset in a push's load cycle can leave a mixed or metastable shadow
(X1), and no gate-level simulation with delays swept the reset across a
loading edge. The snapshot after short source resets needs the RTL. A waiting
packet's start after a band overlap exceeds the stated bound
(``reset-overlap-start``). The ring's view of ``clear_epoch`` rests on 2.86 ns
of margin at 140 MHz. The first frame after a combined reset can lose its
pixel settings until the push after the clear lands (Y2). Release 2.2's bench
cannot see the handshake change. The protocol models' timing is abstract, and
the hold to copy path of the snapshot is held only to one ring period. The
0.14 ns setup aim at 140 MHz stays missed at 0.040 ns (T2). Sign-off's SRAM
power is the power engines' estimate, about 12 mW under the Liberty's energy
per access. The lane's unit bench still fails on seeds that draw a 2-byte
payload (G5), mutant 102 is caught only by a unit bench, derivative 1K built
from this RTL places under its band (``floorplan-1k-utilization``), DRC ran
without the density rules, and the kit's SRAMs are black boxes to DRC and LVS.
Scan patterns were not generated.

Sign-off and clean build
------------------------

``signoff run --record`` of both configurations on DEF ``d41150ba`` ended in
SIGNOFF PASS with 30 checks passed at each grade and wrote release 2.3's rows
into ``runs/signoff.csv`` in place of release 2.1's under the same names.
``--release`` then gave SIGNOFF PASS with 31 passed at each grade, the record
check among them:

.. code-block:: text

   SIGNOFF PASS slvsec_tx-metal-140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS slvsec_tx-metal: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` from a clean clone of commit ``2ce484a`` placed beside the
project, so that the lock check binds, built release 2.2 from its commit to
DEF ``22103ed3``, derived the same patch (17 pins moved, 1 disconnected, 20
nets touched) and built the change to the same DEF ``d41150ba``, and gave
SIGNOFF PASS with 31 passed at each grade, and every own check passed, the
reset overlap band with its listed miss alone: exit 0 in 8,562 s (143
minutes). The own checks of that commit had no first frame case and the
scan capture check without the acknowledge captures; both were run on the
same layout in the project (scan capture 59 passed, 0 failed; first frame
6 passed, 0 failed).

``make handoff`` built release 2.3's views from the change's layout, with
sign-off's extraction of the ``--release`` run at 140 MHz (verdict PASS), and a
stop and restart run of 48 events in 28,182 ``lnk_clk`` cycles at 140 MHz
and 23,294 at 115 MHz, passing on the RTL and on the final netlist, and
``make handoff-2.2`` built release 2.2's views again from its commit after
sign-off's extraction of its layout. CI (``.ci/run``) from a fresh clone of
commit ``ef72be5`` with an empty HOME passed 50 of 50 steps in 801 s, beside
the clean ``make signoff``.
