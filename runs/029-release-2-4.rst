..
   ----------------------------------------------------------------------
   029-release-2-4.rst    Release 2.4, RTL respin of the 2.x line
   ----------------------------------------------------------------------

Run 029: release 2.4, built again from RTL at both grades
==========================================================

Release 2.4 is release 2.3's function with five faults fixed in the RTL: a
ring reset that tears a push's load (design review X1), the status snapshot
loop after a short source reset (N2), the start of a waiting packet after a
declined clear (Z4), the ring's view of a buffer clear through a pulse (Y1)
and the tail parity of a one-word lane payload (G5). ``ID`` reads
0x5EC00708. The block was built again from RTL by the 2.x flow on the
outline, pins and keep-out of the 2.x line and signed off at both grades on
one layout, DEF sha256 ``8ac94ad1014cc260``, by
``signoff/slvsec_tx-140.toml`` at 140 MHz and ``signoff/slvsec_tx.toml`` at
115 MHz. The gate-level sweep of a ring reset across a shadow's load edge
has its own record (``029-ring-reset-gate.rst``).

Models
------

Each fix was chosen from a protocol model run before the RTL. The runs on
release 2.4's RTL and the faulty variants that each must fail are given
below (``make model``, 4 threads). State counts of failing runs vary from
run to run, since the verifier's threads do not search in a fixed order.

==============================================  ================================================  ===========  =======
Model or variant                                Result                                            States       Time
==============================================  ================================================  ===========  =======
push, pixel side                                every invariant, bound and liveness               199,091      4.5 s
push, link side (``PUSHES=1``)                  every invariant, bound and liveness               249,936      5.8 s
push, ``FAIR_ROUNDS=22``                        fails its bound, as required                      181,381      3.2 s
push ``BUG_RELEASE_2_3`` (X1)                   a shadow takes a mix of two values                1,488        0.9 s
push, 2.2's requester, E1, the clear slip       idle shadow, as before                            <= 232,239   4.1 s
epoch (clear hold)                              every invariant, bound and liveness               11,093       0.0 s
epoch ``BUG_EPOCH_PULSE`` (2.3's pulse)         a clear is not pushed within the fair rounds      3,870        0.0 s
epoch ``BUG_EPOCH_TOGGLE``                      a clear is not pushed within the fair rounds      7,398        0.0 s
snapshot                                        every property, resets over any number of edges   222,607      0.7 s
snapshot ``RELEASE_2_3`` (N2's trace)           the loop holds more than one level change         452          0.0 s
snapshot ``BUG_ACK_CLEARED``                    the loop holds more than one level change         534          0.0 s
snapshot ``BUG_RING_CLEARS``                    the loop holds more than one level change         3,374        0.0 s
snapshot ``BUG_NO_LOOP_SET``                    the loop, from a power-up state                   162          0.0 s
handoff                                         every invariant                                   1,812,292    91.2 s
handoff ``BUG_HOLD_DECLINED`` (2.3's hold)      a declined clear holds a line after the release   616,041      5.0 s
handoff ``BUG_NO_LATE_REQUEST``                 the same invariant                                614,268      5.5 s
==============================================  ================================================  ===========  =======

``make model`` on the merged RTL first passed 43 runs and failed 3. The
three were release 2.3's snapshot variants ``BUG_REQ_RESET_LOW``,
``BUG_SYNC_KEPT`` and ``FAIR_ROUNDS=17``, each with ``HELD_EDGES=3``, listed
a second time in ``model/run_models.sh`` without ``RELEASE_2_3``, so they
ran on 2.4's snapshot and found no fault. The same variants with
``RELEASE_2_3`` fail as they must, and the three lines left the list (commit
``23279c1``); ``make model`` then passed 43 of 43 in 4 min.

In N2's trace the source captures, the ring's first acknowledge stage takes
the change, and a source reset of minimum length with ``ring_clk`` stopped
clears the source half alone, so the loop holds three level changes. X1's
trace lets ``ring_rst_n`` fall in the destination's load cycle, and the
shadow loads some bits of the new value and some of the cleared one. The
push model takes a torn capture as ordered (``launch`` cleared together with
``CONFIG``) and checks one push at a time, and the epoch model starts the
link side of the clear hold at rest (design review B10 and B11).

Reset-domain crossings
----------------------

``make reset-crossings`` reads the synthesized netlist and the final netlist
of DEF ``8ac94ad1`` against the table of the Transmitter Specification,
section 6.8. Before the table took release 2.4's crossings it failed with 56
groups, 22 not in the table and 6 rows of release 2.3 matching nothing on
each netlist (design review L9). With 6 rows deleted and 15 added it passes::

    groups: 93 safe, 3 stated outcome, 6 open, 0 not in the table, 0 against their row
    reset crossings: PASS, not safe but listed: 6 stated outcome, 12 open groups over all netlists

Each netlist holds 3,948 registers (the final one 67 unconnected spares
more). ``ring_rst_n`` reaches 142 reset pins, 3 of them in each source
domain, ``pix_rst_n`` 56 and ``lnk_rst_n`` 430. The three stated-outcome
groups are the lane word under ``lnk_rst_n`` (L11), and the six open groups
are the runt overlap of the snapshot loop's set (L5). The self-test on
release 2.3's final netlist fails with 22 groups, the four X1 groups among
them, as it must, and a planted row that declares X1's path a stated outcome
makes the self-test fail.

Layout closure
--------------

The read path trim decided the closure at 140 MHz, on the SRAM read path of
the capture registers, as in releases 2.2 and 2.3. The flow's readings and
sign-off's figures of the trial layouts went as follows:

=====================================================  ============  ==============================
Layout                                                 Setup (ns)    Read clocks, ``lnk`` skew
=====================================================  ============  ==============================
release 2.3's RTL, 2.3's trim                          -0.070        \-
lane change RTL, read path trim changes                +0.041 /      \-
                                                       +0.044
full 2.4 RTL, first layout                             -0.092        1.542 to 1.653 ns, spread
                                                                     0.111 ns
read clocks drawn together, leaf buffers up to buf_16  +0.0018       spread 0.058 ns, ``lnk`` skew
                                                                     0.671 ns (fails)
leaf held to its size, whole band, retrim, 3 ps        +0.0015       ``lnk`` skew 0.595 ns
=====================================================  ============  ==============================

The second figure of the lane change row and the last two rows are
sign-off's extraction, the others the flow's. On the first layout of the
full RTL the read clocks lay 0.111 ns apart against a band end of 2.137 ns,
so the latest slice lost its lead. The trim round now draws the read clocks
together by the sizes of their own buffers. Sizing the leaf buffers of the
capture groups up to ``buf_16`` put capture registers 2.236 to 2.265 ns late
and failed the ``lnk_clk`` skew at 0.671 ns. A leaf buffer is therefore sized
no wider than the cell in place, trial buffers are judged against the whole
band, trials keep 3 ps in hand in place of 5 ps, and a second trim round
(``make retrim``) runs on sign-off's extraction of the first round's DEF.
That layout was signed off.

The routed layout (``doc/layout.png``, written with the placement and the
spares by ``make doc-picture``) keeps the floorplan of the 2.x line: the
write unit in the west strip, the SRAM column of three facing pairs with the
capture registers in its channels, and the read pipeline and the lanes in
the east beside the keep-out.

.. image:: ../doc/layout.png
   :width: 300

Two other routes were tried and kept out: drawing the read clocks together
in the route round gave -0.034 ns, and an exhaustive choice of sizes
-0.0875 ns (49 endpoints on the read path). The SRAM read path's setup of
0.0015 ns misses release 2.3's 0.040 ns, which the plan required, and stays
listed with the 0.14 ns aim (design review T2 and J4).

Sign-off
--------

Full runs of both configurations without ``--record`` passed 29 checks each
and failed the record check alone, because ``runs/signoff.csv`` holds
release 2.2's rows under the same names (logs ``so_full140.log`` and
``so_full115.log``)::

    FAIL  record       20 of 22 items passed, 0 s
            fail excepted_endpoints: 465, recorded as 437 (within 0.02)
            fail exceptions: 76, recorded as 60 (within 0.02)
    SIGNOFF FAIL slvsec_tx-140 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL slvsec_tx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The new exceptions bound the flush's and the clear hold's crossings to one
period of the capturing clock, with their hold cut, and the recovery of the
snapshot loop's release paths to one period of the other domain, with their
removal still timed. DRC, LVS, the antenna deck, the grid, the electrical
rules, the corners, the constraints and the crossings passed at both grades.
The mutant draw caught 28 of 30 (19 of 20 control). Survivor 7
(``access_valid`` never reset) is the one that ``make mutant-proof`` proves
unseen, and survivor 104 (``header_load`` stuck at 1) is caught by the link
datapath's unit testbench in ``make mutant-catch``. Survivor 19 inverts
``lnk_reset_n`` in the snapshot loop's set term (``lnk_snap_rst_n``) and is
new. With it the loop is set only while the ring is in reset and the link
runs, never at power-up, where the ring is released 1 us ahead of the
sources. Its patch and the pixel twin's joined ``make mutant-catch``, where
``make snapshot-reset`` catches both at both grades::

    LNK_STATUS after power-on reads 0xxxxxxxxx, expected 0x00000000
    no lnk snapshot copy in 40 ring_clk edges

The catch rests on the four-state simulator's unknown power-up state. A
two-state run from a random start passes with the mutant, because the
ring's lead cleans the loop before the first ``STATUS`` read, and that is
why sign-off's draw did not see it.

``signoff run --record`` of both configurations on the same layout then
gave SIGNOFF PASS with 29 checks passed at each grade, with the same
figures, and wrote release 2.4's rows into ``runs/signoff.csv`` in place of
release 2.2's under the same names (logs ``so_rec24_140.log`` and
``so_rec24_115.log``):

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slvsec_tx-140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--release``, which judges the record check against the new rows, was not
run.

Figures
-------

The figures of release 2.3 (run 028) and 2.4 are given below, sign-off's
except where the row says otherwise. Skew and insertion come from the clock
tree check on sign-off's extraction at 140 MHz, recovery and removal from
the reset timing check on that extraction and from sign-off's endpoint
table at 115 MHz.

===========================================  ==================  ==================  ==================  ==================
Figure                                       2.3, 140 MHz        2.4, 140 MHz        2.3, 115 MHz        2.4, 115 MHz
===========================================  ==================  ==================  ==================  ==================
DEF sha256                                   ``d41150ba``        ``8ac94ad1``        ``d41150ba``        ``8ac94ad1``
Synthesized cells                            19,635              19,732              19,635              19,732
Placed cells                                 26,433              27,009              26,433              27,009
Cell area (um2)                              471,693             478,510             471,693             478,510
Utilization, sign-off                        50.9%               51.2%               50.9%               51.2%
Wire length (um)                             1,677,159           1,675,057           1,677,159           1,675,057
Exceptions / excepted endpoints              62 / 441            76 / 465            62 / 441            76 / 465
Power, workload, typical (mW)                36.922              37.407              35.193              35.583
Drop, ``VDD`` / ``VSS``, along the straps    0.1015% / \-        0.109% / 0.093%     0.1008% / \-        0.109% / 0.080%
Setup, func slow / typ / fast (ns)           0.039512 / 1.233 /  0.001536 / 1.008 /  1.546 / 2.646 /     1.413 / 2.268 /
                                             1.750               1.578               2.965               2.750
Hold, func slow / typ / fast (ns)            0.297 / 0.182 /     0.314 / 0.181 /     as at 140 MHz       as at 140 MHz
                                             0.098               0.106
Setup, shift slow (ns)                       18.278              18.674              18.278              18.674
Recovery lnk / pix / ring, slow (ns)         2.352 / 7.851 /     2.869 / 6.670 /     3.859               4.374 (lnk)
                                             37.194              6.132
Removal lnk / pix / ring, fast (ns)          0.175 / 0.108 /     0.283 / 0.308 /     as at 140 MHz       as at 140 MHz
                                             0.444               0.506
Skew lnk / pix / ring, slow (ns)             0.574 / 0.384 /     0.595 / 0.371 /     same layout         same layout
                                             0.036               0.048
Insertion, worst, shift slow (ns)            2.072 (lnk)         2.299 (lnk)         same layout         same layout
Latency / drain / restart / invert           9 / 534 / 3 / 18    9 / 534 / 3 / 18    9 / 534 / 3 / 16    9 / 534 / 3 / 16
Stop acknowledge, line / idle (edges)        543 / 3             543 / 3             542 / 3             542 / 3
Coverage, lines / branches                   99.6% / 98.8%       99.7% / 98.9%       99.6% / 98.8%       99.3% / 98.5%
Mutants, all / control                       29 of 30 / 19 of    28 of 30 / 19 of    29 of 30 / 19 of    28 of 30 / 19 of
                                             20                  20                  20                  20
===========================================  ==================  ==================  ==================  ==================

Power rises by 0.49 mW at 140 MHz and 0.39 mW at 115 MHz against release
2.3, within the goals of 38.82 and 37.04 mW, with 97 more synthesized cells
for the flush, the clear hold and the new synchronizers. The ring's recovery
of 6.132 ns is now set by the source reset synchronizers' release into the
ring's half of the snapshot loop, which is bounded to one source period,
where release 2.3's figure was read at the ring tree's own pins. The worst
removal is 0.283 ns at ``u_lnk_status.ack`` from ``u_ring_reset_sync``, whose
removal is timed between asynchronous clocks, so the loop's safety rests on
the reasons of section 6.8, not on that figure. The 140 MHz output setup of
the lanes has 0.016 ns at the slow corner (``lane_word[97]``).

Worst paths
-----------

The worst setup and hold path of each mode and corner comes from
``checks/worst_paths.py`` on both sign-off runs. The hold and shift rows are
the same at both grades.

===========  =====  ====================  ===========================================================  ============================================================
Scene        Check  Slack, 140 / 115 MHz  Start (place, um)                                            End (place, um)
===========  =====  ====================  ===========================================================  ============================================================
func slow    setup  0.002 at 140 MHz      ``u_bank1_slice1.u_sram`` (150, 1111)                        ``capture_bank1_slice1[9]`` (308, 1085), channel 1
func slow    setup  1.413 at 115 MHz      ``u_write_unit.wr_ptr[1]`` (83, 692), west strip             ``u_read_handoff.u_wr_ptr_sync.stage1[1]`` (852, 692), east
func slow    hold   0.314                 ``u_write_unit.sram_data[32]`` (128, 1149), west strip       ``u_bank0_slice1.u_sram`` (150, 771)
func typ     setup  1.008 at 140 MHz      lane 4 ``lane_word[17]`` (1232, 847), east area              port ``lane_word[97]`` (1320, 1197), east edge
func typ     setup  2.268 at 115 MHz      as func slow at 115 MHz                                      as func slow at 115 MHz
func typ     hold   0.181                 ``u_write_unit.sram_data[48]`` (127, 1009), west strip       ``u_bank0_slice1.u_sram`` (150, 771)
func fast    setup  1.578 at 140 MHz      as func typ at 140 MHz                                       as func typ at 140 MHz
func fast    setup  2.750 at 115 MHz      as func slow at 115 MHz                                      as func slow at 115 MHz
func fast    hold   0.106                 as func typ                                                  as func typ
shift slow   setup  18.674                ``u_frame.frame_bytes[15]`` (916, 937), east area            port ``scan_out[2]`` (1180, 0), south edge
shift slow   hold   0.314                 as func slow                                                 as func slow
shift typ    setup  20.296                as shift slow                                                as shift slow
shift typ    hold   0.181                 as func typ                                                  as func typ
shift fast   setup  21.210                as shift slow                                                as shift slow
shift fast   hold   0.106                 as func typ                                                  as func typ
===========  =====  ====================  ===========================================================  ============================================================

The worst paths into the logic that release 2.4 changed were read from
sign-off's endpoint tables at 140 MHz (``timing/func/*/sta.tsv``), taking
every endpoint in ``u_pix_config``, ``u_lnk_config``, the ring's push and
snapshot units, both status units, the ring's hold synchronizer and the
clear hold registers of ``u_read_handoff``. They read::

    scene      check     slack  start -> end
    func_slow  setup     2.900  u_lnk_reset_sync.release_stage[1] -> u_lnk_status.hold[1]/D
    func_slow  setup     3.693  u_read_handoff.overlap[1] -> u_lnk_config.shadow[2]/D
    func_slow  setup     4.093  u_read_handoff.overlap[0] -> u_read_handoff.clear_seen/D
    func_slow  recovery  5.185  u_ring_reset_sync.release_stage[1] -> u_lnk_status.u_req_sync.stage1/RESET_B
    func_slow  removal   0.778  u_ring_reset_sync.release_stage[1] -> u_lnk_status.ack/RESET_B
    func_fast  hold      0.134  u_lnk_config.u_flush_sync.stage2 -> u_lnk_config.ack/SCD
    func_fast  hold      0.141  u_ring_ctrl.u_node.shift[14] -> u_ring_ctrl.u_lnk_snapshot.copy[5]/SCD
    func_fast  hold      0.154  u_lnk_datapath.g_lane[0].u_lane.parity_b[6] -> u_read_handoff.clear_seen/SCD
    func_fast  removal   0.283  u_ring_reset_sync.release_stage[1] -> u_lnk_status.ack/RESET_B
    func_fast  recovery  6.331  u_ring_reset_sync.release_stage[1] -> u_lnk_status.u_req_sync.stage1/RESET_B
    shift_fast hold      0.134  u_pix_status.hold[20] -> u_ring_ctrl.u_pix_snapshot.copy[20]/D

The ring's push units keep at least 35.3 ns of setup and the hold
synchronizer 38.0 ns. The same endpoints at 115 MHz give 4.406 ns of setup
at ``u_lnk_status.hold[1]`` and the same hold and removal.

Own checks
----------

On DEF ``8ac94ad1`` with sign-off's extraction of the ``--record`` run at
140 MHz, the stop ordering check passed with 2.255 ns of margin at 140 MHz
and 5.361 ns at 115 MHz, and its self-test failed the ordering at a 14 ns
``pix_clk`` period and refused an extraction of another layout. The drop
with the straps fed at their ends came to 0.693% on VDD and 0.784% on VSS
(8.32 and 9.41 mV, 37.41 mW of instance powers). The strict antenna deck,
the floorplan check, the pin table, the spares, scan shift (8 of 8 chains)
and scan capture (75 of 75 checks on the final netlist) passed::

    pass func_slow: pointer settled 11.830 ns after the level's capture edge, within 2 lnk_clk periods less 0.2 ns (14.086), margin 2.255 ns
    stop ordering self-test: PASS, the check fails with a 14.0 ns pix_clk period
    stop ordering self-test: PASS, the check refuses an extraction of another layout
    pass: VDD worst drop 8.32 mV (0.693 %) at (1080.9, 967.8) um over 124768 pins, limit 3 %

``make handoff`` built release 2.4's views from the same extraction, with a
stop and restart run on the final netlist of 48 events in 28,182
``lnk_clk`` cycles at 140 MHz and the same count at 115 MHz, each with no
lost, repeated or corrupted line.

The clock tree check on sign-off's extraction passed 36 items: ``lnk_clk``
reaches its 3,321 sinks from 1.594 to 2.189 ns at the slow corner (skew
0.595 ns, 0.284 ns fast), ``pix_clk`` 416 sinks with 0.371 ns and
``ring_clk`` 215 with 0.048 ns, and the latest sink is reached at 2.299 ns on
the ``lnk_clk`` tree in shift. The reset timing check passed 32 items on
the 17 release trees::

    pass func_slow: lnk_clk recovery worst slack 2.869 ns, 427 of 427 reset pins timed
    pass func_slow: pix_clk recovery worst slack 6.670 ns, 53 of 53 reset pins timed
    pass func_slow: ring_clk recovery worst slack 6.132 ns, 136 of 136 reset pins timed
    pass func_fast: lnk_clk removal worst slack 0.283 ns, 425 of 427 reset pins timed, 2 released by lnk_rst_n alone
    pass func_fast: pix_clk removal worst slack 0.308 ns, 51 of 53 reset pins timed, 2 released by pix_rst_n alone
    pass func_fast: ring_clk removal worst slack 0.506 ns, 134 of 136 reset pins timed, 2 released by ring_rst_n alone

The fold of release 2.4's RTL against release 2.3's (``2ce484a``), register
by register with clock gates as enables, compared 13,589 points in nine
sweeps: 12,639 equal, 950 differ and listed in eight entries with their
reasons and bench cases, 0 undecided, with 24 registers of 2.4 alone. Its
self-test fails in 8 of 8 cases. Scan capture passed 75 checks on the placed
netlist of this RTL, and scan shift passed 8 of 8 chains of 485 flops on a
trial layout of the same RTL (DEF ``67568bcc``).

Tests
-----

The tests of release 2.4's fixes gave the results of the following table,
each on the 2.4 RTL unless the row names a netlist.

===========================================  ==========================================================
Test                                         Result
===========================================  ==========================================================
Release 2.3's bench (``make bench-2.3``)     24 runs failing only as listed, 0 unlisted: the four
                                             ``ID`` entries and two for the later polarity after a
                                             ring reset, each seen; self-test 10 of 10
``make ring-reset-push``                     48 of 48 runs, 2,196 cases; with ``lnk_clk`` stopped at
                                             most 335.0 and 324.9 ns from the restart against 473
                                             and 453 ns; self-test failing as it must
Ring unit testbench, ``j3_bound``            both shadows at ``CONFIG`` 424.1 ns after the release
Gate-level sweep on release 2.4              pass at both corners, 171 cases, no shadow ``D`` pin
                                             moved by the reset, in steps of 0.05 and 0.02 ns
Gate-level sweep on release 2.3              unknown or mixed shadows: link 21 of 37 and pixel 6 of
                                             22 cases slow, 19 of 63 and 4 of 49 fast
``make snapshot-reset``                      24 of 24 runs, 972 cases at both grades, no loop fault
                                             and no copy within one ``ring_clk`` period of a capture
``make snapshot-reset-selftest``             8 of 8 runs failing on release 2.3's snapshot (137 loop
                                             faults at 40 ns stopped)
Snapshot unit testbench                      ``n2_trace`` and ``sweep`` (480 cases) pass; both fail on
                                             release 2.3 with three level changes
``make reset-overlap``                       36 of 36 runs, 3,464 cases, no listed miss; latest start
                                             112.6 and 96.6 ns after ``lnk_rst_n`` against 150 and
                                             140 ns, 78.8 and 69.9 ns after a ``pix_clk`` restart
                                             against 100 and 90 ns
``reset-overlap``, synthesized netlist       18 of 18 runs, 866 cases a grade, each equal to the RTL's
``make clear-first-frame-bound``             33 of 42 checks: pixel shadow at ``CONFIG`` by 299.9 and
                                             287.9 ns against 210 and 250 ns (K4, listed)
``make clear-first-frame``                   5 of 6 runs: 296.2 ns fails at 115 MHz, 259.4 ns
Ring unit testbench, ``clear_runs``          176 of 176 cases; release 2.3's pulse leaves 81 stale
                                             and a toggle 27 (``make ring-unit-2.3``)
Lane unit testbench                          seeds 1 to 20 and lengths 2, 4, 26, 64, 90, 128 and 154;
                                             ``make lane-unit-2.3`` fails at 2 bytes on ``tail
                                             word 0``
``make mutant-catch``                        the mutants of the fixes, ``snapshot_ack_cleared``,
                                             ``declined_clear_hold``, ``clear_hold_push``,
                                             ``push_no_flush`` and three of the lane, each caught by
                                             its case
``make xstate``                              18 of 18 checks, the ring released 1 us before, with and
                                             after the others
Sign-off's bench                             18 of 18 at each grade, coverage 99.7% and 99.3% of lines
===========================================  ==========================================================

Review
------

An independent review worked concrete cases through release 2.4's RTL
after the models (design review L1 to L14, benches in ``tests/review/``,
13 of 13 as expected). It found sound the ring reset at every quarter
``ring_clk`` step of a push with destinations running, slow, stopped and
restarting (1,380 cases, 2,973 with slow destinations, every torn capture
kept from the shadows), the source resets of minimum length at every step
of a snapshot (1,864 cases), the overlap band with each side released first,
clears meeting a ring reset or ``lnk_rst_n`` (1,756 cases) and all 332 lane
lengths from 2 to 1,024 bytes. It found ``make ring-reset-push`` failing
with ``lnk_clk`` stopped (L2, since closed by the bound after the restart),
K4 missed (L3), the runt overlap of the snapshot loop's set (L5, listed),
the crossing table and the scan capture check still release 2.3's (L9 and
L12, both since brought to 2.4) and the lane word under ``lnk_rst_n``
(L11, stated as an outcome). The reasons of the new crossings (L10) are
those of the table.

Releases
--------

``make release-table`` built the nine releases one after the other at a
pinned four threads into ``029-release-builds.txt``, and each final DEF
was the one that its sign-off judged: 1.0 ``bbb0d889``, 1.1 ``b29fe651``,
1.2 ``a3f16d03``, 1.3 ``e8ed7990``, 2.0 ``ec5d29d5``, 2.1 ``2626c534``,
1K-1.0 ``89f82ca7``, 2.2 ``22103ed3`` and 2.3 ``d41150ba``. The builds took
36 s to 4 min 2 s. Release 2.2's build folder under ``build/releases``
was kept from run 028, where release 2.3's change was built on it, so its
stages were up to date and its build took 2 s; every other release was
built from an empty folder.

What failed or went unchecked
-----------------------------

``make model`` first failed on three stale lines of release 2.3's
snapshot variants, since deleted. The first layout of the full RTL missed setup at 140 MHz by 0.092 ns, and
the first trim that drew the read clocks together failed the ``lnk_clk``
skew. The first full sign-off runs failed the record check against release
2.2's rows. Release 2.3's bench first failed two ``reset_order`` runs on the
moved polarity bound, and its self-test had lost the anchor of one planted
fault. ``make ring-reset-push`` first failed 8 of 48 runs with ``lnk_clk``
stopped through the ring reset. The fold first had no table of release
2.4's differences, and the equivalence tool's diagnosis gave counterexamples
for only 174 of 950 points, so the sweep now repeats on the rest.

The SRAM read path keeps 0.0015 ns at 140 MHz against release 2.3's
0.040 ns and the 0.14 ns aim (T2, J4). The first frame after a clear misses
release 2.3's bound at both grades (K4), and the suggested fix, a capture
on every idle ``ring_clk`` edge, was not tried. The runt overlap of a source
and the ring reset can set part of the snapshot loop (L5). The lane word of
the cycle in which ``lnk_rst_n`` falls is undefined (L11). Survivor 19 of
the mutant draw is caught only from an unknown power-up state. The whole
``make mutant-catch`` caught its 13 mutants in the clean checkout's own
checks. The gate-level sweep first stopped at its first case on
release 2.4's final netlist, because no ``D`` pin of a shadow moves after
the reset. It now centres its window on the load edges and passes, but it
does not judge a torn capture at the push register, so the ordering of
``launch`` against a torn capture (B10) rests on the model. Sign-off's SRAM power is the power engines'
estimate, DRC ran without the density rules, the kit's SRAMs are black
boxes to DRC and LVS, and scan patterns were not generated.

``make signoff`` from a clean clone beside the project, so that the lock
check binds, ran three times. The first, on ``e3b99b4``, built the layout
to DEF ``8ac94ad1`` and lost its 140 MHz sign-off to the out-of-memory
killer while the two ``--release`` runs and CI ran beside it, and its
115 MHz run failed the routing check, whose router had not finished a tile
in 30 minutes on the loaded machine; it was stopped. The second, on a fresh
clone of ``475d1a0``, built the same DEF and lost its 140 MHz sign-off to
the out-of-memory killer again beside CI and a partial own-check run; it was
stopped. The third, ``make signoff`` again in that checkout with nothing
else running but CI for its first minutes, found every stage of the layout
up to date (DEF ``8ac94ad1``), ran both sign-offs side by side and every
own check, and exited 0 in 52 min 29 s::

    SIGNOFF PASS slvsec_tx-140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    reset crossings: PASS, not safe but listed: 6 stated outcome, 12 open groups over all netlists
    ring_reset_gate: pass
    fold equivalence: PASS

CI (``.ci/run``) from a fresh clone with an empty HOME ran three times. On
``576206e`` it passed 53 of 55 steps in 743 s: ``ring-unit-2.2`` failed,
since release 2.2's ring instantiated the status snapshots of this RTL,
whose loop its ring left held in reset, so the slow strict case failed on a
status read and not on its stale shadow (the script now takes that commit's
snapshots too, commit ``7b76695``), and ``clear-first-frame`` failed on the
bound that the listed miss now names (commit ``475d1a0``). On ``7b76695`` it
passed 54 of 55 in 1,850 s beside the two sign-off runs of the clean
checkout: the fold left 12,689 points undecided under that load and failed,
as an undecided point must. On ``5cc9af4``, on a machine running only the
clean checkout's own checks, it passed 55 of 55 in 568 s::

    wall time 568 s
    ci: 55 passed, 0 failed
