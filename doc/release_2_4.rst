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
Gate-level ring reset sweep on release 2.4     pass at both corners, 171 cases
Gate-level ring reset sweep on release 2.3     unknown or mixed shadows at both corners, as required
Reset-domain crossings, both netlists          pass, every group in the table, 3 of stated outcome and
                                               6 open; release 2.3's final netlist failing on X1
Fold against release 2.3                       13,589 points, 950 differ as listed, 0 undecided
Release 2.3's testbench                        24 runs failing only as listed (``ID``, the later
                                               polarity after a ring reset)
=============================================  ==========================================================

4 Layout and sign-off
=====================

The layout was built again from RTL on the outline, pins and keep-out of the
2.x line and judged at both grades on one layout, DEF sha256
``8ac94ad1014cc260``, by ``signoff/slvsec_tx-140.toml`` at 140 MHz and
``signoff/slvsec_tx.toml`` at 115 MHz (run 029). The full runs passed every
check but ``record``, which compared them with release 2.2's rows (76
exceptions against 60, 465 excepted endpoints against 437). The runs with
``--record`` then gave SIGNOFF PASS with 29 checks passed at each grade and
wrote release 2.4's rows, and ``--release`` gave SIGNOFF PASS with 30
checks passed at each grade, the record check against those rows among
them. ``make signoff`` in a clean clone of ``475d1a0`` gave the same
verdicts on the same DEF and passed every own check. DRC, LVS,
the antenna deck, the grid, the electrical rules, the corners, the
constraints and the crossings passed at both grades. The figures are given
in the following table, sign-off's except where the row names another
check, with release 2.3's from run 028.

=======================================  ========================  ========================  ========================
Figure                                   2.4, 140 MHz              2.4, 115 MHz              2.3, 140 / 115 MHz
=======================================  ========================  ========================  ========================
Setup, func, slow corner                 +0.0015 ns, SRAM read     +1.413 ns, ``wr_ptr[1]``  +0.040 / +1.546 ns
                                         path (``B_DOUT[9]`` of    to
                                         ``u_bank1_slice1``)       ``u_wr_ptr_sync``
Setup, lane outputs, slow corner         0.016 ns                  \-                        \-
                                         (``lane_word[97]``)
Setup, shift, slow corner                +18.674 ns                +18.674 ns                +18.278 ns
Hold, fast corner                        +0.106 ns, SRAM write     +0.106 ns                 +0.098 ns
                                         data (``sram_data[48]``)
Recovery, ``lnk_clk``, slow corner       2.869 ns (reset timing)   4.374 ns                  2.352 / 3.859 ns
Removal, fast corner                     0.283 ns (``u_lnk_status  as at 140 MHz             0.108 ns
                                         .ack``)
Skew ``lnk`` / ``pix`` / ``ring``        0.595 / 0.371 / 0.048 ns  same layout               0.574 / 0.384 / 0.036 ns
Insertion, worst                         2.299 ns (``lnk_clk``,    same layout               2.072 ns
                                         shift)
Power, workload, typical corner          37.407 mW (goal 38.82)    35.583 mW (goal 37.04)    36.922 / 35.193 mW
Drop, ``VDD`` / ``VSS``                  0.109% / 0.093%           0.109% / 0.080%           0.1015% / \- at 140 MHz
Synthesized cells, wire length           19,732, 1.6751e6 um       same layout               19,635, 1.6772e6 um
Mutants caught, all / control            28 of 30 / 19 of 20       28 of 30 / 19 of 20       29 of 30 / 19 of 20
=======================================  ========================  ========================  ========================

The read path trim closed the layout at 140 MHz. The read clocks are drawn
together by their own buffers' sizes, a capture group's leaf buffer is held
to no wider than the cell in place, and a second trim round runs on
sign-off's extraction of the first round's DEF. The SRAM read path keeps
0.0015 ns, below release 2.3's 0.040 ns. Survivors 7 (``access_valid``
never reset) and 104 (``header_load`` stuck at 1) of the mutant draw are
covered by a proof and by the link datapath's unit testbench. Survivor 19,
``lnk_reset_n`` inverted in the snapshot loop's set term, is new. ``make
mutant-catch`` catches it and its pixel twin in ``make snapshot-reset`` at
both grades, where ``STATUS`` reads unknown after power-on and no copy is
loaded.

5 Open items
============

* The first frame after a combined reset that clears the buffer misses
  release 2.3's bound of 250 ns, because every push after a clear raises its
  request one ``ring_clk`` edge after it takes ``CONFIG`` (design review
  K4). The documents state 300 ns from the measured 299.9 ns. A capture on
  every idle ``ring_clk`` edge could keep the bound and was not tried in
  this release.
* The SRAM read path's setup at 140 MHz is 0.0015 ns, against release 2.3's
  0.040 ns and the aim of 0.14 ns (design review T2 and J4).
* An overlap of the ring's reset and a source reset shorter than the flops'
  minimum reset pulse can set part of the status snapshot loop, which the
  reset-domain crossing table lists as open (design review L5).
* The lane word of the cycle in which ``lnk_rst_n`` falls can be torn, and
  the read pointer can take the other decision from the word that the PHY
  sees. The outcome is stated and the change is left for a later RTL
  (design review B3 and L11).
* Survivor 19 of sign-off's mutant draw is caught only through the
  four-state simulator's unknown power-up state. A two-state run from a
  random start passes with it, since the ring's release 1 us ahead of the
  sources cleans the loop, and no case reads ``STATUS`` inside that lead.
* The gate-level ring reset sweep passes on release 2.4's final netlist at
  both corners, but no run judges a torn capture at the ring's push
  register, and the push model takes it as ordered (design review B10).
* The standing items of release 2.3 hold: sign-off's SRAM power estimate,
  DRC without the density rules and with the SRAMs as black boxes, and
  derivative 1K built from this RTL under its placement band
  (``floorplan-1k-utilization``).

6 Build and views
=================

``make`` builds release 2.4's layout from this checkout's RTL in
``build/flow``, ``make signoff`` runs the sign-off command at both grades on
that layout and then the project's own checks, and ``make handoff`` builds
its views. ``make release-2.3`` and ``make handoff-2.3`` build release 2.3
again from its commit ``2ce484a`` to the DEF that its sign-off judged, and
the earlier releases keep their own commands (Integration Notes, section
11).
