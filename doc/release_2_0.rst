=============================
slvsec_tx Release 2.0 Notes
=============================

1 Release
=========

Release 2.0 adds the 2.8 Gb/s grade, ``lnk_clk`` at 140 MHz, beside the
2.3 Gb/s grade at 115 MHz. It is built again from RTL for a full-mask
respin on release 1.3's outline, keep-out, pins and pin order, and one
layout is signed off at both grades. The function is release 1.3's, and
``ID`` still reads 0x5EC00408. The changes against 1.3 are given in the
following table, each with the section of the Transmitter Specification
that gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Second speed grade                  ``lnk_clk`` 7.1428 ns, setup uncertainty        2
                                    0.215 ns; the constraints take the grade from
                                    ``LNK_PERIOD`` and ``LNK_UNCERTAINTY``
Bank select copies                  ``slice_bank[2:0]`` beside each slice's muxes,  4.4
                                    loaded and reset as ``packet_bank``
SRAM read clocking                  read clocks 0.53 to 0.59 ns before the latest   9
                                    ``lnk_clk`` register, capture registers at the
                                    late end of the band
Scan chains                         3,845 registers on eight chains (481 in six,    7.4
                                    480 and 479), new patterns needed
==================================  ==============================================  ========

The fold equivalence of the 2.0 RTL against 1.3's (commit dc48d33),
register by register in functional mode, found the three copies as the only
registers of 2.0 alone and the pack register's 96 data pins, which read
them, as the only points that differ, with none undecided (run 024). The
power-up order of release 1.3 (slvsec_tx Release 1.3 Notes, section 3)
holds for 2.0 unchanged.

2 Speed grades
==============

The grades differ in ``lnk_clk`` alone, as the following table gives.
``make handoff`` writes the constraints of each grade with its values
fixed (``func_140.sdc``, ``shift_140.sdc``, ``func_115.sdc`` and
``shift_115.sdc``), the timing reports of each scene at each grade, and a
stop and restart run on the final netlist at each grade. The Liberty views
are made at 140 MHz.

==========  ============  ==========  ======================  ===================
Grade       ``lnk_clk``   Period      Setup uncertainty       Sign-off
==========  ============  ==========  ======================  ===================
2.3 Gb/s    115 MHz       8.6957 ns   0.261 ns                ``slvsec_tx``
2.8 Gb/s    140 MHz       7.1428 ns   0.215 ns                ``slvsec_tx-140``
==========  ============  ==========  ======================  ===================

3 Figures
=========

The main figures of release 2.0 are given below. Timing, recovery and
removal, drop, power, the physical checks, the bench, coverage and mutants
are sign-off's own, and the skew and insertion delay come from the
project's clock tree check on the final layout.

============================================  =================  ===============================  ===============================
Figure                                        Target             2.8 Gb/s (run 024)               2.3 Gb/s (run 024)
============================================  =================  ===============================  ===============================
Setup, slow corner, ``func`` / ``shift``      >= 0 ns            0.088 / 18.835 ns                1.595 / 18.835 ns
Hold, slow / fast corner                      >= 0 ns            0.124 / 0.018 ns                 0.124 / 0.018 ns
Lane word setup / hold at the PHY             >= 0 ns            0.204 / 0.656 ns                 1.711 / 0.656 ns
Recovery, slow corner, ``lnk_clk``            >= 2.0 ns          3.392 ns                         4.899 ns
Removal, fast corner                          >= 0 ns            0.363 ns                         0.363 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``      <= 0.6 ns          0.593 / 0.364 / 0.040 ns         same layout
Insertion delay, worst domain and scene       <= 2.7 ns          2.161 ns ``lnk_clk`` in shift    same layout
Static drop, fed along the straps             <= 3%              0.080%                           0.075%
Power, workload, typical corner               none               42.5 mW                          40.7 mW
Placed cells, utilization                     52%                29,869, 52.7% with the spares    same layout
Wire length                                   none               1.776 m                          same layout
Restart, ``lnk_clk``, clean / late release    <= 4 cycles        3 / 4                            3 / 4
Line drain / latency                          540 / 10 cycles    534 / 9                          534 / 9
Coverage, lines / branches                    90%                99.6% / 98.8%                    99.6% / 98.8%
Mutants caught, all / control                 85% / 70%          29 of 30 / 18 of 20              29 of 30 / 18 of 20
============================================  =================  ===============================  ===============================

The setup aim of 0.14 ns at 140 MHz is missed on the SRAM read path, which
the SRAM's clock-to-output and the skew limit bound (slvsec_tx Design
Review, finding T2). A stop request at a line's commit can hold the line
over the clock stop, past the drain limit, as in every earlier release
(finding T1); ``make stop-at-commit`` shows it and fails.

4 Build and views
=================

``make signoff`` builds release 2.0 from RTL in ``build/flow/`` and runs the
sign-off command with the configuration of each grade on that layout, one
after the other, then the project's own checks. ``make release-1.3`` builds
release 1.3 from its commit in a worktree, and ``make handoff-1.3`` its
views, as for the earlier releases (Integration Notes, section 11).
