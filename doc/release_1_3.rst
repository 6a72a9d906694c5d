=============================
slvsec_tx Release 1.3 Notes
=============================

1 Release
=========

Release 1.3 is release 1.2 changed in metal and vias only, so that the readout
die takes it with new metal masks alone. Every cell, SRAM, tap and fill cell of
the 1.2 layout (commit 3990117) keeps its type and place, and the change
reconnects 52 cells on Metal1 to Metal5, six spares among them. The outline,
the pins, the supply grid and the abstract stay those of 1.2. The RTL of this
release holds the same change. The changes against 1.2 are given in the
following table, each with the section of the Transmitter Specification that
gives it.

==================================  ==============================================  ========
Change                              Effect                                          Section
==================================  ==============================================  ========
``lnk_clk`` reset from the          every unit's reset tree starts at the           6.1
synchronizer                        synchronizer's output, so the domain runs
                                    from edge 3 (edge 4 after a late release)
``lane_invert`` through a clear     the shadow's ``lane_invert`` bits and the       6.4
                                    lanes' copies ignore the buffer clear
``ID`` version 0x04                 ``ID`` reads 0x5EC00408 with 8 lanes            5
Power-up order                      ``ring_rst_n`` first, the combined reset held   6.4
                                    at least 1 us after it (section 3)
Metal change                        47 pins moved, 10 outputs freed, 6 new nets,    7.3
                                    6 spares used, no cell added, removed,
                                    resized or moved
==================================  ==============================================  ========

The ten ``lnk_clk`` reset release registers of 1.2 stay in the layout and on
their scan chains with no functional load, and their ORs with ``scan_mode``
are left unloaded (Integration Notes, sections 10 and 12.4). The change is
derived from the 1.2 netlist and DEF and applied to the routed 1.2 database,
which the change script accepts only with the DEF that 1.2's sign-off judged.

2 Masks
=======

The layers that differ from release 1.2 are given in the following table,
with the reason for each.

==========================  ======================================================
Layer                       Reason
==========================  ======================================================
Metal1, Via1                the new wires enter the cells' pins
Metal2, Via2, Metal3,       the new wires, since the changed nets are guided on
Via3, Metal4                Metal2 to Metal4
Via4, Metal5                five changed nets ran partly on Metal5 in 1.2 and lose
                            those pieces, and two new routes rise to Metal5
==========================  ======================================================

Every base layer is reused, because every cell sits where 1.2 placed it, fill
included. TopVia1 and TopMetal1, which carry the supply grid, and TopVia2 and
TopMetal2 are reused as well. Sign-off compared all of these with the 1.2
layout and found no change (run 022). The router keeps Metal5 as the top
routing layer, because it reroutes every net with wire above its top layer, and
a first try with Metal4 as the top changed 2,131 nets.

3 Power-up order
================

No reset or buffer clear initializes ``lane_invert`` in the ``lnk_clk``
domain of release 1.3, so the die must change its power-up sequence. It
releases ``ring_rst_n`` first and holds ``pix_rst_n`` and ``lnk_rst_n`` low
together for at least 1 us after ``ring_rst_n`` rises, and for at least
600 ns in all, with every functional clock running. The ring's push after a
clear in that time sets every lane to the plain polarity of ``CONFIG``'s
reset value. If the order is not kept, each lane's polarity is undefined
until ``CONFIG`` is written or the push after a later clear lands. The order
and its margin are given in the Integration Notes, section 7.2.

4 Build and views
=================

``make signoff`` builds release 1.2 from its own commit in a worktree under
``build/releases/1.2``, checks that its DEF is the one that 1.2's sign-off
judged, applies the metal change to it in ``build/metal/`` and runs the
sign-off command on the result with the configuration of release 1.3, then
the project's own checks. ``make handoff`` builds the views of release 1.3
into ``build/metal/handoff/`` from that layout, with the SPEF views taken
from the sign-off run, the same set of files as release 1.0 (Release 1.0
Notes, section 2). ``make handoff-1.2`` builds the views of release 1.2 from
its commit, and ``make handoff-1.0`` and ``make handoff-1.1`` those of the
earlier releases (Integration Notes, section 11).

5 Figures
=========

The main figures of release 1.3 are given below beside those of release
1.2. Timing, recovery and removal, drop, power, the physical checks, the
bench, coverage and mutants are sign-off's own. The skew, insertion delay
and spare figures come from the project's checks on the final layout, and
1.2's restart after a late release from ``make bench-baseline``.

============================================  =================  ===============================  ===============================
Figure                                        Target             Release 1.3 (run 022)            Release 1.2 (run 021)
============================================  =================  ===============================  ===============================
Cells added, removed, resized, moved          0                  0, 0, 0, 0                       \-
Nets rerouted                                 <= 60              37                               \-
Setup, slow corner, ``func`` / ``shift``      >= 0 ns            1.282 / 18.155 ns                1.282 / 18.156 ns
Hold, slow / fast corner                      >= 0 ns            0.299 / 0.089 ns                 0.299 / 0.089 ns
Recovery, slow corner, ``lnk_clk``            >= 3.2 ns          3.877 ns                         4.200 ns
Removal, fast corner                          >= 0 ns            0.288 ns                         0.257 ns
Clock skew, ``lnk`` / ``pix`` / ``ring``      <= 0.6 ns          0.429 / 0.366 / 0.035 ns         0.429 / 0.366 / 0.035 ns
Insertion delay, worst domain and scene       <= 2.7 ns          2.087 ns ``lnk_clk`` in shift    2.087 ns ``lnk_clk`` in shift
Spares left, share of placed cells            1 to 2%            528 (1.77%)                      534 (1.79%)
Spare distance, worst kind                    <= 250 um          247.2 um (flop)                  247.2 um (flop)
Static drop, fed along the straps             <= 3%              0.104% VDD, 0.070% VSS           0.105%
Power, workload, typical corner               none               39.8 mW                          40.2 mW
DRC markers, LVS, antenna nets                clean              0, clean, 0                      0, clean, 0
Restart, ``lnk_clk``, clean / late release    <= 4 cycles        3 / 4                            4 / 5
Line drain / latency                          540 / 10 cycles    534 / 9                          534 / 9
Inversion latency, idle link                  none               16 cycles                        16 cycles
Coverage, lines / branches                    90%                99.6% / 98.8%                    99.6% / 98.9%
Mutants caught, all / control                 85% / 70%          28 of 30 / 18 of 20              28 of 30 / 18 of 20
============================================  =================  ===============================  ===============================

Sign-off's equivalence check proved the netlist of the changed layout equal
to the synthesis of the 1.3 RTL, on all 3,842 registers and 170 outputs. The
fold equivalence of the 1.3 RTL against the 1.2 RTL at its commit, register
by register in functional mode, found 13,165 of 13,607 points equal and the
other 442 in its seven listed differences (``id_version`` 3,
``invert_shadow`` 8, ``invert_copy`` 8, ``invert_load`` 1, ``lane_reset``
344, ``read_reset`` 75, ``status_reset`` 3), besides the ten removed release
registers, with none undecided. The bench on 1.2's RTL from its commit
restarts at 4 and 5 cycles and loses the inversion through a clear, and on
the 1.3 RTL at 3 and 4 with the inversion kept (``make bench-baseline``).

The sign-off command gave SIGNOFF PASS on the layout that ``make signoff``
builds, with 30 checks passed, in the run that recorded its figures
(run 022).

6 Closed and open items
=======================

Release 1.3 closes the following items of release 1.2:

* The restart margin. The ``lnk_clk`` domain runs from edge 3 after its
  reset rises, one edge inside the limit of 4 cycles, and from edge 4 after a
  release inside the synchronizer's setup window (Design Review, P2). The
  bench's restart figure is 3, and 4 in the late release case.
* The polarity through a clear. A buffer clear keeps ``lane_invert``, so an
  inverted lane no longer sends plain idle pairs for up to about 0.2 us
  after every clear, and a receiver no longer sees a running disparity error
  at each change.
* The spares. The first metal change used six spares in reach of the cells
  that it changed, and the 528 left keep the 250 um pitch of every kind.

The following items stay open:

* A value held back by a packet waits past a packet that follows within
  four words (Design Review, P3).
* The power-up order of section 3 is a new requirement on the die.
* Repair buffers the long reset nets against coupling, which costs
  recovery. The worst ``lnk_clk`` recovery path now ends at lane 3's unused
  release register, whose clear pin stays on the end of the feed.
* The bench's assertions on the polarity copies run in the project's own
  check (``make bench-rtl-checks``), not in sign-off's bench.
* The open items of 1.0 that the README lists still stand.
