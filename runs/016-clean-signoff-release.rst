..
   ----------------------------------------------------------------------
   016-clean-signoff-release.rst    Clean-checkout sign-off and release
   ----------------------------------------------------------------------

Run 016: make signoff from a clean checkout, the release bars and the views
===========================================================================

A fresh clone of commit a9383dd, with its build folder empty, ran
``make signoff`` at four threads. It built synthesis to GDS, ran the
sign-off command and then every own check. The run took 48 minutes beside
other work on the machine::

    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
own folder, so it is not applicable there. The clone's final DEF is the
same as that of run 015, byte for byte, and its GDS differs only in the
header's time stamp. Every own check passed in the same make call:

===============================================  ========
Own check                                        Result
===============================================  ========
clock trees, every scene                         36 of 36
recovery and removal, every domain and corner    18 of 18
no TopMetal2 shape                               3 of 3
floorplan, regions, pin order and scan targets   74 of 74
scan shift through all eight chains              8 of 8
four-state reset simulation                      6 of 6
drop with the straps fed at their ends           5 of 5
strict antenna deck                              3 of 3
===============================================  ========

The release bars ran on the layout of run 015 in the project's folder,
where the lock is compared, and compared the figures with
``runs/signoff.csv``::

    signoff run signoff/slvsec_tx.toml --release -j 8 --out build/signoff_release
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release left the kit's extra DRC rules out, as it does above 10,000
cells, and did not check density::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

``make handoff`` in the clean clone then built every view in 15 s (176 MB,
nothing of it committed). The summary lists 45 files; a few lines::

    slvsec_tx.lef                             120384
    slvsec_tx_slow.lib                        914075
    slvsec_tx_fast.spef                     40053299
    timing/func_fast_setup.rpt                 25024
    pin_order.csv                              14052
    stop_restart.rpt                            2518

The LEF check passed 15 of 15 items against the DEF. The timing summary of
the fast corner in ``func``::

    scene      check     clock          slack  report
    func_fast  setup     all            3.192  func_fast_setup.rpt
    func_fast  hold      all            0.103  func_fast_hold.rpt
    func_fast  recovery  lnk_clk        5.767  func_fast_lnk_clk_recovery.rpt, 3226 reset pins

These figures are the flow's own extraction, not sign-off's, whose fast
corner hold is 0.079 ns. The stop and restart run passed on the RTL and on
the final netlist, each with 48 events in 23,293 ``lnk_clk`` cycles, 23
lines checked and no fault, the netlist from a random power-up state.
