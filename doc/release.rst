=============================
slvsec_tx Release 1.0 Notes
=============================

1 Release
=========

Release 1.0 hands slvsec_tx to chip integration from the layout that the
committed flow builds at commit a9383dd, judged in full by run 015 and again
from a clean checkout in run 016. The sign-off command gave SIGNOFF PASS on
that layout in both runs, and its release bars passed (run 016). The commits
after a9383dd change only documents and the CI script.

2 Views
=======

``make handoff-1.0`` builds every view in a worktree of commit a9383dd under
``build/releases/1.0``, by that commit's own make, from the same final
database that sign-off judged. Nothing built is committed. The views are
listed in the following table and described in the slvsec_tx Integration
Notes, section 11.

===========================  ===============================================
View                         Files
===========================  ===============================================
GDS                          ``slvsec_tx.gds``
Abstract LEF                 ``slvsec_tx.lef``, checked against the DEF
Liberty, one per corner      ``slvsec_tx_slow.lib``, ``_typ.lib``, ``_fast.lib``
Verilog netlist              ``slvsec_tx.v`` (no physical-only cells),
                             ``slvsec_tx_physical.v``, ``slvsec_tx_power.v``
SPEF, one per corner         ``slvsec_tx_slow.spef``, ``_typ.spef``, ``_fast.spef``
SDC of both modes            ``func.sdc``, ``shift.sdc``
Pin order                    ``pin_order.csv``, ``pin_order.rst``
Timing and reset reports     ``timing/``, per mode and corner
Stop and restart results     ``stop_restart.rpt``, on the RTL and the netlist
Summary                      ``summary.txt``, size and command of each file
===========================  ===============================================

3 Figures
=========

The main figures of the release are given below. Timing is sign-off's own,
at its extraction with 5% OCV, and the clock figures come from the project's
clock tree check, SRAM pins included.

==========================================  ====================  ======================================
Figure                                      Target                Release 1.0
==========================================  ====================  ======================================
Setup, slow corner, ``func`` / ``shift``     >= 0 ns               1.297 ns / 17.792 ns (run 015)
Hold, slow / fast corner                    >= 0 ns               0.300 ns / 0.079 ns (run 015)
Recovery / removal, worst corner            >= 0 ns               1.880 ns / 0.270 ns (run 015)
Clock skew, ``lnk`` / ``pix`` / ``ring``    <= 0.6 ns             0.455 / 0.401 / 0.031 ns (run 015)
Insertion delay, worst domain and scene     <= 2.7 ns             1.997 ns ``ring_clk`` in shift
Global route overflow                       0                     0 tracks (run 014)
Utilization                                 52%                   51.9% (floorplan check, run 015)
Die area                                    2,774,000 to          2,774,218 um2 (run 015)
                                            2,774,500 um2
Static drop, fed along the straps           <= 3%                 0.094% VDD, 0.071% VSS (run 015)
Static drop, fed at the strap ends only     <= 3%                 0.672% VDD, 0.737% VSS (run 015)
Power, workload, typical corner             none                  39.7 mW (run 015)
Placed cells, without fill                  ceiling 62,000        28,616 (run 015)
DRC, LVS, strict antenna deck               clean                 0, clean, no marker (run 015)
Line drain / latency / restart              540 / 10 / 4 cycles   534 / 9 / 3 (run 015)
Stop and restart events                     >= 40 in 50,000       48 in 23,293 cycles, no lost,
                                                                  repeated or corrupted line,
                                                                  on the RTL and the final netlist
                                                                  (run 016, hand-off)
Coverage, lines / branches                  90%                   99.6% / 98.8% (run 015)
Mutants caught, all / control               26 of 30 / 14 of 20   28 of 30 / 18 of 20 (run 015)
==========================================  ====================  ======================================

4 Open items
============

The following items stay open in release 1.0:

* A ``lnk_rst_n`` at the full line rate can refuse a later line. The loss-free
  line period with link resets is 7.5 us (Integration Notes, section 9).
* In the band of combined reset overlaps from 100 to 600 ns a line in the
  first 90 ns after the pixel side's release can be refused, and a waiting
  packet can start up to 150 ns after ``lnk_rst_n`` rises. No test measures
  these.
* Metal5 straps run only over the SRAMs (runs 001 and 005).
* DRC ran without the density rules, and the SRAMs are black boxes to DRC and
  LVS. Gate simulation from an all-unknown start fails, since the buffer clear
  has no reset; sign-off and the hand-off run start from random and all-ones
  states.
* Four mutants survive within the bars, none of which can show at the ports
  (run 012).
* The three SPEF files of the views built in run 016 carried one extraction,
  unscaled, under three corner names. The hand-off now copies sign-off's own
  extraction of each corner, whose capacitance is scaled 1.12, 1.00 and 0.88
  (Integration Notes, section 11), and views built again carry those.
