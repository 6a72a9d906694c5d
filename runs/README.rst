..
   ----------------------------------------------------------------------
   README.rst    Table of layout runs
   ----------------------------------------------------------------------

Layout runs
===========

Each run that decided something has a record of its own in this folder.
The table gives the last stage that each reached and its figures at the
slow corner in the functional mode (worst setup and hold slack in ns,
total negative setup slack in ns, global routing overflow in tracks,
router violations, and cell area). The cell area is the figure
``cell_area_um2`` of sign-off's placement check, as in ``signoff.csv``.
It counts every standard cell of the final layout that has a signal pin,
so the logic, the clock trees, the repair and hold buffers, the tie cells
and the antenna diodes, and leaves out the fill cells and the SRAMs. A
dash marks a figure that the run did not reach or did not record, or an
area whose layout is no longer kept.

=====  ============================  ============  ======  =====  =====  ========  =====  ==========
Run    Subject                       Stage         WNS     TNS    Hold   Overflow  DRC    Area (um2)
=====  ============================  ============  ======  =====  =====  ========  =====  ==========
001    Metal5 straps in the core     grid          \-      \-     \-     \-        \-     \-
002    clock tree depth              clock tree    \-      \-     \-     \-        \-     \-
003    first real placement          GDS           1.40    0      0.07   8         0      \-
004    SRAM clock pins               GDS           1.25    0      0.06   2         0      479,909
005    Metal5 over own rails         grid          \-      \-     \-     \-        \-     \-
006    both modes, both corners      GDS           1.25    0      0.06   2         0      479,909
007    outline at RTL freeze         GDS           1.29    0      0.13   52        0      476,750
008    ECO stage after routing       GDS           1.29    0      0.13   52        0      476,750
009    first whole sign-off          sign-off      1.21    0      0.10   \-        0      478,318
010    committed flow signed off     sign-off      1.26    0      0.17   \-        0      476,750
011    lane count                    synthesis     \-      \-     \-     \-        \-     \-
012    make signoff, final bench     sign-off      1.26    0      0.17   \-        0      476,750
013    channel mouth overflow        global route  1.26    0      0.10   1         \-     \-
014    regions and pin order         global route  1.31    0      0.23   0         \-     \-
015    sign-off of run 014 layout    sign-off      1.30    0      0.30   0         0      476,681
016    clean checkout and release    sign-off      1.30    0      0.30   \-        0      476,681
017    recovery on lnk_clk resets    timing        \-      \-     \-     \-        \-     \-
018    lane inversion ECO            sign-off      1.30    0      0.30   0         0      482,090
019    clean make signoff, 1.0, 1.1  sign-off      1.30    0      0.30   \-        0      482,090
020    release 1.2 from RTL          sign-off      1.32    0      0.17   0         0      494,281
021    review fixes of 1.2           sign-off      1.28    0      0.30   0         0      495,712
022    release 1.3 metal change      sign-off      1.28    0      0.30   0         0      495,712
023    release 1.3 at 140 MHz        timing        -0.23   -18.5  0.30   \-        \-     495,712
024    release 2.0 at 140 MHz        sign-off      0.09    0      0.12   0         0      497,499
025    release 2.1 metal change      sign-off      0.09    0      0.19   0         0      497,499
026    derivative 1K at 115 MHz      sign-off      0.48    0      0.28   0         0      483,189
027    every release rebuilt         GDS           \-      \-     \-     \-        \-     \-
027    release 2.2 at 140 MHz        sign-off      0.04    0      0.30   0         0      471,693
027    release 2.2 at 115 MHz        sign-off      1.55    0      0.30   0         0      471,693
028    every release rebuilt         GDS           \-      \-     \-     \-        \-     \-
028    release 2.3 metal, 140 MHz    sign-off      0.04    0      0.30   0         0      471,693
028    release 2.3 metal, 115 MHz    sign-off      1.55    0      0.30   0         0      471,693
029    release 2.4 at 140 MHz        sign-off      0.00    0      0.31   0         0      478,510
029    release 2.4 at 115 MHz        sign-off      1.41    0      0.31   0         0      478,510
030    2.5 RTL, 2.4's read trim      GDS           -0.10   -2.48  \-     0         \-     \-
030    buffer at far read clocks     GDS           -0.03   -0.10  \-     0         \-     \-
030    give-back past a sized one    GDS           0.04    0      \-     0         \-     \-
030    placement trial, reverted     GDS           0.03    0      \-     0         \-     \-
030    release 2.5 at 140 MHz        sign-off      0.02    0      0.30   0         0      475,289
030    release 2.5 at 115 MHz        sign-off      1.53    0      0.30   0         0      475,289
031    drain points at 7 lanes       simulation    \-      \-     \-     \-        \-     \-
=====  ============================  ============  ======  =====  =====  ========  =====  ==========

Runs 023 and 024 give ``lnk_clk`` at 140 MHz; run 024's layout gives
1.60 ns of setup slack at 115 MHz.

Run 025 is release 2.1, the metal change on the 2.0 layout of run 024,
judged by its own configurations, ``signoff/slvsec_tx-metal-140.toml`` and
``signoff/slvsec_tx-metal.toml``, whose figures stand in ``signoff.csv``
under their own names. Its overflow is that of its incremental global
route, and its area is 2.0's, since no cell changed.

Runs 004 and 006 are the same run, on a build-only copy of the
functional constraints that bounds the new ``clear_taken`` crossing.

Run 014 changed the floorplan, and run 015 judged its layout. Its
figures stand in ``signoff.csv`` from then on.

Runs 007 and 008 are the committed flow, in which the ECO stage found
nothing to repair. Run 009 judged the first layout of run 007, built on
the build-only copy, and run 010 the committed flow's layout. Their
figures are sign-off's own, and run 010's stand in ``signoff.csv``.

The areas of runs 004 to 012 were taken again from the layouts that the
build folder still holds: sign-off's reports of runs 009 and 010, and a
placement check of sign-off on the layout of runs 004 and 006. Runs 007,
008, 010 and 012 share one layout. The layout of run 003 is gone.

Run 017 built no layout. It timed the layouts of runs 010 and 015 again,
and the global routing stage of run 015 in a scratch build.

Run 018 is the release 1.1 ECO, judged by its own configuration,
``signoff/slvsec_tx-lane_invert.toml``, whose figures stand in
``signoff.csv`` under its own name. Its overflow is that of its
incremental global route.

Run 019 rebuilt both releases from a clean checkout of commit ``14a4742``;
its row gives the ECO's figures, and 1.0's are those of run 015.

Run 020 is the first layout of release 1.2, built again from RTL with the
inversion, the spares and the reset trees; its figures replaced 1.0's
under the name ``slvsec_tx`` in ``signoff.csv``, and 1.1's rows stay under
their own name. Run 021 is the final 1.2 layout after the review of the
respin, and its figures replace run 020's.

Run 022 is release 1.3, the metal change on the 1.2 layout of run 021,
judged by its own configuration, ``signoff/slvsec_tx-metal.toml``, whose
figures stand in ``signoff.csv`` under its own name. Its overflow is that
of its incremental global route, and its area is 1.2's, since no cell
changed.

Run 027 is release 2.2, built again from RTL with clock gates on the lanes'
code stage registers and judged by ``signoff/slvsec_tx-140.toml`` and
``signoff/slvsec_tx.toml`` on one layout, whose figures replace release 2.0's
under those names in ``signoff.csv``. Its overflow is that of the global
route and of the ECO stage's incremental route. Its first row is the rebuild
of the seven earlier releases from their own commits, one after the other,
whose table, generated by ``make release-table``, gives the sha256 of each
final DEF against the one that its sign-off judged, with the wall time of
each build. Release 1.0, whose commit runs the layout at ``THREADS``, was
built once more at two threads outside the table, to the same DEF.

Run 028 is release 2.3, the metal change on the 2.2 layout of run 027, which
it rebuilds from commit ``ea39ee0`` to the same DEF. It is judged by its own
configurations, ``signoff/slvsec_tx-metal-140.toml`` and
``signoff/slvsec_tx-metal.toml``, whose rows in ``signoff.csv`` held release
2.1's figures until run 028's runs with ``--record`` wrote release 2.3's
under the same names. Its overflow and router violations are those of its
incremental route, and its area is 2.2's, since no cell changed. Its first
row is the rebuild of the eight earlier releases, 1.0 to 2.2 and 1K-1.0, from
their own commits at a pinned four threads, whose table
(``028-release-builds.txt``, generated by ``make release-table``) gives each
final DEF's sha256 against the one that its sign-off judged.

Run 029 is release 2.4, built again from RTL with the five fixes of the
Transmitter Specification, section 17, and judged by
``signoff/slvsec_tx-140.toml`` and ``signoff/slvsec_tx.toml`` on one layout
(DEF sha256 ``8ac94ad1``). Its setup at 140 MHz is 0.0015 ns, on the SRAM
read path, after a second trim round on sign-off's extraction. Its
overflow is that of the global route. The gate-level ring reset sweep of
the same run has a record of its own (``029-ring-reset-gate.rst``).

Run 030 is release 2.5, built again from RTL with the three fixes of the
Transmitter Specification, section 18, and judged by
``signoff/slvsec_tx-140.toml`` and ``signoff/slvsec_tx.toml`` on one layout
(DEF sha256 ``71bc8905``). Its first four rows are sign-off's slack check
alone on trial layouts: the flow of release 2.4 on the new RTL, the flow
with a buffer at each far SRAM read clock pin, the trim's give-back past a
sized buffer on the RTL of the first mend, and a placement trial that was
reverted. Its overflow is that of the global route.

