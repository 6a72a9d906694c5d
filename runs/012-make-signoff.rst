..
   ----------------------------------------------------------------------
   012-make-signoff.rst    make signoff on the final testbench
   ----------------------------------------------------------------------

Run 012: make signoff
=====================

``make signoff`` ran at commit ``2513215`` on the layout of run 010,
which make found up to date, after the testbench gained the step that
catches the clear value of the pixel working copy. It ran the sign-off
command and then the project's own checks::

    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check now passes against ``runs/signoff.csv`` from run 010,
since no figure moved. The own checks passed in full.

================================================  ===================
Check                                             Result
================================================  ===================
clock trees, four scenes (skew, insertion)        36 passed, 0 failed
recovery and removal, every domain, two corners   18 passed, 0 failed
no TopMetal2 shape                                3 passed, 0 failed
floorplan and scan targets, final DEF             65 passed, 0 failed
scan shift through the eight chains, final        8 passed, 0 failed
four-state reset simulation                       6 passed, 0 failed
================================================  ===================

The mutant figures moved with the testbench. Five mutants still survive,
and none of them can show at the block's ports.

=========  =====================================================================
Survivor   Why no input sequence shows it
=========  =====================================================================
8          ``access_valid`` is reloaded from a register that the same reset
           clears, and the reset synchronizer holds that reset for two edges
10         the status hold register loads a few edges later, still one
           coherent count and within the 12 ``ring_clk`` cycles allowed
24         an inverted scan clock at the root mux shows only in scan mode,
           which the functional testbench does not run; the scan shift check
           runs on the netlist
94         a stray last-pair flag in lane 7's FIFO lands in a slot that is
           written again before it is read, since the FIFO never holds more
           than 6 bytes at eight lanes
103        the header flags follow the metadata of the bank being read, which
           cannot change while a packet is in flight
=========  =====================================================================

==========================  ==============  ==============
Figure                      run 010         this run
==========================  ==============  ==============
mutants caught, all         86.7 %          90.0 %
mutants caught, control     90.0 %          90.0 %
lines covered               99.6 %          99.6 %
branches covered            98.8 %          98.8 %
setup, slow corner (ns)     1.259           1.259
hold, fast corner (ns)      0.049           0.049
==========================  ==============  ==============

The reasons for survivors 94 and 103 rest partly on measurements with
checkers bound into a copy of the RTL for one seed of each run, not on a
proof. DRC density, the SRAMs' insides and the strict antenna deck were
not checked, as in run 010.
