=============================
slvsec_tx Release 1.1 Notes
=============================

1 Release
=========

Release 1.1 adds a polarity inversion of each lane word, set from the
register ring in ``CONFIG`` bits [23:16] (``lane_invert``), for a package
whose substrate swaps the P and N wires of some lanes. The ``ID`` register
reads version 0x02. Everything else behaves as in release 1.0. The field,
when a new value takes effect and how it meets a packet, a push, a clock
stop and each reset are given in the Interface Specification, sections 4.1,
6.2, 6.3 and 8.

The change was made as an ECO on the signed-off 1.0 layout, which stays
buildable and unchanged (Transmitter Specification, section 13). Release 1.2
carries the same function in the RTL. The ECO
keeps the outline, the pins and their order, the supply grid and every 1.0
cell in its place, adds 397 cells and removes 24, and reroutes 756 nets
(run 018). Its own sign-off configuration, ``signoff/slvsec_tx-lane_invert.toml``,
gave SIGNOFF PASS with 30 checks passed on the layout that the committed ECO
builds (run 018). ``make signoff`` from a clean checkout of commit
``14a4742`` rebuilt both layouts, the 1.0 DEF byte for byte, and gave SIGNOFF
PASS for both configurations with every own check passing, and the ECO's
release bars passed (run 019).

.. image:: eco_layout.png
   :width: 300

The picture shows the 1.1 layout with the cells that the ECO added marked
(run 018).

2 Views
=======

``make handoff-1.1`` builds the views of release 1.1 in a worktree of commit
14a4742 under ``build/releases/1.1``, by that commit's own make, into its
``build/lane_invert/handoff/`` from the ECO's final layout, the same set of
files as release 1.0 (Release 1.0 Notes, section 2). The SPEF view of each
corner is sign-off's own extraction of that layout, and the stop and restart
run uses the patched RTL and testbench. Before release 1.2 this was ``make
handoff`` at the main branch.

3 Figures
=========

The main figures of release 1.1 are given below against those of 1.0, at
sign-off's extraction with 5% OCV. Skew, insertion, recovery and removal come
from the project's own checks.

==========================================  ======================  ======================
Figure                                      Release 1.0 (run 015)   Release 1.1 (run 018)
==========================================  ======================  ======================
Setup, slow corner, ``func`` / ``shift``    1.297 / 17.792 ns       1.297 / 17.781 ns
Hold, slow / fast corner                    0.300 / 0.079 ns        0.300 / 0.082 ns
Recovery / removal, worst corner            1.98 / 0.28 ns          1.94 / 0.28 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``    0.455 / 0.401 / 0.031   0.455 / 0.401 / 0.038
Insertion delay, worst domain and scene     1.997 ns                2.005 ns
Placed cells, without fill                  28,616                  28,989
Static drop, fed at the strap ends only     0.672% / 0.737%         0.676% / 0.743%
Power, workload, typical corner             39.7 mW                 39.9 mW
DRC, LVS, strict antenna deck               0, clean, no marker     0, clean, no marker
Line drain / latency / restart              534 / 9 / 3 cycles      534 / 9 / 3 cycles
Inversion latency on an idle link           \-                      16 ``lnk_clk`` cycles
Coverage, lines / branches                  99.6% / 98.8%           99.6% / 98.8%
Mutants caught, all / control               28 of 30 / 18 of 20     28 of 30 / 18 of 20
==========================================  ======================  ======================

The recovery and removal figures of both releases are those of the
project's reset check on the flow's extraction, so that they compare.

4 Open items
============

The items of release 1.0 stay open (Release 1.0 Notes, section 4), and
release 1.1 adds the following:

* The 32 new registers are on no scan chain. The inversion is off while
  ``scan_mode`` is 1, so lane words capture as in 1.0, but the ring node's
  capture of ``ID`` bits [9:8] and ``CONFIG`` bits [23:16] differs from 1.0,
  and 1.0 patterns must be generated again or masked at those bits. A scan
  capture with ``lane_invert`` set is not simulated.
* While both resets are held, each buffer clear returns the lanes to the
  plain polarity for up to about 0.2 us, until the ring's push ends.
* No mutant of the sign-off draw fell in the new logic. The lane inversion
  run was seen to fail on four faults planted by hand (run 018).
* The recovery on the ``lnk_clk`` reset tree keeps the loss of run 015,
  whose cause run 017 traced to the repair at global routing. The next base
  release should win it back.
