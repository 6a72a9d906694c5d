=============================
slvsec_tx Release 2.5 Notes
=============================

1 Release
=========

Release 2.5 is release 2.4's function with three faults fixed in the RTL,
built again from RTL on the outline, pins and keep-out of the 2.x line, with
one layout for both speed grades. ``ID`` reads 0x5EC00808 with 8 lanes,
version 0x08. The changes against release 2.4 are given in the following
table, each with the section of the Interface Specification that gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Working copies kept for a line      a line that ``lnk_rst_n`` sends again, or a     4.3, 6.3,
sent again                          reset that meets its last end code, keeps the   8
                                    ``raw10`` and ``lane_enable`` of the frame's
                                    first start, and a line that waits in the
                                    reset takes a push that ends before its start
Status copy after ``ring_rst_n``    the first capture after the ring's reset is     6.4, 8
                                    not copied, so no read returns a snapshot
                                    taken before the reset
Seven-lane credit                   below 8 lanes a lane's credit counts the        \-
                                    bytes of the reads in flight to it
                                    (Transmitter Specification, section 6.7)
``ID`` version                      0x08                                            6.2
==================================  ==============================================  ========

The product keeps 8 lanes, where the credit logic is not generated and
synthesis gives the same netlist as without it. At 7 lanes a RAW12 line
committed on an idle link now drains in 548 cycles, where release 2.4 took
586, with buffer read to lane word at most 10 cycles. The first status copy
after a ring reset comes one round of the snapshot loop later than before,
within 6.4 ``ring_clk`` cycles of the source running in the runs of ``make
status-fresh``, against the bound of 12. The figures of this note are those of run 030 unless another
run is named.

2 Compatibility
===============

The ports, the other registers, the packets, the clock stop handshake and the
port budgets are those of release 2.4. Software needs no change. A status
read in the first round of the snapshot loop after ``ring_rst_n`` returns 0
where release 2.4 could return a snapshot from before the reset.

The die must still hold ``ring_rst_n`` low together with ``pix_rst_n`` and
with ``lnk_rst_n`` once, which power-up gives when every reset is low from
power-on (Integration Notes, section 7.2), and a die that sets ``mirror`` or
``test_pattern`` should still hold its first frame start back by 300 ns after
a combined reset that clears the buffer (Integration Notes, section 7.3).

The layout is new, so the die takes a new GDS, netlist, abstract and timing
views, and scan patterns must be generated again.

3 Verification of the function
==============================

The tests of the fixes and the checks of the function gave the results of
the following table (run 030). Each test of a fix also runs on release 2.4's
RTL, taken from its commit, where it must fail.

=============================================  ==========================================================
Test or check                                  Result
=============================================  ==========================================================
``make config-reload``                         50 cases in 6 runs at both grades, each packet's
                                               ``raw10`` and lanes those of its frame; 6 of 6 runs
                                               failing on release 2.4
``make status-fresh``                          12 of 12 runs, 9,504 reads, each 0 or at most 12
                                               ``ring_clk`` cycles old; 12 of 12 failing on release 2.4
``make seven-lanes``                           8 of 8 runs, RAW12 drain 548 and RAW10 535 cycles at
                                               7 lanes, latency at most 10; failing on release 2.4's
                                               RAW12 drain of 586
Snapshot model                                 pass with the copy's ``armed``, release 2.4's copy
                                               failing on a capture made before the ring's release
``make model``                                 44 of 44 runs
``make mutant-catch``                          every listed mutant caught, the three fixes' among them
Fold against release 2.4                       13,661 points, 93 differ as listed, 0 undecided
Release 2.4's testbench                        24 runs failing only on the ``ID``
Reset-domain crossings, both netlists          pass, 102 safe groups, 3 of stated outcome, 6 open
=============================================  ==========================================================

4 Layout and sign-off
=====================

The layout was built again from RTL on the outline, pins and keep-out of the
2.x line and judged at both grades on one layout, DEF sha256
``71bc8905e379c2cd``, by ``signoff/slvsec_tx-140.toml`` at 140 MHz and
``signoff/slvsec_tx.toml`` at 115 MHz (run 030). The runs with ``--record``
gave SIGNOFF PASS with 29 checks passed at each grade and wrote release
2.5's rows in place of release 2.4's. ``--release`` then gave SIGNOFF PASS
with 30 checks passed at each grade, the record check against those rows
among them. DRC, LVS, the antenna deck, the grid, the electrical rules, the
corners, the constraints, the crossings, equivalence, the bench (18 of 18),
coverage, power and the mutant draw passed at both grades. The figures are
given in the following table, sign-off's except where the row names another
check, with release 2.4's from run 029.

=======================================  ========================  ========================  ========================
Figure                                   2.5, 140 MHz              2.5, 115 MHz              2.4, 140 / 115 MHz
=======================================  ========================  ========================  ========================
Setup, func, slow corner                 +0.021 ns, SRAM read      +1.528 ns, SRAM read      +0.0015 / +1.413 ns
                                         path (``B_DOUT[5]`` of    path
                                         ``u_bank0_slice1``)
Setup, lane outputs, slow corner         +0.129 ns                 +1.636 ns                 0.016 ns / \\-
                                         (``lane_word[0]``)
Setup, shift, slow corner                +18.821 ns                +18.821 ns                +18.674 ns
Hold, fast corner                        +0.105 ns, SRAM write     +0.105 ns                 +0.106 ns
                                         data (``sram_data[79]``)
Recovery, ``lnk_clk``, slow corner       3.199 ns (reset timing)   4.706 ns                  2.869 / 4.374 ns
Removal, fast corner                     0.259 ns (``u_lnk_status  as at 140 MHz             0.283 ns
                                         .ack``)
Skew ``lnk`` / ``pix`` / ``ring``        0.592 / 0.371 / 0.043 ns  same layout               0.595 / 0.371 / 0.048 ns
Insertion, worst                         2.103 ns (``lnk_clk``,    same layout               2.299 ns
                                         shift)
Power, workload, typical corner          37.254 mW (goal 38.82)    35.453 mW (goal 37.04)    37.407 / 35.583 mW
Drop, ``VDD`` / ``VSS``                  0.127% / 0.081%           0.126% / 0.072%           0.109% / 0.093% at 140 MHz
Synthesized cells, wire length           19,779, 1.6735e6 um       same layout               19,732, 1.6751e6 um
Mutants caught, all / control            27 of 30 / 18 of 20       27 of 30 / 18 of 20       28 of 30 / 19 of 20
=======================================  ========================  ========================  ========================

The read path trim closed the layout at 140 MHz after two changes to the
flow. A read clock pin far from its tree net gets a buffer at the pin as
well as the strong one beside the net's driver, so that the SRAM sees a sharp
clock edge, and the trim round can give back the buffer behind a sized own
buffer. The first layout of this RTL had missed by 0.098 ns. Survivors 7
(``access_valid`` never reset) and 105 (``header_load`` stuck at 1) of the
mutant draw are covered by a proof and by the link datapath's unit
testbench, and 19 (``lnk_reset_n`` inverted in the snapshot loop's set term)
by ``make snapshot-reset``. Survivors 22 (the status copy's gate open on
every edge) and 97 (``armed`` held at 1) are new. ``make status-fresh``
catches 97's change through its stale reads and 22's through a check bound
into the snapshot receiver, which fails when a copy changes with no load.

5 Open items
============

* One register of the packer lies 1.97 um inside the SRAM column's east edge,
  where the floorplan holds the read pipeline east of the column, and two
  ``pix_clk`` tree buffers in the gap between the first and second SRAM pairs
  lie 263 to 275 um from the nearest spare of each kind against the target
  of 250 um. Both are listed in ``signoff/pending``
  (``floorplan-read-pipeline``, ``spare-distance-gap``). A placement trial
  that moved the register and gave the gap a spare site of its own put the
  register back and moved three capture registers out of their channel, so
  it was not taken.
* The SRAM read path's setup at 140 MHz is 0.021 ns, against release 2.3's
  0.040 ns and the aim of 0.14 ns (design review T2 and J4).
* At 7 lanes a RAW12 line takes up to 556 edges and a RAW10 line up to
  543 from each point of the Interface Specification's drain rule, over
  the 540 allowed (Transmitter Specification, section 6.7; at most 553 and
  541 measured in run 031), and no layout has been run at 7 lanes.
  Synthesis at 7 lanes left the lane word and parity paths 0.98 ns short
  at 140 MHz before repair. The credit of 16 bytes does not bound a lane
  FIFO of 16 bytes by itself, and no FIFO held more than 10 bytes in the
  unit and top-level benches.
* At 8 lanes and 2.8 Gb/s, a line that a combined reset keeps takes up to
  541 edges from the first edge after ``lnk_rst_n`` rises by the steps of
  the Transmitter Specification, section 6.4, one over the drain rule; the
  runs measured at most 538 (run 031).
* Where ``lnk_rst_n`` falls inside the setup window of the edge at which a
  frame's first line starts, the sample of the link reset can resolve either
  way, and the frame takes the shadow of that edge or the value of a push
  that ends later in the reset. If the two flops of the link reset
  synchronizer resolve a release on different edges and the reset falls
  again in that cycle, the load term can change at once.
* The first status copy after ``ring_rst_n`` comes one round of the loop
  later than in release 2.4, within 8 source and 8 ``ring_clk`` periods of
  the source running by the Transmitter Specification's derivation, which
  keeps the bound of 12 ``ring_clk`` cycles while the ``ring_clk`` period is
  at least twice the source's, as at the specified 40 ns. Runs with
  ``ring_clk`` at 20 and 10 ns, outside the specification, gave the first
  copy within 9.9 cycles.
* The items of release 2.4 stay open: the first frame after a combined reset
  that clears the buffer against release 2.3's bound of 250 ns (design
  review K4, ``clear-first-frame-bound``), the runt overlap of the ring's
  reset and a source reset that can set part of a snapshot loop (L5), the
  torn lane word of the cycle in which ``lnk_rst_n`` falls (B3 and L11), a
  torn capture at the ring's push register that no run judges (B10), and
  survivor 19, which only the four-state power-up shows.
* The standing items hold: sign-off's SRAM power estimate, DRC without the
  density rules and with the SRAMs as black boxes, and derivative 1K built
  from this RTL under its placement band (``floorplan-1k-utilization``).

6 Build and views
=================

``make`` builds release 2.5's layout from this checkout's RTL in
``build/flow``, ``make signoff`` runs the sign-off command at both grades on
that layout and then the project's own checks, and ``make handoff`` builds
its views. ``make release-2.4`` and ``make handoff-2.4`` build release 2.4
again from its commit ``475d1a0`` to the DEF that its sign-off judged, and
the earlier releases keep their own commands (Integration Notes, section
11).
