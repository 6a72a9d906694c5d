=============================
slvsec_tx Release 2.4 Notes
=============================

1 Release
=========

Release 2.4 is release 2.3's function with five faults fixed in the RTL,
built again from RTL on the outline, pins and keep-out of the 2.x line, with
one layout for both speed grades. ``ID`` reads 0x5EC00708 with 8
lanes, version 0x07. The changes against release 2.3 are given in the
following table, each with the section of the Interface Specification that
gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
No ring reset reaches a             the push register takes ``CONFIG`` one          6.3, 8
destination                         ``ring_clk`` edge before its request rises,
                                    and a flush handshake after each ring reset
                                    holds each destination's acknowledge low, so
                                    every shadow holds a value that ``CONFIG``
                                    held before or after the reset, never a mix
                                    (design review X1)
Status snapshot loop kept through   each domain's own reset holds its half of the   6.4, 8
each reset                          loop, which is set only while the ring and the
                                    source are in reset together, so a source
                                    reset of minimum length costs one mixed
                                    snapshot at most, at any ``ring_clk`` period
                                    or stop (N2)
Read start after a declined clear   a clear that the write side declined holds a    7.3, 8
                                    waiting line only for the request's round
                                    trip, so the start bound after ``lnk_rst_n``
                                    holds, with a bound from the restart when
                                    ``pix_clk`` stops after its release (Z4)
Clear hold to the ring              the link side holds a level for each clear      7.2
                                    until the ring has taken it, so the ring
                                    pushes after the last clear of any run at any
                                    ``ring_clk`` period or stop (Y1)
Tail parity of a one-word payload   each lane sends the parity of its own payload   4.1
                                    for every length that the lane takes, one
                                    2-byte word included, by the schedule of the
                                    Transmitter Specification, section 4.8 (G5)
``ID`` version                      0x07                                            6.2
==================================  ==============================================  ========

After ``ring_rst_n`` rises both shadows hold ``CONFIG``'s reset value within
10 ``ring_clk`` edges and then 3 edges of the destination clock, about 430 ns
at the nominal clocks, against the 190 ns derived for release 2.3, since the
flush handshake comes first. The ring's unit testbench measured 424.1 ns. Each
lane's polarity then follows within 11 ``ring_clk`` periods and 8
``lnk_clk`` edges of the release, about 0.5 us.

A waiting packet starts at most 112.6 ns after ``lnk_rst_n`` rises at
2.3 Gb/s and 96.6 ns at 2.8 Gb/s after a combined reset in the band of 100 to
600 ns, within the bounds of 150 and 140 ns, against 164.2 and 146.6 ns in
release 2.3 (run 028). With ``pix_clk`` stopped after its release it starts
at most 78.8 and 69.9 ns after the restart, within 100 and 90 ns. The
figures of this section are those of run 029 unless another run is named.

2 Compatibility
===============

The ports, the other registers, the packets, the clock stop handshake and the
port budgets are those of release 2.3. Software needs no change for a ring
reset, which returns ``CONFIG`` to its reset value as before, so a setting
other than the reset value, such as a ``lane_invert`` that the package needs,
is written after every ring reset.

The die must still hold ``ring_rst_n`` low together with ``pix_rst_n`` and
with ``lnk_rst_n`` once, which power-up gives when every reset is low from
power-on, since that overlap sets the status snapshot loops (Integration
Notes, section 7.2).

A frame whose first ``pix_sof`` comes more than 300 ns after ``pix_rst_n``
rises from a combined reset that clears the buffer follows ``CONFIG`` in
every field, where release 2.3 gave 250 ns. The pixel shadow was back at
``CONFIG`` by 299.9 ns at 2.3 Gb/s and 287.9 ns at 2.8 Gb/s. A die that
sets ``mirror`` or ``test_pattern`` should hold its first frame start back
by 300 ns after such a reset (Integration Notes, section 7.3).

The lane word of the ``lnk_clk`` cycle in which ``lnk_rst_n`` falls is
undefined (Interface Specification, section 4.3). The layout is new, so the
die takes a new GDS, netlist, abstract and timing views, and scan patterns
must be generated again.

3 Verification of the function
==============================

The models and the tests of the fixes gave the results of the following
table (run 029).

=============================================  ==========================================================
Model or test                                  Result
=============================================  ==========================================================
Push model, pixel and link push                pass in 199,091 and 249,936 states, release 2.3's
                                               handshake failing on a mixed shadow
Epoch model                                    pass in 11,093 states, release 2.3's pulse and a toggle
                                               failing
Snapshot model                                 pass in 222,607 states, release 2.3's snapshot failing on
                                               N2's trace
Handoff model                                  pass in 1,812,292 states, release 2.3's hold failing
``make snapshot-reset``                        972 of 972 cases at both grades, no loop fault
``make reset-overlap``                         1,732 cases a grade, no listed miss
Ring unit testbench, runs of clears            176 of 176 cases, 81 and 27 failing with release 2.3's
                                               pulse and a toggle
Lane unit testbench                            seeds 1 to 20 and 7 named lengths, 2 bytes failing on
                                               release 2.3's lane
``make clear-first-frame-bound``               9 of 42 checks failing against release 2.3's bound
Gate-level ring reset sweep on release 2.3     unknown or mixed shadows at both corners, as required
=============================================  ==========================================================

4 Open items
============

* The first frame after a combined reset that clears the buffer misses
  release 2.3's bound of 250 ns, because every push after a clear raises its
  request one ``ring_clk`` edge after it takes ``CONFIG`` (design review
  K4). The documents state 300 ns from the measured 299.9 ns.
* The lane word of the cycle in which ``lnk_rst_n`` falls can be torn, and
  the read pointer can take the other decision from the word that the PHY
  sees. The outcome is stated and the change is left for a later RTL
  (design review B3).
* The gate-level ring reset sweep has not run on release 2.4's final
  netlist, and the push model takes a torn capture as ordered (design review
  K5 and B10).
* The reset-domain crossing table holds the crossings of the RTL before the
  fixes, and the check has not run on release 2.4's netlists (B14).
* The fold against release 2.3 has no table of release 2.4's differences
  (B13).
* ``make mutant-catch`` fails on the flush mutant, whose run stops on an
  assertion that the harness counts as no verdict (B5).
* Release 2.3's testbench fails two ``+test=reset_order`` runs on the
  polarity bound after a ring reset that release 2.4 moves, which its table
  does not list, and its self-test has lost the anchor of one planted fault
  (B15, B16).
* No top-level case holds both resets across several clears (K2), and an
  overlap of resets shorter than the flops' minimum reset pulse can set part
  of the snapshot loop (B4).
* The standing items of release 2.3 hold: the setup aim of 0.14 ns at
  2.8 Gb/s on the SRAM read path (design review T2), sign-off's SRAM power
  estimate, mutant 102 caught by a unit testbench only, DRC without the
  density rules and with the SRAMs as black boxes, and derivative 1K built
  from this RTL under its placement band (``floorplan-1k-utilization``).

5 Build and views
=================

``make`` builds release 2.4's layout from this checkout's RTL in
``build/flow``, ``make signoff`` runs the sign-off command at both grades on
that layout and then the project's own checks, and ``make handoff`` builds
its views. ``make release-2.3`` and ``make handoff-2.3`` build release 2.3
again from its commit ``2ce484a`` to the DEF that its sign-off judged, and
the earlier releases keep their own commands (Integration Notes, section
11).
