..
   ----------------------------------------------------------------------
   022-metal-change.rst    Release 1.3 as a metal change on 1.2
   ----------------------------------------------------------------------

Run 022: release 1.3, a metal change on the 1.2 layout
=======================================================

Release 1.3 takes the ``lnk_clk`` reset release registers out of the reset
path, keeps ``lane_invert`` through a buffer clear and sets the ``ID``
version to 0x04, on the routed 1.2 layout in metal and vias alone. The three
released designs were first built again from their own commits in this job,
each to the DEF that its sign-off judged:

=======  ========  ======================================================================
Release  Commit    Final DEF, sha256
=======  ========  ======================================================================
1.0      a9383dd   ``bbb0d8897885eca41cfb9af7a8b047bec73774b6c0eaeed86c7779bf49e1e991``
1.1      14a4742   ``b29fe6511767de7a955125004daa737ac2e8541c4640c71ca6602e2b0a7955c0``
1.2      3990117   ``a3f16d0331f83e82959100557924c1b97ab27be9cf55a7330841b23bffefb658``
=======  ========  ======================================================================

``make release-1.0``, ``release-1.1`` and ``release-1.2`` built them in
worktrees under ``build/releases``, side by side at four threads each, in
about eight minutes, and ``make handoff-1.2`` built the views of 1.2 there.
The change starts from the 1.2 DEF so rebuilt, and ``eco/metal.tcl`` stops
on any other. Its layout has DEF sha256 ``e8ed7990c1063463``, the same on
every rebuild of this run.

Sign-off
--------

The first whole run on the change's layout failed only the record check,
since the 1.3 configuration had no rows in ``runs/signoff.csv`` yet::

    signoff run signoff/slvsec_tx-metal.toml -j 8
    PASS  frozen       9 of 9 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  drc          3 of 3 items passed, 1125 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL slvsec_tx-metal (not signed off): 30 passed; failed: record

The run that recorded the figures then passed::

    signoff run signoff/slvsec_tx-metal.toml --record -j 8
    PASS  frozen       9 of 9 items passed, 107 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1275 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS slvsec_tx-metal: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote 17 rows under ``slvsec_tx-metal`` in ``runs/signoff.csv``, beside
the rows of 1.2 and 1.1. After the review of the change had added a bench
case and sharpened the scan capture check (design review, Q1 and Q4), the
layout unchanged, the release bars and a clean clone of commit ``dc48d33``
placed beside the project, so that the lock check binds, passed::

    signoff run signoff/slvsec_tx-metal.toml --release -j 6
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slvsec_tx-metal: 31 passed; not applicable: rebuilt, levels, faults

    make signoff, clean clone of dc48d33
    == 1.2 at 39901173c9538f9929f377575ec7fa8a7ecddffc: gds
    a3f16d0331f83e82959100557924c1b97ab27be9cf55a7330841b23bffefb658  build/flow/final/slvsec_tx.def
    SIGNOFF PASS slvsec_tx-metal: 31 passed; not applicable: rebuilt, levels, faults

The clean clone built the 1.2 base to its DEF and the change to the same 1.3
DEF (``e8ed7990c1063463``), and every own check passed, in 28 minutes with
exit 0: clock trees (36), reset timing (18), no TopMetal2, floorplan and scan
targets (75), pin compare (10), spares (28), scan shift through all eight
chains, scan capture (39), the fold equivalence against 1.2, the bench's RTL
checks (10), the four-state simulation in the power-up order (6), the drop
with the straps fed at their ends (``VDD`` 0.706%, ``VSS`` 0.796%) and the
strict antenna deck. ``make handoff`` built the 1.3 views, with the stop and
restart run (48 events in 23,294 ``lnk_clk`` cycles, no fault) on the RTL and
the final netlist. CI (``.ci/run``) from a fresh clone of ``dc48d33`` with an
empty HOME passed 27 of 27 steps in 304 s.

Sign-off's frozen check compared the layout with the 1.2 DEF: the base
layers (the same cells in the same places, fill included), ports, pins, pin
order, outline and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2 show
no change. Its figures are 0 cells added, 0 removed, 0 resized, 0 moved and
37 nets rerouted. Equivalence proved the final netlist equal to the
synthesis of the 1.3 RTL on all 3,842 registers, their clocks and resets,
170 outputs and 1,872 SRAM inputs.

The patch
---------

``eco/metal_patch.py`` reads the 1.2 final netlist and DEF and derives the
connections from the three RTL changes, each located by structure and
checked before any pin moves. Every reset tree root of the ten ``lnk_clk``
units moves from its OR with ``scan_mode`` behind the release register to
the feed of that register, at the earliest net of the feed's buffer chain
that passes within 50 um of the root. The clear's inputs of every gate that
feeds only the 16 kept registers go to the level that they have while no
clear runs, and the two gates that the kept bits share with others (the
shadow's hold term and its inverse) are replaced for the kept bits by the
load term through spare gates. ``ID`` bits 8 and 9 lose the ``ID`` select at
their NAND4, and bit 10 takes it through a spare multiplexer. The script
then writes 47 pin moves, 10 freed outputs and 6 new nets, and
``eco/metal.tcl`` applies them to the routed 1.2 database, removes the wires
of the 37 nets that they touch and routes those nets again.

The cells by region and the spares used are in the Integration Notes,
section 12.4, and in ``doc/metal_change.png``: all of them in the east
region and the south strip, the reset roots along the lanes, the clear's
gates beside the link shadow and the lanes' polarity copies, and the ``ID``
cells at the ring node.

.. image:: ../doc/metal_change.png
   :width: 400

What failed on the way
----------------------

A first route kept to Metal4 as its top layer, so that Metal5 would stay as
1.2 drew it. The router routes anew every net that has wire above its top
layer, and sign-off's frozen check counted 2,131 nets rerouted. The changed
nets are now guided on Metal2 to Metal4 and the router keeps Metal5 as its
top, which left 37. Five of the changed nets ran partly on Metal5 in 1.2 and
two of the new routes rise to it, so Metal5 and Via4 are on the mask list
(slvsec_tx Release 1.3 Notes, section 2).

Sign-off's ``[frozen] layers`` names the layers that must not change. The
first configuration listed the layers that the change needs, Via1 to
Metal4, and failed on every one of them. It now lists the layers held.

The incremental global route reported one track of overflow in a gcell that
no changed net crossed. The markers were those of the base's first global
route, still in the database, and the route removes them before it starts.

The first spares taken were the nearest of each kind. Sign-off's electrical
check then found the shadow's load complement at 9 loads, over the limit of
8, from the spare buffer put on it, and the spare check found 408 cells more
than 250 um from an inverter spare (worst 318.5 um) and one 266.5 um from a
buffer spare, since the change had taken both from cover cluster 10. The
script now takes a spare only where every cell stays within the pitch of
another spare of its kind, and lets any kind that gives the function serve:
a NOR2 or OAI21 with tied inputs as a constant high, an XOR2 as a buffer, a
NOR2 as an inverter. The six spares used are NOR2, OAI21 and XOR2 of cluster
15, NOR2 of cluster 52, the inverter of cluster 68 and the multiplexer of
cluster 9, and the spare check passes (28 of 28, worst 247.2 um, flop).

Each tree root first took the release register's own feed. The worst
``lnk_clk`` recovery was then 3.46 ns, through 22 feed buffers to lane 3,
whose feed runs north to 1,228 um and back south to its root at 824 um, and
a ``sg13g2_buf_1`` of the feed carried 7 loads at 0.45 ns slew. Taking each
root at the earliest feed net within 50 um gave 4.01 ns (project's check)
and 3.877 ns (sign-off), with lane 3's root 8 buffers after the synchronizer
instead of 22.

The four-state simulation failed on the 1.3 RTL with every reset released
together: ``lane_word`` stayed unknown from the link release until the first
``CONFIG`` write (460 of 460 samples), because no reset or clear sets
``lane_invert`` in the link domain any more. The power-up order now releases
``ring_rst_n`` 1 us before the other two, and the ring's push after a clear
sets the polarity. With a lead of 300 ns the simulation passed and with
200 ns it did not (12 of 460 samples unknown). ``make xstate-selftest`` keeps
the failing order as the check's bad input.

Release 1.2 and 1.3
-------------------

The figures of the two releases are given below. Timing, recovery and
removal, drop, power and the physical checks are sign-off's. Skew, insertion
and the reset trees come from the project's checks with the flow's
extraction, and restart cycles from the bench, where a late release is one
inside the synchronizer's setup window.

=================================  =======================  =======================
Figure                             1.2 (run 021)            1.3 (run 022)
=================================  =======================  =======================
setup func slow / typ / fast (ns)  1.282 / 2.637 / 3.187    1.282 / 2.637 / 3.187
setup shift slow (ns)              18.156                   18.155
hold slow / typ / fast (ns)        0.299 / 0.159 / 0.089    0.299 / 0.159 / 0.089
recovery, slow (ns)                4.200                    3.877
removal, fast (ns)                 0.257                    0.288
own recovery lnk / pix / ring      4.31 / 8.20 / 37.38      4.01 / 8.20 / 37.38
own removal lnk / pix / ring       0.26 / 0.32 / 0.41       0.29 / 0.32 / 0.41
skew lnk / pix / ring (ns)         0.429 / 0.366 / 0.035    0.429 / 0.366 / 0.035
insertion, worst (ns)              2.087                    2.087
``lnk_clk`` reset tree             ten release              one tree, 432 pins,
                                   registers, then a        depth 22, 3.73 ns
                                   tree each                to the farthest pin
restart lnk, clean / late          4 / 5                    3 / 4
restart pix / ring                 3 / 3                    3 / 3
overflow, DRC, LVS, antenna        0, 0, clean, 0           0, 0, clean, 0
strict antenna deck                clean                    clean
drop along the straps              0.105%                   0.104%
power (mW)                         40.2                     39.8
placed cells, cell area (um2)      29,758, 495,712          29,758, 495,712
spares, share                      534, 1.79%               528, 1.77%
wire length (um)                   1,742,267                1,743,014
coverage lines / branches          99.6 / 98.9%             99.6 / 98.8%
mutants all / control              28/30, 18/20             28/30, 18/20
=================================  =======================  =======================

Power fell by 0.47 mW because the workload run is 1 us longer, with the
power-up order, and the run's average has more idle time. The 1.2 restart
after a late release is the 1.3 bench on the 1.2 RTL of its commit
(``make bench-baseline``), which restarts on edge 5 and fails the bench.

Worst paths
-----------

The worst setup and hold path of each mode and corner is the same path at
1.2 and 1.3, within 1 ps, since the change touches none of them. The
following table gives them, from sign-off's timing reports of runs 021 and
022 (``checks/worst_paths.py``), with the places of start and end in um and
their regions of the floorplan.

=====  ======  =====  ================  ==========================================  ==========================================
Mode   Corner  Check  Slack (ns)        Start                                       End
=====  ======  =====  ================  ==========================================  ==========================================
func   slow    setup  1.282, 1.282      SRAM ``u_buffer.u_bank0_slice2``            ``u_buffer.capture_bank0_slice2[31]``
                                        (150, 1391, SRAM column)                    (817, 1625, SRAM column)
func   typ     setup  2.637, 2.637      ``g_lane[6].u_lane.lane_word[9]``           port ``lane_word[129]``
                                        (1229, 1194, east region)                   (1320, 1538, east region)
func   fast    setup  3.187, 3.187      ``g_lane[6].u_lane.lane_word[9]``           port ``lane_word[129]``
shift  slow    setup  18.155, 18.155    port ``ring_in_valid``                      ``u_ring_ctrl.u_node.position[1]``
                                        (916, 0, south strip)                       (759, 30, south strip)
shift  typ     setup  19.935, 19.934    port ``ring_in_valid``                      ``u_ring_ctrl.u_node.position[1]``
shift  fast    setup  20.907, 20.907    port ``ring_in_valid``                      ``u_ring_ctrl.u_node.position[1]``
both   every   hold   0.299, 0.159,     ``u_write_unit.sram_data[58]``              SRAM ``u_buffer.u_bank1_slice1``
                      0.089             (86, 1089, west strip)                      (150, 1111, SRAM column)
=====  ======  =====  ================  ==========================================  ==========================================

The worst paths through the changed nets are 3.30 ns of setup at the slow
corner (into ``u_lnk_datapath.lane_enable[4]``, through the clear's tree)
and 0.79 ns of hold, from ``build/metal/eco/changed_paths.rpt`` on the
flow's extraction.

The worst reset path runs from ``u_lnk_reset_sync.release_stage[1]`` to the
clear pin of lane 3's release register at both releases, at the end of the
feed, where that register is now unloaded: 4.200 ns at 1.2 and 3.877 ns at
1.3, since the feed now drives the ten tree roots too. The worst removal is
the status snapshot's request synchronizer, 0.257 ns at 1.2 through its
release register, and 0.288 ns at 1.3 from the feed, one buffer after the
synchronizer.

Not run or not checked
----------------------

The change was judged on the flow's own extraction before sign-off, and no
repair ran on it, since the script adds no cell. Which sign-off mutants fall
in the changed logic is not known. The polarity before the first ``CONFIG``
write, with the power-up order not kept, is random in silicon and is shown
only as unknown in the four-state simulation.
