..
   ----------------------------------------------------------------------
   009-first-signoff.rst    Whole sign-off of the frozen outline
   ----------------------------------------------------------------------

Run 009: first whole sign-off
=============================

The routed layout of run 007 (build-only constraints copy, 1,300 um
core, no ECO stage yet) went through every sign-off check with the
committed configuration::

    signoff run signoff/slvsec_tx.toml -j 8 --out build/signoff_full

It took 31 minutes, of which DRC took the last 8. The verdict was a
failure::

    SIGNOFF FAIL slvsec_tx (not signed off): 23 passed; failed: mutants, gatesim, size, power, ir, goals, record

Every check of the layout passed: placement, macros, grid, routing,
antenna, DRC, LVS, parasitics, corners, slack, electrical, clocks, sdc,
constrained and exceptions. The items that failed are listed below.

============================  ======  =============================================
Item                          Result  Figure or message
============================  ======  =============================================
mutants/run                   error   bench0 does not compile in Verilator
gatesim/synth/build           error   same compile error, synthesized netlist
gatesim/final/build           error   same compile error, final netlist
power/run                     error   the workload does not compile
ir/run                        error   no power, so no drop analysis
size/pending/\*               fail    the pending row ``slvsec_tx:size`` is stale
goals/bench_max_restart...    fail    6 cycles, at most 4
record/run                    error   ``runs/signoff.csv`` has no row yet
============================  ======  =============================================

The four errors share one cause, in the testbench and not in the
layout::

    Vbench_slvsec_tx_tb__1.cpp:6460:97: error: '__Vfork_1__sync' was not declared in this scope

The bench check compiled the testbench at the start of the run and
passed its 14 runs. The builds for mutants, gate simulation and activity
came six minutes later and failed on the fork above, and the testbench
sources were still being edited during the run. The static drop
therefore has no figure yet. The restart goal is held to the figure
``bench_restart_cycles`` that the testbench prints, and the pending row
names a size bar. Neither depends on the layout.

The main figures of the layout are given in the table.

============================  ==============
Figure                        value
============================  ==============
setup, slow corner (ns)       1.211
hold, fast corner (ns)        0.007
hold, slow corner (ns)        0.095
clock skew (ns)               0.296
port skew (ns)                0.201
clock slew (ps)               53
router violations             0
DRC markers                   0
utilisation_pct               51.1
cell area (um2)               478,318
============================  ==============

The hold at the fast corner, on minimum wires, was the thinnest margin
and led to the ECO stage of run 008. Sign-off's ``utilisation_pct``
divides by the whole core, keep-out included, so it reads about a point
below the floorplan check's 52.0 %.

Open: static IR drop is unmeasured until the testbench builds again in
Verilator. DRC ran without the density rules.
