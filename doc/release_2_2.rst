=============================
slvsec_tx Release 2.2 Notes
=============================

1 Release
=========

Release 2.2 is release 2.1's function with clock gates on the lanes' code
stage registers, built again from RTL on the outline, pins and keep-out of
release 1.0 and signed off at both speed grades on one layout. Its ports,
registers, packets, resets, clock stop handshake and port budgets are those of
release 2.1, and ``ID`` reads 0x5EC00508 as in 2.1, so software cannot tell
the two apart and needs no change. The changes against 2.1 are given in the
following table, each with the section of the Transmitter Specification that
gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Lane clock gates                    eight gates a lane on parity A, parity B, the   15.2
                                    two Reed-Solomon remainders and the FIFO store
                                    by pairs, each enabled by its registers' load
                                    condition; the lane's ``busy`` gate and the
                                    hold multiplexers removed, 69 gates in all
Power                               13% less on the workload at both grades         15.1, 15.5
Layout                              built again from RTL, every one of the 3,849    15.5
                                    registers on the eight scan chains, spares
                                    placed anew and tied within their own cluster
Read and capture clocks             set on sign-off's own extraction, with the      15.3
                                    ``lnk_clk`` skew within 0.6 ns on it
==================================  ==============================================  ========

The outline, keep-out and every pin's place, layer and order are release 1.0's,
which the project's pin compare confirms on the final layout (10 of 10 items).
Every mask layer is new, since the cells are placed and routed again. Scan
patterns must be generated from the netlist of release 2.2, because its chains
are stitched anew (seven of 482 flops and one of 475).

2 Clock gating
==============

Each new gate is the clock gate wrapper, an ``sg13g2_slgcp_1`` with ``scan_en``
as its test enable, and it takes the lane clock itself, so one gate lies
between the root of ``lnk_clk`` and any register. In ``shift`` every gate is
open and the chains shift as in release 2.1. In capture the gates follow their
enables. None of the gated registers has a reset, and each is written before it
is read, so a gate needs no cycle of its own after a clock stop, a restart or a
reset release.

On the workload at 115 MHz the gates pass 11.6% of the ``lnk_clk`` edges to the
parity registers, 13.2% to the FIFO pairs and 52.8% to the remainders, where
release 2.1 clocked all of them on the 72% of edges in which the lane was busy.
The worst setup of a gate enable at the slow corner at 2.8 Gb/s is 1.394 ns,
from the framer to a FIFO pair gate, and the worst hold at the fast corner
0.353 ns (run 027).

3 Figures
=========

The main figures of release 2.2 are given below, from run 027. Timing, drop,
power, the physical checks, the bench, coverage and mutants are sign-off's own.
Skew and insertion delay come from the project's clock tree check on sign-off's
extraction, which is the same for both grades.

============================================  =================  ===================  ===================
Figure                                        Target             2.8 Gb/s             2.3 Gb/s
============================================  =================  ===================  ===================
Setup, slow corner, ``func`` / ``shift``      >= 0 ns            0.040 / 18.278 ns    1.546 / 18.278 ns
Hold, slow / fast corner                      >= 0 ns            0.297 / 0.098 ns     0.297 / 0.098 ns
Lane word setup / hold at the PHY             >= 0 ns            0.314 / 0.565 ns     1.821 / 0.565 ns
Recovery, slow corner, ``lnk_clk``            >= 2.0 ns at       2.354 ns             3.861 ns
                                              2.8 Gb/s
Removal, fast corner                          >= 0 ns            0.406 ns             0.406 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``      <= 0.6 ns          0.574 / 0.384 /      same layout
                                                                 0.037 ns
Insertion delay                               <= 2.7 ns          2.072 ns             same layout
Static drop, fed along the straps             <= 3%              0.102%               0.101%
Power, workload, typical corner               goal 38.82 /       36.92 mW             35.19 mW
                                              37.04 mW
Line drain, stop at any offset to a commit    <= 540 cycles      534                  534
Coverage, lines / branches                    90%                99.6% / 98.8%        99.6% / 98.8%
Mutants caught, all / control                 85% / 70%          29 of 30 / 19 of 20  29 of 30 / 19 of 20
============================================  =================  ===================  ===================

Release 2.1 drew 42.53 mW at 2.8 Gb/s and 40.67 mW at 2.3 Gb/s on the same
workload (run 025). Of the fall of 5.48 mW at 2.3 Gb/s, 3.92 mW is the gated
registers' clock pins and 1.28 mW the ``lnk_clk`` tree with its wire and sink
pins, since the nets below a gate switch only while it is open. The
mutant counts leave out mutants 26 and 95, which sign-off proved equivalent.
The block holds 26,433 placed cells with 479 spares, 471,693 um2 of them, where
release 2.1 held 29,869.

4 Closed
========

* The ``lnk_clk`` skew of release 2.1, 0.636 ns on sign-off's own extraction,
  is 0.574 ns in release 2.2. The flow's extraction now takes the technology
  LEF's cut resistances and reads the clock wires as sign-off does, and the
  read and capture clocks are set on sign-off's own extraction.
* Hold at the fast corner on the SRAMs' write data is 0.107 ns at the worst
  ``A_DIN`` pin, above the flow's margin of 0.05 ns, where release 2.1 had
  0.033 ns (design review T4).
* Every register is on a scan chain. The ``line_writing`` synchronizer and
  delay registers, which release 2.1 took from spare flops off the chains, are
  RTL registers on the chains of 2.2, 3,849 flops in all (design review U4).
* Every spare is tied by cells of its own cluster, a spare flop's ``RESET_B``
  by the cluster's tie-high, so no spare shares a tie net with an SRAM pin.
  Release 2.1's change took its spares' ties from SRAM tie-high nets 250 to
  530 um away.

5 Open items
============

* A ring reset that cuts a push can leave a destination's shadow with the cut
  value when the destination takes the cut request only as the push after the
  release starts (design review U9, ``make ring-reset-slow``, a listed miss).
  Software writes ``CONFIG`` again after a ring reset that may have met a push
  while a destination clock was stopped.
* The setup aim of 0.14 ns at 2.8 Gb/s is missed, at 0.040 ns on the SRAM read
  path (design review T2). The aim needs every capture register 0.534 ns
  behind its read clock plus the spread of the capture arrivals, 0.09 to
  0.11 ns a slice, which the skew limit of 0.6 ns does not leave. Release 2.1
  read 0.088 ns with its skew over the limit on sign-off's extraction.
* Sign-off's SRAM power, 7.71 mW at 2.3 Gb/s and 7.31 mW at 2.8 Gb/s, is an
  estimate of the power engines, which take the SRAMs' enables as independent.
  At the Liberty's energy per access the workload's accesses take 19.03 and
  19.23 mW, so the block draws about 12 mW more than sign-off reports, in
  release 2.1 as in 2.2.
* The lane's unit testbench draws payloads down to 2 bytes and fails on seeds
  that draw one (``+verilator+seed+2``, 6 and 8), since such a payload sends
  the previous packet's remainders as its tail parity. Seven or eight lanes
  never make a lane payload under 26 bytes (design review G5).
* Mutant 8 (``access_valid`` never reset) survives sign-off's draw, proved
  unseen in functional mode by ``make mutant-proof``. Mutant 102
  (``header_flags`` loaded on every edge) survives the top-level bench and is
  caught by the link datapath's unit testbench in ``make mutant-catch``.
* The standing items of release 2.1 hold: the kit's SRAM model has no
  collision behaviour, a PHY that stops ``lnk_clk`` while lines are written
  holds them (design review U1), a ``lane_invert`` value held back by a packet
  waits past a packet that follows within four words (P3), DRC runs without
  the density rules and takes the SRAMs as black boxes, and gate simulation
  from an all-unknown start fails because the buffer clear has no reset.

6 Build and views
=================

``make`` builds release 2.2 from this checkout's RTL in ``build/flow/``, and
``make signoff`` runs the sign-off command with ``signoff/slvsec_tx-140.toml``
and ``signoff/slvsec_tx.toml`` on that layout, then the project's own checks.
``make handoff`` builds 2.2's views into ``build/flow/handoff/``, with the
SPEF views from sign-off's 2.8 Gb/s run in ``build/signoff/slvsec_tx-140/`` and
the constraints, timing reports and stop and restart run of each grade.
``make release-2.1`` and ``make handoff-2.1`` build release 2.1 and its views
again from commit ``08dc3b1``, and ``make release-1k-1.0`` and ``make
handoff-1k-1.0`` build release 1K-1.0 from commit ``cc57063``, each in a
worktree under ``build/releases/`` to the DEF that its sign-off judged.
