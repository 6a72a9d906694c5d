=============================
slvsec_tx Release 1.2 Notes
=============================

1 Release
=========

Release 1.2 is slvsec_tx built again from RTL for a full-mask respin of the
readout die. It has release 1.1's function, with ``ID`` version 0x03 so
that software can tell the respun die from 1.1, and keeps 1.0's outline,
keep-out, pin places, layers and order, so the die's routing to the block
does not change. The changes against 1.1 are given in the following table,
each with the section of the Transmitter Specification that gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
Inversion in the RTL                polarity copy and registered quiet flag in      5
                                    each lane, one registered load term; proved
                                    against 1.1 with five listed differences
Inversion not forced off in scan    the lane words take the copy's polarity in      7.4
                                    capture, since every register is scanned
Reset release copies                ten ``lnk_clk`` copies, one edge after the      6.1
                                    synchronizer, all on the same edge
Reset trees                         built by placement, at most eight loads a       6.1
                                    buffer, held from repair
Spare cells                         60 clusters of nine kinds, 540 spares at a      7.3
                                    200 um pitch
Scan chains                         all 3,852 registers on eight chains of 478      7.4
                                    or 482 flops
SRAM channels                       one placement region each                       7.2
==================================  ==============================================  ========

``signoff run --record`` on the layout of the committed flow gave SIGNOFF
PASS with 29 checks passed, and every own check passed on it (run 020).

.. image:: spares.png
   :width: 300

The picture shows the final layout with the 540 spare cells marked (run
020). The spare set by region, for the next metal-only change, is listed in
the Integration Notes, section 12.

2 Views
=======

``make handoff`` builds the views of release 1.2 into
``build/flow/handoff/`` from the final layout that sign-off judged, the same
set of files as release 1.0 (Release 1.0 Notes, section 2). The SPEF view of
each corner is sign-off's own extraction of that layout. ``make handoff-1.0``
and ``make handoff-1.1`` build the views of the earlier releases from their
own commits.

3 Figures
=========

The main figures of the release are given below, from sign-off (timing,
drop, power) and the project's checks (recovery by domain, skew, spares),
all of run 020. The same figures of releases 1.0 and 1.1 stand beside them
in run 020's record.

==========================================  ====================  ======================================
Figure                                      Target                Release 1.2
==========================================  ====================  ======================================
Setup, slow corner, ``func`` / ``shift``     >= 0 ns               1.316 ns / 18.014 ns
Hold, slow / fast corner                    >= 0 ns               0.167 ns / 0.045 ns
Recovery, slow corner, ``lnk_clk``          >= 3.2 ns             6.550 ns (1.0: 1.880 ns)
Removal, fast corner                        >= 0 ns               0.290 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``    <= 0.6 ns             0.547 / 0.381 / 0.040 ns
Insertion delay, worst domain and scene     <= 2.7 ns             2.209 ns ``lnk_clk`` in shift
Utilization                                 52%                   52.6% (floorplan check)
Spares, share of placed cells               1 to 2%               540 (1.8%), and 180 tie cells
Spare distance, worst kind                  <= 200 um             188.5 um (flop)
Chain lengths                               balanced              478 to 482 flops
Static drop, fed at the strap ends only     <= 3%                 0.695% VDD, 0.775% VSS
Power, workload, typical corner             none                  40.1 mW
Restart after reset release, ``lnk_clk``     <= 4 cycles           4
==========================================  ====================  ======================================

4 Open items
============

The ``lnk_clk`` domain runs 4 cycles after its reset releases, at the limit,
because the release copies add a stage. Repair resized most of the reset
tree buffers at the clock tree stage, though it added none. The bench's
assertions on the polarity copy and the release copies run in the project's
own check (``make bench-rtl-checks``), not in sign-off's bench. The open
items of 1.0 that the README lists still stand.
