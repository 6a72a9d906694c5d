=============================
slvsec_tx Release 2.3 Notes
=============================

1 Release
=========

Release 2.3 is release 2.2 changed in metal and vias only, signed off at both
speed grades on one layout (DEF sha256 ``d41150ba``, run 028). No standard
cell, SRAM, tap or fill cell is added, removed, moved or resized. The change
closes two faults of the configuration push, one known since release 2.1 and
one found by the push's protocol model, and ``ID`` reads 0x5EC00608. The
changes against 2.2 are given in the following table, each with the section
of the Interface Specification that gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Ring reset clears the push          the ring's synchronized reset clears each       6.3, 8
handshake                           destination's request synchronizer and
                                    acknowledge, so no sample of a push that the
                                    reset cut can end the push after the release
                                    (design review U9)
Buffer clear keeps the              the acknowledge follows the synchronized        6.3, 8
acknowledge                         request through a clear, so the ring no longer
                                    takes a dip of it as the end of its next push
                                    (the clear slip)
``ID`` version                      0x06                                            6.2
==================================  ==============================================  ========

In release 2.2 a ring reset that cut a push could leave a destination's shadow
with the cut value while ``CONFIG`` read its reset value, when the destination
took the cut request only as the push after the release started. That needed
a destination clock far slower than its own rate or one stopped through the
reset, and software wrote ``CONFIG`` again after such a reset. In 2.2 a buffer
clear that met a push while the destination's synchronizer still held the
request also dropped the acknowledge, and with a destination slower than the
ring during the clear, or one stopped just after it, every later push could end
on the previous push's acknowledge and leave a shadow stale with no clear in
flight. Both are closed in 2.3. The clear still sets the shadows' fields to
their reset values, except ``lane_invert``, and the ring pushes every field
again after each clear.

After ``ring_rst_n`` rises both shadows hold ``CONFIG``'s reset value within 4
``ring_clk`` edges and then 3 edges of the destination clock once it runs,
about 190 ns for ``pix_clk`` and 185 ns for ``lnk_clk`` at their own rates.

2 Masks
=======

The layers that the change draws are given in the following table, with the
reason for each.

=====================================  =========  =====================================================
Layers                                 Changed    Reason
=====================================  =========  =====================================================
Activ, GatPoly, Cont and every base    no         no cell changes (sign-off's frozen base layers)
layer
Metal1                                 yes        pin landings of the moved pins, no wire
Via1, Metal2, Via2, Metal3, Via3,      yes        the new wires, guided on Metal2 to Metal4
Metal4
Via4, Metal5                           yes        five places over the ring where Metal4 is full,
                                                  at which the router climbs to Metal5
TopVia1, TopMetal1, TopVia2,           no         the power grid and the die's layer (sign-off's frozen
TopMetal2                                         layers)
=====================================  =========  =====================================================

Sign-off compared every layer with the 2.2 layout, and only Metal1 to Metal5
and Via1 to Via4 differ (run 028). The router was also held to Metal4, which
reroutes every net that has Metal5 wire, and the guides were taken from
Metal2 and Metal3 alone, which gave as much Metal5 or more, so the five Via4
places stay.

3 Compatibility
===============

``ID`` reads 0x5EC00608 with 8 lanes, version 0x06. The ports, the other
registers, the packets, the resets, the clock stop handshake and the port
budgets are those of release 2.2, and the pins, outline, abstract, supply grid,
clock trees and scan chains are 2.2's layout. The die sees a new GDS, netlist
and timing views.

Software no longer writes ``CONFIG`` again after a ring reset that may have
met a push. A ring reset still returns ``CONFIG`` to its reset value, so a
setting other than the reset value, such as a ``lane_invert`` that the package
needs, is written after every ring reset as before. Scan patterns of release
2.2 must be generated again, because the acknowledges capture their
synchronized request under an active clear and ``ID`` bits 8 and 9 change
(Integration Notes, section 10).

4 Figures
=========

The main figures of release 2.3 are given below, from run 028. Timing, drop,
power, the bench, coverage and mutants are sign-off's own, and skew comes from
the project's clock tree check on sign-off's extraction.

============================================  =================  ===================  ===================
Figure                                        Target             2.8 Gb/s             2.3 Gb/s
============================================  =================  ===================  ===================
Setup, slow corner, ``func`` / ``shift``      >= 0 ns            0.040 / 18.278 ns    1.546 / 18.278 ns
Hold, slow / fast corner                      >= 0 ns            0.297 / 0.098 ns     0.297 / 0.098 ns
Recovery, slow corner, ``lnk_clk``            >= 2.0 ns at       2.352 ns             3.859 ns
                                              2.8 Gb/s
Removal, fast corner                          >= 0 ns            0.108 ns             0.108 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``      <= 0.6 ns          0.574 / 0.384 /      same layout
                                                                 0.036 ns
Static drop, fed along the straps             <= 3%              0.1015%              0.1008%
Power, workload, typical corner               goal 38.82 /       36.92 mW             35.19 mW
                                              37.04 mW
Line drain, stop at any offset to a commit    <= 540 cycles      534                  534
Coverage, lines / branches                    90%                99.6% / 98.8%        99.6% / 98.8%
Mutants caught, all / control                 85% / 70%          29 of 30 / 19 of 20  29 of 30 / 19 of 20
============================================  =================  ===================  ===================

The worst removal is the ring reset's new path into
``u_pix_config.u_req_sync.stage2``. The other figures of the table are
release 2.2's within 2 ps and 1 uW.

5 Open items
============

* A ring reset that falls in the load cycle of a push reaches the shadow's
  load enable asynchronously, so that shadow can hold a mix of old and cut
  bits, or a metastable bit, until the push after the release lands (design
  review X1). No metal fix is in reach, and a later RTL would reset the shadow
  with the ring's reset.
* The status snapshot's claim of one mixed snapshot after a source reset holds
  only for a source reset that spans at least three ``ring_clk`` edges (over
  120 ns). A shorter one, which the minimum lengths allow, can keep the
  snapshot loop off step and give mixed reads for long (listed as
  ``model-snapshot``, design review N2). The fix needs the RTL.
* A waiting packet can start up to 164.2 ns after ``lnk_rst_n`` rises from a
  combined reset in the band of 100 to 600 ns at 2.3 Gb/s, and 146.6 ns at
  2.8 Gb/s, over the Integration Notes' 150 and 140 ns (listed as
  ``reset-overlap-start``).
* A ``pix_sof`` line accepted within 250 ns after a combined reset that
  clears the buffer, before the ring's push after the clear lands, can be
  sent without ``mirror`` and ``test_pattern`` (Interface Specification,
  section 8, design review Y2, run 028).
* The ring sees the clear's ``clear_epoch`` pulse only while the ``ring_clk``
  period stays below six ``lnk_clk`` periods, 42.86 ns at 2.8 Gb/s, against
  the 40 ns of the requirements (design review Y1).
* The standing items of release 2.2 hold: the setup aim of 0.14 ns at
  2.8 Gb/s is missed at 0.040 ns (design review T2), sign-off's SRAM power is
  the power engines' estimate, about 12 mW under the Liberty's energy per
  access (Integration Notes, section 3.1), the lane's unit testbench fails on
  seeds that draw a 2-byte payload (G5), mutant 102 is caught by a unit
  testbench only, DRC runs without the density rules and takes the SRAMs as
  black boxes, and derivative 1K built from this RTL places under its band
  (``floorplan-1k-utilization``).

6 Build and views
=================

``make signoff`` builds release 2.2 from commit ``ea39ee0`` in a worktree,
checks its DEF against ``22103ed3``, applies the change of ``eco/metal.mk`` in
``build/metal/`` and runs the sign-off command with
``signoff/slvsec_tx-metal-140.toml`` and ``signoff/slvsec_tx-metal.toml``,
then the project's own checks. ``make handoff`` builds 2.3's views into
``build/metal/handoff/``, with the SPEF views from sign-off's 2.8 Gb/s run in
``build/signoff/slvsec_tx-metal-140/``. ``make release-2.2`` and ``make
handoff-2.2`` build release 2.2 and its views again from its commit, and the
earlier releases keep their own commands (Integration Notes, section 11).
