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
                                    buffer, local nets held from repair
Spare cells                         58 clusters of nine kinds and 12 lone flops,    7.3
                                    534 spares at a 250 um pitch
Scan chains                         all 3,852 registers on eight chains of 478      7.4
                                    or 482 flops
SRAM channels                       one placement region each                       7.2
==================================  ==============================================  ========

``signoff run --record`` on the layout of the committed flow gave SIGNOFF
PASS with 29 checks passed (run 021). ``make signoff`` from a clean clone of
commit 3990117 rebuilt the same layout and gave SIGNOFF PASS with 30 checks
passed and every own check passing, and the release bars passed (run 021).
The first 1.2 layout (run 020) was changed after the design review of the
respin (Design Review, findings P1 to P15).

.. image:: spares.png
   :width: 300

The picture shows the final layout with the 534 spare cells marked (run
021). The spare set by region, for the next metal-only change, is listed in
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
all of run 021. The same figures of releases 1.0 and 1.1 stand beside those
of the first 1.2 layout in run 020's record.

==========================================  ====================  ======================================
Figure                                      Target                Release 1.2
==========================================  ====================  ======================================
Setup, slow corner, ``func`` / ``shift``     >= 0 ns               1.282 ns / 18.156 ns
Hold, slow / fast corner                    >= 0 ns               0.299 ns / 0.089 ns
Recovery, slow corner, ``lnk_clk``          >= 3.2 ns             4.200 ns (1.0: 1.880 ns)
Removal, fast corner                        >= 0 ns               0.257 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``    <= 0.6 ns             0.429 / 0.366 / 0.035 ns
Insertion delay, worst domain and scene     <= 2.7 ns             2.087 ns ``lnk_clk`` in shift
Utilization                                 52%                   52.6% (floorplan check)
Spares, share of placed cells               1 to 2%               534 (1.8%), and 186 tie cells
Spare distance, worst kind                  <= 250 um             247.2 um (flop)
Chain lengths                               balanced              478 to 482 flops
Static drop, fed at the strap ends only     <= 3%                 0.713% VDD, 0.803% VSS
Power, workload, typical corner             none                  40.2 mW
Restart after reset release, ``lnk_clk``     <= 4 cycles           4
==========================================  ====================  ======================================

4 Open items
============

The ``lnk_clk`` domain runs 4 cycles after its reset releases, at the limit,
because the release copies add a stage (Design Review, P2). A value held
back by a packet waits past a packet that follows within four words (P3).
Repair buffers the long reset nets against coupling, which costs recovery
(6.55 ns held, 4.20 ns now) but leaves no coupling warning. The bench's
assertions on the polarity copy and the release copies run in the project's
own check (``make bench-rtl-checks``), not in sign-off's bench. The open
items of 1.0 that the README lists still stand.
