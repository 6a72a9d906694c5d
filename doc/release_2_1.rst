=============================
slvsec_tx Release 2.1 Notes
=============================

1 Release
=========

Release 2.1 is release 2.0 changed in metal and vias only, signed off at both
speed grades on one layout. No standard cell, SRAM, tap or fill cell is added,
removed, moved or resized. ``ID`` reads 0x5EC00508. The changes against 2.0
are given in the following table, each with the section of the Interface
Specification that gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Clock stop acknowledge              waits while a line is being written, so a       5
                                    line committed before it is sent before the
                                    clock stops; drain 534 cycles with a stop at
                                    any offset to a commit
Push after a ring reset             every ``CONFIG`` field on the ring's first      6.3, 7.2
                                    edge after reset; the power-up order of 1.3
                                    is withdrawn
``ID`` version                      0x05                                            6.2
==================================  ==============================================  ========

The die may release the three resets in any order, with the combined reset of
``pix_rst_n`` and ``lnk_rst_n`` held for at least 600 ns once at power-up with
the clocks running. Each lane's polarity equals ``CONFIG``'s ``lane_invert``
within 8 ``ring_clk`` and then 8 ``lnk_clk`` edges of the last release. The
acknowledge's ordering holds for a ``pix_clk`` period of up to about 10.4 ns at
2.8 Gb/s, and the 10 ns of the requirements leave 3.1 ns on the layout.

2 Masks
=======

The change routes 38 nets again. The layers are given in the following table.

=====================================  =========  =====================================================
Layers                                 Changed    Reason
=====================================  =========  =====================================================
Activ, GatPoly, Cont and every base    no         no cell changes (sign-off's frozen base layers)
layer
Metal1, Via1                           yes        the new wires enter the cells' pins
Metal2 to Metal4, Via2, Via3           yes        the changed nets are guided on these layers
Metal5, Via4                           yes        the router keeps 2.0's top layer, and eight long new
                                                  nets rise to it
TopVia1, TopMetal1, TopVia2,           no         the power grid and the die's layer (sign-off's frozen
TopMetal2                                         layers)
=====================================  =========  =====================================================

3 Figures
=========

The main figures of release 2.1 are given below, from run 025. Timing, drop,
power, the physical checks, the bench, coverage and mutants are sign-off's
own. Skew comes from the project's clock tree check, which counts the four
spare flops that the change takes.

============================================  =================  ===================  ===================
Figure                                        Target             2.8 Gb/s             2.3 Gb/s
============================================  =================  ===================  ===================
Setup, slow corner, ``func`` / ``shift``      >= 0 ns            0.088 / 18.835 ns    1.595 / 18.835 ns
Hold, slow / fast corner                      >= 0 ns            0.190 / 0.033 ns     0.190 / 0.033 ns
Recovery, slow corner, ``lnk_clk``            >= 2.0 ns          3.384 ns             4.891 ns
Removal, fast corner                          >= 0 ns            0.363 ns             0.363 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``      <= 0.6 ns          0.593 / 0.364 /      same layout
                                                                 0.040 ns
Static drop, fed along the straps             <= 3%              0.080%               0.075%
Power, workload, typical corner               none               42.5 mW              40.7 mW
Line drain, stop at any offset to a commit    <= 540 cycles      534                  534
Coverage, lines / branches                    90%                99.6% / 98.8%        99.6% / 98.8%
Mutants caught, all / control                 85% / 70%          29 of 30 / 18 of 20  29 of 30 / 18 of 20
============================================  =================  ===================  ===================

Skew in the table is the clock tree check's on the flow's extraction, as
run 025 read it. On sign-off's own extraction, which the check reads from
run 026 on, the ``lnk_clk`` skew of the same layout is 0.636 ns at the slow
corner, over the limit (section 4).

4 Open items
============

* The ``lnk_clk`` skew is 0.636 ns at the slow corner on sign-off's own
  extraction, from ``B_CLK`` of ``u_bank0_slice2`` at 1.395 ns to
  ``capture_bank1_slice2[11]`` at 2.031 ns, over the limit of 0.6 ns. The
  0.593 ns of run 025 was read on the flow's extraction, which reads the
  long clock wires faster. The layout is frozen, and the miss is listed in
  ``signoff/pending`` as ``clock-tree-2.1``.
* The four spare flops that the change takes get their ``RESET_B``, and
  the spare multiplexers their tied inputs, from SRAM tie-high nets 250 to
  530 um away, which also hold ``A_BM`` and ``A_DLY``. No noise check has
  read these nets. A low glitch on the reset of a synchronizer flop of
  ``line_writing`` shows a line as not being written, and the clock stop
  acknowledge can then rise with the line still in its bank, the failure
  of design review T1.
* Hold at the fast corner is 0.033 ns on six SRAM write-data pins of slice 2,
  under the flow's margin of 0.05 ns, since no spare in reach could be taken
  without breaking the spare pitch (design review T4). The worst pin of 2.0,
  0.018 ns, now has 0.174 ns.
* The four spare flops that the change takes are on no scan chain, and test
  patterns must treat them as uncontrolled (design review U4). Scan patterns
  must be generated for 2.1.
* The delay cell ``hold8086`` is left with no load (design review U6).
* A ring reset that cuts a push can leave a destination's shadow with the
  cut value when the destination takes the cut request only as the push
  after the release starts, which needs a destination clock far slower than
  its own rate or one that restarts just before that push (design review
  U9, ``make ring-reset-slow``, a listed miss). Software writes ``CONFIG``
  again after a ring reset that may have met a push while a destination
  clock was stopped.
* The setup aim of 0.14 ns at 140 MHz stays missed at 0.088 ns (design review
  T2); the change does not touch the SRAM read path.

5 Build and views
=================

``make signoff`` builds release 2.0 from its commit in a worktree, with
sign-off's extraction of it at 140 MHz, applies the change of ``eco/metal.mk``
in ``build/metal/`` and runs the sign-off command with
``signoff/slvsec_tx-metal-140.toml`` and ``signoff/slvsec_tx-metal.toml``,
then the project's own checks. ``make handoff`` builds 2.1's views, with the
constraints, timing reports and stop and restart run of each grade, and
``make handoff-2.0`` builds 2.0's at its commit. ``make release-2.1`` and
``make handoff-2.1`` build release 2.1 and its views again from commit
08dc3b1 in a worktree, to the DEF that its sign-off judged (sha256
2626c534, run 026).
